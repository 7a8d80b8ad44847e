// Unit testbench of slot_buffer: drives the derotated stream and read_advance from a file,
// twice with a core reset in between, and prints every symbol read
module slot_buffer_tb;
    localparam int MAX_EDGES = 1 << 18;

    logic clk = 0;
    logic reset_n = 0;
    logic gate_open;
    logic gated_clk;
    logic derotated_valid = 0;
    logic [9:0] derotated_i = '0;
    logic [9:0] derotated_q = '0;
    logic read_advance = 0;
    logic read_valid;
    logic [9:0] read_i;
    logic [9:0] read_q;
    logic [13:0] read_position;
    logic primed;
    logic clock_enable;

    logic [21:0] cycles [0:MAX_EDGES-1];
    string cycle_file;
    int edge_count;
    int cut_edge;
    int pass_index;
    int edge_index;
    int errors;
    logic previous_primed;
    logic [19:0] previous_read;

    slot_buffer dut (
        .clk(clk),
        .gated_clk(gated_clk),
        .derotated_valid(derotated_valid),
        .derotated_i(derotated_i),
        .derotated_q(derotated_q),
        .read_advance(read_advance),
        .read_valid(read_valid),
        .read_i(read_i),
        .read_q(read_q),
        .read_position(read_position),
        .primed(primed),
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
            {read_advance, derotated_valid, derotated_i, derotated_q} <= cycles[edge_index];
        end else begin
            {read_advance, derotated_valid, derotated_i, derotated_q} <= '0;
        end
    end

    // trace and checks, after the edge has settled
    always @(negedge clk) begin
        if (reset_n) begin
            if (read_valid) begin
                $display("READ %0d %0d %0d %0d %0d", pass_index, edge_index - 1, read_position,
                         $signed(read_i), $signed(read_q));
            end else if ({read_i, read_q} != previous_read) begin
                $display("BENCH FAIL read data changed without read_valid at edge %0d", edge_index - 1);
                errors++;
            end
            if (primed && !previous_primed) begin
                $display("PRIMED %0d %0d", pass_index, edge_index - 1);
            end
            if ((dut.write_enable & dut.read_enable) != 8'd0) begin
                $display("BENCH FAIL read and write in one bank at edge %0d", edge_index - 1);
                errors++;
            end
            if (dut.memory_enable != 8'd0 && !clock_enable) begin
                $display("BENCH FAIL bank access with the clock gate closed at edge %0d", edge_index - 1);
                errors++;
            end
        end
        previous_primed = primed;
        previous_read = {read_i, read_q};
    end

    always @(posedge clk) begin
        if (reset_n) begin
            edge_index <= edge_index + 1;
        end
    end

    // full words only
    // A bank write goes out on the edge after the word's third symbol, so the
    // symbols taken since the previous write must be exactly three. An extra
    // write of a partial word leaves the output unchanged, and only shows here.
    int symbols_taken;
    int symbols_at_write;

    always @(posedge clk) begin
        if (!reset_n) begin
            symbols_taken = 0;
            symbols_at_write = 0;
        end else if (derotated_valid) begin
            symbols_taken++;
        end
    end

    always @(negedge clk) begin
        if (reset_n && dut.write_enable != 8'd0) begin
            if (!$onehot(dut.write_enable) || symbols_taken - symbols_at_write != 3) begin
                $display("BENCH FAIL bank write after %0d symbols, enables %b, at edge %0d",
                         symbols_taken - symbols_at_write, dut.write_enable, edge_index - 1);
                errors++;
            end
            symbols_at_write = symbols_taken;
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
        // The first pass is cut by a reset in the middle of traffic, and the second
        // runs the whole file with the banks still holding the first pass's words.
        for (pass_index = 0; pass_index < 2; pass_index++) begin
            edge_index = 0;
            #23;
            reset_n = 1;
            wait (edge_index == (pass_index == 0 ? cut_edge : edge_count + 40));
            @(negedge clk);
            #1;
            reset_n = 0;
            #20;
            @(negedge clk);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
