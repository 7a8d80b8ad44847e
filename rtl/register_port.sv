// Register port: a four-phase handshake on reg_clk, crossed into the register
// file on clk. The front end captures write, address and data when it raises
// the request level, and holds them until the core's acknowledge has been seen
// low. The core copies them on the rising synchronized request and performs the
// access a cycle later. Its acknowledge rises one more cycle on, when a frequency
// write has reached the derotator, stays high until the request falls, and
// qualifies the read data on the way back.

module register_port #(
    parameter int CORRELATOR_TERMS = 40
) (
    input  logic        reg_clk,
    input  logic        reg_reset_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        clk,
    input  logic        reset_n,
    input  logic [31:0] frequency,
    input  logic        locked,
    input  logic        output_running,
    input  logic [15:0] frame_count,
    input  logic [15:0] block_phase,
    output logic        freq_write,
    output logic [31:0] freq_value,
    output logic [9:0]  frame_slots,
    output logic [17:0] peak_threshold,
    output logic [15:0] loop_gain,
    output logic [3:0]  update_blocks,
    output logic [3:0]  miss_limit,
    output logic [79:0] reference
);

    // Register map
    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_STATUS = 8'h01;
    localparam logic [7:0] ADDRESS_NCO_FREQ = 8'h02;
    localparam logic [7:0] ADDRESS_FRAME_SLOTS = 8'h03;
    localparam logic [7:0] ADDRESS_PEAK_THRESHOLD = 8'h04;
    localparam logic [7:0] ADDRESS_LOOP_GAIN = 8'h05;
    localparam logic [7:0] ADDRESS_UPDATE_BLOCKS = 8'h06;
    localparam logic [7:0] ADDRESS_MISS_LIMIT = 8'h07;
    localparam logic [7:0] ADDRESS_BLOCK_PHASE = 8'h08;
    localparam logic [7:0] ADDRESS_HEADER_REF0 = 8'h10;
    localparam logic [7:0] ADDRESS_HEADER_REF1 = 8'h11;
    localparam logic [7:0] ADDRESS_HEADER_REF2 = 8'h12;

    localparam logic [31:0] BLOCK_ID = 32'h4352_0001;
    localparam logic [79:0] REFERENCE_RESET = 80'h1324_15C2_2F3F_8F2D_910F;

    // Front end pin registers
    logic        request_pin;
    logic        write_pin;
    logic [7:0]  address_pin;
    logic [31:0] data_pin;

    always_ff @(posedge reg_clk or negedge reg_reset_n) begin
        if (!reg_reset_n) begin
            request_pin <= 1'b0;
        end else begin
            request_pin <= reg_req;
        end
    end

    always_ff @(posedge reg_clk) begin
        write_pin <= reg_write;
        address_pin <= reg_addr;
        data_pin <= reg_wdata;
    end

    // Core state seen from the front end
    logic core_active;
    logic core_running;
    logic acknowledge;
    logic acknowledge_seen;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            core_active <= 1'b0;
        end else begin
            core_active <= 1'b1;
        end
    end

    // Neither synchronizer is reset with the front end, so the acknowledge
    // still gates the capture registers after a front end reset.
    synchronizer u_core_running_sync (
        .clk     (reg_clk),
        .reset_n (1'b1),
        .clear   (1'b0),
        .d       (core_active),
        .q       (core_running)
    );

    synchronizer u_acknowledge_sync (
        .clk     (reg_clk),
        .reset_n (1'b1),
        .clear   (~core_running),
        .d       (acknowledge),
        .q       (acknowledge_seen)
    );

    // Front end handshake
    logic        request;
    logic        capture_write;
    logic [7:0]  capture_address;
    logic [31:0] capture_data;
    logic [31:0] read_data;
    logic        start;
    logic        complete;

    // A request level is served once. A core reset can drop reg_ack while the
    // master still holds reg_req, and that level must not start the access again.
    logic served;

    assign start = request_pin & ~request & ~reg_ack & ~acknowledge_seen & ~served;
    assign complete = request & acknowledge_seen & core_running;

    always_ff @(posedge reg_clk or negedge reg_reset_n) begin
        if (!reg_reset_n) begin
            served <= 1'b0;
        end else if (complete) begin
            served <= 1'b1;
        end else if (!request_pin) begin
            served <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk or negedge reg_reset_n) begin
        if (!reg_reset_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
        end else begin
            if (start) begin
                request <= 1'b1;
            end else if (complete) begin
                request <= 1'b0;
            end

            if (complete) begin
                reg_ack <= 1'b1;
            end else if (!request_pin || !core_running) begin
                reg_ack <= 1'b0;
            end

            if (complete) begin
                reg_rdata <= read_data;
            end
        end
    end

    // Capture registers, not reset by either domain
    always_ff @(posedge reg_clk) begin
        if (start) begin
            capture_write <= write_pin;
            capture_address <= address_pin;
            capture_data <= data_pin;
        end
    end

    // Core side of the crossing
    logic        request_synced;
    logic        request_taken;
    logic        take;
    logic        perform;
    logic        performed;
    logic        core_write;
    logic [7:0]  core_address;
    logic [31:0] core_data;

    synchronizer u_request_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .clear   (1'b0),
        .d       (request),
        .q       (request_synced)
    );

    assign take = request_synced & ~request_taken;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_taken <= 1'b0;
            perform <= 1'b0;
            performed <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            request_taken <= request_synced;
            perform <= take;
            performed <= perform;
            acknowledge <= performed | (acknowledge & request_synced);
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            core_write <= capture_write;
            core_address <= capture_address;
            core_data <= capture_data;
        end
    end

    // Register file
    logic [CORRELATOR_TERMS-1:0] reference_bits;
    logic [95:0]                 reference_word;
    logic                        write_access;

    assign write_access = perform & core_write;
    assign reference_word = 96'(reference_bits);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_slots <= 10'd360;
            peak_threshold <= 18'd2048;
            loop_gain <= 16'd3277;
            update_blocks <= 4'd4;
            miss_limit <= 4'd3;
            reference_bits <= REFERENCE_RESET[CORRELATOR_TERMS-1:0];
            freq_write <= 1'b0;
        end else begin
            if (write_access) begin
                case (core_address)
                    ADDRESS_FRAME_SLOTS: frame_slots <= core_data[9:0];
                    ADDRESS_PEAK_THRESHOLD: peak_threshold <= core_data[17:0];
                    ADDRESS_LOOP_GAIN: loop_gain <= core_data[15:0];
                    ADDRESS_UPDATE_BLOCKS: update_blocks <= core_data[3:0];
                    ADDRESS_MISS_LIMIT: miss_limit <= core_data[3:0];
                    ADDRESS_HEADER_REF0: reference_bits <= CORRELATOR_TERMS'({reference_word[95:32], core_data});
                    ADDRESS_HEADER_REF1: reference_bits <= CORRELATOR_TERMS'({reference_word[95:64], core_data, reference_word[31:0]});
                    ADDRESS_HEADER_REF2: reference_bits <= CORRELATOR_TERMS'({core_data, reference_word[63:0]});
                    default: ;
                endcase
            end

            freq_write <= write_access & (core_address == ADDRESS_NCO_FREQ);
        end
    end

    assign freq_value = core_data;
    assign reference = 80'(reference_bits);

    // Read data, held while the acknowledge is high. It has no reset, because a
    // core reset must not change it while the front end may be sampling it.
    logic [31:0] read_value;

    always_comb begin
        case (core_address)
            ADDRESS_ID: read_value = BLOCK_ID;
            ADDRESS_STATUS: read_value = {frame_count, 14'd0, output_running, locked};
            ADDRESS_NCO_FREQ: read_value = frequency;
            ADDRESS_FRAME_SLOTS: read_value = 32'(frame_slots);
            ADDRESS_PEAK_THRESHOLD: read_value = 32'(peak_threshold);
            ADDRESS_LOOP_GAIN: read_value = 32'(loop_gain);
            ADDRESS_UPDATE_BLOCKS: read_value = 32'(update_blocks);
            ADDRESS_MISS_LIMIT: read_value = 32'(miss_limit);
            ADDRESS_BLOCK_PHASE: read_value = 32'(block_phase);
            ADDRESS_HEADER_REF0: read_value = reference_word[31:0];
            ADDRESS_HEADER_REF1: read_value = reference_word[63:32];
            ADDRESS_HEADER_REF2: read_value = reference_word[95:64];
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (perform) begin
            read_data <= core_write ? 32'd0 : read_value;
        end
    end

endmodule
