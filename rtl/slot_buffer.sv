// Delay line of the derotated symbols, eight SRAM banks of 1,476 symbols each.
// The write side packs three symbols to a word and writes it into the bank of its
// position, and the read side follows 8,846 symbols behind, reading a word on its
// first symbol and taking the next two from the holding register. Banks 0 to 3 face
// the south channel and banks 4 to 7 the north channel, and each channel has its
// own write data, write address and read address registers.
module slot_buffer (
    input               clk,
    input               gated_clk,
    input               derotated_valid,
    input        [9:0]  derotated_i,
    input        [9:0]  derotated_q,
    input               read_advance,
    output logic        read_valid,
    output logic [9:0]  read_i,
    output logic [9:0]  read_q,
    output logic [13:0] read_position,
    output              primed,
    output              clock_enable,
    input               reset_n
);

    localparam logic [8:0]  LAST_WORD = 9'd491;
    localparam logic [13:0] LAST_POSITION = 14'd11807;
    localparam logic [13:0] LAST_PRIMING = 14'd8845;

    // write position
    logic [1:0] write_lane;
    logic [8:0] write_word;
    logic [2:0] write_bank;
    logic       write_issue;
    logic       write_pending;

    assign write_issue = derotated_valid && write_lane == 2'd2;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_lane <= 2'd0;
            write_word <= 9'd0;
            write_bank <= 3'd0;
            write_pending <= 1'b0;
        end else begin
            write_pending <= write_issue;
            if (derotated_valid) begin
                if (write_lane == 2'd2) begin
                    write_lane <= 2'd0;
                    if (write_word == LAST_WORD) begin
                        write_word <= 9'd0;
                        write_bank <= write_bank + 3'd1;
                    end else begin
                        write_word <= write_word + 9'd1;
                    end
                end else begin
                    write_lane <= write_lane + 2'd1;
                end
            end
        end
    end

    // read position and priming
    logic [1:0]  read_lane;
    logic [8:0]  read_word;
    logic [2:0]  read_bank;
    logic [13:0] priming_count;
    logic        reading;
    logic        read_step;
    logic        read_issue;
    logic [4:1]  stage_valid;

    assign read_step = read_advance && reading;
    assign read_issue = read_step && read_lane == 2'd0;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            priming_count <= 14'd0;
            reading <= 1'b0;
        end else if (read_advance && !reading) begin
            priming_count <= priming_count + 14'd1;
            reading <= priming_count == LAST_PRIMING;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_lane <= 2'd0;
            read_word <= 9'd0;
            read_bank <= 3'd0;
        end else if (read_step) begin
            if (read_lane == 2'd2) begin
                read_lane <= 2'd0;
                if (read_word == LAST_WORD) begin
                    read_word <= 9'd0;
                    read_bank <= read_bank + 3'd1;
                end else begin
                    read_word <= read_word + 9'd1;
                end
            end else begin
                read_lane <= read_lane + 2'd1;
            end
        end
    end

    // read valid flags and output position
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= 4'd0;
            read_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[3:1], read_step};
            read_valid <= stage_valid[4];
        end
    end

    // The running flag rises with the first out_valid, five edges after the
    // first read_valid.
    logic [4:0] running;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            running <= 5'd0;
        end else begin
            running <= {running[3:0], running[0] || read_valid};
        end
    end

    assign primed = running[4];

    // Starts one below zero so that the first symbol read is position 0.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_position <= LAST_POSITION;
        end else if (stage_valid[4]) begin
            read_position <= read_position == LAST_POSITION ? 14'd0 : read_position + 14'd1;
        end
    end

    // The enable is an OR of registered flags rather than a register of its own,
    // because derotated_valid and read_advance arrive on the edge just before the
    // first gated edge that they need.
    assign clock_enable = derotated_valid || write_pending || read_step || (stage_valid != 4'd0);

    // packing
    logic [39:0] pack;

    always_ff @(posedge gated_clk) begin
        if (derotated_valid && write_lane == 2'd0) begin
            pack[19:0] <= {derotated_i, derotated_q};
        end
        if (derotated_valid && write_lane == 2'd1) begin
            pack[39:20] <= {derotated_i, derotated_q};
        end
    end

    // channel registers, south then north
    logic [59:0] channel_write_data [0:1];
    logic [8:0]  channel_write_address [0:1];
    logic [8:0]  channel_read_address [0:1];

    for (genvar c = 0; c < 2; c++) begin : g_channel
        always_ff @(posedge gated_clk) begin
            if (write_issue && write_bank[2] == c[0]) begin
                channel_write_data[c] <= {derotated_i, derotated_q, pack};
                channel_write_address[c] <= write_word;
            end
            if (read_issue && read_bank[2] == c[0]) begin
                channel_read_address[c] <= read_word;
            end
        end
    end

    // bank controls
    logic [7:0] memory_enable;
    logic [7:0] write_enable;
    logic [7:0] read_enable;
    logic [7:0] read_select;
    logic [7:0] write_hit;
    logic [7:0] read_hit;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            write_hit[b] = write_issue && write_bank == 3'(b);
            read_hit[b] = read_issue && read_bank == 3'(b);
        end
    end

    // The address select changes only with the read bank, so it is static for
    // the 1,476 symbols of a bank period.
    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            memory_enable <= 8'd0;
            write_enable <= 8'd0;
            read_enable <= 8'd0;
            read_select <= 8'd0;
        end else begin
            memory_enable <= write_hit | read_hit;
            write_enable <= write_hit;
            read_enable <= read_hit;
            if (read_issue) begin
                read_select <= read_hit;
            end
        end
    end

    // banks
    logic [8:0]  bank_address [0:7];
    logic [63:0] bank_write_data [0:7];
    logic [63:0] bank_read_data [0:7];

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            bank_address[b] = read_select[b] ? channel_read_address[b / 4] : channel_write_address[b / 4];
            bank_write_data[b] = {4'd0, channel_write_data[b / 4]};
        end
    end

    sram_bank u_bank0 (
        .clk(gated_clk),
        .memory_enable(memory_enable[0]),
        .write_enable(write_enable[0]),
        .read_enable(read_enable[0]),
        .address(bank_address[0]),
        .write_data(bank_write_data[0]),
        .read_data(bank_read_data[0])
    );

    sram_bank u_bank1 (
        .clk(gated_clk),
        .memory_enable(memory_enable[1]),
        .write_enable(write_enable[1]),
        .read_enable(read_enable[1]),
        .address(bank_address[1]),
        .write_data(bank_write_data[1]),
        .read_data(bank_read_data[1])
    );

    sram_bank u_bank2 (
        .clk(gated_clk),
        .memory_enable(memory_enable[2]),
        .write_enable(write_enable[2]),
        .read_enable(read_enable[2]),
        .address(bank_address[2]),
        .write_data(bank_write_data[2]),
        .read_data(bank_read_data[2])
    );

    sram_bank u_bank3 (
        .clk(gated_clk),
        .memory_enable(memory_enable[3]),
        .write_enable(write_enable[3]),
        .read_enable(read_enable[3]),
        .address(bank_address[3]),
        .write_data(bank_write_data[3]),
        .read_data(bank_read_data[3])
    );

    sram_bank u_bank4 (
        .clk(gated_clk),
        .memory_enable(memory_enable[4]),
        .write_enable(write_enable[4]),
        .read_enable(read_enable[4]),
        .address(bank_address[4]),
        .write_data(bank_write_data[4]),
        .read_data(bank_read_data[4])
    );

    sram_bank u_bank5 (
        .clk(gated_clk),
        .memory_enable(memory_enable[5]),
        .write_enable(write_enable[5]),
        .read_enable(read_enable[5]),
        .address(bank_address[5]),
        .write_data(bank_write_data[5]),
        .read_data(bank_read_data[5])
    );

    sram_bank u_bank6 (
        .clk(gated_clk),
        .memory_enable(memory_enable[6]),
        .write_enable(write_enable[6]),
        .read_enable(read_enable[6]),
        .address(bank_address[6]),
        .write_data(bank_write_data[6]),
        .read_data(bank_read_data[6])
    );

    sram_bank u_bank7 (
        .clk(gated_clk),
        .memory_enable(memory_enable[7]),
        .write_enable(write_enable[7]),
        .read_enable(read_enable[7]),
        .address(bank_address[7]),
        .write_data(bank_write_data[7]),
        .read_data(bank_read_data[7])
    );

    // Capture every gated edge with no enable in front, because the read access
    // leaves too little of the cycle for a multiplexer. The macro output holds the
    // last word read, so only the edge after a read changes a capture register.
    logic [59:0] capture [0:7];

    always_ff @(posedge gated_clk) begin
        for (int b = 0; b < 8; b++) begin
            capture[b] <= bank_read_data[b][59:0];
        end
    end

    // read pipeline
    logic [1:0]  stage_lane [1:4];
    logic [7:0]  capture_select [2:3];
    logic        capture_north;
    logic [59:0] south_word;
    logic [59:0] north_word;
    logic [59:0] held_word;

    always_comb begin
        south_word = 60'd0;
        north_word = 60'd0;
        for (int b = 0; b < 4; b++) begin
            south_word = south_word | (capture[b] & {60{capture_select[3][b]}});
            north_word = north_word | (capture[b + 4] & {60{capture_select[3][b + 4]}});
        end
    end

    always_ff @(posedge gated_clk) begin
        stage_lane[1] <= read_lane;
        stage_lane[2] <= stage_lane[1];
        stage_lane[3] <= stage_lane[2];
        stage_lane[4] <= stage_lane[3];
        capture_select[2] <= read_enable;
        capture_select[3] <= capture_select[2];
        capture_north <= capture_select[2][7:4] != 4'd0;
        if (capture_select[3] != 8'd0) begin
            held_word <= capture_north ? north_word : south_word;
        end
    end

    // unpacking
    always_ff @(posedge gated_clk) begin
        if (stage_valid[4]) begin
            case (stage_lane[4])
                2'd0:    {read_i, read_q} <= held_word[19:0];
                2'd1:    {read_i, read_q} <= held_word[39:20];
                default: {read_i, read_q} <= held_word[59:40];
            endcase
        end
    end

endmodule
