// Carrier recovery block: input port registers, reset synchronizers, the four
// branch clock gates, and the units of the write side, the frequency loop, the
// slot buffer and the read side.

module carrier_recovery #(
    parameter int CORRELATOR_TERMS = 40
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [9:0]  in_i,
    input  logic [9:0]  in_q,
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    output logic        out_valid,
    output logic [9:0]  out_i,
    output logic [9:0]  out_q,
    output logic        out_slot_start,
    output logic        out_pilot,
    output logic        out_header,
    output logic [8:0]  scan_out
);

    // Scan chains are stitched in the layout, which also drives scan_out
    assign scan_out = '0;

    // Resets
    logic reset_n;
    logic reg_reset_n;

    reset_synchronizer u_core_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .test_mode     (test_mode),
        .reset_n       (reset_n)
    );

    reset_synchronizer u_reg_reset_sync (
        .clk           (reg_clk),
        .async_reset_n (reg_rst_n),
        .test_mode     (test_mode),
        .reset_n       (reg_reset_n)
    );

    // Input port registers
    logic              sample_valid;
    logic signed [9:0] sample_i;
    logic signed [9:0] sample_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            sample_i <= in_i;
            sample_q <= in_q;
        end
    end

    // Branch clock gates
    logic input_clock_enable;
    logic derotator_clock_enable;
    logic correlator_clock_enable;
    logic timing_clock_enable;
    logic estimator_clock_enable;
    logic buffer_clock_enable;
    logic output_clock_enable;
    logic input_clk;
    logic estimator_clk;
    logic buffer_clk;
    logic output_clk;

    assign input_clock_enable = derotator_clock_enable | correlator_clock_enable | timing_clock_enable;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (input_clock_enable),
        .test_enable (test_mode),
        .gated_clk   (input_clk)
    );

    clock_gate u_estimator_gate (
        .clk         (clk),
        .enable      (estimator_clock_enable),
        .test_enable (test_mode),
        .gated_clk   (estimator_clk)
    );

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_clock_enable),
        .test_enable (test_mode),
        .gated_clk   (buffer_clk)
    );

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_clock_enable),
        .test_enable (test_mode),
        .gated_clk   (output_clk)
    );

    // Register file outputs
    logic        freq_write;
    logic [31:0] freq_value;
    logic [9:0]  frame_slots;
    logic [17:0] peak_threshold;
    logic [15:0] loop_gain;
    logic [3:0]  update_blocks;
    logic [3:0]  miss_limit;
    logic [79:0] reference;

    // Write side
    logic              derotated_valid;
    logic signed [9:0] derotated_i;
    logic signed [9:0] derotated_q;
    logic [15:0]       derotated_phase;
    logic [31:0]       frequency;
    logic              peak_valid;
    logic [13:0]       peak_position;
    logic              seed_valid;
    logic [31:0]       seed_frequency;
    logic              acquiring;
    logic              locked;
    logic              frame_event_valid;
    logic [13:0]       frame_event_position;
    logic [9:0]        frame_event_slots;
    logic              pilot_valid;
    logic [5:0]        pilot_index;
    logic              data_start;
    logic [15:0]       frame_count;

    // Frequency loop
    logic        estimator_clear;
    logic        update_valid;
    logic [31:0] update_increment;
    logic        phase_event_valid;
    logic [13:0] phase_event_position;
    logic [15:0] phase_event_phase;
    logic [21:0] phase_event_step;
    logic [15:0] block_phase;

    // Read side
    logic        read_valid;
    logic [9:0]  read_i;
    logic [9:0]  read_q;
    logic [13:0] read_position;
    logic        primed;

    input_derotator u_input_derotator (
        .clk              (clk),
        .gated_clk        (input_clk),
        .reset_n          (reset_n),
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
        .clock_enable     (derotator_clock_enable)
    );

    header_correlator #(
        .CORRELATOR_TERMS (CORRELATOR_TERMS)
    ) u_header_correlator (
        .clk            (clk),
        .gated_clk      (input_clk),
        .reset_n        (reset_n),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .reference      (reference),
        .threshold      (peak_threshold),
        .acquiring      (acquiring),
        .cancel         (freq_write),
        .peak_valid     (peak_valid),
        .peak_position  (peak_position),
        .seed_valid     (seed_valid),
        .seed_frequency (seed_frequency),
        .clock_enable   (correlator_clock_enable)
    );

    frame_timing #(
        .CORRELATOR_TERMS (CORRELATOR_TERMS)
    ) u_frame_timing (
        .clk                  (clk),
        .gated_clk            (input_clk),
        .reset_n              (reset_n),
        .peak_valid           (peak_valid),
        .peak_position        (peak_position),
        .derotated_valid      (derotated_valid),
        .frame_slots          (frame_slots),
        .miss_limit           (miss_limit),
        .acquire              (freq_write),
        .acquiring            (acquiring),
        .locked               (locked),
        .frame_event_valid    (frame_event_valid),
        .frame_event_position (frame_event_position),
        .frame_event_slots    (frame_event_slots),
        .pilot_valid          (pilot_valid),
        .pilot_index          (pilot_index),
        .data_start           (data_start),
        .frame_count          (frame_count),
        .clock_enable         (timing_clock_enable)
    );

    // A seed or a register write of the frequency restarts the lag sums
    assign estimator_clear = seed_valid | freq_write;

    pilot_estimator u_pilot_estimator (
        .clk                  (clk),
        .gated_clk            (estimator_clk),
        .reset_n              (reset_n),
        .derotated_valid      (derotated_valid),
        .derotated_i          (derotated_i),
        .derotated_q          (derotated_q),
        .derotated_phase      (derotated_phase),
        .pilot_valid          (pilot_valid),
        .pilot_index          (pilot_index),
        .data_start           (data_start),
        .loop_gain            (loop_gain),
        .update_blocks        (update_blocks),
        .clear                (estimator_clear),
        .locked               (locked),
        .update_valid         (update_valid),
        .update_increment     (update_increment),
        .phase_event_valid    (phase_event_valid),
        .phase_event_position (phase_event_position),
        .phase_event_phase    (phase_event_phase),
        .phase_event_step     (phase_event_step),
        .block_phase          (block_phase),
        .clock_enable         (estimator_clock_enable)
    );

    // The read side advances on every symbol sampled at the input
    slot_buffer u_slot_buffer (
        .clk             (clk),
        .gated_clk       (buffer_clk),
        .derotated_valid (derotated_valid),
        .derotated_i     (derotated_i),
        .derotated_q     (derotated_q),
        .read_advance    (sample_valid),
        .read_valid      (read_valid),
        .read_i          (read_i),
        .read_q          (read_q),
        .read_position   (read_position),
        .primed          (primed),
        .clock_enable    (buffer_clock_enable),
        .reset_n         (reset_n)
    );

    output_derotator u_output_derotator (
        .clk                  (clk),
        .gated_clk            (output_clk),
        .read_valid           (read_valid),
        .read_i               (read_i),
        .read_q               (read_q),
        .read_position        (read_position),
        .frame_event_valid    (frame_event_valid),
        .frame_event_position (frame_event_position),
        .frame_event_slots    (frame_event_slots),
        .phase_event_valid    (phase_event_valid),
        .phase_event_position (phase_event_position),
        .phase_event_phase    (phase_event_phase),
        .phase_event_step     (phase_event_step),
        .out_valid            (out_valid),
        .out_i                (out_i),
        .out_q                (out_q),
        .out_slot_start       (out_slot_start),
        .out_pilot            (out_pilot),
        .out_header           (out_header),
        .clock_enable         (output_clock_enable),
        .reset_n              (reset_n)
    );

    register_port #(
        .CORRELATOR_TERMS (CORRELATOR_TERMS)
    ) u_register_port (
        .reg_clk        (reg_clk),
        .reg_reset_n    (reg_reset_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .clk            (clk),
        .reset_n        (reset_n),
        .frequency      (frequency),
        .locked         (locked),
        .output_running (primed),
        .frame_count    (frame_count),
        .block_phase    (block_phase),
        .freq_write     (freq_write),
        .freq_value     (freq_value),
        .frame_slots    (frame_slots),
        .peak_threshold (peak_threshold),
        .loop_gain      (loop_gain),
        .update_blocks  (update_blocks),
        .miss_limit     (miss_limit),
        .reference      (reference)
    );

endmodule
