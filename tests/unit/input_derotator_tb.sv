// Unit testbench of input_derotator: stimulus a line per edge, outputs printed a line each
module input_derotator_tb;
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic line_reset = 1'b0;
  logic core_reset_n;

  // a stimulus line may hold the core in reset for its edge
  assign core_reset_n = reset_n & ~line_reset;

  // registers as the top drives them
  logic              sample_valid = 1'b0;
  logic signed [9:0] sample_i = '0;
  logic signed [9:0] sample_q = '0;
  logic              freq_write = 1'b0;
  logic [31:0]       freq_value = '0;
  logic              seed_valid = 1'b0;
  logic [31:0]       seed_frequency = '0;
  logic              update_valid = 1'b0;
  logic [31:0]       update_increment = '0;
  logic              other_enable = 1'b0;

  logic              derotated_valid;
  logic signed [9:0] derotated_i;
  logic signed [9:0] derotated_q;
  logic [15:0]       derotated_phase;
  logic [31:0]       frequency;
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

  input_derotator dut (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .reset_n          (core_reset_n),
    .sample_valid     (sample_valid),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .freq_write       (freq_write),
    .freq_value       (freq_value),
    .seed_valid       (seed_valid),
    .seed_frequency   (seed_frequency),
    .update_valid     (update_valid),
    .update_increment (update_increment),
    .derotated_valid  (derotated_valid),
    .derotated_i      (derotated_i),
    .derotated_q      (derotated_q),
    .derotated_phase  (derotated_phase),
    .frequency        (frequency),
    .clock_enable     (clock_enable)
  );

  always #5 clk = ~clk;

  int stimulus;
  int edge_index = -1;
  int fields;
  bit done = 1'b0;
  logic [31:0] last_frequency = '0;
  logic [31:0] word [0:9];

  // one line per edge, the values registered on it
  always @(posedge clk) begin
    if (reset_n) begin
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h\n",
                       word[0], word[1], word[2], word[3], word[4],
                       word[5], word[6], word[7], word[8], word[9]);
      if (fields != 10) begin
        for (int k = 0; k < 10; k++) word[k] = '0;
        done = 1'b1;
      end
      edge_index <= word[0][1] ? -1 : edge_index + 1;
      line_reset <= word[0][1];
      sample_valid <= word[0][0];
      sample_i <= word[1][9:0];
      sample_q <= word[2][9:0];
      freq_write <= word[3][0];
      freq_value <= word[4];
      seed_valid <= word[5][0];
      seed_frequency <= word[6];
      update_valid <= word[7][0];
      update_increment <= word[8];
      other_enable <= word[9][0];
    end
  end

  // what the edge registered
  always @(negedge clk) begin
    if (line_reset) begin
      $display("RESET");
      last_frequency = '0;
    end
    if (core_reset_n && edge_index >= 0) begin
      if (derotated_valid) begin
        $display("D %0d %0d %0d %0d", edge_index, derotated_i, derotated_q, derotated_phase);
      end
      if (frequency != last_frequency) begin
        $display("F %0d %08x", edge_index, frequency);
        last_frequency = frequency;
      end
    end
  end

  string path;
  int tail;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("BENCH FAIL no +stimulus");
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
    while (tail < 20) begin
      @(posedge clk);
      tail++;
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
