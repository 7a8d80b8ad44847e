// Read side after the slot buffer. Frame events start a frame tracker that gives
// the header, pilot and slot flags from the frame geometry. Each phase event
// loads the phase accumulator at its pilot node and brings the step that carries
// it to the next node. Each symbol is turned by the accumulated phase with the
// table and the derotator arithmetic, and leaves five cycles after it was read.
module output_derotator (
    input               clk,
    input               gated_clk,
    input               read_valid,
    input        [9:0]  read_i,
    input        [9:0]  read_q,
    input        [13:0] read_position,
    input               frame_event_valid,
    input        [13:0] frame_event_position,
    input        [9:0]  frame_event_slots,
    input               phase_event_valid,
    input        [13:0] phase_event_position,
    input        [15:0] phase_event_phase,
    input        [21:0] phase_event_step,
    output logic        out_valid,
    output logic [9:0]  out_i,
    output logic [9:0]  out_q,
    output logic        out_slot_start,
    output logic        out_pilot,
    output logic        out_header,
    output              clock_enable,
    input               reset_n
);

    // event queues
    logic        frame_pop;
    logic        frame_head_valid;
    logic [23:0] frame_head;
    logic        phase_pop;
    logic        phase_head_valid;
    logic [51:0] phase_head;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        frame_next_valid;
    logic [23:0] frame_next;
    logic        phase_next_valid;
    logic [51:0] phase_next;
    /* verilator lint_on UNUSEDSIGNAL */

    event_queue #(.WIDTH(24)) u_frame_queue (
        .clk(gated_clk),
        .push(frame_event_valid),
        .push_data({frame_event_position, frame_event_slots}),
        .pop(frame_pop),
        .head_valid(frame_head_valid),
        .head_data(frame_head),
        .next_valid(frame_next_valid),
        .next_data(frame_next),
        .reset_n(reset_n)
    );

    event_queue #(.WIDTH(52)) u_phase_queue (
        .clk(gated_clk),
        .push(phase_event_valid),
        .push_data({phase_event_position, phase_event_phase, phase_event_step}),
        .pop(phase_pop),
        .head_valid(phase_head_valid),
        .head_data(phase_head),
        .next_valid(phase_next_valid),
        .next_data(phase_next),
        .reset_n(reset_n)
    );

    assign frame_pop = read_valid && frame_head_valid && read_position == frame_head[23:10];
    assign phase_pop = read_valid && phase_head_valid && read_position == phase_head[51:38];

    // Frame timing raises every slot count below 17 to 17.
    assert property (@(posedge clk) disable iff (!reset_n) frame_event_valid |-> frame_event_slots >= 10'd17);

    // valid flags
    logic [9:6] stage_valid;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= 4'd0;
            out_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[8:6], read_valid};
            out_valid <= stage_valid[9];
        end
    end

    // The enable is an OR of registered flags, because read_valid and the event
    // strobes arrive on the edge just before the first gated edge that they need.
    assign clock_enable = read_valid || (stage_valid != 4'd0) || frame_event_valid || phase_event_valid;

    // frame tracker
    localparam logic [1:0] OUTSIDE = 2'd0;
    localparam logic [1:0] HEADER = 2'd1;
    localparam logic [1:0] SLOT = 2'd2;
    localparam logic [1:0] PILOT = 2'd3;

    logic [1:0] frame_state;
    logic [6:0] symbol_count;
    logic [3:0] block_slot;
    logic [9:0] slots_left;
    logic       last_symbol;
    logic       header_flag;
    logic       pilot_flag;
    logic       slot_start_flag;

    assign last_symbol = frame_state == PILOT ? symbol_count == 7'd35 : symbol_count == 7'd89;
    assign header_flag = frame_pop || frame_state == HEADER;
    assign pilot_flag = !frame_pop && frame_state == PILOT;
    assign slot_start_flag = frame_pop || (frame_state == SLOT && symbol_count == 7'd0);

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_state <= OUTSIDE;
            symbol_count <= 7'd0;
            block_slot <= 4'd0;
            slots_left <= 10'd0;
        end else if (frame_pop) begin
            frame_state <= HEADER;
            symbol_count <= 7'd1;
            block_slot <= 4'd0;
            slots_left <= frame_head[9:0] - 10'd1;
        end else if (read_valid && frame_state != OUTSIDE) begin
            symbol_count <= last_symbol ? 7'd0 : symbol_count + 7'd1;
            if (last_symbol) begin
                case (frame_state)
                    HEADER: begin
                        frame_state <= SLOT;
                    end
                    SLOT: begin
                        if (slots_left == 10'd0) begin
                            frame_state <= OUTSIDE;
                        end else begin
                            slots_left <= slots_left - 10'd1;
                            block_slot <= block_slot + 4'd1;
                            if (block_slot == 4'd15) begin
                                frame_state <= PILOT;
                            end
                        end
                    end
                    default: begin
                        frame_state <= SLOT;
                    end
                endcase
            end
        end
    end

    // stage 6, phase accumulator
    logic        [31:0] phase;
    logic signed [21:0] step;
    logic signed [9:0]  stage6_x;
    logic signed [9:0]  stage6_y;
    logic [2:0]         stage6_flags;

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            phase <= 32'd0;
            step <= 22'sd0;
        end else if (phase_pop) begin
            phase <= {phase_head[37:22], 16'd0};
            step <= phase_head[21:0];
        end else if (read_valid) begin
            phase <= phase + 32'(step);
        end
    end

    always_ff @(posedge gated_clk) begin
        stage6_x <= read_i;
        stage6_y <= read_q;
        stage6_flags <= {slot_start_flag, pilot_flag, header_flag};
    end

    // stage 7, table address
    // This stage only delays the symbol, so that the output keeps its edge. It sits
    // after the accumulator, where the top ten bits are all of the phase that is
    // still needed.
    logic [9:0]        stage7_phase;
    logic signed [9:0] stage7_x;
    logic signed [9:0] stage7_y;
    logic [2:0]        stage7_flags;

    always_ff @(posedge gated_clk) begin
        stage7_phase <= phase[31:22];
        stage7_x <= stage6_x;
        stage7_y <= stage6_y;
        stage7_flags <= stage6_flags;
    end

    // stage 8, sine and cosine
    logic signed [9:0] table_cosine;
    logic signed [9:0] table_sine;
    logic signed [9:0] stage8_x;
    logic signed [9:0] stage8_y;
    logic signed [9:0] stage8_cosine;
    logic signed [9:0] stage8_sine;
    logic [2:0]        stage8_flags;

    sincos_table u_sincos (
        .phase(stage7_phase),
        .cosine(table_cosine),
        .sine(table_sine)
    );

    always_ff @(posedge gated_clk) begin
        stage8_x <= stage7_x;
        stage8_y <= stage7_y;
        stage8_cosine <= table_cosine;
        stage8_sine <= table_sine;
        stage8_flags <= stage7_flags;
    end

    // stage 9, products
    logic signed [19:0] product_xc;
    logic signed [19:0] product_ys;
    logic signed [19:0] product_yc;
    logic signed [19:0] product_xs;
    logic [2:0]         stage9_flags;

    always_ff @(posedge gated_clk) begin
        product_xc <= stage8_x * stage8_cosine;
        product_ys <= stage8_y * stage8_sine;
        product_yc <= stage8_y * stage8_cosine;
        product_xs <= stage8_x * stage8_sine;
        stage9_flags <= stage8_flags;
    end

    // stage 10, sums, rounding and output registers
    function automatic logic [9:0] round_clamp(input logic signed [20:0] rounded);
        logic signed [11:0] shifted;
        shifted = 12'(rounded >>> 9);
        if (shifted > 12'sd511) begin
            round_clamp = 10'h1ff;
        end else if (shifted < -12'sd512) begin
            round_clamp = 10'h200;
        end else begin
            round_clamp = shifted[9:0];
        end
    endfunction

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            out_i <= 10'd0;
            out_q <= 10'd0;
            {out_slot_start, out_pilot, out_header} <= 3'd0;
        end else if (stage_valid[9]) begin
            out_i <= round_clamp(21'(product_xc) + 21'(product_ys) + 21'sd256);
            out_q <= round_clamp(21'(product_yc) - 21'(product_xs) + 21'sd256);
            {out_slot_start, out_pilot, out_header} <= stage9_flags;
        end
    end

endmodule
