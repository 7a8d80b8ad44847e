// Cell check input with one four-input NAND, which is not on the approved list
module cells_bad (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [3:0] a,
  output wire       y,
  output wire       q
);

  wire nand_out;
  wire buffered;

  sg13g2_nand4_1 u_nand (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(nand_out));
  sg13g2_buf_2 u_buffer (.A(nand_out), .X(buffered));
  sg13g2_dfrbpq_1 u_register (.CLK(clk), .RESET_B(rst_n), .D(buffered), .Q(q));
  sg13g2_tielo u_tie (.L_LO());
  assign y = buffered;

endmodule
