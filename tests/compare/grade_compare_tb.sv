// Release 1.1 and the 140 MHz grade side by side on one stimulus, every output compared at every clock edge
`timescale 1ns / 1ps

module grade_compare_tb;

    localparam int SYMBOL_DEPTH = 65536;
    localparam int CONTROL_DEPTH = 16384;
    localparam int ACK_LIMIT = 100;
    localparam real WATCHDOG_NS = 6.0e6;

    // reg_clk edges in ps: the first, rising, at 15,601, then every half period
    localparam longint REG_FIRST_EDGE_PS = 15601;
    localparam longint REG_HALF_PERIOD_PS = 12500;

    // control operations of the case files
    localparam int OP_IDLE = 1;
    localparam int OP_WRITE = 2;
    localparam int OP_READ = 3;
    localparam int OP_WAIT = 5;
    localparam int OP_START = 6;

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

    // outputs of each design
    logic        release_reg_ack;
    logic [31:0] release_reg_rdata;
    logic        release_out_valid;
    logic [9:0]  release_out_i;
    logic [9:0]  release_out_q;
    logic        release_out_slot_start;
    logic        release_out_pilot;
    logic        release_out_header;
    logic [8:0]  release_scan_out;

    logic        grade_reg_ack;
    logic [31:0] grade_reg_rdata;
    logic        grade_out_valid;
    logic [9:0]  grade_out_i;
    logic [9:0]  grade_out_q;
    logic        grade_out_slot_start;
    logic        grade_out_pilot;
    logic        grade_out_header;
    logic [8:0]  grade_scan_out;

    carrier_recovery_release u_release (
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
        .reg_ack(release_reg_ack),
        .reg_rdata(release_reg_rdata),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(release_scan_out),
        .out_valid(release_out_valid),
        .out_i(release_out_i),
        .out_q(release_out_q),
        .out_slot_start(release_out_slot_start),
        .out_pilot(release_out_pilot),
        .out_header(release_out_header)
    );

    carrier_recovery_grade u_grade (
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
        .reg_ack(grade_reg_ack),
        .reg_rdata(grade_reg_rdata),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(grade_scan_out),
        .out_valid(grade_out_valid),
        .out_i(grade_out_i),
        .out_q(grade_out_q),
        .out_slot_start(grade_out_slot_start),
        .out_pilot(grade_out_pilot),
        .out_header(grade_out_header)
    );

    bit failed;
    int cycle;

    task automatic bench_fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("%s (%0.3f ns, clk cycle %0d)", reason, $realtime, cycle);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // clocks
    // Both clocks sit on a whole-picosecond grid, as in the release bench, so
    // the edges where they meet can be found by arithmetic.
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

    function automatic string either(input bit condition, input string chosen, input string other);
        return condition ? chosen : other;
    endfunction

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

    // The next rising edge of reg_clk, `earliest` or later, that falls on a rising
    // edge of clk, or -1 if none comes within 20,000 reg_clk cycles (8.695 ns
    // never meets the reg_clk grid).
    function automatic longint next_coincident_rise(input longint earliest);
        longint edge_ps;
        edge_ps = REG_FIRST_EDGE_PS;
        if (earliest > edge_ps)
            edge_ps = edge_ps + ((earliest - edge_ps + 2 * REG_HALF_PERIOD_PS - 1) / (2 * REG_HALF_PERIOD_PS)) * 2 * REG_HALF_PERIOD_PS;
        for (int k = 0; k < 20000; k++) begin
            if (on_clk_rise(edge_ps)) return edge_ps;
            edge_ps = edge_ps + 2 * REG_HALF_PERIOD_PS;
        end
        return -1;
    endfunction

    // comparison
    bit comparing;
    longint compared_cycles;
    longint compared_reg_edges;
    int output_symbols;
    int header_symbols;
    int pilot_symbols;
    int slot_starts;

    task automatic difference(input string edge_name, input string signal, input logic [31:0] release_value,
                              input logic [31:0] grade_value);
        if (!failed) begin
            failed = 1'b1;
            $display("first difference at %0.3f ns, clk cycle %0d, %s: %s release %h grade %h",
                     $realtime, cycle, edge_name, signal, release_value, grade_value);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic compare_port(input string edge_name);
        if (release_reg_ack !== grade_reg_ack) difference(edge_name, "reg_ack", 32'(release_reg_ack), 32'(grade_reg_ack));
        if (release_reg_rdata !== grade_reg_rdata) difference(edge_name, "reg_rdata", release_reg_rdata, grade_reg_rdata);
    endtask

    task automatic compare_all(input string edge_name);
        if (release_out_valid !== grade_out_valid)
            difference(edge_name, "out_valid", 32'(release_out_valid), 32'(grade_out_valid));
        if (release_out_i !== grade_out_i) difference(edge_name, "out_i", 32'(release_out_i), 32'(grade_out_i));
        if (release_out_q !== grade_out_q) difference(edge_name, "out_q", 32'(release_out_q), 32'(grade_out_q));
        if (release_out_slot_start !== grade_out_slot_start)
            difference(edge_name, "out_slot_start", 32'(release_out_slot_start), 32'(grade_out_slot_start));
        if (release_out_pilot !== grade_out_pilot)
            difference(edge_name, "out_pilot", 32'(release_out_pilot), 32'(grade_out_pilot));
        if (release_out_header !== grade_out_header)
            difference(edge_name, "out_header", 32'(release_out_header), 32'(grade_out_header));
        if (release_scan_out !== grade_scan_out)
            difference(edge_name, "scan_out", 32'(release_scan_out), 32'(grade_scan_out));
        compare_port(edge_name);
    endtask

    // On a rising edge the bench sees the values of the cycle that ends there,
    // before either design updates.
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (comparing && !failed) begin
            compare_all("rising clk");
            compared_cycles = compared_cycles + 1;
            if (release_out_valid === 1'b1) begin
                if ($isunknown({release_out_i, release_out_q, release_out_header, release_out_pilot, release_out_slot_start}))
                    bench_fail("release 1.1 gives an unknown output symbol");
                output_symbols = output_symbols + 1;
                if (release_out_header) header_symbols = header_symbols + 1;
                if (release_out_pilot) pilot_symbols = pilot_symbols + 1;
                if (release_out_slot_start) slot_starts = slot_starts + 1;
            end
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

    // activity in release 1.1, the reference
    int seeds;
    int updates;
    int phase_events;
    int frame_events;
    int locked_cycles;

    always @(posedge clk) begin
        if (comparing && rst_n === 1'b1) begin
            if (u_release.seed_valid === 1'b1) seeds = seeds + 1;
            if (u_release.update_valid === 1'b1) updates = updates + 1;
            if (u_release.phase_event_valid === 1'b1) phase_events = phase_events + 1;
            if (u_release.frame_event_valid === 1'b1) frame_events = frame_events + 1;
            if (u_release.locked === 1'b1) locked_cycles = locked_cycles + 1;
        end
    end

    // coincident clock edges
    // At a rising clk edge that meets a reg_clk edge, the levels that cross
    // between the domains are logged before and after the time step, and the
    // designs are compared once more when it has settled.
    int coincidences;
    int coincident_rises;
    int coincident_crossings;

    always @(posedge clk) begin : coincidence_watch
        longint time_ps;
        logic [2:0] levels_before;
        logic [2:0] levels_after;
        bit rising;
        time_ps = now_ps();
        if (comparing && !failed && on_reg_edge(time_ps)) begin
            rising = on_reg_rise(time_ps);
            levels_before = {u_release.u_register_port.request, u_release.u_register_port.acknowledge,
                             u_release.u_register_port.core_active};
            #0.001;
            levels_after = {u_release.u_register_port.request, u_release.u_register_port.acknowledge,
                            u_release.u_register_port.core_active};
            compare_all("1 ps after coincident clk and reg_clk edges");
            coincidences = coincidences + 1;
            if (rising) coincident_rises = coincident_rises + 1;
            if (rising && levels_before !== levels_after) coincident_crossings = coincident_crossings + 1;
            $display("clk rises with a %s reg_clk edge at %0.3f ns (clk cycle %0d): request %b>%b acknowledge %b>%b core_active %b>%b, designs agree",
                     either(rising, "rising", "falling"), time_ps / 1000.0, cycle,
                     levels_before[2], levels_after[2], levels_before[1], levels_after[1], levels_before[0], levels_after[0]);
        end
    end

    // The bench never moves a reset on a clock edge, nor a register port input
    // on a rising reg_clk edge, where the outcome would hang on the simulator's
    // order of events rather than on the designs.
    always @(rst_n or reg_rst_n) begin
        if (comparing && (on_clk_rise(now_ps()) || on_reg_rise(now_ps())))
            bench_fail("the bench moved a reset on a rising clock edge");
    end

    always @(reg_req or reg_write or reg_addr or reg_wdata) begin
        if (comparing && on_reg_rise(now_ps())) bench_fail("the bench moved a register port input on a rising reg_clk edge");
    end

    // symbol input
    logic [31:0] junk;
    longint symbols_driven;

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

    // case files
    string cases;
    logic [19:0] symbols [0:SYMBOL_DEPTH];
    logic [135:0] control [0:CONTROL_DEPTH];
    int symbol_count;
    int control_count;
    logic [40:0] segment_settings [$];

    task automatic load_segment(input string name);
        symbols[0] = '1;
        control[0] = '1;
        $readmemh({cases, "/", name, "_symbols.hex"}, symbols);
        $readmemh({cases, "/", name, "_control.hex"}, control);
        if (&symbols[0] || &control[0]) bench_fail({"cannot read the case files of ", name, " in ", cases});
        symbol_count = int'(symbols[0]);
        control_count = int'(control[0]);
        if (symbol_count >= SYMBOL_DEPTH || control_count >= CONTROL_DEPTH) bench_fail({"segment too long: ", name});

        // the register settings written before the stream starts
        segment_settings.delete();
        for (int entry = 1; entry <= control_count; entry++) begin
            if (int'(control[entry][111:104]) == OP_START) break;
            if (int'(control[entry][111:104]) == OP_WRITE)
                segment_settings.push_back({1'b1, control[entry][103:96], control[entry][95:64]});
        end
    endtask

    // register port master
    // Accesses from the case files and the bench's own go through one queue.
    // Between them, background reads keep the port busy over the whole run.
    logic [40:0] port_queue [$];
    bit port_busy;
    bit port_hold;
    bit port_drain;
    bit background;
    int reads_done;
    int writes_done;
    int accesses_cut;

    task automatic queue_access(input logic write, input logic [7:0] address, input logic [31:0] data);
        port_queue.push_back({write, address, data});
    endtask

    task automatic wait_ack(input logic level, input string what);
        int waited;
        waited = 0;
        while (release_reg_ack !== level) begin
            @(negedge reg_clk);
            waited = waited + 1;
            if (waited > ACK_LIMIT) bench_fail($sformatf("reg_ack not %b within %0d reg_clk cycles (%s)", level, ACK_LIMIT, what));
        end
    endtask

    // One four-phase access, raised at once. The caller stands on a falling
    // reg_clk edge or at the release of a reset.
    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
        string what;
        what = $sformatf("%s of 0x%02h", either(write, "write", "read"), address);
        port_busy = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        wait_ack(1'b1, what);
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
        while (port_busy || port_hold || port_queue.size() != 0) drive(1'b0, 20'd0);
        port_drain = 1'b0;
    endtask

    task automatic take_port();
        port_hold = 1'b1;
        while (port_busy) @(negedge reg_clk);
    endtask

    task automatic give_port();
        port_hold = 1'b0;
    endtask

    // segments
    // A segment plays the symbols, gaps and register accesses of a case file.
    // Its settings are written with the input idle, as the release bench does,
    // or while its first symbols arrive.
    int play_symbol;
    int segments_played;

    task automatic play_segment(input string name, input bit settings_in_traffic);
        int entry;
        int code;
        bit preamble;
        logic [135:0] word;
        load_segment(name);
        $display("segment %s: %0d symbols from clk cycle %0d, settings %s", name, symbol_count, cycle,
                 either(settings_in_traffic, "in traffic", "with the input idle"));
        segments_played = segments_played + 1;
        play_symbol = 0;
        entry = 1;
        preamble = 1'b1;
        forever begin
            word = control[entry];
            if (entry <= control_count && int'(word[135:112]) <= play_symbol) begin
                entry = entry + 1;
                code = int'(word[111:104]);
                case (code)
                    OP_IDLE: idle(int'(word[95:64]));
                    OP_WRITE: queue_access(1'b1, word[103:96], word[95:64]);
                    OP_READ: queue_access(1'b0, word[103:96], 32'd0);
                    OP_WAIT: if (!(preamble && settings_in_traffic)) drain_port();
                    OP_START: preamble = 1'b0;
                    default: ;
                endcase
            end else if (play_symbol < symbol_count) begin
                drive(1'b1, symbols[play_symbol + 1]);
                play_symbol = play_symbol + 1;
            end else begin
                break;
            end
        end
        drive(1'b0, 20'd0);
    endtask

    // settings of the current segment, written again after a core reset
    task automatic restore_settings(input int first);
        for (int k = first; k < segment_settings.size(); k++)
            queue_access(segment_settings[k][40], segment_settings[k][39:32], segment_settings[k][31:0]);
    endtask

    task automatic first_setting();
        if (segment_settings.size() == 0) bench_fail("the segment has no settings to write after a reset");
        access(segment_settings[0][40], segment_settings[0][39:32], segment_settings[0][31:0]);
        restore_settings(1);
    endtask

    task automatic wait_until_ps(input longint time_ps);
        if (time_ps < now_ps()) bench_fail("the register port was not free in time for an access on coincident edges");
        #((time_ps - now_ps()) / 1000.0);
    endtask

    // resets
    // Every reset edge lies a fixed odd number of ps after a reg_clk edge, a
    // grid that meets no rising clk edge at 8.695 or 7.142 ns.
    int core_resets;
    int port_resets;
    int coincident_requests;
    int coincident_releases;

    // Core reset in traffic, asserted 1.201 ns after a rising reg_clk edge and
    // released `reg_cycles` reg_clk cycles later, or after 6 ns when 0. The
    // first setting of the segment is written from the release on, so that its
    // request rises in the first reg_clk cycle after the reset.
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
                 either(reg_cycles == 0, "a 6 ns pulse", $sformatf("%0d reg_clk cycles", reg_cycles)), $realtime);
        first_setting();
        give_port();
    endtask

    // Core reset after the front end has captured a write and before reg_ack:
    // the write is performed after the reset.
    task automatic core_reset_in_access(input int symbol, input logic [7:0] address, input logic [31:0] data);
        wait (play_symbol >= symbol);
        take_port();
        @(negedge reg_clk);
        port_busy = 1'b1;
        reg_write = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        repeat (2) @(posedge reg_clk);
        #1.201;
        rst_n = 1'b0;
        core_resets = core_resets + 1;
        repeat (6) @(posedge reg_clk);
        #3.001;
        rst_n = 1'b1;
        $display("core reset with a write of 0x%02h captured, released at %0.3f ns", address, $realtime);
        wait_ack(1'b1, "write held over a core reset");
        reg_req = 1'b0;
        wait_ack(1'b0, "write held over a core reset");
        writes_done = writes_done + 1;
        port_busy = 1'b0;
        access(1'b0, address, 32'd0);
        restore_settings(0);
        give_port();
    endtask

    // Core reset with reg_ack high and the request held. reg_ack falls on the
    // reset, the master lowers the request while the core is in reset, and a
    // new write is raised at the release.
    task automatic core_reset_with_ack(input int symbol);
        wait (play_symbol >= symbol);
        take_port();
        @(negedge reg_clk);
        port_busy = 1'b1;
        reg_write = 1'b0;
        reg_addr = LOOP_GAIN;
        reg_wdata = 32'd0;
        reg_req = 1'b1;
        wait_ack(1'b1, "read before the core reset");
        @(posedge reg_clk);
        #1.201;
        rst_n = 1'b0;
        core_resets = core_resets + 1;
        wait_ack(1'b0, "acknowledge cleared by the core reset");
        reg_req = 1'b0;
        reads_done = reads_done + 1;
        repeat (3) @(posedge reg_clk);
        #3.001;
        rst_n = 1'b1;
        $display("core reset with reg_ack high, released at %0.3f ns", $realtime);
        first_setting();
        give_port();
    endtask

    // Register port reset with the port idle, released just after a rising
    // (early) or a falling (late) reg_clk edge, with a write raised at once.
    task automatic port_reset_in_traffic(input int symbol, input bit late, input logic [7:0] address,
                                         input logic [31:0] data);
        wait (play_symbol >= symbol);
        take_port();
        @(posedge reg_clk);
        #2.201;
        reg_rst_n = 1'b0;
        port_resets = port_resets + 1;
        repeat (3) @(negedge reg_clk);
        if (late) begin
            #3.301;
        end else begin
            @(posedge reg_clk);
            #3.001;
        end
        reg_rst_n = 1'b1;
        $display("register port reset in traffic at symbol %0d, released at %0.3f ns", play_symbol, $realtime);
        access(1'b1, address, data);
        access(1'b0, address, 32'd0);
        give_port();
    endtask

    // Register port reset in the middle of a write, after the capture or after
    // reg_ack. A write offered while the front end is in reset must be ignored,
    // and the master repeats its write at the release.
    task automatic port_reset_in_access(input int symbol, input bit after_ack, input logic [7:0] address,
                                        input logic [31:0] data);
        wait (play_symbol >= symbol);
        take_port();
        @(negedge reg_clk);
        port_busy = 1'b1;
        reg_write = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        if (after_ack) wait_ack(1'b1, "write before the port reset");
        else repeat (2) @(posedge reg_clk);
        @(posedge reg_clk);
        #2.201;
        reg_rst_n = 1'b0;
        port_resets = port_resets + 1;
        accesses_cut = accesses_cut + 1;
        @(negedge reg_clk);
        reg_req = 1'b0;
        @(negedge reg_clk);
        reg_addr = PEAK_THRESHOLD;
        reg_wdata = 32'h0003_FFFF;
        reg_req = 1'b1;
        repeat (3) @(negedge reg_clk);
        reg_req = 1'b0;
        repeat (3) @(negedge reg_clk);
        #3.301;
        reg_rst_n = 1'b1;
        $display("register port reset %s, released at %0.3f ns", either(after_ack, "after reg_ack", "after the capture"), $realtime);
        port_busy = 1'b0;
        access(1'b1, address, data);
        access(1'b0, address, 32'd0);
        give_port();
    endtask

    // A read whose request level rises, in the front end, on a reg_clk edge
    // that meets a clk edge, so that the core's synchronizer samples it there.
    task automatic request_on_coincidence();
        longint edge_ps;
        edge_ps = next_coincident_rise(now_ps() + 2000000);
        if (edge_ps < 0) begin
            $display("no rising clk and reg_clk edges meet at this period, the coincident request is left out");
            return;
        end
        wait_until_ps(edge_ps - 1000000);
        take_port();
        wait_until_ps(edge_ps - 37500);
        access(1'b0, STATUS, 32'd0);
        coincident_requests = coincident_requests + 1;
        give_port();
    endtask

    // A core reset released so that core_active rises on a clk edge that meets
    // a rising reg_clk edge, where the front end's synchronizer samples it. A
    // read is raised at the release.
    task automatic core_release_on_coincidence();
        longint edge_ps;
        edge_ps = next_coincident_rise(now_ps() + 2000000);
        if (edge_ps < 0) begin
            $display("no rising clk and reg_clk edges meet at this period, the coincident core release is left out");
            return;
        end
        wait_until_ps(edge_ps - 1000000);
        take_port();
        wait_until_ps(edge_ps - 200000 - 2 * clk_period_ps - 2001);
        rst_n = 1'b0;
        core_resets = core_resets + 1;
        #200.0;
        rst_n = 1'b1;
        $display("core reset released at %0.3f ns, two clk cycles and 2.001 ns before coincident edges", $realtime);
        coincident_releases = coincident_releases + 1;
        first_setting();
        give_port();
    endtask

    // register map
    // Reads of every register and of unmapped addresses, and with `writes`
    // four patterns written to each and read back, writes to the read-only and
    // unmapped ones, and the reset values written again.
    task automatic register_sweep(input bit writes);
        logic [7:0] addresses [0:18];
        logic [31:0] patterns [0:3];
        addresses = '{ID, STATUS, NCO_FREQ, FRAME_SLOTS, PEAK_THRESHOLD, LOOP_GAIN, UPDATE_BLOCKS, MISS_LIMIT,
                      BLOCK_PHASE, HEADER_REF0, HEADER_REF1, HEADER_REF2,
                      8'h09, 8'h0A, 8'h0F, 8'h13, 8'h20, 8'h80, 8'hFF};
        patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
        foreach (addresses[k]) queue_access(1'b0, addresses[k], 32'd0);
        if (writes) begin
            foreach (addresses[k]) begin
                foreach (patterns[p]) begin
                    queue_access(1'b1, addresses[k], patterns[p]);
                    queue_access(1'b0, addresses[k], 32'd0);
                end
            end
            queue_access(1'b1, NCO_FREQ, 32'd0);
            queue_access(1'b1, FRAME_SLOTS, 32'd360);
            queue_access(1'b1, PEAK_THRESHOLD, 32'd2048);
            queue_access(1'b1, LOOP_GAIN, 32'd3277);
            queue_access(1'b1, UPDATE_BLOCKS, 32'd4);
            queue_access(1'b1, MISS_LIMIT, 32'd3);
            queue_access(1'b1, HEADER_REF0, 32'h8F2D_910F);
            queue_access(1'b1, HEADER_REF1, 32'h0000_003F);
            foreach (addresses[k]) queue_access(1'b0, addresses[k], 32'd0);
        end
        drain_port();
    endtask

    // Every register written in traffic, with values that move the
    // correlation, the threshold, the loop and the frame, then written back.
    task automatic writes_in_traffic(input int symbol, input int restore_symbol);
        wait (play_symbol >= symbol);
        queue_access(1'b1, HEADER_REF0, 32'h8F2D_9100);
        queue_access(1'b1, HEADER_REF1, 32'h0000_0031);
        queue_access(1'b1, HEADER_REF2, 32'hFFFF_FFFF);
        queue_access(1'b1, PEAK_THRESHOLD, 32'd1024);
        queue_access(1'b1, LOOP_GAIN, 32'd6000);
        queue_access(1'b1, UPDATE_BLOCKS, 32'd2);
        queue_access(1'b1, MISS_LIMIT, 32'd0);
        queue_access(1'b1, ID, 32'hFFFF_FFFF);
        queue_access(1'b1, STATUS, 32'hFFFF_FFFF);
        queue_access(1'b1, BLOCK_PHASE, 32'hFFFF_FFFF);
        queue_access(1'b1, 8'h13, 32'hFFFF_FFFF);
        queue_access(1'b1, FRAME_SLOTS, 32'd5);
        queue_access(1'b1, NCO_FREQ, 32'h0123_4567);
        wait (play_symbol >= restore_symbol);
        queue_access(1'b1, HEADER_REF0, 32'h8F2D_910F);
        queue_access(1'b1, HEADER_REF1, 32'h0000_003F);
        queue_access(1'b1, HEADER_REF2, 32'd0);
        queue_access(1'b1, PEAK_THRESHOLD, 32'd2048);
        queue_access(1'b1, MISS_LIMIT, 32'd3);
        restore_settings(0);
        queue_access(1'b1, NCO_FREQ, 32'd0);
    endtask

    // directed corners
    // Short replays of the first header of acquire_collision, each after a
    // core reset with the input idle. Release 1.1 is the timing reference for
    // both: its peak magnitude sets the threshold of the later replays, and its
    // seed and NCO_FREQ write strobes count the collisions.
    int collisions;
    int threshold_replays;

    always @(posedge clk) begin
        if (comparing && u_release.freq_write === 1'b1 && u_release.seed_valid === 1'b1) collisions = collisions + 1;
    end

    task automatic reset_with_input_idle();
        take_port();
        @(posedge reg_clk);
        #1.201;
        rst_n = 1'b0;
        core_resets = core_resets + 1;
        idle(20);
        @(posedge reg_clk);
        #3.001;
        rst_n = 1'b1;
        give_port();
        idle(8);
    endtask

    task automatic replay(input int count, input int write_at, input logic [31:0] write_value);
        play_symbol = 0;
        for (int n = 0; n < count; n++) begin
            if (n == write_at) queue_access(1'b1, NCO_FREQ, write_value);
            drive(1'b1, symbols[n + 1]);
            play_symbol = n + 1;
        end
        idle(60);
        queue_access(1'b0, NCO_FREQ, 32'd0);
        queue_access(1'b0, STATUS, 32'd0);
        drain_port();
    endtask

    // A peak exactly at PEAK_THRESHOLD is a peak, one unit below it is not.
    task automatic threshold_edges();
        logic [31:0] magnitude;
        load_segment("acquire_collision");
        reset_with_input_idle();
        queue_access(1'b1, FRAME_SLOTS, 32'd17);
        drain_port();
        magnitude = '0;
        fork
            replay(200, -1, 32'd0);
            begin
                @(posedge clk iff u_release.peak_valid === 1'b1);
                magnitude = 32'(u_release.peak_magnitude);
            end
        join
        if (magnitude == 0) bench_fail("no peak in the first header of acquire_collision");
        for (int offset = 0; offset < 2; offset++) begin
            reset_with_input_idle();
            queue_access(1'b1, FRAME_SLOTS, 32'd17);
            queue_access(1'b1, PEAK_THRESHOLD, magnitude + offset);
            drain_port();
            replay(200, -1, 32'd0);
            threshold_replays = threshold_replays + 1;
        end
        $display("threshold replays at the first peak's magnitude %0d and one above", magnitude);
    endtask

    // NCO_FREQ written at a sweep of points around the first seed, so that
    // some writes land on the seed's own edge. The crossing rounds the landing
    // to steps of about 3.5 clk cycles, so each point is tried after 0 to 3
    // extra idle cycles, which move the stream against reg_clk.
    task automatic collision_sweep();
        load_segment("acquire_collision");
        for (int point = 80; point < 96; point++) begin
            for (int shift = 0; shift < 4; shift++) begin
                reset_with_input_idle();
                queue_access(1'b1, FRAME_SLOTS, 32'd17);
                drain_port();
                idle(shift);
                replay(200, point, 32'h7654_3210);
            end
        end
        $display("NCO_FREQ writes swept over the first seed: %0d on the seed's own edge", collisions);
    endtask

    // watchdog
    initial begin
        #(WATCHDOG_NS);
        bench_fail("watchdog: the run did not end in time");
    end

    initial begin : main
        failed = 1'b0;
        cycle = 0;
        comparing = 1'b0;
        junk = 32'h2545_F491;
        port_busy = 1'b0;
        port_hold = 1'b0;
        port_drain = 1'b0;
        background = 1'b0;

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
        if (!$value$plusargs("cases=%s", cases)) cases = "build/eco/design/tests/cases";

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
        $display("period %0.3f ns, case files from %s", clk_period, cases);

        register_sweep(1'b1);
        background = 1'b1;

        // locked frames at full rate, the read side running from symbol 8,846 on
        play_segment("workload", 1'b0);

        // short frames with an update after every block, on a drifting
        // carrier, and NCO_FREQ written in traffic to restart acquisition
        fork
            play_segment("tracking", 1'b1);
            begin
                wait (play_symbol >= 700);
                queue_access(1'b1, NCO_FREQ, 32'd0);
            end
        join

        // PEAK_THRESHOLD, NCO_FREQ and FRAME_SLOTS written during acquisition
        play_segment("acquire_threshold_write", 1'b1);
        play_segment("acquire_nco_write", 1'b1);
        play_segment("acquire_slots_write", 1'b1);

        // random input gaps, lost headers, a long core reset in traffic
        fork
            play_segment("gaps", 1'b1);
            core_reset_in_traffic(12000, 12);
        join

        // idle stretches, and register port resets in traffic and in accesses
        fork
            play_segment("idle", 1'b1);
            begin
                port_reset_in_traffic(1500, 1'b0, LOOP_GAIN, 32'd3000);
                port_reset_in_access(4000, 1'b0, MISS_LIMIT, 32'd4);
                port_reset_in_access(6500, 1'b1, MISS_LIMIT, 32'd3);
                port_reset_in_traffic(9000, 1'b1, LOOP_GAIN, 32'd3277);
            end
        join

        // updates at full gain after every block, and a core reset pulse
        fork
            play_segment("frequency_loop", 1'b1);
            core_reset_in_traffic(17000, 0);
        join

        // register writes in traffic, and a request on coincident edges
        fork
            play_segment("registers", 1'b1);
            request_on_coincidence();
        join

        // smoothed block phases, core resets in and after an access, every
        // register written in traffic, and a core release on coincident edges
        fork
            play_segment("loop_smoothing", 1'b1);
            begin
                core_reset_in_access(3000, LOOP_GAIN, 32'd12000);
                writes_in_traffic(9000, 12000);
                core_reset_with_ack(15000);
                core_release_on_coincidence();
            end
        join

        // partial headers and noise peaks at 3 dB
        play_segment("partial_header_3db", 1'b1);

        background = 1'b0;
        drain_port();
        threshold_edges();
        collision_sweep();
        register_sweep(1'b0);
        idle(100);

        // the run must have reached the logic it is meant to compare
        if (output_symbols == 0 || header_symbols == 0 || pilot_symbols == 0 || slot_starts == 0)
            bench_fail("no output symbols with frame flags were compared");
        if (seeds == 0 || updates == 0 || phase_events == 0 || frame_events == 0 || locked_cycles == 0)
            bench_fail("release 1.1 never seeded, updated, locked or pushed an event in this run");
        if (collisions == 0) bench_fail("no NCO_FREQ write landed on the edge of a seed");
        if (clocks_meet() && (coincident_requests == 0 || coincident_releases == 0))
            bench_fail("no access or core release was placed on coincident clock edges at this period");

        $display("release 1.1: %0d seeds, %0d estimator updates, %0d phase events, %0d frame events, %0d locked cycles, %0d seeds meeting an NCO_FREQ write",
                 seeds, updates, phase_events, frame_events, locked_cycles, collisions);
        $display("coincident edges: %0d, %0d of them with a rising reg_clk edge, %0d of those moving a crossing level (%0d requests and %0d core releases placed on them)",
                 coincidences, coincident_rises, coincident_crossings, coincident_requests, coincident_releases);
        $display("compared %0d clk cycles and %0d reg_clk cycles at %0.3f ns: %0d segments, %0d symbols in, %0d output symbols (%0d header, %0d pilot, %0d slot starts), %0d register accesses (%0d reads, %0d writes, %0d cut by a port reset), %0d resets (%0d core, %0d register port)",
                 compared_cycles, compared_reg_edges, clk_period, segments_played, symbols_driven, output_symbols,
                 header_symbols, pilot_symbols, slot_starts, reads_done + writes_done + accesses_cut, reads_done,
                 writes_done, accesses_cut, core_resets + port_resets, core_resets, port_resets);
        $display("BENCH PASS");
        $finish;
    end

    function automatic bit clocks_meet();
        return next_coincident_rise(0) >= 0;
    endfunction

endmodule
