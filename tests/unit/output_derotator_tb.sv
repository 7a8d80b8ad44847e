// Unit testbench of output_derotator: drives the read stream and both event streams from a
// file, twice with a core reset in between, and prints every output symbol
module output_derotator_tb;
    localparam int MAX_EDGES = 1 << 18;

    logic clk = 0;
    logic reset_n = 0;
    logic gate_open;
    logic gated_clk;
    logic read_valid = 0;
    logic [9:0] read_i = '0;
    logic [9:0] read_q = '0;
    logic [13:0] read_position = '0;
    logic frame_event_valid = 0;
    logic [13:0] frame_event_position = '0;
    logic [9:0] frame_event_slots = '0;
    logic phase_event_valid = 0;
    logic [13:0] phase_event_position = '0;
    logic [15:0] phase_event_phase = '0;
    logic [21:0] phase_event_step = '0;
    logic out_valid;
    logic [9:0] out_i;
    logic [9:0] out_q;
    logic out_slot_start;
    logic out_pilot;
    logic out_header;
    logic clock_enable;

    logic [112:0] cycles [0:MAX_EDGES-1];
    string cycle_file;
    int edge_count;
    int cut_edge;
    int pass_index;
    int edge_index;
    int errors;
    int open_edges;
    logic [22:0] previous_output;

    output_derotator dut (
        .clk(clk),
        .gated_clk(gated_clk),
        .read_valid(read_valid),
        .read_i(read_i),
        .read_q(read_q),
        .read_position(read_position),
        .frame_event_valid(frame_event_valid),
        .frame_event_position(frame_event_position),
        .frame_event_slots(frame_event_slots),
        .phase_event_valid(phase_event_valid),
        .phase_event_position(phase_event_position),
        .phase_event_phase(phase_event_phase),
        .phase_event_step(phase_event_step),
        .out_valid(out_valid),
        .out_i(out_i),
        .out_q(out_q),
        .out_slot_start(out_slot_start),
        .out_pilot(out_pilot),
        .out_header(out_header),
        .clock_enable(clock_enable),
        .reset_n(reset_n)
    );

    // clock gate as the top builds it
    always_latch begin
        if (!clk) begin
            gate_open = clock_enable;
        end
    end

    assign gated_clk = clk & gate_open;

    always #5 clk = ~clk;

    // stimulus, each line the values registered on its edge
    always @(posedge clk) begin
        if (reset_n && edge_index < edge_count) begin
            {read_valid, read_i, read_q, read_position,
             frame_event_valid, frame_event_position, frame_event_slots,
             phase_event_valid, phase_event_position, phase_event_phase, phase_event_step} <= cycles[edge_index];
        end else begin
            read_valid <= 0;
            frame_event_valid <= 0;
            phase_event_valid <= 0;
        end
    end

    // trace and hold check, after the edge has settled
    always @(negedge clk) begin
        if (reset_n) begin
            if (out_valid) begin
                $display("OUT %0d %0d %0d %0d %0d %0d %0d", pass_index, edge_index - 1,
                         $signed(out_i), $signed(out_q), out_slot_start, out_pilot, out_header);
            end else if ({out_i, out_q, out_slot_start, out_pilot, out_header} != previous_output) begin
                $display("BENCH FAIL outputs changed without out_valid at edge %0d", edge_index - 1);
                errors++;
            end
            if (clock_enable) begin
                open_edges++;
            end
        end
        previous_output = {out_i, out_q, out_slot_start, out_pilot, out_header};
    end

    always @(posedge clk) begin
        if (reset_n) begin
            edge_index <= edge_index + 1;
        end
    end

    initial begin
        if (!$value$plusargs("cycles=%s", cycle_file) || !$value$plusargs("count=%d", edge_count)
            || !$value$plusargs("cut=%d", cut_edge)) begin
            $display("BENCH FAIL missing +cycles, +count or +cut");
            $finish;
        end
        $readmemh(cycle_file, cycles, 0, edge_count - 1);
        errors = 0;
        open_edges = 0;
        // The first pass is cut by a reset in the middle of traffic, and the
        // second runs the whole file.
        for (pass_index = 0; pass_index < 2; pass_index++) begin
            edge_index = 0;
            #23;
            reset_n = 1;
            wait (edge_index == (pass_index == 0 ? cut_edge : edge_count + 20));
            @(negedge clk);
            #1;
            reset_n = 0;
            #20;
            @(negedge clk);
        end
        $display("GATE %0d", open_edges);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
