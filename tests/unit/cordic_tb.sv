// Unit testbench of cordic_vectoring: vectors from a file, one angle printed a line
module cordic_tb #(
    parameter int WIDTH = 32
);
    localparam int DEPTH = 1 << 20;

    logic clk = 0;
    logic reset_n = 0;
    logic input_valid = 0;
    logic signed [WIDTH-1:0] input_x = '0;
    logic signed [WIDTH-1:0] input_y = '0;
    logic angle_valid;
    logic [15:0] angle;
    logic [63:0] vectors [0:DEPTH-1];
    string vector_file;
    int count;
    int sent;
    int received;
    int edge_count;
    int sent_edge [0:DEPTH-1];

    cordic_vectoring #(.WIDTH(WIDTH)) dut (
        .clk(clk),
        .input_valid(input_valid),
        .input_x(input_x),
        .input_y(input_y),
        .angle_valid(angle_valid),
        .angle(angle),
        .reset_n(reset_n)
    );

    always #5 clk = ~clk;

    // source register, as the caller's, and latency check
    logic running = 0;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        input_valid <= 0;
        if (running && sent < count && sent % 7 != 3 + (edge_count % 2)) begin
            input_valid <= 1;
            input_x <= WIDTH'(vectors[sent][63:32]);
            input_y <= WIDTH'(vectors[sent][31:0]);
            sent_edge[sent] <= edge_count;
            sent <= sent + 1;
        end
        // an angle registered on e + 6 is seen here on the edge after
        if (angle_valid) begin
            if (edge_count - sent_edge[received] != 7) begin
                $display("BENCH FAIL latency %0d", edge_count - sent_edge[received]);
            end
            $display("ANGLE %0d %04x", received, angle);
            received <= received + 1;
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "vectors.hex";
        if (!$value$plusargs("count=%d", count)) count = 0;
        $readmemh(vector_file, vectors);
        edge_count = 0;
        received = 0;
        sent = 0;
        repeat (3) @(posedge clk);
        reset_n = 1;
        repeat (2) @(posedge clk);
        running = 1;
        wait (sent == count);
        repeat (10) @(posedge clk);
        if (received != count) $display("BENCH FAIL received %0d of %0d", received, count);
        $display("DONE %0d", received);
        $finish;
    end
endmodule
