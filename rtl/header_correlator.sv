// We correlate the differential products of the raw symbols with the header
// reference signs over a sliding window, take the magnitude of the sum turned by
// -90 degrees, and decide a peak once the next valid symbol is known. A peak
// decided while frame timing is acquiring gives a frequency seed, the angle of
// the peak's sum from the vectoring CORDIC.

module header_correlator #(
  parameter int CORRELATOR_TERMS = 40
) (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               reset_n,
  input  logic               sample_valid,
  input  logic signed [9:0]  sample_i,
  input  logic signed [9:0]  sample_q,
  input  logic        [79:0] reference,
  input  logic        [17:0] threshold,
  input  logic               acquiring,
  input  logic               cancel,
  output logic               peak_valid,
  output logic        [13:0] peak_position,
  output logic               seed_valid,
  output logic        [31:0] seed_frequency,
  output logic               clock_enable
);

  function automatic int ceil_log2(input int value);
    int result;
    result = 0;
    for (int bits = 0; bits < 31; bits++) begin
      if ((1 << bits) < value) begin
        result = bits + 1;
      end
    end
    return result;
  endfunction

  localparam int TERMS = CORRELATOR_TERMS;
  localparam int LEVELS = ceil_log2(TERMS);
  localparam int LEAVES = 1 << LEVELS;
  localparam int WIDTH = 11 + LEVELS;
  localparam logic [13:0] LAST_POSITION = 14'd11807;

  // products with the previous valid symbol, edge t + 1
  // These registers change on the edge after sample_valid, too early for the
  // registered gate enable, so they stay on the free-running clock.
  logic                     product_valid;
  logic signed [9:0]        previous_i;
  logic signed [9:0]        previous_q;
  logic signed [19:0]       product_ii;
  logic signed [19:0]       product_qq;
  logic signed [19:0]       product_qi;
  logic signed [19:0]       product_iq;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      previous_i <= '0;
      previous_q <= '0;
      product_ii <= '0;
      product_qq <= '0;
      product_qi <= '0;
      product_iq <= '0;
    end else if (sample_valid) begin
      previous_i <= sample_i;
      previous_q <= sample_q;
      product_ii <= 20'(sample_i) * 20'(previous_i);
      product_qq <= 20'(sample_q) * 20'(previous_q);
      product_qi <= 20'(sample_q) * 20'(previous_i);
      product_iq <= 20'(sample_i) * 20'(previous_q);
    end
  end

  // differential product into the window, edge t + 2
  logic signed [10:0] history_i [TERMS];
  logic signed [10:0] history_q [TERMS];
  logic signed [10:0] difference_i;
  logic signed [10:0] difference_q;

  assign difference_i = 11'((21'(product_ii) + 21'(product_qq)) >>> 10);
  assign difference_q = 11'((21'(product_qi) - 21'(product_iq)) >>> 10);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < TERMS; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
    end else if (product_valid) begin
      for (int k = 0; k < TERMS - 1; k++) begin
        history_i[k] <= history_i[k + 1];
        history_q[k] <= history_q[k + 1];
      end
      history_i[TERMS-1] <= difference_i;
      history_q[TERMS-1] <= difference_q;
    end
  end

  // reference signs, zero beyond the used terms
  logic [LEAVES-1:0] leaf_sign;

  assign leaf_sign = LEAVES'(reference[TERMS-1:0]);

  // adder tree, edges t + 3 and t + 4
  // Nodes are numbered as a heap: node 1 is the root, node k has the children
  // 2k and 2k + 1, and leaf j is node LEAVES + j. Nodes whose height is a
  // multiple of three are registered, so each cycle holds at most three adder
  // levels and a tree of up to 64 leaves ends in a register. Each node holds
  // its sum times the sign of its first term, so a node is a single adder or
  // subtracter, and only the magnitude and the CORDIC input need the sign of
  // the root.
  logic signed [WIDTH-1:0] tree_i [1:2*LEAVES-1];
  logic signed [WIDTH-1:0] tree_q [1:2*LEAVES-1];

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < TERMS) begin : g_history
      assign tree_i[LEAVES+leaf] = WIDTH'(history_i[leaf]);
      assign tree_q[LEAVES+leaf] = WIDTH'(history_q[leaf]);
    end else begin : g_padding
      assign tree_i[LEAVES+leaf] = '0;
      assign tree_q[LEAVES+leaf] = '0;
    end
  end

  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    localparam int HEIGHT = LEVELS - ceil_log2(node + 1) + 1;
    localparam int NODE_WIDTH = 11 + HEIGHT;
    localparam int LOWER_FIRST = (node << HEIGHT) - LEAVES;
    localparam int UPPER_FIRST = LOWER_FIRST + (1 << (HEIGHT - 1));

    if (LOWER_FIRST >= TERMS) begin : g_padding
      assign tree_i[node] = '0;
      assign tree_q[node] = '0;
    end else begin : g_sum
      logic signed [NODE_WIDTH-1:0] sum_i;
      logic signed [NODE_WIDTH-1:0] sum_q;

      if (UPPER_FIRST >= TERMS) begin : g_lower_only
        assign sum_i = tree_i[2*node][NODE_WIDTH-1:0];
        assign sum_q = tree_q[2*node][NODE_WIDTH-1:0];
      end else begin : g_add
        logic subtract;
        logic signed [NODE_WIDTH-1:0] upper_i;
        logic signed [NODE_WIDTH-1:0] upper_q;

        assign subtract = leaf_sign[LOWER_FIRST] ^ leaf_sign[UPPER_FIRST];
        assign upper_i = tree_i[2*node+1][NODE_WIDTH-1:0] ^ {NODE_WIDTH{subtract}};
        assign upper_q = tree_q[2*node+1][NODE_WIDTH-1:0] ^ {NODE_WIDTH{subtract}};
        assign sum_i = tree_i[2*node][NODE_WIDTH-1:0] + upper_i + NODE_WIDTH'(subtract);
        assign sum_q = tree_q[2*node][NODE_WIDTH-1:0] + upper_q + NODE_WIDTH'(subtract);
      end

      if (HEIGHT % 3 == 0) begin : g_register
        logic signed [NODE_WIDTH-1:0] held_i;
        logic signed [NODE_WIDTH-1:0] held_q;

        always_ff @(posedge gated_clk or negedge reset_n) begin
          if (!reset_n) begin
            held_i <= '0;
            held_q <= '0;
          end else begin
            held_i <= sum_i;
            held_q <= sum_q;
          end
        end

        assign tree_i[node] = WIDTH'(held_i);
        assign tree_q[node] = WIDTH'(held_q);
      end else begin : g_direct
        assign tree_i[node] = WIDTH'(sum_i);
        assign tree_q[node] = WIDTH'(sum_q);
      end
    end
  end

  // turn by -90 degrees and take magnitudes, edge t + 5
  // A = CQ and B = -CI, where C is the root times the sign of the first term.
  logic                     absolute_valid;
  logic        [WIDTH-2:0]  absolute_a;
  logic        [WIDTH-2:0]  absolute_b;
  logic                     negative_a;
  logic                     negative_b;
  logic signed [WIDTH-1:0]  root_i;
  logic signed [WIDTH-1:0]  root_q;
  logic        [WIDTH-2:0]  root_absolute_i;
  logic        [WIDTH-2:0]  root_absolute_q;

  assign root_i = tree_i[1];
  assign root_q = tree_q[1];
  assign root_absolute_i = root_i[WIDTH-1] ? (WIDTH-1)'(-root_i) : root_i[WIDTH-2:0];
  assign root_absolute_q = root_q[WIDTH-1] ? (WIDTH-1)'(-root_q) : root_q[WIDTH-2:0];

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      absolute_a <= '0;
      absolute_b <= '0;
      negative_a <= 1'b0;
      negative_b <= 1'b0;
    end else begin
      absolute_a <= root_absolute_q;
      absolute_b <= root_absolute_i;
      negative_a <= root_q[WIDTH-1] ^ leaf_sign[0];
      negative_b <= ~(root_i[WIDTH-1] ^ leaf_sign[0]);
    end
  end

  // magnitude max + min / 2, edge t + 6
  // Both orders are summed beside the comparison, which then only selects.
  logic                    magnitude_valid;
  logic       [WIDTH-2:0]  magnitude;
  logic       [WIDTH-2:0]  magnitude_a;
  logic       [WIDTH-2:0]  magnitude_b;
  logic                    magnitude_negative_a;
  logic                    magnitude_negative_b;
  logic       [WIDTH-2:0]  a_first;
  logic       [WIDTH-2:0]  b_first;

  assign a_first = absolute_a + (absolute_b >> 1);
  assign b_first = absolute_b + (absolute_a >> 1);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      magnitude <= '0;
      magnitude_a <= '0;
      magnitude_b <= '0;
      magnitude_negative_a <= 1'b0;
      magnitude_negative_b <= 1'b0;
    end else begin
      magnitude <= (absolute_a >= absolute_b) ? a_first : b_first;
      magnitude_a <= absolute_a;
      magnitude_b <= absolute_b;
      magnitude_negative_a <= negative_a;
      magnitude_negative_b <= negative_b;
    end
  end

  // peak candidate, the last valid symbol, edge t + 7
  logic       [WIDTH-2:0]  candidate_magnitude;
  logic                    candidate_rising;
  logic       [WIDTH-2:0]  candidate_a;
  logic       [WIDTH-2:0]  candidate_b;
  logic                    candidate_negative_a;
  logic                    candidate_negative_b;
  logic       [13:0]       candidate_position;
  logic                    window_filled;
  logic                    peak;
  logic                    seed_start;

  assign peak = magnitude_valid
      && window_filled
      && candidate_rising
      && (18'(candidate_magnitude) >= threshold)
      && (candidate_magnitude >= magnitude);
  assign seed_start = peak && acquiring;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      candidate_magnitude <= '0;
      candidate_rising <= 1'b0;
      candidate_a <= '0;
      candidate_b <= '0;
      candidate_negative_a <= 1'b0;
      candidate_negative_b <= 1'b0;
    end else if (magnitude_valid) begin
      candidate_magnitude <= magnitude;
      candidate_rising <= magnitude > candidate_magnitude;
      candidate_a <= magnitude_a;
      candidate_b <= magnitude_b;
      candidate_negative_a <= magnitude_negative_a;
      candidate_negative_b <= magnitude_negative_b;
    end
  end

  // position counter, the position of the symbol after the candidate
  logic [13:0] magnitude_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      magnitude_count <= '0;
    end else if (magnitude_valid) begin
      magnitude_count <= (magnitude_count == LAST_POSITION) ? 14'd0 : magnitude_count + 14'd1;
    end
  end

  assign candidate_position = (magnitude_count == 14'd0) ? LAST_POSITION : magnitude_count - 14'd1;

  // full window after reset
  // The flag is set as symbol TERMS (counted from 0) becomes the candidate.
  // An earlier symbol is never a peak, because its window is partly the reset
  // history and the frame it would start lies before the first symbol.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_filled <= 1'b0;
    end else if (magnitude_valid && magnitude_count == 14'(TERMS)) begin
      window_filled <= 1'b1;
    end
  end

  // peak decision, edge t + 7
  // A register write of the frequency on the decision edge drops the decision,
  // so frame timing, which returns to acquisition on that edge, never sees it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= peak & ~cancel;
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      peak_position <= '0;
    end else if (peak) begin
      peak_position <= candidate_position;
    end
  end

  // seed angle, CORDIC inputs on edge t + 7 and angle on edge t + 13
  logic signed [WIDTH-1:0] cordic_x;
  logic signed [WIDTH-1:0] cordic_y;
  logic        [15:0]      angle;
  logic                    angle_valid;
  logic        [6:0]       seed_stage;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      cordic_x <= '0;
      cordic_y <= '0;
    end else if (seed_start) begin
      cordic_x <= candidate_negative_a ? -WIDTH'(candidate_a) : WIDTH'(candidate_a);
      cordic_y <= candidate_negative_b ? -WIDTH'(candidate_b) : WIDTH'(candidate_b);
    end
  end

  // The CORDIC's own valid flags stop with the gated clock, so the seed is
  // tracked here on the free-running clock and a cancel can drop it.
  cordic_vectoring #(
    .WIDTH (WIDTH)
  ) u_cordic_vectoring (
    .clk         (gated_clk),
    .input_valid (seed_stage[0]),
    .input_x     (cordic_x),
    .input_y     (cordic_y),
    .angle_valid (angle_valid),
    .angle       (angle),
    .reset_n     (reset_n)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      seed_stage <= '0;
      seed_valid <= 1'b0;
    end else begin
      seed_stage <= {seed_stage[5:0], seed_start} & ~{7{cancel}};
      seed_valid <= seed_stage[6] & ~cancel;
    end
  end

  // The gate must have moved the CORDIC with every seed in flight.
  always @(posedge clk) begin
    if (reset_n && seed_stage[6]) begin
      assert (angle_valid);
    end
  end

  // seed, edge t + 14
  logic [15:0] seed_angle;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      seed_angle <= '0;
    end else if (seed_stage[6]) begin
      seed_angle <= angle;
    end
  end

  assign seed_frequency = {seed_angle, 16'd0};

  // valid flags and gate enable
  // The enable is high in the cycle before every edge on which a gated
  // register takes a symbol, the CORDIC advances or the seed is written.
  logic window_valid;
  logic tree_valid;
  logic root_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      window_valid <= 1'b0;
      tree_valid <= 1'b0;
      root_valid <= 1'b0;
      absolute_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      clock_enable <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      window_valid <= product_valid;
      tree_valid <= window_valid;
      root_valid <= tree_valid;
      absolute_valid <= root_valid;
      magnitude_valid <= absolute_valid;
      clock_enable <= sample_valid
          | product_valid
          | window_valid
          | tree_valid
          | root_valid
          | absolute_valid
          | seed_start
          | (|seed_stage[5:0]);
    end
  end

endmodule
