// Unit testbench of register_port: handshake, register map, and each reset alone
`timescale 1ns / 1ps

module register_port_tb #(
    parameter int CORRELATOR_TERMS = 40
);


    localparam logic [7:0] ID = 8'h00;
    localparam logic [7:0] STATUS = 8'h01;
    localparam logic [7:0] NCO_FREQ = 8'h02;
    localparam logic [7:0] FRAME_SLOTS = 8'h03;
    localparam logic [7:0] PEAK_THRESHOLD = 8'h04;
    localparam logic [7:0] LOOP_GAIN = 8'h05;
    localparam logic [7:0] UPDATE_BLOCKS = 8'h06;
    localparam logic [7:0] MISS_LIMIT = 8'h07;
    localparam logic [7:0] BLOCK_PHASE = 8'h08;
    localparam logic [7:0] HEADER_REF0 = 8'h10;
    localparam logic [7:0] HEADER_REF1 = 8'h11;
    localparam logic [7:0] HEADER_REF2 = 8'h12;

    real clk_period = 8.695;
    real reg_period = 25.0;
    real reg_phase = 3.3;
    int access_limit;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ack;
    logic [31:0] reg_rdata;

    logic reset_n;
    logic reg_reset_n;
    logic [31:0] frequency;
    logic locked = 1'b0;
    logic output_running = 1'b0;
    logic [15:0] frame_count = '0;
    logic [15:0] block_phase = '0;
    logic freq_write;
    logic [31:0] freq_value;
    logic [9:0] frame_slots;
    logic [17:0] peak_threshold;
    logic [15:0] loop_gain;
    logic [3:0] update_blocks;
    logic [3:0] miss_limit;
    logic [79:0] reference;

    int errors = 0;
    int accesses = 0;
    int fastest = 1000;
    int slowest = 0;

    // Clocks
    initial begin
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
    end

    // Design
    reset_synchronizer u_core_reset (
        .clk           (clk),
        .async_reset_n (rst_n),
        .test_mode     (1'b0),
        .reset_n       (reset_n)
    );

    reset_synchronizer u_reg_reset (
        .clk           (reg_clk),
        .async_reset_n (reg_rst_n),
        .test_mode     (1'b0),
        .reset_n       (reg_reset_n)
    );

    register_port #(.CORRELATOR_TERMS(CORRELATOR_TERMS)) dut (
        .reg_clk        (reg_clk),
        .reg_reset_n    (reg_reset_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .clk            (clk),
        .reset_n        (reset_n),
        .frequency      (frequency),
        .locked         (locked),
        .output_running (output_running),
        .frame_count    (frame_count),
        .block_phase    (block_phase),
        .freq_write     (freq_write),
        .freq_value     (freq_value),
        .frame_slots    (frame_slots),
        .peak_threshold (peak_threshold),
        .loop_gain      (loop_gain),
        .update_blocks  (update_blocks),
        .miss_limit     (miss_limit),
        .reference      (reference)
    );

    // Frequency register of the derotator
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frequency <= '0;
        end else if (freq_write) begin
            frequency <= freq_value;
        end
    end

    // Frequency writes seen by the core
    int freq_writes = 0;
    logic [31:0] last_freq_value = '0;
    logic freq_write_before = 1'b0;

    always @(posedge clk) begin
        if (freq_write) begin
            freq_writes++;
            last_freq_value = freq_value;
            if (freq_write_before) begin
                fail("freq_write longer than one cycle");
            end
        end
        freq_write_before = freq_write;
    end

    // Accesses performed in the core
    int core_writes = 0;
    int core_reads = 0;
    logic [7:0] last_write_address = '0;
    logic [31:0] last_write_data = '0;

    always @(posedge clk) begin
        if (dut.perform) begin
            if (dut.core_write) begin
                core_writes++;
                last_write_address = dut.core_address;
                last_write_data = dut.core_data;
            end else begin
                core_reads++;
            end
        end
    end

    // Register model
    logic [31:0] model [0:255];

    function automatic logic [31:0] reference_mask(input int word);
        logic [31:0] mask;
        for (int b = 0; b < 32; b++) begin
            mask[b] = (32 * word + b) < CORRELATOR_TERMS;
        end
        return mask;
    endfunction

    function automatic logic [31:0] write_mask(input logic [7:0] address);
        case (address)
            FRAME_SLOTS: return 32'h0000_03FF;
            PEAK_THRESHOLD: return 32'h0003_FFFF;
            LOOP_GAIN: return 32'h0000_FFFF;
            UPDATE_BLOCKS: return 32'h0000_000F;
            MISS_LIMIT: return 32'h0000_000F;
            HEADER_REF0: return reference_mask(0);
            HEADER_REF1: return reference_mask(1);
            HEADER_REF2: return reference_mask(2);
            default: return 32'h0;
        endcase
    endfunction

    task automatic model_reset();
        for (int a = 0; a < 256; a++) begin
            model[a] = '0;
        end
        model[ID] = 32'h4352_0001;
        model[FRAME_SLOTS] = 360;
        model[PEAK_THRESHOLD] = 2048;
        model[LOOP_GAIN] = 3277;
        model[UPDATE_BLOCKS] = 4;
        model[MISS_LIMIT] = 3;
        model[HEADER_REF0] = 32'h8F2D_910F & reference_mask(0);
        model[HEADER_REF1] = 32'h15C2_2F3F & reference_mask(1);
        model[HEADER_REF2] = 32'h0000_1324 & reference_mask(2);
    endtask

    task automatic model_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] mask;
        mask = write_mask(address);
        model[address] = (model[address] & ~mask) | (data & mask);
    endtask

    function automatic logic [31:0] expected(input logic [7:0] address);
        case (address)
            STATUS: return {frame_count, 14'd0, output_running, locked};
            NCO_FREQ: return frequency;
            BLOCK_PHASE: return 32'(block_phase);
            default: return model[address];
        endcase
    endfunction

    // Outputs of the register file against the model
    task automatic check_outputs();
        if (frame_slots !== model[FRAME_SLOTS][9:0]) fail("frame_slots output");
        if (peak_threshold !== model[PEAK_THRESHOLD][17:0]) fail("peak_threshold output");
        if (loop_gain !== model[LOOP_GAIN][15:0]) fail("loop_gain output");
        if (update_blocks !== model[UPDATE_BLOCKS][3:0]) fail("update_blocks output");
        if (miss_limit !== model[MISS_LIMIT][3:0]) fail("miss_limit output");
        if (reference !== {model[HEADER_REF2][15:0], model[HEADER_REF1], model[HEADER_REF0]}) begin
            fail($sformatf("reference output %h", reference));
        end
    endtask

    function automatic void fail(input string message);
        errors++;
        $display("ERROR %0.1f ns: %s", $realtime, message);
    endfunction

    // Master, synchronous to reg_clk: it drives and samples just after each edge
    task automatic next_edge();
        @(posedge reg_clk);
        #0.1;
    endtask

    task automatic raise(input logic write, input logic [7:0] address, input logic [31:0] data);
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
    endtask

    // Wait for reg_ack high, with the number of edges since the request rose
    task automatic wait_ack(output int cycles);
        cycles = 0;
        do begin
            next_edge();
            cycles++;
        end while (!reg_ack && cycles < 20 * access_limit);
        if (!reg_ack) begin
            fail("no acknowledge");
        end
    endtask

    task automatic finish_access();
        reg_req = 1'b0;
        do begin
            next_edge();
        end while (reg_ack);
    endtask

    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read);
        int cycles;
        raise(write, address, data);
        wait_ack(cycles);
        read = reg_rdata;
        accesses++;
        if (cycles < fastest) fastest = cycles;
        if (cycles > slowest) slowest = cycles;
        if (cycles > access_limit) fail($sformatf("access took %0d reg_clk cycles", cycles));
        if (write) begin
            model_write(address, data);
            if (read !== 32'd0) fail("read data not 0 on a write");
            check_outputs();
            if (address == NCO_FREQ && frequency !== data) fail("NCO_FREQ not written before reg_ack");
        end
        finish_access();
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] read;
        access(1'b1, address, data, read);
    endtask

    task automatic read_check(input logic [7:0] address);
        logic [31:0] read;
        logic [31:0] value;
        value = expected(address);
        access(1'b0, address, 32'hDEAD_BEEF, read);
        if (read !== value) begin
            fail($sformatf("read %02h gave %h, expected %h", address, read, value));
        end
    endtask

    task automatic read_all();
        logic [7:0] addresses [17] = '{ID, STATUS, NCO_FREQ, FRAME_SLOTS, PEAK_THRESHOLD, LOOP_GAIN,
                                       UPDATE_BLOCKS, MISS_LIMIT, BLOCK_PHASE, HEADER_REF0,
                                       HEADER_REF1, HEADER_REF2, 8'h09, 8'h0F, 8'h13, 8'h80, 8'hFF};
        foreach (addresses[k]) begin
            read_check(addresses[k]);
        end
        check_outputs();
    endtask

    // Reset helpers, asserted asynchronously between edges
    task automatic core_reset_pulse(input int cycles);
        rst_n = 1'b0;
        model_reset();
        repeat (cycles) next_edge();
        rst_n = 1'b1;
    endtask

    // reg_ack must fall within three reg_clk cycles of a core reset and stay low
    int core_reset_edges = 0;

    always @(posedge reg_clk) begin
        #0.05;
        if (rst_n) begin
            core_reset_edges = 0;
        end else begin
            core_reset_edges++;
            if (core_reset_edges >= 3 && reg_ack) fail("reg_ack high in a core reset");
        end
    end

    // reg_ack low in a front end reset, and rising only on a raised request
    always @(posedge reg_clk) begin
        #0.05;
        if (!reg_rst_n && reg_ack) fail("reg_ack high in a front end reset");
    end

    // reg_ack rises at most once on one request level, whatever the core's resets do
    logic ack_before = 1'b0;
    logic level_acknowledged = 1'b0;

    always @(posedge reg_clk) begin
        #0.05;
        if (reg_ack && !ack_before) begin
            if (!reg_req) fail("reg_ack rose without a request");
            if (level_acknowledged) fail("reg_ack rose twice on one request level");
            level_acknowledged = 1'b1;
        end
        if (!reg_req || !reg_rst_n) level_acknowledged = 1'b0;
        ack_before = reg_ack;
    end

    // Scenarios
    task automatic handshake_and_map();
        logic [31:0] read;
        logic [7:0] address;
        logic [31:0] data;

        read_all();

        locked = 1'b1;
        frame_count = 16'hA5C3;
        block_phase = 16'h8123;
        read_check(STATUS);
        read_check(BLOCK_PHASE);
        locked = 1'b0;
        output_running = 1'b1;
        frame_count = 16'h0001;
        block_phase = 16'h0001;
        read_check(STATUS);
        read_check(BLOCK_PHASE);

        write_register(NCO_FREQ, 32'h1234_5678);
        read_check(NCO_FREQ);
        write_register(FRAME_SLOTS, 32'hFFFF_FC00);
        read_check(FRAME_SLOTS);
        write_register(FRAME_SLOTS, 32'd1023);
        write_register(PEAK_THRESHOLD, 32'hFFFF_FFFF);
        write_register(LOOP_GAIN, 32'hFFFF_0001);
        write_register(UPDATE_BLOCKS, 32'h0000_00F0);
        write_register(MISS_LIMIT, 32'hFFFF_FFFF);
        write_register(HEADER_REF0, 32'h0123_4567);
        write_register(HEADER_REF1, 32'h89AB_CDEF);
        write_register(HEADER_REF2, 32'hFFFF_FFFF);
        write_register(ID, 32'hFFFF_FFFF);
        write_register(STATUS, 32'hFFFF_FFFF);
        write_register(BLOCK_PHASE, 32'hFFFF_FFFF);
        write_register(8'h09, 32'hFFFF_FFFF);
        write_register(8'hFF, 32'hFFFF_FFFF);
        read_all();

        // Random traffic, with the status inputs moving between accesses
        for (int n = 0; n < 300; n++) begin
            address = ($urandom_range(0, 3) == 0) ? 8'($urandom()) : 8'($urandom_range(0, 18));
            data = $urandom();
            locked = 1'($urandom());
            output_running = 1'($urandom());
            frame_count = 16'($urandom());
            block_phase = 16'($urandom());
            if ($urandom_range(0, 1) == 1) begin
                write_register(address, data);
            end else begin
                read_check(address);
            end
            repeat ($urandom_range(0, 2)) next_edge();
        end

        // Back to back, the next request on the edge after reg_ack is seen low
        for (int n = 0; n < 20; n++) begin
            write_register(LOOP_GAIN, 32'(n));
            read_check(LOOP_GAIN);
        end
    endtask

    // Core reset a number of cycles after the request rose; the master holds it.
    // An access acknowledged before the reset reaches the front end is complete,
    // and the reset clears its write. Any other is performed once after the reset.
    task automatic core_reset_in_access(input int delay, input logic [7:0] address,
                                        input logic [31:0] data);
        int cycles;
        int writes_before;
        int writes_at_release;
        logic acknowledged;
        logic [31:0] read;
        writes_before = core_writes;
        acknowledged = 1'b0;
        raise(1'b1, address, data);
        repeat (delay) begin
            next_edge();
            acknowledged |= reg_ack;
        end

        rst_n = 1'b0;
        model_reset();
        repeat (4 + delay % 3) begin
            next_edge();
            acknowledged |= reg_ack;
        end
        rst_n = 1'b1;
        writes_at_release = core_writes;

        if (acknowledged) begin
            if (writes_at_release - writes_before != 1) fail("acknowledged write not performed once");
            hold_without_ack(3 * access_limit);
            if (core_writes != writes_at_release) fail("acknowledged write performed again after the core reset");
            check_outputs();
        end else begin
            wait_ack(cycles);
            read = reg_rdata;
            if (read !== 32'd0) fail("read data not 0 on a write");
            check_write(writes_at_release, address, data);
            model_write(address, data);
            check_outputs();
        end
        finish_access();
        read_check(address);
    endtask

    // The master holds a request already acknowledged, and no acknowledge comes
    task automatic hold_without_ack(input int cycles);
        logic acknowledged;
        acknowledged = 1'b0;
        repeat (cycles) begin
            next_edge();
            acknowledged |= reg_ack;
        end
        if (acknowledged) fail("reg_ack rose again on a request already acknowledged");
    endtask

    // Exactly one write since `writes_before`, with this address and data
    task automatic check_write(input int writes_before, input logic [7:0] address,
                               input logic [31:0] data);
        if (core_writes - writes_before != 1) begin
            fail($sformatf("%0d writes performed where one was requested", core_writes - writes_before));
        end else if (last_write_address !== address || last_write_data !== data) begin
            fail($sformatf("write of %h to %02h performed as %h to %02h", data, address,
                           last_write_data, last_write_address));
        end
    endtask

    // Core reset one cycle after reg_ack rose while the master still holds the
    // request. The access is complete, so the held request brings no access and
    // no acknowledge. The master then lowers it and writes `next_data` to
    // `next_address`, while the core is still in reset or after it, and that
    // write is performed once after the reset.
    task automatic core_reset_after_ack(input logic write, input logic [7:0] address,
                                        input logic [31:0] data, input logic [7:0] next_address,
                                        input logic [31:0] next_data, input logic offer_in_reset);
        int cycles;
        int edges;
        int writes_before;
        int reads_before;
        writes_before = core_writes;
        reads_before = core_reads;
        raise(write, address, data);
        wait_ack(cycles);
        if (write) begin
            check_write(writes_before, address, data);
            if (reg_rdata !== 32'd0) fail("read data not 0 on a write");
        end else begin
            if (core_reads - reads_before != 1) fail("read not performed once");
            if (reg_rdata !== expected(address)) begin
                fail($sformatf("read before core reset gave %h, expected %h", reg_rdata, expected(address)));
            end
        end
        writes_before = core_writes;
        reads_before = core_reads;

        next_edge();
        rst_n = 1'b0;
        model_reset();
        edges = 0;
        while (reg_ack) begin
            next_edge();
            edges++;
        end
        if (edges > 3) fail($sformatf("reg_ack fell %0d cycles after the core reset", edges));

        if (offer_in_reset) begin
            finish_access();
            raise(1'b1, next_address, next_data);
            repeat (5) begin
                next_edge();
                if (reg_ack) fail("access acknowledged in a core reset");
            end
            rst_n = 1'b1;
        end else begin
            repeat (5) next_edge();
            rst_n = 1'b1;
            hold_without_ack(3 * access_limit);
            check_outputs();
            finish_access();
            raise(1'b1, next_address, next_data);
        end
        if (core_writes != writes_before || core_reads != reads_before) begin
            fail("access performed again after the core reset");
        end

        wait_ack(cycles);
        if (reg_rdata !== 32'd0) fail("read data not 0 on a write");
        check_write(writes_before, next_address, next_data);
        model_write(next_address, next_data);
        check_outputs();
        if (next_address == NCO_FREQ && frequency !== next_data) fail("NCO_FREQ not written before reg_ack");
        finish_access();
        repeat (3 * access_limit) next_edge();
        check_write(writes_before, next_address, next_data);
        if (core_reads != reads_before) fail("read performed again after the core reset");
        read_check(address);
        read_check(next_address);
    endtask

    // Front end reset a number of cycles after the request rose; the master then
    // drives another word, and repeats the access in the first cycle after release
    task automatic front_end_reset_in_access(input int delay, input logic [31:0] data);
        logic [31:0] read;
        int writes_before;
        logic [31:0] slots_before;
        logic [31:0] frequency_before;
        writes_before = freq_writes;
        slots_before = model[FRAME_SLOTS];
        frequency_before = frequency;
        raise(1'b1, NCO_FREQ, data);
        repeat (delay) next_edge();
        #3;
        reg_rst_n = 1'b0;
        #0.01;
        if (reg_ack) fail("reg_ack not low at once in a front end reset");
        next_edge();
        raise(1'b1, FRAME_SLOTS, ~data);
        reg_req = 1'b0;
        repeat (3 + delay % 4) next_edge();
        reg_rst_n = 1'b1;
        next_edge();

        // The interrupted access happened once with its own word, or not at all
        repeat (access_limit) next_edge();
        if (freq_writes - writes_before > 1) fail("interrupted write performed twice");
        if (freq_writes != writes_before && last_freq_value !== data) fail("interrupted write torn");
        if (frame_slots !== slots_before[9:0]) begin
            fail("front end reset let the core take another word");
        end
        if (frequency !== ((freq_writes == writes_before) ? frequency_before : data)) begin
            fail("frequency register");
        end

        // The master repeats it
        write_register(NCO_FREQ, data);
        if (freq_writes - writes_before < 1) fail("repeated write not performed");
        read_check(NCO_FREQ);
    endtask

    // Front end reset one cycle after reg_ack rose: reg_ack falls at once
    task automatic front_end_reset_after_ack(input logic [31:0] data);
        int cycles;
        int writes_before;
        writes_before = freq_writes;
        raise(1'b1, NCO_FREQ, data);
        wait_ack(cycles);
        next_edge();
        #5;
        reg_rst_n = 1'b0;
        #0.01;
        if (reg_ack) fail("reg_ack not low at once in a front end reset");
        repeat (3) next_edge();
        reg_req = 1'b0;
        repeat (2) next_edge();
        reg_rst_n = 1'b1;
        repeat (8) next_edge();
        if (freq_writes - writes_before != 1) fail("write not performed exactly once");
        if (frequency !== data) fail("frequency after the front end reset");
        model_write(NCO_FREQ, data);
        read_check(NCO_FREQ);
    endtask

    // A request raised in the cycle of a reset release, or a few cycles later
    task automatic access_after_core_reset(input int gap, input logic [31:0] data);
        logic [31:0] read;
        #2;
        core_reset_pulse(4);
        repeat (gap) next_edge();
        access(1'b1, LOOP_GAIN, data, read);
        read_check(LOOP_GAIN);
        #1;
        core_reset_pulse(5);
        repeat (gap) next_edge();
        read_check(LOOP_GAIN);
    endtask

    task automatic access_after_front_end_reset(input int gap, input logic [31:0] data);
        logic [31:0] read;
        #4;
        reg_rst_n = 1'b0;
        repeat (3) next_edge();
        reg_rst_n = 1'b1;
        repeat (gap) next_edge();
        access(1'b1, MISS_LIMIT, data, read);
        read_check(MISS_LIMIT);
        reg_rst_n = 1'b0;
        repeat (2) next_edge();
        reg_rst_n = 1'b1;
        repeat (gap) next_edge();
        read_check(MISS_LIMIT);
    endtask

    // A request raised during a core reset waits and is served after it
    task automatic request_in_core_reset(input logic [31:0] data);
        int cycles;
        rst_n = 1'b0;
        model_reset();
        next_edge();
        raise(1'b1, PEAK_THRESHOLD, data);
        repeat (12) begin
            next_edge();
            if (reg_ack) fail("access acknowledged in a core reset");
        end
        rst_n = 1'b1;
        wait_ack(cycles);
        model_write(PEAK_THRESHOLD, data);
        check_outputs();
        finish_access();
        read_check(PEAK_THRESHOLD);
    endtask

    // The front end ignores a request while in reset, and the core keeps its state
    task automatic request_in_front_end_reset();
        int writes_before;
        writes_before = freq_writes;
        reg_rst_n = 1'b0;
        next_edge();
        raise(1'b1, NCO_FREQ, 32'h5555_AAAA);
        repeat (12) begin
            next_edge();
            if (reg_ack) fail("access acknowledged in a front end reset");
        end
        reg_req = 1'b0;
        next_edge();
        reg_rst_n = 1'b1;
        repeat (3) next_edge();
        if (freq_writes != writes_before) fail("access performed in a front end reset");
        check_outputs();
        read_all();
    endtask

    // Sequence
    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        void'($value$plusargs("clk_period=%f", clk_period));
        void'($value$plusargs("reg_period=%f", reg_period));
        void'($value$plusargs("reg_phase=%f", reg_phase));
        $display("clk %0.3f ns, reg_clk %0.3f ns, %0d correlator terms", clk_period, reg_period,
                 CORRELATOR_TERMS);

        // Pin register, request, synchronizer and reg_ack on reg_clk, and the
        // synchronizer, copy, access, write and acknowledge on clk, with a cycle
        // of phase on each side
        access_limit = 8 + int'($ceil(7.0 * clk_period / reg_period));

        model_reset();
        #30;
        rst_n = 1'b1;
        #17;
        reg_rst_n = 1'b1;
        repeat (3) next_edge();

        handshake_and_map();
        $display("handshake and map done, %0d errors", errors);

        for (int delay = 0; delay < access_limit + 4; delay++) begin
            core_reset_in_access(delay, (delay % 2 == 0) ? NCO_FREQ : LOOP_GAIN, $urandom());
        end
        core_reset_after_ack(1'b0, LOOP_GAIN, 32'd0, MISS_LIMIT, 32'd5, 1'b0);
        write_register(LOOP_GAIN, 32'h0000_1111);
        core_reset_after_ack(1'b0, LOOP_GAIN, 32'd0, LOOP_GAIN, 32'h0000_1234, 1'b1);
        write_register(LOOP_GAIN, 32'h0000_2222);
        core_reset_after_ack(1'b0, LOOP_GAIN, 32'd0, LOOP_GAIN, 32'h0000_4321, 1'b0);
        core_reset_after_ack(1'b1, MISS_LIMIT, 32'd9, FRAME_SLOTS, 32'd77, 1'b0);
        core_reset_after_ack(1'b1, MISS_LIMIT, 32'd9, MISS_LIMIT, 32'd6, 1'b1);
        core_reset_after_ack(1'b1, NCO_FREQ, 32'hCAFE_F00D, NCO_FREQ, 32'h1357_9BDF, 1'b1);
        core_reset_after_ack(1'b1, NCO_FREQ, 32'hCAFE_F00D, HEADER_REF0, 32'h2468_ACE0, 1'b0);
        for (int gap = 0; gap < 4; gap++) begin
            access_after_core_reset(gap, 32'(gap + 100));
        end
        request_in_core_reset(32'h0001_2345);
        $display("core resets done, %0d errors", errors);

        for (int delay = 0; delay < 12; delay++) begin
            front_end_reset_in_access(delay, $urandom());
        end
        front_end_reset_after_ack(32'h0BAD_CAFE);
        front_end_reset_after_ack(32'h7654_3210);
        for (int gap = 0; gap < 4; gap++) begin
            access_after_front_end_reset(gap, 32'(gap + 11));
        end
        request_in_front_end_reset();
        $display("front end resets done, %0d errors", errors);

        read_all();
        $display("%0d accesses, %0d to %0d reg_clk cycles from reg_req to reg_ack",
                 accesses, fastest, slowest);
        if (errors == 0) begin
            $display("register_port PASS");
        end else begin
            $display("register_port FAIL, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("register_port FAIL, watchdog");
        $finish;
    end

endmodule
