// Eight-entry queue that shifts towards the head on a pop, so that the two oldest
// entries come straight from registers. A push that finds all eight entries taken
// is dropped, even when a pop falls on the same edge.
module event_queue #(
    parameter WIDTH = 16
) (
    input              clk,
    input              push,
    input  [WIDTH-1:0] push_data,
    input              pop,
    output             head_valid,
    output [WIDTH-1:0] head_data,
    output             next_valid,
    output [WIDTH-1:0] next_data,
    input              reset_n
);

    localparam int DEPTH = 8;

    logic [WIDTH-1:0] entry [0:DEPTH-1];
    logic [3:0]       count;
    logic             full;
    logic             accept;
    logic             remove;
    logic [3:0]       write_index;

    assign full = count[3];
    assign accept = push && !full;
    assign remove = pop && (count != 4'd0);
    assign write_index = remove ? count - 4'd1 : count;

    // entries
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        always_ff @(posedge clk) begin
            if (accept && write_index == 4'(i)) begin
                entry[i] <= push_data;
            end else if (remove && i < DEPTH - 1) begin
                entry[i] <= entry[(i + 1) % DEPTH];
            end
        end
    end

    // fill level
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            count <= 4'd0;
        end else if (accept && !remove) begin
            count <= count + 4'd1;
        end else if (remove && !accept) begin
            count <= count - 4'd1;
        end
    end

    assign head_valid = count != 4'd0;
    assign head_data = entry[0];
    assign next_valid = count[3:1] != 3'd0;
    assign next_data = entry[1];

endmodule
