// Unit testbench of header_correlator: stimulus a line per edge, outputs printed a line each
module header_correlator_tb #(
  parameter int CORRELATOR_TERMS = 64
);
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic line_reset = 1'b0;
  logic core_reset_n;

  // a stimulus line may hold the core in reset for its edge
  assign core_reset_n = reset_n & ~line_reset;

  // registers as the top and the other units drive them
  logic              sample_valid = 1'b0;
  logic signed [9:0] sample_i = '0;
  logic signed [9:0] sample_q = '0;
  logic              acquiring = 1'b0;
  logic              cancel = 1'b0;
  logic              other_enable = 1'b0;
  logic [79:0]       reference = '0;
  logic [17:0]       threshold = '0;

  logic              peak_valid;
  logic [13:0]       peak_position;
  logic              seed_valid;
  logic [31:0]       seed_frequency;
  logic              clock_enable;

  // clock gate, opened by this unit or by another unit of the branch
  logic gate_open;
  logic gated_clk;

  always_latch begin
    if (!clk) begin
      gate_open = clock_enable | other_enable;
    end
  end

  assign gated_clk = clk & gate_open;

  header_correlator #(
    .CORRELATOR_TERMS (CORRELATOR_TERMS)
  ) dut (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .reset_n        (core_reset_n),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .reference      (reference),
    .threshold      (threshold),
    .acquiring      (acquiring),
    .cancel         (cancel),
    .peak_valid     (peak_valid),
    .peak_position  (peak_position),
    .seed_valid     (seed_valid),
    .seed_frequency (seed_frequency),
    .clock_enable   (clock_enable)
  );

  always #5 clk = ~clk;

  int stimulus;
  int edge_index = -1;
  int fields;
  bit done = 1'b0;
  logic [31:0] word [0:5];

  // one line per edge, the values registered on it
  always @(posedge clk) begin
    if (reset_n) begin
      fields = $fscanf(stimulus, "%h %h %h %h %h %h\n",
                       word[0], word[1], word[2], word[3], word[4], word[5]);
      if (fields != 6) begin
        for (int k = 0; k < 6; k++) word[k] = '0;
        done = 1'b1;
      end
      edge_index <= word[0][1] ? -1 : edge_index + 1;
      line_reset <= word[0][1];
      sample_valid <= word[0][0];
      sample_i <= word[1][9:0];
      sample_q <= word[2][9:0];
      acquiring <= word[3][0];
      cancel <= word[4][0];
      other_enable <= word[5][0];
    end
  end

  // what the edge registered; the magnitude is read inside the unit
  always @(negedge clk) begin
    if (line_reset) begin
      $display("RESET");
    end
    if (core_reset_n && edge_index >= 0) begin
      if (dut.magnitude_valid) begin
        $display("M %0d %0d", edge_index, dut.magnitude);
      end
      if (peak_valid) begin
        $display("P %0d %0d", edge_index, peak_position);
      end
      if (seed_valid) begin
        $display("S %0d %08x", edge_index, seed_frequency);
      end
    end
  end

  // gate enable while idle
  // Thirteen edges after the last symbol, its magnitude and any seed it
  // decided have left the pipeline and the CORDIC, and the unit must keep the
  // branch gate closed until the next symbol. A gate held open changes no
  // output, so only this check sees it.
  localparam int IDLE_EDGES = 13;

  int idle_edges = 0;
  int enable_errors = 0;
  int first_error_edge = -1;

  always @(posedge clk) begin
    if (!core_reset_n || sample_valid) begin
      idle_edges <= 0;
    end else begin
      idle_edges <= idle_edges + 1;
    end
  end

  always @(negedge clk) begin
    if (core_reset_n && idle_edges >= IDLE_EDGES && clock_enable) begin
      if (enable_errors == 0) begin
        first_error_edge = edge_index;
      end
      enable_errors++;
    end
  end

  string path;
  int tail;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("BENCH FAIL no +stimulus");
      $finish;
    end
    if (!$value$plusargs("reference=%h", reference)) begin
      $display("BENCH FAIL no +reference");
      $finish;
    end
    if (!$value$plusargs("threshold=%h", threshold)) begin
      $display("BENCH FAIL no +threshold");
      $finish;
    end
    stimulus = $fopen(path, "r");
    if (stimulus == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;
    wait (done);
    tail = 0;
    while (tail < 30) begin
      @(posedge clk);
      tail++;
    end
    if (enable_errors != 0) begin
      $display("BENCH FAIL clock enable high on %0d edges with the unit idle, the first at edge %0d",
               enable_errors, first_error_edge);
    end
    $display("END %0d", edge_index);
    $finish;
  end

  initial begin
    #100000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule
