// Unit testbench of sincos_table: every phase, one line each
module sincos_tb;
  logic        [9:0] phase;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;

  sincos_table dut (
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  initial begin
    for (int value = 0; value < 1024; value++) begin
      phase = 10'(value);
      #1;
      $display("TABLE %0d %0d %0d", value, cosine, sine);
    end
    $finish;
  end
endmodule
