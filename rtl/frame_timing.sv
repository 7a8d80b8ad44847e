// Frame timing
//
// We lock to the correlator's peaks and follow each frame on the derotated stream.
// The decision on a symbol comes two cycles after the derotated symbol that follows
// it, so decisions are counted here from derotated_valid and the correlator only
// says which of them are peaks. A frame start moves the derotated counters into the
// new header, past the symbols that have already gone by.

module frame_timing #(
    parameter int CORRELATOR_TERMS = 40
) (
    input               clk,
    input               gated_clk,
    input               reset_n,
    input               peak_valid,
    input        [13:0] peak_position,
    input               derotated_valid,
    input        [9:0]  frame_slots,
    input        [3:0]  miss_limit,
    input               acquire,
    output              acquiring,
    output logic        locked,
    output logic        frame_event_valid,
    output logic [13:0] frame_event_position,
    output logic [9:0]  frame_event_slots,
    output logic        pilot_valid,
    output logic [5:0]  pilot_index,
    output logic        data_start,
    output logic [15:0] frame_count,
    output logic        clock_enable
);

    localparam int HEADER_LENGTH = 90;
    localparam int PILOT_PERIOD = 1476;
    localparam int DATA_LENGTH = 1440;
    localparam int POSITIONS = 11808;
    localparam logic [13:0] LAST_POSITION = 14'(POSITIONS - 1);
    localparam logic [6:0] LAST_HEADER = 7'(HEADER_LENGTH - 1);
    localparam logic [10:0] LAST_PERIOD = 11'(PILOT_PERIOD - 1);
    localparam logic [10:0] FIRST_PILOT = 11'(DATA_LENGTH);
    localparam logic [16:0] TERMS = 17'(CORRELATOR_TERMS);
    localparam logic [9:0] LEAST_SLOTS = 10'd17;

    // decision strobe
    // The first derotated symbol after reset follows no decided symbol.
    logic derotated_delay1;
    logic derotated_delay2;
    logic stream_started;
    logic decision;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            derotated_delay1 <= 1'b0;
            derotated_delay2 <= 1'b0;
            stream_started <= 1'b0;
        end else begin
            derotated_delay1 <= derotated_valid;
            derotated_delay2 <= derotated_delay1;
            if (derotated_delay2) begin
                stream_started <= 1'b1;
            end
        end
    end

    assign decision = derotated_delay2 && stream_started;

    // decision counters
    // The window flags describe the decision index held now, so they are
    // registered from the index that the next decision will have.
    logic [13:0] decision_position;
    logic [16:0] decision_index;
    logic [16:0] window_start;
    logic [16:0] next_offset;
    logic [3:0]  misses;
    logic        in_window;
    logic        window_close;

    assign next_offset = decision_index + 17'd1 - window_start;

    // outcome of this cycle's decision
    logic acquired;
    logic retimed;
    logic missed;
    logic lost;
    logic flywheel;
    logic frame_start;
    logic [16:0] start_index;

    assign acquired = !locked && peak_valid;
    assign retimed = locked && peak_valid && in_window;
    assign missed = locked && decision && window_close && !peak_valid;
    assign lost = missed && (misses >= miss_limit);
    assign flywheel = missed && !lost;
    assign frame_start = acquired || retimed || flywheel;
    assign start_index = flywheel ? TERMS + 17'd2 : TERMS;

    // The correlator decides its next seed in this cycle, after this decision.
    assign acquiring = acquire || (locked ? lost : !peak_valid);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            locked <= 1'b0;
            misses <= '0;
            decision_position <= '0;
            decision_index <= '0;
            in_window <= 1'b0;
            window_close <= 1'b0;
            frame_event_valid <= 1'b0;
        end else begin
            if (acquire || lost) begin
                locked <= 1'b0;
            end else if (acquired) begin
                locked <= 1'b1;
            end

            if (acquired || retimed) begin
                misses <= '0;
            end else if (flywheel) begin
                misses <= misses + 4'd1;
            end

            if (decision) begin
                decision_position <= (decision_position == LAST_POSITION) ? 14'd0 : decision_position + 14'd1;
            end

            if (frame_start) begin
                decision_index <= start_index + 17'd1;
                in_window <= 1'b0;
                window_close <= 1'b0;
            end else if (decision) begin
                decision_index <= decision_index + 17'd1;
                in_window <= next_offset <= 17'd4;
                window_close <= next_offset == 17'd4;
            end

            frame_event_valid <= frame_start;
        end
    end

    // frame start position, modulo the position count
    logic [14:0] start_position;

    assign start_position = {1'b0, decision_position} - {1'b0, start_index[13:0]};

    // captured slot count and geometry
    // The geometry is ready two edges after the start, long before the body of
    // the frame or the next window. Fewer than 17 slots would leave the frame
    // without a pilot block, so such a count is taken as 17.
    logic [9:0]  slots_minus_one;
    logic [5:0]  pilot_blocks;
    logic [4:0]  last_slots;
    logic [10:0] last_end;
    logic [16:0] slots_length;

    assign slots_minus_one = frame_event_slots - 10'd1;
    assign last_slots = {1'b0, slots_minus_one[3:0]} + 5'd1;
    assign slots_length = 17'(frame_event_slots) * 17'(HEADER_LENGTH);

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_event_position <= '0;
            frame_event_slots <= 10'd1;
            frame_count <= '0;
        end else if (frame_start) begin
            frame_event_position <= start_position[14] ? 14'(start_position + 15'(POSITIONS)) : start_position[13:0];
            frame_event_slots <= (frame_slots < LEAST_SLOTS) ? LEAST_SLOTS : frame_slots;
            frame_count <= frame_count + 16'd1;
        end
    end

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            pilot_blocks <= '0;
            last_end <= '0;
            window_start <= '1;
        end else begin
            pilot_blocks <= slots_minus_one[9:4];
            last_end <= 11'(last_slots) * 11'(HEADER_LENGTH) - 11'd1;
            window_start <= slots_length + 17'(slots_minus_one[9:4]) * 17'd36 + 17'(HEADER_LENGTH) + TERMS - 17'd2;
        end
    end

    // derotated stream
    logic       active;
    logic       in_header;
    logic [6:0] header_index;
    logic [5:0] period_index;
    logic [10:0] period_offset;
    logic       last_symbol;

    assign last_symbol = (period_index == pilot_blocks) && (period_offset == last_end);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            active <= 1'b0;
            in_header <= 1'b0;
            header_index <= '0;
            period_index <= '0;
            period_offset <= '0;
            pilot_valid <= 1'b0;
            pilot_index <= '0;
            data_start <= 1'b0;
        end else begin
            pilot_valid <= 1'b0;
            data_start <= 1'b0;
            if (lost) begin
                active <= 1'b0;
            end else if (frame_start) begin
                active <= 1'b1;
                in_header <= 1'b1;
                header_index <= 7'(start_index) + 7'd2 + 7'(derotated_delay1) + 7'(derotated_valid);
            end else if (derotated_valid && active) begin
                if (in_header) begin
                    if (header_index == LAST_HEADER) begin
                        in_header <= 1'b0;
                        period_index <= '0;
                        period_offset <= '0;
                    end else begin
                        header_index <= header_index + 7'd1;
                    end
                end else begin
                    pilot_valid <= period_offset >= FIRST_PILOT;
                    pilot_index <= {!period_offset[5], period_offset[4:0]};
                    data_start <= (period_index == 6'd0) && (period_offset == 11'd0);
                    if (last_symbol) begin
                        active <= 1'b0;
                    end else if (period_offset == LAST_PERIOD) begin
                        period_index <= period_index + 6'd1;
                        period_offset <= '0;
                    end else begin
                        period_offset <= period_offset + 11'd1;
                    end
                end
            end
            // A register write of the frequency leaves the symbol derotated
            // before it in its frame, so the stream stops after that symbol.
            if (acquire) begin
                active <= 1'b0;
            end
        end
    end

    // gate enable
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            clock_enable <= 1'b0;
        end else begin
            clock_enable <= derotated_delay1 || frame_start;
        end
    end

    // The correlator and this unit count the same symbols.
    assert property (@(posedge clk) disable iff (!reset_n) peak_valid |-> decision && peak_position == decision_position);

endmodule
