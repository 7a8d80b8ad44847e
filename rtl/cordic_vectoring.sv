// Vectoring CORDIC giving the angle of (input_x, input_y) in 2^-16 turn.
// The vector is widened by two bits and turned by half a turn when x is negative,
// then fifteen iterations run three to a stage. The inputs are taken on edge e and
// the angle is registered on edge e + 6.
module cordic_vectoring #(
    parameter WIDTH = 32
) (
    input                     clk,
    input                     input_valid,
    input  signed [WIDTH-1:0] input_x,
    input  signed [WIDTH-1:0] input_y,
    output                    angle_valid,
    output        [15:0]      angle,
    input                     reset_n
);

    localparam int VW = WIDTH + 2;
    localparam int STAGES = 5;

    // The zero vector turns by +T_i at every iteration, so it starts from minus
    // the sum of the table (18182) and ends at angle 0.
    localparam logic [15:0] ZERO_START = 16'd47354;

    function automatic logic [15:0] step_angle(input int i);
        case (i)
            0:       step_angle = 16'd8192;
            1:       step_angle = 16'd4836;
            2:       step_angle = 16'd2555;
            3:       step_angle = 16'd1297;
            4:       step_angle = 16'd651;
            5:       step_angle = 16'd326;
            6:       step_angle = 16'd163;
            7:       step_angle = 16'd81;
            8:       step_angle = 16'd41;
            9:       step_angle = 16'd20;
            10:      step_angle = 16'd10;
            11:      step_angle = 16'd5;
            12:      step_angle = 16'd3;
            default: step_angle = 16'd1;
        endcase
    endfunction

    logic signed [VW-1:0] stage_x [0:STAGES];
    logic signed [VW-1:0] stage_y [0:STAGES];
    logic        [15:0]   stage_z [0:STAGES];
    logic        [STAGES:0] stage_valid;

    // half-turn pre-rotation
    logic signed [VW-1:0] wide_x;
    logic signed [VW-1:0] wide_y;
    logic                 input_zero;

    assign wide_x = VW'(input_x);
    assign wide_y = VW'(input_y);
    assign input_zero = (input_x == '0) && (input_y == '0);

    always_ff @(posedge clk) begin
        if (input_x[WIDTH-1]) begin
            stage_x[0] <= -wide_x;
            stage_y[0] <= -wide_y;
            stage_z[0] <= 16'd32768;
        end else begin
            stage_x[0] <= wide_x;
            stage_y[0] <= wide_y;
            stage_z[0] <= input_zero ? ZERO_START : 16'd0;
        end
    end

    // iterations, three a stage
    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        logic signed [VW-1:0] x_step [0:3];
        logic signed [VW-1:0] y_step [0:3];
        logic        [15:0]   z_step [0:3];

        always_comb begin
            x_step[0] = stage_x[s];
            y_step[0] = stage_y[s];
            z_step[0] = stage_z[s];
            for (int k = 0; k < 3; k++) begin
                if (!y_step[k][VW-1]) begin
                    x_step[k+1] = x_step[k] + (y_step[k] >>> (3 * s + k));
                    y_step[k+1] = y_step[k] - (x_step[k] >>> (3 * s + k));
                    z_step[k+1] = z_step[k] + step_angle(3 * s + k);
                end else begin
                    x_step[k+1] = x_step[k] - (y_step[k] >>> (3 * s + k));
                    y_step[k+1] = y_step[k] + (x_step[k] >>> (3 * s + k));
                    z_step[k+1] = z_step[k] - step_angle(3 * s + k);
                end
            end
        end

        always_ff @(posedge clk) begin
            stage_x[s+1] <= x_step[3];
            stage_y[s+1] <= y_step[3];
            stage_z[s+1] <= z_step[3];
        end
    end

    // valid flags
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-1:0], input_valid};
        end
    end

    assign angle_valid = stage_valid[STAGES];
    assign angle = stage_z[STAGES];

endmodule
