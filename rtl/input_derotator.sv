// The NCO adds the frequency word F to the phase P once per valid symbol, and
// each symbol is turned back by the top ten bits of the phase it arrives with.
// F has three writers, the register file, the correlator's seed and the
// estimator's increment, and the first of them in that order wins an edge.
// The products are rounded back to ten bits, and the top 16 bits of the phase
// leave with each symbol for the estimator.

module input_derotator (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               reset_n,
  input  logic               sample_valid,
  input  logic signed [9:0]  sample_i,
  input  logic signed [9:0]  sample_q,
  input  logic               freq_write,
  input  logic        [31:0] freq_value,
  input  logic               seed_valid,
  input  logic        [31:0] seed_frequency,
  input  logic               update_valid,
  input  logic        [31:0] update_increment,
  output logic               derotated_valid,
  output logic signed [9:0]  derotated_i,
  output logic signed [9:0]  derotated_q,
  output logic        [15:0] derotated_phase,
  output logic        [31:0] frequency,
  output logic               clock_enable
);

  // NCO
  // P and F stay on the free-running clock because a strobe or a symbol is
  // only seen in the cycle before the edge that must take it.
  logic [31:0] phase;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frequency <= '0;
    end else if (freq_write) begin
      frequency <= freq_value;
    end else if (seed_valid) begin
      frequency <= seed_frequency;
    end else if (update_valid) begin
      frequency <= frequency + update_increment;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
    end else if (sample_valid) begin
      phase <= phase + frequency;
    end
  end

  // symbol with its phase, edge t + 1
  logic              symbol_valid;
  logic       [15:0] symbol_phase;
  logic signed [9:0] symbol_i;
  logic signed [9:0] symbol_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      symbol_phase <= '0;
      symbol_i <= '0;
      symbol_q <= '0;
    end else if (sample_valid) begin
      symbol_phase <= phase[31:16];
      symbol_i <= sample_i;
      symbol_q <= sample_q;
    end
  end

  // sine and cosine, edge t + 2
  logic signed [9:0] lookup_cosine;
  logic signed [9:0] lookup_sine;
  logic signed [9:0] table_cosine;
  logic signed [9:0] table_sine;
  logic signed [9:0] table_i;
  logic signed [9:0] table_q;
  logic       [15:0] table_phase;

  sincos_table u_sincos_table (
    .phase  (symbol_phase[15:6]),
    .cosine (lookup_cosine),
    .sine   (lookup_sine)
  );

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      table_cosine <= '0;
      table_sine <= '0;
      table_i <= '0;
      table_q <= '0;
      table_phase <= '0;
    end else begin
      table_cosine <= lookup_cosine;
      table_sine <= lookup_sine;
      table_i <= symbol_i;
      table_q <= symbol_q;
      table_phase <= symbol_phase;
    end
  end

  // products, edge t + 3
  logic signed [18:0] product_i_cosine;
  logic signed [18:0] product_q_sine;
  logic signed [18:0] product_q_cosine;
  logic signed [18:0] product_i_sine;
  logic        [15:0] product_phase;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      product_i_cosine <= '0;
      product_q_sine <= '0;
      product_q_cosine <= '0;
      product_i_sine <= '0;
      product_phase <= '0;
    end else begin
      product_i_cosine <= 19'(table_i * table_cosine);
      product_q_sine <= 19'(table_q * table_sine);
      product_q_cosine <= 19'(table_q * table_cosine);
      product_i_sine <= 19'(table_i * table_sine);
      product_phase <= table_phase;
    end
  end

  // sums rounded to 11 bits, edge t + 4
  logic signed [10:0] rounded_i;
  logic signed [10:0] rounded_q;
  logic        [15:0] rounded_phase;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      rounded_i <= '0;
      rounded_q <= '0;
      rounded_phase <= '0;
    end else begin
      rounded_i <= 11'((20'(product_i_cosine) + 20'(product_q_sine) + 20'sd256) >>> 9);
      rounded_q <= 11'((20'(product_q_cosine) - 20'(product_i_sine) + 20'sd256) >>> 9);
      rounded_phase <= product_phase;
    end
  end

  // clamp to ten bits, edge t + 5
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      derotated_i <= '0;
      derotated_q <= '0;
      derotated_phase <= '0;
    end else begin
      derotated_i <= clamp(rounded_i);
      derotated_q <= clamp(rounded_q);
      derotated_phase <= rounded_phase;
    end
  end

  function automatic logic signed [9:0] clamp(input logic signed [10:0] value);
    if (value[10] == value[9]) begin
      clamp = value[9:0];
    end else if (value[10]) begin
      clamp = -10'sd512;
    end else begin
      clamp = 10'sd511;
    end
  endfunction

  // valid flags and gate enable
  // The enable is high in the cycle before each edge that moves a symbol
  // through the gated stages t + 2 to t + 5.
  logic table_valid;
  logic product_valid;
  logic rounded_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      symbol_valid <= 1'b0;
      table_valid <= 1'b0;
      product_valid <= 1'b0;
      rounded_valid <= 1'b0;
      derotated_valid <= 1'b0;
      clock_enable <= 1'b0;
    end else begin
      symbol_valid <= sample_valid;
      table_valid <= symbol_valid;
      product_valid <= table_valid;
      rounded_valid <= product_valid;
      derotated_valid <= rounded_valid;
      clock_enable <= sample_valid | symbol_valid | table_valid | product_valid;
    end
  end

endmodule
