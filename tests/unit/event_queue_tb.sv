// Unit testbench of event_queue: random pushes and pops against a reference queue,
// with long stretches at full and empty, and a reset in the middle
module event_queue_tb;
    localparam int WIDTH = 30;
    localparam int EDGES = 200000;

    logic clk = 0;
    logic reset_n = 0;
    logic push = 0;
    logic [WIDTH-1:0] push_data = '0;
    logic pop = 0;
    logic head_valid;
    logic [WIDTH-1:0] head_data;
    logic next_valid;
    logic [WIDTH-1:0] next_data;

    logic [WIDTH-1:0] reference [$];
    int errors = 0;
    int pushes = 0;
    int drops = 0;
    int pops = 0;
    int full_edges = 0;
    int seed = 1;
    int push_percent;
    int pop_percent;

    event_queue #(.WIDTH(WIDTH)) dut (
        .clk(clk),
        .push(push),
        .push_data(push_data),
        .pop(pop),
        .head_valid(head_valid),
        .head_data(head_data),
        .next_valid(next_valid),
        .next_data(next_data),
        .reset_n(reset_n)
    );

    always #5 clk = ~clk;

    // outputs against the reference before each edge
    task automatic check();
        if (head_valid != (reference.size() > 0) || next_valid != (reference.size() > 1)) begin
            $display("BENCH FAIL fill %0d, head_valid %0d, next_valid %0d", reference.size(), head_valid, next_valid);
            errors++;
        end
        if (reference.size() > 0 && head_data != reference[0]) begin
            $display("BENCH FAIL head %h, expected %h", head_data, reference[0]);
            errors++;
        end
        if (reference.size() > 1 && next_data != reference[1]) begin
            $display("BENCH FAIL next %h, expected %h", next_data, reference[1]);
            errors++;
        end
    endtask

    // A push finds the queue full when it held eight entries before the edge,
    // whatever the pop on the same edge.
    task automatic apply();
        logic full;
        full = reference.size() == 8;
        if (full) begin
            full_edges++;
        end
        if (pop && reference.size() > 0) begin
            void'(reference.pop_front());
            pops++;
        end
        if (push) begin
            if (full) begin
                drops++;
            end else begin
                reference.push_back(push_data);
                pushes++;
            end
        end
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        repeat (3) @(negedge clk);
        reset_n = 1;
        for (int e = 0; e < EDGES; e++) begin
            // phases that lean to filling and to draining
            if (e % 5000 == 0) begin
                push_percent = $urandom_range(5, 95);
                pop_percent = $urandom_range(5, 95);
            end
            @(negedge clk);
            check();
            push = $urandom_range(99) < push_percent;
            push_data = WIDTH'({$urandom, $urandom});
            pop = $urandom_range(99) < pop_percent;
            @(posedge clk);
            apply();
            if (e == EDGES / 2) begin
                #1;
                reset_n = 0;
                reference.delete();
                #1;
                reset_n = 1;
            end
        end
        @(negedge clk);
        check();
        $display("event_queue: %0d pushes, %0d dropped when full, %0d pops, %0d edges full",
                 pushes, drops, pops, full_edges);
        if (errors == 0 && drops > 0 && full_edges > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
