// Vectoring CORDIC for the angle of a vector in 2^-16 turn. The vector is widened
// by two bits, turned by half a turn when x is negative, and brought to the x axis
// by fifteen iterations, three to a pipeline stage.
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
    localparam int ITERATIONS = 15;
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

    // bits that hold y_i with its sign
    // After the pre-rotation x stays positive and grows, and for i >= 1 every
    // iteration keeps |y_i| <= 2 (x_i >> i) + i. With x below 2.33 2^WIDTH + 66
    // that bounds y_i, so y is carried in fewer bits as the iterations go on and
    // the arithmetic stays exact.
    function automatic int y_width(input int i);
        longint bound;
        int width;
        if (i == 0) begin
            y_width = VW;
        end else begin
            bound = ((((longint'(2386) << WIDTH) >> 10) + 67) >> i) + longint'(i) + 1;
            width = 2;
            while ((longint'(1) << (width - 1)) <= bound) begin
                width = width + 1;
            end
            y_width = (width < VW) ? width : VW;
        end
    endfunction

    logic [STAGES:0] stage_valid;

    // half-turn pre-rotation
    logic signed [VW-1:0] wide_x;
    logic signed [VW-1:0] wide_y;
    logic                 input_zero;
    logic signed [VW-1:0] start_x;
    logic signed [VW-1:0] start_y;
    logic        [15:0]   start_z;

    assign wide_x = VW'(input_x);
    assign wide_y = VW'(input_y);
    assign input_zero = (input_x == '0) && (input_y == '0);

    always_ff @(posedge clk) begin
        if (input_x[WIDTH-1]) begin
            start_x <= -wide_x;
            start_y <= -wide_y;
            start_z <= 16'd32768;
        end else begin
            start_x <= wide_x;
            start_y <= wide_y;
            start_z <= input_zero ? ZERO_START : 16'd0;
        end
    end

    // iterations, a stage register after every third
    for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
        localparam int YW_IN = y_width(i);
        localparam int YW_OUT = y_width(i + 1);

        logic signed [YW_IN-1:0]  y_in;
        logic        [15:0]       z_in;
        logic                     turn_down;
        logic        [15:0]       z_out;

        if (i == 0) begin : g_first
            assign y_in = start_y;
            assign z_in = start_z;
        end else if (i % 3 == 0) begin : g_staged
            assign y_in = g_iteration[i-1].g_stage.y_stage;
            assign z_in = g_iteration[i-1].g_stage.z_stage;
        end else begin : g_chained
            assign y_in = g_iteration[i-1].g_vector.y_out;
            assign z_in = g_iteration[i-1].z_out;
        end

        assign turn_down = !y_in[YW_IN-1];
        assign z_out = turn_down ? z_in + step_angle(i) : z_in - step_angle(i);

        // The last iteration only decides, and the one before needs no x.
        if (i < ITERATIONS - 1) begin : g_vector
            logic signed [VW-1:0]     x_in;
            logic signed [YW_OUT-1:0] x_part;
            logic signed [YW_OUT-1:0] y_out;

            if (i == 0) begin : g_first
                assign x_in = start_x;
            end else if (i % 3 == 0) begin : g_staged
                assign x_in = g_iteration[i-1].g_stage.x_stage;
            end else begin : g_chained
                assign x_in = g_iteration[i-1].g_vector.g_grow.x_out;
            end

            assign x_part = YW_OUT'(x_in >>> i);
            assign y_out = turn_down ? YW_OUT'(y_in) - x_part : YW_OUT'(y_in) + x_part;

            if (i < ITERATIONS - 2) begin : g_grow
                logic signed [VW-1:0] y_shift;
                logic signed [VW-1:0] x_out;

                assign y_shift = VW'(y_in) >>> i;
                assign x_out = turn_down ? x_in + y_shift : x_in - y_shift;
            end
        end

        if (i == ITERATIONS - 1) begin : g_stage
            logic [15:0] z_stage;

            always_ff @(posedge clk) begin
                z_stage <= z_out;
            end
        end else if (i % 3 == 2) begin : g_stage
            logic signed [VW-1:0]     x_stage;
            logic signed [YW_OUT-1:0] y_stage;
            logic        [15:0]       z_stage;

            always_ff @(posedge clk) begin
                x_stage <= g_vector.g_grow.x_out;
                y_stage <= g_vector.y_out;
                z_stage <= z_out;
            end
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
    assign angle = g_iteration[ITERATIONS-1].g_stage.z_stage;

endmodule
