// Testbench of the normalizer and the step divider inside pilot_estimator, driven by force
module pilot_estimator_arithmetic_tb;
    logic clk = 1'b0;
    logic reset_n = 1'b0;

    logic              update_valid;
    logic [31:0]       update_increment;
    logic              phase_event_valid;
    logic [13:0]       phase_event_position;
    logic [15:0]       phase_event_phase;
    logic [21:0]       phase_event_step;
    logic [15:0]       block_phase;
    logic              clock_enable;
    logic              gated_clk;

    // The gate stays open, because the inputs are forced past the unit's own sequencing.
    assign gated_clk = clk;

    pilot_estimator dut (
        .clk(clk),
        .gated_clk(gated_clk),
        .reset_n(reset_n),
        .derotated_valid(1'b0),
        .derotated_i(10'd0),
        .derotated_q(10'd0),
        .derotated_phase(16'd0),
        .pilot_valid(1'b0),
        .pilot_index(6'd0),
        .data_start(1'b0),
        .loop_gain(16'd3277),
        .update_blocks(4'd4),
        .clear(1'b0),
        .locked(1'b0),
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

    string path;
    int vectors;
    int normal_count;
    int divide_count;
    int wait_cycles;
    logic [29:0] x;
    logic [29:0] y;
    logic [15:0] difference;
    logic [13:0] distance;

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("BENCH FAIL no +vectors");
            $finish;
        end
        vectors = $fopen(path, "r");
        if (vectors == 0) begin
            $display("BENCH FAIL cannot open %s", path);
            $finish;
        end
        void'($fscanf(vectors, "%d %d\n", normal_count, divide_count));
        repeat (3) @(posedge clk);
        #1 reset_n = 1'b1;

        // normalizer: the CORDIC input register takes the scaled vector on the next edge
        for (int k = 0; k < normal_count; k++) begin
            void'($fscanf(vectors, "%h %h\n", x, y));
            force dut.source_x = x;
            force dut.source_y = y;
            @(posedge clk);
            #1 $display("N %05x %05x", 18'(dut.cordic_x), 18'(dut.cordic_y));
        end
        release dut.source_x;
        release dut.source_y;

        // divider: one start at a time, then the pushed step
        for (int k = 0; k < divide_count; k++) begin
            void'($fscanf(vectors, "%h %h\n", difference, distance));
            force dut.difference = difference;
            force dut.distance = distance;
            force dut.event_start = 1'b1;
            @(posedge clk);
            #1 release dut.event_start;
            release dut.difference;
            release dut.distance;
            wait_cycles = 0;
            while (!phase_event_valid && wait_cycles < 40) begin
                @(posedge clk);
                #1 wait_cycles++;
            end
            if (!phase_event_valid) begin
                $display("BENCH FAIL no step after division %0d", k);
                $finish;
            end
            $display("D %06x", phase_event_step);
            @(posedge clk);
            #1;
        end
        $display("END");
        $finish;
    end
endmodule
