// Unit testbench of pilot_estimator: stimulus a line per edge, outputs printed a line each
module pilot_estimator_tb;
    logic clk = 1'b0;
    logic reset_n = 1'b0;

    // registers as the top drives them
    logic              derotated_valid = 1'b0;
    logic signed [9:0] derotated_i = '0;
    logic signed [9:0] derotated_q = '0;
    logic [15:0]       derotated_phase = '0;
    logic              pilot_valid = 1'b0;
    logic [5:0]        pilot_index = '0;
    logic              data_start = 1'b0;
    logic [15:0]       loop_gain = 16'd3277;
    logic [3:0]        update_blocks = 4'd4;
    logic              clear = 1'b0;
    logic              locked = 1'b0;
    logic              other_enable = 1'b0;

    logic              update_valid;
    logic [31:0]       update_increment;
    logic              phase_event_valid;
    logic [13:0]       phase_event_position;
    logic [15:0]       phase_event_phase;
    logic [21:0]       phase_event_step;
    logic [15:0]       block_phase;
    logic              clock_enable;

    // clock gate, opened by this unit or by another unit
    logic gate_open;
    logic gated_clk;

    always_latch begin
        if (!clk) begin
            gate_open = clock_enable | other_enable;
        end
    end

    assign gated_clk = clk & gate_open;

    pilot_estimator dut (
        .clk(clk),
        .gated_clk(gated_clk),
        .reset_n(reset_n),
        .derotated_valid(derotated_valid),
        .derotated_i(derotated_i),
        .derotated_q(derotated_q),
        .derotated_phase(derotated_phase),
        .pilot_valid(pilot_valid),
        .pilot_index(pilot_index),
        .data_start(data_start),
        .loop_gain(loop_gain),
        .update_blocks(update_blocks),
        .clear(clear),
        .locked(locked),
        .update_valid(update_valid),
        .update_increment(update_increment),
        .phase_event_valid(phase_event_valid),
        .phase_event_position(phase_event_position),
        .phase_event_phase(phase_event_phase),
        .phase_event_step(phase_event_step),
        .block_phase(block_phase),
        .clock_enable(clock_enable)
    );

    always #5 clk = ~clk;

    int stimulus;
    int edge_index = -1;
    int fields;
    bit done = 1'b0;
    logic [15:0] last_block_phase = '0;
    logic [1:0]  pilot_delay = '0;
    logic [31:0] word [0:11];

    // one line per edge, the values registered on it
    always @(posedge clk) begin
        if (reset_n) begin
            edge_index <= edge_index + 1;
            fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h\n",
                             word[0], word[1], word[2], word[3], word[4], word[5],
                             word[6], word[7], word[8], word[9], word[10], word[11]);
            if (fields != 12) begin
                for (int k = 0; k < 12; k++) word[k] = '0;
                word[7] = 32'd3277;
                word[8] = 32'd4;
                word[10] = 32'(locked);
                done = 1'b1;
            end
            derotated_valid <= word[0][0];
            derotated_i <= word[1][9:0];
            derotated_q <= word[2][9:0];
            derotated_phase <= word[3][15:0];
            pilot_valid <= word[4][0];
            pilot_index <= word[5][5:0];
            data_start <= word[6][0];
            loop_gain <= word[7][15:0];
            update_blocks <= word[8][3:0];
            clear <= word[9][0];
            locked <= word[10][0];
            other_enable <= word[11][0];
            pilot_delay <= {pilot_delay[0], pilot_valid};
        end
    end

    // what the edge registered; the rounded pilot is read two edges after its flag
    always @(negedge clk) begin
        if (reset_n && edge_index >= 0) begin
            if (update_valid) begin
                $display("U %0d %08x", edge_index, update_increment);
            end
            if (phase_event_valid) begin
                $display("V %0d %0d %04x %0d", edge_index, phase_event_position, phase_event_phase,
                         $signed(phase_event_step));
            end
            if (block_phase != last_block_phase) begin
                $display("B %0d %04x", edge_index, block_phase);
                last_block_phase = block_phase;
            end
            if (pilot_delay[1]) begin
                $display("Z %0d %0d %0d", edge_index, dut.z_i, dut.z_q);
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
        while (tail < 200) begin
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
