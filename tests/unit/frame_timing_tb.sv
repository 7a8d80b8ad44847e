// Unit testbench of frame_timing: stimulus a line per edge, outputs printed a line each
module frame_timing_tb;
    logic clk = 1'b0;
    logic reset_n = 1'b0;

    // registers as the top drives them
    logic        derotated_valid = 1'b0;
    logic        peak_valid = 1'b0;
    logic [13:0] peak_position = '0;
    logic [9:0]  frame_slots = 10'd360;
    logic [3:0]  miss_limit = 4'd3;
    logic        acquire = 1'b0;
    logic        other_enable = 1'b0;
    logic        next_peak = 1'b0;

    logic        acquiring;
    logic        locked;
    logic        frame_event_valid;
    logic [13:0] frame_event_position;
    logic [9:0]  frame_event_slots;
    logic        pilot_valid;
    logic [5:0]  pilot_index;
    logic        data_start;
    logic [15:0] frame_count;
    logic        clock_enable;

    // clock gate, opened by this unit or by another unit of the branch
    logic gate_open;
    logic gated_clk;

    always_latch begin
        if (!clk) begin
            gate_open = clock_enable | other_enable;
        end
    end

    assign gated_clk = clk & gate_open;

    frame_timing dut (
        .clk(clk),
        .gated_clk(gated_clk),
        .reset_n(reset_n),
        .peak_valid(peak_valid),
        .peak_position(peak_position),
        .derotated_valid(derotated_valid),
        .frame_slots(frame_slots),
        .miss_limit(miss_limit),
        .acquire(acquire),
        .acquiring(acquiring),
        .locked(locked),
        .frame_event_valid(frame_event_valid),
        .frame_event_position(frame_event_position),
        .frame_event_slots(frame_event_slots),
        .pilot_valid(pilot_valid),
        .pilot_index(pilot_index),
        .data_start(data_start),
        .frame_count(frame_count),
        .clock_enable(clock_enable)
    );

    always #5 clk = ~clk;

    int stimulus;
    int edge_index = -1;
    int fields;
    bit done = 1'b0;
    logic last_locked = 1'b0;
    logic [15:0] last_count = '0;
    logic [31:0] word [0:7];

    // one line per edge, the values registered on it; the last field says that
    // the next line carries a peak
    always @(posedge clk) begin
        if (reset_n) begin
            edge_index <= edge_index + 1;
            fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h\n",
                             word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7]);
            if (fields != 8) begin
                for (int k = 0; k < 8; k++) word[k] = '0;
                word[3] = 32'd360;
                word[4] = 32'd3;
                done = 1'b1;
            end
            derotated_valid <= word[0][0];
            peak_valid <= word[1][0];
            peak_position <= word[2][13:0];
            frame_slots <= word[3][9:0];
            miss_limit <= word[4][3:0];
            acquire <= word[5][0];
            other_enable <= word[6][0];
            next_peak <= word[7][0];
        end
    end

    // what the edge registered, and the acquiring level of the cycle before a peak
    always @(negedge clk) begin
        if (reset_n && edge_index >= 0) begin
            if (pilot_valid) begin
                $display("P %0d %0d", edge_index, pilot_index);
            end
            if (data_start) begin
                $display("S %0d", edge_index);
            end
            if (frame_event_valid) begin
                $display("E %0d %0d %0d", edge_index, frame_event_position, frame_event_slots);
            end
            if (locked != last_locked) begin
                $display("L %0d %0d", edge_index, locked);
                last_locked = locked;
            end
            if (frame_count != last_count) begin
                $display("C %0d %0d", edge_index, frame_count);
                last_count = frame_count;
            end
            if (next_peak) begin
                $display("A %0d %0d", edge_index + 1, acquiring);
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
        #2000000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end
endmodule
