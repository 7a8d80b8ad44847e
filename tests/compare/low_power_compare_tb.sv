// Release 1.3 and release 1.4 side by side on every case stream of release 1.3, every output compared at every clock edge
`timescale 1ns / 1ps

module low_power_compare_tb;

    localparam int SYMBOL_DEPTH = 65536;
    localparam int CONTROL_DEPTH = 16384;
    localparam int OUTPUT_DELAY = 10;
    localparam int ACK_LIMIT = 40;
    localparam real WATCHDOG_NS = 4.0e7;

    // reg_clk edges in ps: the first, rising, at 15,601, then every half period
    localparam longint REG_FIRST_EDGE_PS = 15601;
    localparam longint REG_HALF_PERIOD_PS = 12500;

    // control operations of the case files
    localparam int OP_IDLE = 1;
    localparam int OP_WRITE = 2;
    localparam int OP_READ = 3;
    localparam int OP_MARK = 4;
    localparam int OP_WAIT = 5;
    localparam int OP_START = 6;
    localparam int OP_UPDATE_CHECK = 7;
    localparam int MARK_POINT = 10;

    // register map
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
    localparam logic [31:0] ID_VALUE = 32'h4352_0003;

    // shared inputs
    logic        clk;
    logic        rst_n;
    logic        in_valid;
    logic [9:0]  in_i;
    logic [9:0]  in_q;
    logic        reg_clk;
    logic        reg_rst_n;
    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        test_mode;
    logic        scan_en;
    logic [8:0]  scan_in;

    // outputs of each release
    logic        metal_reg_ack;
    logic [31:0] metal_reg_rdata;
    logic        metal_out_valid;
    logic [9:0]  metal_out_i;
    logic [9:0]  metal_out_q;
    logic        metal_out_slot_start;
    logic        metal_out_pilot;
    logic        metal_out_header;
    logic [8:0]  metal_scan_out;

    logic        low_power_reg_ack;
    logic [31:0] low_power_reg_rdata;
    logic        low_power_out_valid;
    logic [9:0]  low_power_out_i;
    logic [9:0]  low_power_out_q;
    logic        low_power_out_slot_start;
    logic        low_power_out_pilot;
    logic        low_power_out_header;
    logic [8:0]  low_power_scan_out;

    carrier_recovery_metal u_metal (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_i(in_i),
        .in_q(in_q),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(metal_reg_ack),
        .reg_rdata(metal_reg_rdata),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(metal_scan_out),
        .out_valid(metal_out_valid),
        .out_i(metal_out_i),
        .out_q(metal_out_q),
        .out_slot_start(metal_out_slot_start),
        .out_pilot(metal_out_pilot),
        .out_header(metal_out_header)
    );

    carrier_recovery_low_power u_low_power (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_i(in_i),
        .in_q(in_q),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(low_power_reg_ack),
        .reg_rdata(low_power_reg_rdata),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(low_power_scan_out),
        .out_valid(low_power_out_valid),
        .out_i(low_power_out_i),
        .out_q(low_power_out_q),
        .out_slot_start(low_power_out_slot_start),
        .out_pilot(low_power_out_pilot),
        .out_header(low_power_out_header)
    );

    bit failed;
    int cycle;
    string stream;

    task automatic bench_fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("%s (stream %s, %0.3f ns, clk cycle %0d)", reason, stream, $realtime, cycle);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // clocks
    // Both clocks sit on a whole-picosecond grid, as in the top-level
    // testbench, so that reset and port edges can be kept off clock edges.
    real clk_period;
    longint clk_period_ps;
    longint clk_first_rise_ps;

    initial begin
        longint high_ps;
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.695;
        clk_period_ps = longint'($floor(clk_period * 1000.0 + 0.5));
        high_ps = clk_period_ps / 2;
        clk_first_rise_ps = clk_period_ps - high_ps;
        forever begin
            #((clk_period_ps - high_ps) / 1000.0) clk = 1'b1;
            #(high_ps / 1000.0) clk = 1'b0;
        end
    end

    initial begin
        reg_clk = 1'b0;
        #3.101;
        forever #12.5 reg_clk = ~reg_clk;
    end

    // $realtime is read into a variable first: Verilator takes it as whole ns
    // inside an expression.
    function automatic longint now_ps();
        real now;
        now = $realtime;
        return longint'($floor(now * 1000.0 + 0.5));
    endfunction

    function automatic bit on_clk_rise(input longint time_ps);
        return time_ps >= clk_first_rise_ps && (time_ps - clk_first_rise_ps) % clk_period_ps == 0;
    endfunction

    function automatic bit on_reg_edge(input longint time_ps);
        return time_ps >= REG_FIRST_EDGE_PS && (time_ps - REG_FIRST_EDGE_PS) % REG_HALF_PERIOD_PS == 0;
    endfunction

    function automatic bit on_reg_rise(input longint time_ps);
        return on_reg_edge(time_ps) && ((time_ps - REG_FIRST_EDGE_PS) / REG_HALF_PERIOD_PS) % 2 == 0;
    endfunction

    // comparison
    // Every output, reg_rdata and scan_out included, is compared on both edges
    // of both clocks from the power-on reset on. Both releases give the same ID.
    bit comparing;
    longint compared_cycles;
    longint compared_reg_edges;
    int stream_cycles;

    task automatic difference(input string edge_name, input string signal, input logic [31:0] metal_value,
                              input logic [31:0] low_power_value);
        if (!failed) begin
            failed = 1'b1;
            $display("first difference at %0.3f ns, clk cycle %0d, stream %s, %s: %s release 1.3 %h release 1.4 %h",
                     $realtime, cycle, stream, edge_name, signal, metal_value, low_power_value);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic compare_port(input string edge_name);
        if (metal_reg_ack !== low_power_reg_ack)
            difference(edge_name, "reg_ack", 32'(metal_reg_ack), 32'(low_power_reg_ack));
        if (metal_reg_rdata !== low_power_reg_rdata)
            difference(edge_name, "reg_rdata", metal_reg_rdata, low_power_reg_rdata);
    endtask

    task automatic compare_all(input string edge_name);
        if (metal_out_valid !== low_power_out_valid)
            difference(edge_name, "out_valid", 32'(metal_out_valid), 32'(low_power_out_valid));
        if (metal_out_i !== low_power_out_i) difference(edge_name, "out_i", 32'(metal_out_i), 32'(low_power_out_i));
        if (metal_out_q !== low_power_out_q) difference(edge_name, "out_q", 32'(metal_out_q), 32'(low_power_out_q));
        if (metal_out_slot_start !== low_power_out_slot_start)
            difference(edge_name, "out_slot_start", 32'(metal_out_slot_start), 32'(low_power_out_slot_start));
        if (metal_out_pilot !== low_power_out_pilot)
            difference(edge_name, "out_pilot", 32'(metal_out_pilot), 32'(low_power_out_pilot));
        if (metal_out_header !== low_power_out_header)
            difference(edge_name, "out_header", 32'(metal_out_header), 32'(low_power_out_header));
        if (metal_scan_out !== low_power_scan_out)
            difference(edge_name, "scan_out", 32'(metal_scan_out), 32'(low_power_scan_out));
        compare_port(edge_name);
    endtask

    // On a rising edge the bench sees the values of the cycle that ends there,
    // before either design updates.
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (comparing && !failed) begin
            compare_all("rising clk");
            compared_cycles = compared_cycles + 1;
            stream_cycles = stream_cycles + 1;
            if (metal_out_valid === 1'b1 && $isunknown({metal_out_i, metal_out_q, metal_out_header, metal_out_pilot,
                                                         metal_out_slot_start}))
                bench_fail("release 1.3 gives an unknown output symbol");
        end
    end

    always @(negedge clk) begin
        if (comparing && !failed) compare_all("falling clk");
    end

    always @(posedge reg_clk) begin
        if (comparing && !failed) begin
            compare_port("rising reg_clk");
            compared_reg_edges = compared_reg_edges + 1;
        end
    end

    always @(negedge reg_clk) begin
        if (comparing && !failed) compare_port("falling reg_clk");
    end

    // The bench never moves a reset on a rising clock edge, nor a register
    // port input on a rising reg_clk edge, where the outcome would hang on the
    // simulator's order of events rather than on the designs.
    always @(rst_n or reg_rst_n) begin
        if (comparing && (on_clk_rise(now_ps()) || on_reg_rise(now_ps())))
            bench_fail("the bench moved a reset on a rising clock edge");
    end

    always @(reg_req or reg_write or reg_addr or reg_wdata) begin
        if (comparing && on_reg_rise(now_ps())) bench_fail("the bench moved a register port input on a rising reg_clk edge");
    end

    // activity in release 1.3, the reference
    // The four branch clock gates must each close and open again in the run,
    // so that the stimulus reaches the gated edges.
    int seeds;
    int updates;
    int phase_events;
    int frame_events;
    int locked_cycles;
    int gate_closings [0:3];
    logic [3:0] gate_enables;
    logic [3:0] gate_enables_before;

    assign gate_enables = {u_metal.input_clock_enable, u_metal.estimator_clock_enable, u_metal.buffer_clock_enable,
                           u_metal.output_clock_enable};

    always @(posedge clk) begin
        if (comparing && rst_n === 1'b1) begin
            if (u_metal.seed_valid === 1'b1) seeds = seeds + 1;
            if (u_metal.update_valid === 1'b1) updates = updates + 1;
            if (u_metal.phase_event_valid === 1'b1) phase_events = phase_events + 1;
            if (u_metal.frame_event_valid === 1'b1) frame_events = frame_events + 1;
            if (u_metal.locked === 1'b1) locked_cycles = locked_cycles + 1;
            for (int gate = 0; gate < 4; gate++)
                if (gate_enables_before[3 - gate] === 1'b1 && gate_enables[3 - gate] === 1'b0)
                    gate_closings[gate] = gate_closings[gate] + 1;
        end
        gate_enables_before = gate_enables;
    end

    // outputs of the stream, counted in release 1.3
    bit counting;
    int out_count;

    always @(negedge clk) begin
        if (counting && rst_n === 1'b1 && metal_out_valid === 1'b1) out_count = out_count + 1;
    end

    // symbol input
    logic [31:0] junk;
    longint symbols_driven;
    int play_symbol;
    bit abort_play;
    bit play_done;

    task automatic drive(input logic valid, input logic [19:0] value);
        @(negedge clk);
        junk = junk ^ (junk << 13);
        junk = junk ^ (junk >> 17);
        junk = junk ^ (junk << 5);
        in_valid = valid;
        {in_i, in_q} = valid ? value : junk[19:0];
        scan_in = junk[28:20];
        if (valid) symbols_driven = symbols_driven + 1;
    endtask

    task automatic idle(input int cycles);
        for (int k = 0; k < cycles; k++) drive(1'b0, 20'd0);
    endtask

    // register port master
    // The accesses of the streams go through one queue. Between them,
    // background reads of every register keep the port busy, so that
    // reg_rdata moves over the whole run.
    logic [40:0] port_queue [$];
    bit port_busy;
    bit port_hold;
    bit port_drain;
    bit background;
    int reads_done;
    int writes_done;
    int id_reads;

    task automatic queue_access(input logic write, input logic [7:0] address, input logic [31:0] data);
        port_queue.push_back({write, address, data});
    endtask

    task automatic wait_ack(input logic level, input string what);
        int waited;
        waited = 0;
        while (metal_reg_ack !== level) begin
            @(negedge reg_clk);
            waited = waited + 1;
            if (waited > ACK_LIMIT) bench_fail($sformatf("reg_ack not %b within %0d reg_clk cycles (%s)", level, ACK_LIMIT, what));
        end
    endtask

    // One four-phase access, raised at once. The caller stands on a falling
    // reg_clk edge or just after the release of a port reset.
    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
        string what;
        what = $sformatf("%s of 0x%02h", write ? "write" : "read", address);
        port_busy = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        wait_ack(1'b1, what);
        if ($isunknown(metal_reg_rdata)) bench_fail($sformatf("release 1.3 gives unknown read data on the %s", what));
        if (!write && address == ID) begin
            if (metal_reg_rdata !== ID_VALUE) bench_fail($sformatf("release 1.3 reads ID as %h", metal_reg_rdata));
            id_reads = id_reads + 1;
        end
        reg_req = 1'b0;
        wait_ack(1'b0, what);
        if (write) writes_done = writes_done + 1;
        else reads_done = reads_done + 1;
        port_busy = 1'b0;
    endtask

    logic [7:0] background_addresses [0:12];

    initial begin : port_server
        logic [40:0] word;
        int pause;
        int rotation;
        pause = 0;
        rotation = 0;
        background_addresses = '{ID, STATUS, NCO_FREQ, FRAME_SLOTS, PEAK_THRESHOLD, LOOP_GAIN, UPDATE_BLOCKS,
                                 MISS_LIMIT, BLOCK_PHASE, HEADER_REF0, HEADER_REF1, HEADER_REF2, 8'h13};
        forever begin
            @(negedge reg_clk);
            if (port_hold) continue;
            if (port_queue.size() != 0) begin
                word = port_queue.pop_front();
                access(word[40], word[39:32], word[31:0]);
            end else if (background && !port_drain) begin
                if (pause > 0) begin
                    pause = pause - 1;
                end else begin
                    access(1'b0, background_addresses[rotation], 32'd0);
                    rotation = (rotation + 1) % 13;
                    pause = 1 + int'(junk[3:0]);
                end
            end
        end
    end

    // The input idles until every queued access is done.
    task automatic drain_port();
        port_drain = 1'b1;
        while (!abort_play && (port_busy || port_hold || port_queue.size() != 0)) drive(1'b0, 20'd0);
        port_drain = 1'b0;
    endtask

    task automatic take_port();
        port_hold = 1'b1;
        while (port_busy) @(negedge reg_clk);
    endtask

    task automatic give_port();
        port_hold = 1'b0;
    endtask

    // resets
    // Core resets are asserted 1.201 ns after a rising reg_clk edge and
    // released 3.001 ns after one, on a falling clk edge or after a 6 ns pulse.
    // Port resets are asserted 2.201 ns after a rising reg_clk edge and
    // released 3.301 ns after a falling one. At 8.695 ns none of these edges
    // meets a rising clk edge.
    int core_resets;
    int port_resets;

    // Core reset before each stream, with symbols arriving that both designs
    // must drop.
    task automatic core_reset();
        take_port();
        @(posedge reg_clk);
        #1.201;
        rst_n = 1'b0;
        core_resets = core_resets + 1;
        counting = 1'b0;
        for (int k = 0; k < 20; k++) drive(1'b1, junk[19:0]);
        drive(1'b0, 20'd0);
        rst_n = 1'b1;
        repeat (8) drive(1'b0, 20'd0);
        give_port();
    endtask

    // Register port reset in traffic, released just after a falling reg_clk
    // edge, with a write raised in the first reg_clk cycle after the release.
    task automatic port_reset_in_traffic(input logic [7:0] address, input logic [31:0] data);
        take_port();
        @(posedge reg_clk);
        #2.201;
        reg_rst_n = 1'b0;
        port_resets = port_resets + 1;
        repeat (3) @(negedge reg_clk);
        #3.301;
        reg_rst_n = 1'b1;
        $display("register port reset in traffic at symbol %0d of %s, released at %0.3f ns, then 0x%02h written with %h",
                 play_symbol, stream, $realtime, address, data);
        access(1'b1, address, data);
        access(1'b0, address, 32'd0);
        give_port();
    endtask

    // Core reset in traffic once `symbol` symbols are in, released
    // `reg_cycles` reg_clk cycles later, or after 6 ns when 0. The stream goes
    // on through the reset.
    task automatic core_reset_in_traffic(input int symbol, input int reg_cycles);
        wait (play_symbol >= symbol);
        take_port();
        @(posedge reg_clk);
        #1.201;
        rst_n = 1'b0;
        core_resets = core_resets + 1;
        if (reg_cycles == 0) begin
            #6.0;
        end else begin
            repeat (reg_cycles) @(posedge reg_clk);
            #3.001;
        end
        rst_n = 1'b1;
        $display("core reset in traffic at symbol %0d, %0s, released at %0.3f ns", play_symbol,
                 reg_cycles == 0 ? "a 6 ns pulse" : $sformatf("%0d reg_clk cycles", reg_cycles), $realtime);
        give_port();
    endtask

    // case files
    string cases;
    logic [19:0] symbols [0:SYMBOL_DEPTH];
    logic [22:0] expected [0:SYMBOL_DEPTH];
    logic [135:0] control [0:CONTROL_DEPTH];
    int symbol_count;
    int expected_count;
    int control_count;

    task automatic load_stream(input string name);
        string base;
        base = {cases, "/", name};
        symbols[0] = '1;
        expected[0] = '1;
        control[0] = '1;
        $readmemh({base, "_symbols.hex"}, symbols);
        $readmemh({base, "_expected.hex"}, expected);
        $readmemh({base, "_control.hex"}, control);
        if (&symbols[0] || &expected[0] || &control[0]) bench_fail({"cannot read the case files of ", name, " in ", cases});
        symbol_count = int'(symbols[0]);
        expected_count = int'(expected[0]);
        control_count = int'(control[0]);
        play_symbol = 0;
        if (symbol_count >= SYMBOL_DEPTH || expected_count >= SYMBOL_DEPTH || control_count >= CONTROL_DEPTH)
            bench_fail({"stream too long for the bench arrays: ", name});
    endtask

    // The points of acquire_port_reset mark the idle stretches where the
    // top-level testbench resets the register port and writes MISS_LIMIT with
    // the point's value. This bench does the same, with the stream going on.
    task automatic operate(input logic [135:0] word);
        int code;
        logic [7:0] address;
        logic [31:0] a;
        code = int'(word[111:104]);
        address = word[103:96];
        a = word[95:64];
        case (code)
            OP_IDLE: for (int k = 0; k < int'(a) && !abort_play; k++) drive(1'b0, 20'd0);
            OP_WRITE: queue_access(1'b1, address, a);
            OP_READ: queue_access(1'b0, address, 32'd0);
            OP_MARK: if (int'(address) == MARK_POINT && stream == "acquire_port_reset")
                         fork
                             port_reset_in_traffic(MISS_LIMIT, word[31:0]);
                         join_none
            OP_WAIT: drain_port();
            OP_START: counting = 1'b1;
            OP_UPDATE_CHECK: ;
            default: bench_fail($sformatf("unknown control operation %0d", code));
        endcase
    endtask

    task automatic play();
        int entry;
        logic [135:0] word;
        play_symbol = 0;
        play_done = 1'b0;
        entry = 1;
        forever begin
            if (abort_play) break;
            word = control[entry];
            if (entry <= control_count && int'(word[135:112]) <= play_symbol) begin
                operate(word);
                entry = entry + 1;
            end else if (play_symbol < symbol_count) begin
                drive(1'b1, symbols[play_symbol + 1]);
                play_symbol = play_symbol + 1;
            end else begin
                break;
            end
        end
        drive(1'b0, 20'd0);
        play_done = 1'b1;
    endtask

    task automatic finish_stream();
        drain_port();
        idle(2 * OUTPUT_DELAY);
    endtask

    // streams
    // The list holds one stream name a line, as make finds them in the case
    // folder. Each is played once, whole, after a core reset of its own.
    string stream_names [$];
    int streams_played;

    task automatic read_streams(input string path);
        int handle;
        string name;
        handle = $fopen(path, "r");
        if (handle == 0) bench_fail({"cannot read the stream list ", path});
        while ($fscanf(handle, "%s", name) == 1) stream_names.push_back(name);
        $fclose(handle);
        if (stream_names.size() == 0) bench_fail({"no stream in ", path});
    endtask

    task automatic run_stream(input string name);
        stream = name;
        load_stream(name);
        core_reset();
        queue_access(1'b0, ID, 32'd0);
        out_count = 0;
        stream_cycles = 0;
        play();
        finish_stream();
        if (out_count != expected_count)
            bench_fail($sformatf("%0d outputs from release 1.3, %0d in the expected file", out_count, expected_count));
        streams_played = streams_played + 1;
        $display("stream %s: %0d clk cycles compared, %0d symbols, %0d outputs", name, stream_cycles, symbol_count,
                 out_count);
    endtask

    // register map
    // Reads of every register and of unmapped addresses, each writable
    // register written with two patterns and read back, writes to the
    // read-only ones, and the reset values written again.
    task automatic register_sweep();
        logic [7:0] addresses [0:18];
        logic [7:0] writable [0:10];
        addresses = '{ID, STATUS, NCO_FREQ, FRAME_SLOTS, PEAK_THRESHOLD, LOOP_GAIN, UPDATE_BLOCKS, MISS_LIMIT,
                      BLOCK_PHASE, HEADER_REF0, HEADER_REF1, HEADER_REF2,
                      8'h09, 8'h0A, 8'h0F, 8'h13, 8'h20, 8'h80, 8'hFF};
        writable = '{NCO_FREQ, FRAME_SLOTS, PEAK_THRESHOLD, LOOP_GAIN, UPDATE_BLOCKS, MISS_LIMIT, HEADER_REF0,
                     HEADER_REF1, HEADER_REF2, ID, STATUS};
        foreach (addresses[k]) queue_access(1'b0, addresses[k], 32'd0);
        foreach (writable[k]) begin
            queue_access(1'b1, writable[k], 32'hA5A5_A5A5);
            queue_access(1'b0, writable[k], 32'd0);
            queue_access(1'b1, writable[k], 32'h5A5A_5A5A);
            queue_access(1'b0, writable[k], 32'd0);
        end
        queue_access(1'b1, NCO_FREQ, 32'd0);
        queue_access(1'b1, FRAME_SLOTS, 32'd360);
        queue_access(1'b1, PEAK_THRESHOLD, 32'd2048);
        queue_access(1'b1, LOOP_GAIN, 32'd3277);
        queue_access(1'b1, UPDATE_BLOCKS, 32'd4);
        queue_access(1'b1, MISS_LIMIT, 32'd3);
        queue_access(1'b1, HEADER_REF0, 32'h8F2D_910F);
        queue_access(1'b1, HEADER_REF1, 32'h0000_003F);
        queue_access(1'b1, HEADER_REF2, 32'd0);
        foreach (addresses[k]) queue_access(1'b0, addresses[k], 32'd0);
        drain_port();
    endtask

    // resets in traffic
    // The core_reset stream again with a long core reset three quarters into
    // the header of frame 2 (from symbol 3329), then with a pulse of a few ns
    // while the estimator works on the block of frame 3 (last pilot at symbol
    // 6550). The stream plays on through each reset.
    task automatic resets_in_traffic();
        stream = "core_reset, reset in traffic";
        load_stream("core_reset");
        core_reset();
        fork
            play();
            core_reset_in_traffic(3329 + 30, 12);
        join
        finish_stream();
        core_reset();
        fork
            play();
            core_reset_in_traffic(17 + 3 * 1656 + 1565, 0);
        join
        finish_stream();
    endtask

    // Core reset at a stream's point, as the top-level testbench places it,
    // with the stream cut there and the follower played without a reset of
    // its own. The reset is asserted on the first rising reg_clk edge after
    // the point's symbol, or with `wait_value` after as many more clk cycles
    // as the point's value gives, and drops 12 symbols.
    task automatic reset_at_point(input string name, input int point, input bit wait_value, input string follower);
        int symbol;
        int delay;
        logic [135:0] word;
        symbol = -1;
        delay = 0;
        stream = $sformatf("%s, core reset at point %0d", name, point);
        load_stream(name);
        for (int entry = 1; entry <= control_count; entry++) begin
            word = control[entry];
            if (int'(word[111:104]) == OP_MARK && int'(word[103:96]) == MARK_POINT && int'(word[95:64]) == point) begin
                symbol = int'(word[63:32]);
                if (wait_value) delay = int'(word[31:0]);
            end
        end
        if (symbol < 0) bench_fail($sformatf("%s has no point %0d", name, point));
        core_reset();
        abort_play = 1'b0;
        fork
            play();
        join_none
        wait (play_symbol >= symbol);
        repeat (delay) @(negedge clk);
        take_port();
        @(posedge reg_clk);
        #1.201;
        abort_play = 1'b1;
        rst_n = 1'b0;
        core_resets = core_resets + 1;
        counting = 1'b0;
        wait (play_done);
        for (int k = 0; k < 12; k++) drive(1'b1, junk[19:0]);
        drive(1'b0, 20'd0);
        @(posedge reg_clk);
        #3.001;
        rst_n = 1'b1;
        abort_play = 1'b0;
        port_queue.delete();
        give_port();
        $display("core reset at point %0d of %s (symbol %0d, %0d clk cycles after), released at %0.3f ns", point, name,
                 symbol, delay, $realtime);

        stream = follower;
        load_stream(follower);
        out_count = 0;
        play();
        finish_stream();
        if (out_count != expected_count)
            bench_fail($sformatf("%0d outputs from release 1.3 after the reset, %0d in the expected file", out_count,
                                 expected_count));
        $display("%s after the reset: %0d outputs", follower, out_count);
    endtask

    // watchdog
    initial begin
        #(WATCHDOG_NS);
        bench_fail("watchdog: the run did not end in time");
    end

    initial begin : main
        string list;
        failed = 1'b0;
        cycle = 0;
        stream = "-";
        comparing = 1'b0;
        counting = 1'b0;
        junk = 32'h2545_F491;
        port_busy = 1'b0;
        port_hold = 1'b0;
        port_drain = 1'b0;
        background = 1'b0;
        abort_play = 1'b0;
        play_done = 1'b0;
        gate_enables_before = '0;
        foreach (gate_closings[k]) gate_closings[k] = 0;

        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        in_valid = 1'b0;
        in_i = '0;
        in_q = '0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        if (!$value$plusargs("cases=%s", cases)) bench_fail("no +cases folder given");
        if (!$value$plusargs("streams=%s", list)) bench_fail("no +streams list given");
        read_streams(list);

        // power-on reset of both domains
        #0.001;
        comparing = 1'b1;
        core_resets = 1;
        port_resets = 1;
        #200.0;
        reg_rst_n = 1'b1;
        #7.003;
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
        $display("period %0.3f ns, %0d streams listed in %s, case files from %s", clk_period, stream_names.size(), list,
                 cases);

        stream = "register map";
        register_sweep();
        background = 1'b1;
        foreach (stream_names[k]) run_stream(stream_names[k]);
        resets_in_traffic();
        reset_at_point("acquire_reset", 0, 1'b0, "acquire_restart");
        reset_at_point("acquire_reset", 1, 1'b0, "acquire_restart");
        reset_at_point("same_reset", 0, 1'b1, "same_restart");
        background = 1'b0;
        stream = "-";
        drain_port();
        idle(100);

        // the run must have reached the logic it is meant to compare
        if (streams_played != stream_names.size())
            bench_fail($sformatf("%0d of %0d streams played", streams_played, stream_names.size()));
        if (seeds == 0 || updates == 0 || phase_events == 0 || frame_events == 0 || locked_cycles == 0)
            bench_fail("release 1.3 never seeded, updated, locked or pushed an event in this run");
        foreach (gate_closings[k])
            if (gate_closings[k] == 0) bench_fail($sformatf("branch clock gate %0d of release 1.3 never closed", k));
        if (id_reads == 0) bench_fail("no read of ID");

        $display("release 1.3: %0d seeds, %0d estimator updates, %0d phase events, %0d frame events, %0d locked cycles",
                 seeds, updates, phase_events, frame_events, locked_cycles);
        $display("release 1.3 branch clock gates closed: input %0d times, estimator %0d, buffer %0d, output %0d",
                 gate_closings[0], gate_closings[1], gate_closings[2], gate_closings[3]);
        $display("streams played: %0d of %0d listed", streams_played, stream_names.size());
        $display("compared %0d clk cycles and %0d reg_clk cycles at %0.3f ns: %0d streams, %0d symbols in, %0d register accesses (%0d reads, %0d of ID, %0d writes), %0d resets (%0d core, %0d register port)",
                 compared_cycles, compared_reg_edges, clk_period, streams_played, symbols_driven,
                 reads_done + writes_done, reads_done, id_reads, writes_done, core_resets + port_resets, core_resets,
                 port_resets);
        $display("BENCH PASS");
        $finish;
    end

endmodule
