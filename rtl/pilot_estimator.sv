// Pilot estimator
//
// We descramble each pilot, round it to 6 bits and add it into the block phase sum
// and the frequency sum. The weighted sum of the nine lag sums is taken in the
// equivalent order sum z_k conj(Y_k), with Y_k = sum w_m z_(k-m) kept from the
// earlier pilots of the block, which is one complex product a pilot and the same
// integer. One CORDIC takes the frequency sum and, two edges earlier, the phase
// sum, each normalized to 18 bits. A block's event carries the step to the next
// node, which needs that node's smoothed phase and so the node after it, so two
// blocks wait for their events.

module pilot_estimator (
    input               clk,
    input               gated_clk,
    input               reset_n,
    input               derotated_valid,
    input  signed [9:0] derotated_i,
    input  signed [9:0] derotated_q,
    input        [15:0] derotated_phase,
    input               pilot_valid,
    input        [5:0]  pilot_index,
    input               data_start,
    input        [15:0] loop_gain,
    input        [3:0]  update_blocks,
    input               clear,
    input               locked,
    output logic        update_valid,
    output logic [31:0] update_increment,
    output logic        phase_event_valid,
    output logic [13:0] phase_event_position,
    output logic [15:0] phase_event_phase,
    output logic [21:0] phase_event_step,
    output logic [15:0] block_phase,
    output logic        clock_enable
);

    localparam int POSITIONS = 11808;
    localparam logic [13:0] LAST_POSITION = 14'(POSITIONS - 1);
    localparam logic [5:0] LAST_PILOT = 6'd35;
    localparam logic [5:0] NODE_PILOT = 6'd18;
    localparam int PILOT_PERIOD = 1476;
    localparam int LAGS = 9;
    localparam int SUM_WIDTH = 30;
    localparam int CORDIC_WIDTH = 18;
    localparam int SHIFT_WIDTH = $clog2(SUM_WIDTH);

    // Scrambling code 0. The second pair starts 131,072 steps ahead of the first.
    localparam logic [17:0] X_START = 18'h00001;
    localparam logic [17:0] Y_START = 18'h3FFFF;
    localparam logic [17:0] X_AHEAD = 18'h01008;
    localparam logic [17:0] Y_AHEAD = 18'h2FAA8;

    function automatic logic [6:0] lag_weight(input int m);
        case (m)
            1:       lag_weight = 7'd49;
            2:       lag_weight = 7'd51;
            3:       lag_weight = 7'd52;
            4:       lag_weight = 7'd54;
            5:       lag_weight = 7'd56;
            6:       lag_weight = 7'd58;
            7:       lag_weight = 7'd60;
            8:       lag_weight = 7'd62;
            default: lag_weight = 7'd64;
        endcase
    endfunction

    // transport, edge t + 6
    logic              symbol_valid;
    logic signed [9:0] symbol_i;
    logic signed [9:0] symbol_q;
    logic [15:0]       symbol_phase;
    logic [13:0]       symbol_position;

    always_ff @(posedge clk) begin
        symbol_i <= derotated_i;
        symbol_q <= derotated_q;
        symbol_phase <= derotated_phase;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            symbol_valid <= 1'b0;
            symbol_position <= LAST_POSITION;
        end else begin
            symbol_valid <= derotated_valid;
            if (derotated_valid) begin
                symbol_position <= (symbol_position == LAST_POSITION) ? 14'd0 : symbol_position + 14'd1;
            end
        end
    end

    // block membership
    // A clear is seen here one cycle late, because pilots up to that cycle were
    // derotated before F changed and still belong to the old block. Their block
    // phase stands, but they leave the frequency sum.
    logic clear_delayed;
    logic in_block;
    logic member;
    logic counted;
    logic first_pilot;
    logic last_pilot;

    assign first_pilot = pilot_index == 6'd0;
    assign last_pilot = pilot_index == LAST_PILOT;
    assign member = pilot_valid && (in_block || first_pilot);
    assign counted = member && !clear && !clear_delayed;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            clear_delayed <= 1'b0;
            in_block <= 1'b0;
        end else begin
            clear_delayed <= clear;
            if (clear_delayed) begin
                in_block <= 1'b0;
            end else if (member) begin
                in_block <= !last_pilot;
            end
        end
    end

    // scrambling sequence, edge t + 7
    logic [17:0] x_first;
    logic [17:0] y_first;
    logic [17:0] x_second;
    logic [17:0] y_second;
    logic [17:0] x_now;
    logic [17:0] y_now;
    logic [17:0] x_ahead_now;
    logic [17:0] y_ahead_now;

    assign x_now = data_start ? X_START : x_first;
    assign y_now = data_start ? Y_START : y_first;
    assign x_ahead_now = data_start ? X_AHEAD : x_second;
    assign y_ahead_now = data_start ? Y_AHEAD : y_second;

    always_ff @(posedge gated_clk) begin
        if (symbol_valid) begin
            x_first <= {x_now[7] ^ x_now[0], x_now[17:1]};
            y_first <= {y_now[10] ^ y_now[7] ^ y_now[5] ^ y_now[0], y_now[17:1]};
            x_second <= {x_ahead_now[7] ^ x_ahead_now[0], x_ahead_now[17:1]};
            y_second <= {y_ahead_now[10] ^ y_ahead_now[7] ^ y_ahead_now[5] ^ y_ahead_now[0], y_ahead_now[17:1]};
        end
    end

    // transport, edge t + 7
    logic              pilot_b;
    logic              counted_b;
    logic signed [9:0] pilot_i_b;
    logic signed [9:0] pilot_q_b;
    logic [1:0]        turns_b;
    logic              first_b;
    logic              last_b;
    logic [13:0]       node_position;
    logic [15:0]       node_phase;

    always_ff @(posedge gated_clk) begin
        pilot_i_b <= symbol_i;
        pilot_q_b <= symbol_q;
        turns_b <= {x_ahead_now[0] ^ y_ahead_now[0], x_now[0] ^ y_now[0]};
        first_b <= first_pilot;
        last_b <= last_pilot;
        if (member && pilot_index == NODE_PILOT) begin
            node_position <= symbol_position;
            node_phase <= symbol_phase;
        end
    end

    // descrambling and rounding, edge t + 8
    logic signed [10:0] pilot_sum;
    logic signed [10:0] pilot_difference;
    logic signed [11:0] turned_i;
    logic signed [11:0] turned_q;
    logic signed [11:0] rounded_i;
    logic signed [11:0] rounded_q;
    logic              pilot_c;
    logic              counted_c;
    logic              first_c;
    logic              last_c;
    logic signed [5:0] z_i;
    logic signed [5:0] z_q;

    assign pilot_sum = 11'(pilot_i_b) + 11'(pilot_q_b);
    assign pilot_difference = 11'(pilot_q_b) - 11'(pilot_i_b);

    always_comb begin
        case (turns_b)
            2'd0: begin
                turned_i = 12'(pilot_sum);
                turned_q = 12'(pilot_difference);
            end
            2'd1: begin
                turned_i = 12'(pilot_difference);
                turned_q = -12'(pilot_sum);
            end
            2'd2: begin
                turned_i = -12'(pilot_sum);
                turned_q = -12'(pilot_difference);
            end
            default: begin
                turned_i = -12'(pilot_difference);
                turned_q = 12'(pilot_sum);
            end
        endcase
    end

    assign rounded_i = (turned_i + 12'sd16) >>> 5;
    assign rounded_q = (turned_q + 12'sd16) >>> 5;

    function automatic logic signed [5:0] clamp_pilot(input logic signed [11:0] value);
        if (value > 12'sd31) begin
            clamp_pilot = 6'sd31;
        end else if (value < -12'sd31) begin
            clamp_pilot = -6'sd31;
        end else begin
            clamp_pilot = 6'(value);
        end
    endfunction

    always_ff @(posedge gated_clk) begin
        z_i <= clamp_pilot(rounded_i);
        z_q <= clamp_pilot(rounded_q);
        first_c <= first_b;
        last_c <= last_b;
    end

    // lag product and history, edge t + 9
    // The history holds the earlier pilots of the block, nearest first, and the
    // weighted sum registered with it is Y for the next pilot.
    logic signed [5:0]  history_i [1:LAGS];
    logic signed [5:0]  history_q [1:LAGS];
    logic signed [14:0] weighted_i;
    logic signed [14:0] weighted_q;
    logic signed [14:0] next_weighted_i;
    logic signed [14:0] next_weighted_q;
    logic signed [20:0] product_i;
    logic signed [20:0] product_q;
    logic signed [11:0] phase_sum_i;
    logic signed [11:0] phase_sum_q;
    logic               counted_d;
    logic               first_d;
    logic               last_d;

    always_comb begin
        next_weighted_i = 15'(lag_weight(1)) * 15'(z_i);
        next_weighted_q = 15'(lag_weight(1)) * 15'(z_q);
        if (!first_c) begin
            for (int m = 2; m <= LAGS; m++) begin
                next_weighted_i = next_weighted_i + 15'(lag_weight(m)) * 15'(history_i[m-1]);
                next_weighted_q = next_weighted_q + 15'(lag_weight(m)) * 15'(history_q[m-1]);
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pilot_c) begin
            history_i[1] <= z_i;
            history_q[1] <= z_q;
            for (int m = 2; m <= LAGS; m++) begin
                history_i[m] <= first_c ? 6'sd0 : history_i[m-1];
                history_q[m] <= first_c ? 6'sd0 : history_q[m-1];
            end
            weighted_i <= next_weighted_i;
            weighted_q <= next_weighted_q;
            phase_sum_i <= first_c ? 12'(z_i) : phase_sum_i + 12'(z_i);
            phase_sum_q <= first_c ? 12'(z_q) : phase_sum_q + 12'(z_q);
        end
        product_i <= 21'(z_i) * 21'(weighted_i) + 21'(z_q) * 21'(weighted_q);
        product_q <= 21'(z_q) * 21'(weighted_i) - 21'(z_i) * 21'(weighted_q);
        first_d <= first_c;
        last_d <= last_c;
    end

    // block sum, edge t + 10
    logic signed [25:0] block_sum_i;
    logic signed [25:0] block_sum_q;
    logic               block_done;

    always_ff @(posedge gated_clk) begin
        if (counted_d) begin
            block_sum_i <= first_d ? 26'd0 : block_sum_i + 26'(product_i);
            block_sum_q <= first_d ? 26'd0 : block_sum_q + 26'(product_q);
        end
    end

    // frequency sum over blocks, edge t + 11
    // A clear marks the sum empty on the ungated clock, and the next block then
    // starts it afresh.
    logic signed [SUM_WIDTH-1:0] total_i;
    logic signed [SUM_WIDTH-1:0] total_q;
    logic                        total_live;
    logic [3:0]                  block_count;
    logic [3:0]                  next_count;
    logic                        update_due;

    // With UPDATE_BLOCKS at 0 the sum restarts at every block, so that it never
    // outgrows its width.
    assign next_count = (total_live ? block_count : 4'd0) + 4'd1;
    assign update_due = (update_blocks == 4'd0) || (next_count >= update_blocks);

    always_ff @(posedge gated_clk) begin
        if (block_done) begin
            total_i <= (total_live ? total_i : '0) + SUM_WIDTH'(block_sum_i);
            total_q <= (total_live ? total_q : '0) + SUM_WIDTH'(block_sum_q);
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            total_live <= 1'b0;
            block_count <= '0;
        end else if (clear) begin
            total_live <= 1'b0;
            block_count <= '0;
        end else if (block_done) begin
            total_live <= !update_due;
            block_count <= update_due ? 4'd0 : next_count;
        end
    end

    // sequence flags
    // The frequency update is killed by a clear at every stage. The block phase is
    // not, because its block was complete before F changed.
    logic       update_start;
    logic [8:0] update_sequence;
    logic       phase_start;
    logic [6:0] phase_sequence;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pilot_b <= 1'b0;
            counted_b <= 1'b0;
            pilot_c <= 1'b0;
            counted_c <= 1'b0;
            counted_d <= 1'b0;
            block_done <= 1'b0;
            update_start <= 1'b0;
            update_sequence <= '0;
            update_valid <= 1'b0;
            phase_start <= 1'b0;
            phase_sequence <= '0;
        end else begin
            pilot_b <= member;
            counted_b <= counted;
            pilot_c <= pilot_b;
            counted_c <= counted_b && !clear;
            counted_d <= counted_c && !clear;
            block_done <= counted_d && last_d && !clear;
            update_start <= block_done && update_blocks != 4'd0 && update_due && !clear;
            update_sequence <= {update_sequence[7:0], update_start} & ~{9{clear}};
            update_valid <= update_sequence[8] && !clear;
            phase_start <= pilot_c && last_c;
            phase_sequence <= {phase_sequence[5:0], phase_start};
        end
    end

    // CORDIC, frequency sum in on edge t + 12 and the phase sum on t + 10
    // The phase sum goes in on the first edge after it is complete, because the
    // next block may start on the following symbol and overwrite it. Either sum
    // is normalized to 18 bits in the cycle that loads it: shifted left so far
    // that one of x and y just fits, or right until both fit. The shift is the
    // width of the wider of the two, less one.
    logic signed [SUM_WIDTH-1:0]             source_x;
    logic signed [SUM_WIDTH-1:0]             source_y;
    logic        [SUM_WIDTH-2:0]             sign_change;
    logic        [SHIFT_WIDTH-1:0]           shift;
    logic signed [SUM_WIDTH+CORDIC_WIDTH-2:0] extended_x;
    logic signed [SUM_WIDTH+CORDIC_WIDTH-2:0] extended_y;
    logic signed [CORDIC_WIDTH-1:0]          cordic_x;
    logic signed [CORDIC_WIDTH-1:0]          cordic_y;
    logic        [15:0]                      angle;
    logic                                    cordic_valid;

    assign source_x = update_start ? total_i : SUM_WIDTH'(phase_sum_i);
    assign source_y = update_start ? total_q : SUM_WIDTH'(phase_sum_q);
    assign sign_change = (source_x[SUM_WIDTH-2:0] ^ source_x[SUM_WIDTH-1:1])
        | (source_y[SUM_WIDTH-2:0] ^ source_y[SUM_WIDTH-1:1]);

    always_comb begin
        shift = '0;
        for (int k = 0; k < SUM_WIDTH - 1; k++) begin
            if (sign_change[k]) begin
                shift = SHIFT_WIDTH'(k + 1);
            end
        end
    end

    assign extended_x = {source_x, (CORDIC_WIDTH-1)'(0)};
    assign extended_y = {source_y, (CORDIC_WIDTH-1)'(0)};

    always_ff @(posedge gated_clk) begin
        cordic_x <= CORDIC_WIDTH'(extended_x >>> shift);
        cordic_y <= CORDIC_WIDTH'(extended_y >>> shift);
    end

    cordic_vectoring #(
        .WIDTH(CORDIC_WIDTH)
    ) u_cordic_vectoring (
        .clk(gated_clk),
        .input_valid(update_sequence[0]),
        .input_x(cordic_x),
        .input_y(cordic_y),
        .angle_valid(cordic_valid),
        .angle(angle),
        .reset_n(reset_n)
    );

    // transport and gain, edges t + 19 to t + 21
    // The angle crosses to the derotator in 16 bits, and the gain is applied on
    // the last edge.
    logic [15:0] angle_moved;
    logic [15:0] angle_arrived;

    always_ff @(posedge gated_clk) begin
        angle_moved <= angle;
        angle_arrived <= angle_moved;
        update_increment <= 32'($signed(angle_arrived) * $signed({1'b0, loop_gain}));
    end

    // waiting blocks
    // A block's event needs the smoothed phase of the next block, and that needs
    // the block after next, so two blocks wait here: the older with its
    // smoothed phase, the newer with its raw phase. psi is the phase plus the
    // carrier phase at the node.
    logic        older_valid;
    logic [13:0] older_node;
    logic [15:0] older_psi;
    logic [15:0] older_smoothed;
    logic        newer_valid;
    logic        newer_spaced;
    logic [13:0] newer_node;
    logic [15:0] newer_theta;
    logic [15:0] newer_psi;

    // block arrival, edge t + 17
    logic [15:0] arrived_theta;
    logic [15:0] arrived_psi;
    logic [13:0] arrived_node;
    logic        arrived_spaced;
    logic [1:0]  arrival;

    always_ff @(posedge gated_clk) begin
        if (phase_sequence[6]) begin
            arrived_theta <= angle;
            arrived_psi <= angle + node_phase;
            arrived_node <= node_position;
            arrived_spaced <= node_distance(node_position, newer_node) == 14'(PILOT_PERIOD);
        end
    end

    function automatic logic [13:0] node_distance(input logic [13:0] later, input logic [13:0] earlier);
        logic [14:0] difference;
        difference = {1'b0, later} - {1'b0, earlier};
        node_distance = difference[14] ? 14'(difference + 15'(POSITIONS)) : difference[13:0];
    endfunction

    // smoothing of the newer block, edge t + 18
    // Only a block with both neighbours one pilot period away is smoothed.
    logic [13:0] bend;
    logic [15:0] smoothed;

    assign bend = 14'((older_psi - {newer_psi[14:0], 1'b0} + arrived_psi) >> 2);

    always_ff @(posedge gated_clk) begin
        if (arrival[0]) begin
            if (older_valid && newer_spaced && arrived_spaced) begin
                smoothed <= newer_theta + {{2{bend[13]}}, bend};
            end else begin
                smoothed <= newer_theta;
            end
        end
    end

    // event start, edge t + 19 or after a loss of lock
    // The older block's event goes to the divider, with the step to the newer
    // block. On a loss of lock the newer block stands unsmoothed, and it is then
    // pushed itself with step 0.
    logic        flush_pending;
    logic        flush_go;
    logic        flush_start;
    logic        then_newer;
    logic        event_start;
    logic        locked_before;
    logic        busy;
    logic [15:0] difference;
    logic [15:0] magnitude;

    assign event_start = (arrival[1] || flush_start) && older_valid;
    assign difference = (flush_start ? newer_theta : smoothed) - older_smoothed;
    assign magnitude = difference[15] ? -difference : difference;

    always_ff @(posedge gated_clk) begin
        if (arrival[1]) begin
            older_node <= newer_node;
            older_psi <= newer_psi;
            older_smoothed <= smoothed;
            newer_node <= arrived_node;
            newer_theta <= arrived_theta;
            newer_psi <= arrived_psi;
        end
    end

    // divider, edges t + 20 to t + 30
    // The step is |difference| x 65536 / D, truncated, with the sign of the
    // difference, two quotient bits a cycle. The division starts with the top
    // ten bits of the dividend as its remainder. Where the first trial
    // subtraction already succeeds, the quotient has 22 bits or more, and the
    // step is held at its largest value. Nodes within a lock are at least 1,476
    // apart, which keeps every real step below that.
    localparam int QUOTIENT_WIDTH = 22;
    localparam int DIVIDE_CYCLES = QUOTIENT_WIDTH / 2;

    logic [3:0]                divide_count;
    logic                      push_divided;
    logic                      push_newer;
    logic [13:0]               event_node;
    logic [15:0]               event_phase;
    logic                      event_negative;
    logic                      event_overflow;
    logic [13:0]               divisor;
    logic [13:0]               remainder;
    logic [QUOTIENT_WIDTH-1:0] quotient;
    logic [14:0]               trial_high;
    logic [13:0]               remainder_high;
    logic [14:0]               trial_low;
    logic [13:0]               distance;
    logic [20:0]               step_magnitude;

    assign distance = node_distance(newer_node, older_node);
    assign trial_high = {remainder, quotient[QUOTIENT_WIDTH-1]} - {1'b0, divisor};
    assign remainder_high = trial_high[14] ? {remainder[12:0], quotient[QUOTIENT_WIDTH-1]} : trial_high[13:0];
    assign trial_low = {remainder_high, quotient[QUOTIENT_WIDTH-2]} - {1'b0, divisor};
    assign step_magnitude = event_overflow ? '1 : quotient[20:0];

    always_ff @(posedge gated_clk) begin
        if (event_start) begin
            event_node <= older_node;
            event_phase <= older_smoothed;
            event_negative <= difference[15];
            divisor <= distance;
            remainder <= 14'(magnitude[15:6]);
            quotient <= {magnitude[5:0], 16'd0};
        end else if (divide_count != 4'd0) begin
            if (divide_count == 4'(DIVIDE_CYCLES)) begin
                event_overflow <= !trial_high[14];
            end
            remainder <= trial_low[14] ? {remainder_high[12:0], quotient[QUOTIENT_WIDTH-2]} : trial_low[13:0];
            quotient <= {quotient[QUOTIENT_WIDTH-3:0], !trial_high[14], !trial_low[14]};
        end
    end

    // phase event
    always_ff @(posedge gated_clk) begin
        if (push_divided) begin
            phase_event_position <= event_node;
            phase_event_phase <= event_phase;
            phase_event_step <= event_negative ? -22'(step_magnitude) : 22'(step_magnitude);
        end else if (push_newer) begin
            phase_event_position <= newer_node;
            phase_event_phase <= newer_theta;
            phase_event_step <= '0;
        end
    end

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            block_phase <= '0;
        end else if (push_divided) begin
            block_phase <= event_phase;
        end else if (push_newer) begin
            block_phase <= newer_theta;
        end
    end

    // event control
    // A loss of lock waits until every block whose last pilot was counted has
    // reached the waiting pair and the divider is free.
    assign busy = pilot_valid
        || pilot_b
        || pilot_c
        || phase_start
        || (|phase_sequence)
        || (|arrival)
        || (divide_count != 4'd0)
        || push_divided
        || push_newer
        || flush_start;
    assign flush_go = flush_pending && !busy;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            arrival <= '0;
            locked_before <= 1'b0;
            flush_pending <= 1'b0;
            flush_start <= 1'b0;
            then_newer <= 1'b0;
            older_valid <= 1'b0;
            newer_valid <= 1'b0;
            newer_spaced <= 1'b0;
            divide_count <= '0;
            push_divided <= 1'b0;
            push_newer <= 1'b0;
            phase_event_valid <= 1'b0;
        end else begin
            arrival <= {arrival[0], phase_sequence[6]};
            locked_before <= locked;
            flush_pending <= (locked_before && !locked) || (flush_pending && !flush_go);
            flush_start <= flush_go;

            if (flush_start) begin
                older_valid <= 1'b0;
                newer_valid <= 1'b0;
            end else if (arrival[1]) begin
                older_valid <= newer_valid;
                newer_valid <= 1'b1;
                newer_spaced <= arrived_spaced;
            end

            if (event_start) begin
                divide_count <= 4'(DIVIDE_CYCLES);
            end else if (divide_count != 4'd0) begin
                divide_count <= divide_count - 4'd1;
            end

            if (flush_start) begin
                then_newer <= older_valid;
            end else if (push_newer) begin
                then_newer <= 1'b0;
            end

            push_divided <= divide_count == 4'd1;
            push_newer <= (push_divided && then_newer) || (flush_start && newer_valid && !older_valid);
            phase_event_valid <= push_divided || push_newer;
        end
    end

    // gate enable
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            clock_enable <= 1'b0;
        end else begin
            clock_enable <= derotated_valid
                || symbol_valid
                || pilot_valid
                || pilot_b
                || pilot_c
                || counted_d
                || block_done
                || update_start
                || (|update_sequence)
                || phase_start
                || (|phase_sequence)
                || (|arrival)
                || (divide_count != 4'd0)
                || push_divided
                || flush_go
                || flush_start;
        end
    end

    // The update reaches the derotator 15 cycles after the block's last pilot
    // passed the flag stage, so F changes on edge t + 22.
    assert property (@(posedge clk) disable iff (!reset_n) update_start |-> $past(counted && last_pilot, 5));
    assert property (@(posedge clk) disable iff (!reset_n) update_valid |-> $past(update_start, 10));
    assert property (@(posedge clk) disable iff (!reset_n) update_sequence[6] |-> cordic_valid);

    // Blocks are at least 36 cycles apart, so a division ends before the next
    // one starts.
    assert property (@(posedge clk) disable iff (!reset_n) event_start |-> divide_count == 4'd0 && !push_divided);

endmodule
