// Top-level testbench of carrier_recovery, one run per +test=NAME
`timescale 1ns / 1ps

module carrier_recovery_tb;

    localparam int SYMBOL_DEPTH = 32768;
    localparam int CONTROL_DEPTH = 16384;
    localparam int READ_DELAY = 8846;
    localparam int OUTPUT_DELAY = 10;
    localparam int ACK_LIMIT = 40;
    localparam real REG_HALF_PERIOD = 12.5;
    localparam real WATCHDOG_NS = 1.5e6;

    // control operations written by tests/cases/make_cases.py
    localparam int OP_IDLE = 1;
    localparam int OP_WRITE = 2;
    localparam int OP_READ = 3;
    localparam int OP_MARK = 4;
    localparam int OP_WAIT = 5;
    localparam int OP_START = 6;
    localparam int OP_UPDATE_CHECK = 7;

    localparam int MARK_WINDOW_START = 1;
    localparam int MARK_WINDOW_END = 2;
    localparam int MARK_LATENCY = 3;
    localparam int MARK_IDLE_START = 4;
    localparam int MARK_IDLE_END = 5;
    localparam int MARK_QUIET_START = 6;
    localparam int MARK_QUIET_END = 7;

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

    localparam logic [31:0] ID_VALUE = 32'h4352_0001;
    localparam logic [31:0] LOOP_GAIN_RESET = 32'd3277;

    // correlator terms of this design; HEADER_REF1 holds reference bits 39:32
    localparam int TERMS = 40;

    // pins
    logic clk;
    logic rst_n;
    logic in_valid;
    logic [9:0] in_i;
    logic [9:0] in_q;
    logic reg_clk;
    logic reg_rst_n;
    logic reg_req;
    logic reg_write;
    logic [7:0] reg_addr;
    logic [31:0] reg_wdata;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic test_mode;
    logic scan_en;
    logic [8:0] scan_in;
    logic [8:0] scan_out;
    logic out_valid;
    logic [9:0] out_i;
    logic [9:0] out_q;
    logic out_slot_start;
    logic out_pilot;
    logic out_header;

    carrier_recovery dut (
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
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .out_valid(out_valid),
        .out_i(out_i),
        .out_q(out_q),
        .out_slot_start(out_slot_start),
        .out_pilot(out_pilot),
        .out_header(out_header)
    );

    string test;
    real clk_period;
    bit failed;
    int cycle;

    task automatic fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL %s: %s (clk cycle %0d, %0.3f ns)", test, reason, cycle, $realtime);
        end
        $finish;
    endtask

    // clocks
    // The clock period is split into whole picoseconds, so that the measured
    // rate matches the requested period exactly.
    initial begin
        int period_ps;
        int high_ps;
        clk = 1'b0;
        clk_period = 8.695;
        if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.695;
        period_ps = $rtoi(clk_period * 1000.0 + 0.5);
        high_ps = period_ps / 2;
        forever begin
            #((period_ps - high_ps) / 1000.0) clk = 1'b1;
            #(high_ps / 1000.0) clk = 1'b0;
        end
    end

    // The register clock and the bench's asynchronous events sit on a
    // picosecond grid that the core clock edges never meet at 8.695 ns, so no
    // reset or register port event shares a time step with a core clock edge.
    initial begin
        reg_clk = 1'b0;
        #3.101;
        forever #(REG_HALF_PERIOD) reg_clk = ~reg_clk;
    end

    // stimulus and expectations of the current segment
    logic [19:0] symbols [0:SYMBOL_DEPTH];
    logic [22:0] expected [0:SYMBOL_DEPTH];
    logic [135:0] control [0:CONTROL_DEPTH];
    int symbol_count;
    int expected_count;
    int control_count;
    string segment;

    task automatic load_segment(input string name);
        string base;
        base = {"tests/cases/", name};
        symbols[0] = '1;
        expected[0] = '1;
        control[0] = '1;
        $readmemh({base, "_symbols.hex"}, symbols);
        $readmemh({base, "_expected.hex"}, expected);
        $readmemh({base, "_control.hex"}, control);
        if (&symbols[0] || &expected[0] || &control[0]) fail({"cannot read the files of ", name});
        symbol_count = int'(symbols[0]);
        expected_count = int'(expected[0]);
        control_count = int'(control[0]);
        if (symbol_count >= SYMBOL_DEPTH || expected_count >= SYMBOL_DEPTH || control_count >= CONTROL_DEPTH)
            fail({"segment too long for the bench arrays: ", name});
        segment = name;
    endtask

    // idle stretches checked at the pins
    bit quiet;
    int quiet_first;
    int quiet_symbols;
    int quiet_accesses;
    int quiet_cycles;
    int quiet_expected;
    bit quiet_input;
    bit quiet_output;

    // input side
    // The bench counts the symbols that the core must take, and knows from
    // them on which edge each output is due.
    bit counting;
    int sample_count;
    int sample_edge [0:SYMBOL_DEPTH];
    bit due_valid [0:15];
    int due_index [0:15];

    always @(posedge clk) begin
        int slot;
        bit take;
        cycle = cycle + 1;
        if (quiet && cycle >= quiet_first) begin
            if (in_valid !== 1'b0) quiet_input = 1'b1;
            if (cycle > quiet_first + OUTPUT_DELAY && out_valid !== 1'b0) quiet_output = 1'b1;
        end
        take = counting && rst_n === 1'b1 && in_valid === 1'b1;
        slot = (cycle + OUTPUT_DELAY) % 16;
        due_valid[slot] = take && sample_count >= READ_DELAY;
        due_index[slot] = sample_count - READ_DELAY;
        if (take) begin
            if (sample_count < SYMBOL_DEPTH) sample_edge[sample_count] = cycle;
            sample_count = sample_count + 1;
        end
    end

    task automatic clear_input_side();
        for (int k = 0; k < 16; k++) begin
            due_valid[k] = 1'b0;
            due_index[k] = 0;
        end
        sample_count = 0;
        counting = 1'b0;
    endtask

    // output side
    bit checking;
    int out_count;
    logic [22:0] last_output;
    logic [9:0] out_i_seen [0:SYMBOL_DEPTH];
    logic [9:0] out_q_seen [0:SYMBOL_DEPTH];
    int latency_tag;
    int window_start;
    int window_end;
    realtime window_start_time;
    int latency_seen;
    int update_pilots [$];
    int update_spans [$];

    task automatic check_output(input logic [22:0] seen);
        int slot;
        int n;
        if (scan_out !== 9'd0) begin
            fail($sformatf("scan_out is %b in functional mode", scan_out));
            return;
        end
        if (rst_n !== 1'b1) begin
            if (out_valid !== 1'b0) fail("out_valid is not 0 during core reset");
            return;
        end
        slot = cycle % 16;
        if (out_valid !== due_valid[slot]) begin
            fail($sformatf("out_valid is %b where the input gives %b", out_valid, due_valid[slot]));
            return;
        end
        if (out_valid !== 1'b1) begin
            if (seen !== last_output) fail($sformatf("outputs changed from %h to %h with out_valid low", last_output, seen));
            return;
        end
        n = due_index[slot];
        if (n != out_count) begin
            fail($sformatf("output %0d arrives where %0d is due", out_count, n));
            return;
        end
        if (n >= expected_count) begin
            fail($sformatf("output %0d is beyond the %0d expected", n, expected_count));
            return;
        end
        if (seen !== expected[n + 1]) begin
            fail($sformatf("output %0d: expected header %b pilot %b slot %b i %0d q %0d, seen header %b pilot %b slot %b i %0d q %0d",
                           n, expected[n + 1][22], expected[n + 1][21], expected[n + 1][20],
                           $signed(expected[n + 1][19:10]), $signed(expected[n + 1][9:0]),
                           seen[22], seen[21], seen[20], $signed(seen[19:10]), $signed(seen[9:0])));
            return;
        end
        out_i_seen[n] = out_i;
        out_q_seen[n] = out_q;
        out_count = out_count + 1;

        // figures
        if (n == latency_tag) begin
            latency_seen = cycle - sample_edge[n];
            $display("FIGURE latency_cycles %0d", latency_seen);
        end
        if (n == window_start) begin
            window_start_time = $realtime;
            $display("FIGURE busy_start_ns %0.3f", $realtime);
        end
        if (n == window_end && window_end > window_start) begin
            $display("FIGURE busy_end_ns %0.3f", $realtime);
            $display("FIGURE msym_per_s %0.3f", (window_end - window_start) * 1000.0 / ($realtime - window_start_time));
        end
        if (update_pilots.size() != 0 && n == update_pilots[0] + update_spans[0])
            check_update(update_pilots.pop_front(), update_spans.pop_front());
    endtask

    always @(negedge clk) begin
        logic [22:0] seen;
        seen = {out_header, out_pilot, out_slot_start, out_i, out_q};
        if (checking && !failed) check_output(seen);
        last_output = seen;
    end

    // frequency update seen in the output phases
    // Over a full-rate stretch, the phase advance between neighbouring symbols
    // at the output, taken from the phase advance at the input, is the NCO
    // frequency in the cycle of the first of them plus the interpolation step,
    // which is constant after the block's node. The update shows as a step in it.
    function automatic real turns(input logic [9:0] i, input logic [9:0] q);
        return $atan2(real'($signed(q)), real'($signed(i))) / (2.0 * 3.14159265358979);
    endfunction

    function automatic real wrap_turn(input real value);
        real result;
        result = value - $floor(value + 0.5);
        return result;
    endfunction

    function automatic real advance(input int n);
        real input_step;
        real output_step;
        input_step = turns(symbols[n + 2][19:10], symbols[n + 2][9:0]) - turns(symbols[n + 1][19:10], symbols[n + 1][9:0]);
        output_step = turns(out_i_seen[n + 1], out_q_seen[n + 1]) - turns(out_i_seen[n], out_q_seen[n]);
        return wrap_turn(input_step - output_step);
    endfunction

    function automatic real magnitude(input real value);
        return value < 0.0 ? -value : value;
    endfunction

    function automatic bit nearer_new(input int n, input real old_step, input real new_step);
        return magnitude(wrap_turn(advance(n) - new_step)) < magnitude(wrap_turn(advance(n) - old_step));
    endfunction

    task automatic check_update(input int update_pilot, input int update_span);
        real old_step;
        real new_step;
        int first;
        int limit;
        int delay;
        old_step = 0.0;
        for (int n = update_pilot - 15; n < update_pilot; n++) old_step += advance(n);
        old_step = old_step / 15.0;
        new_step = 0.0;
        for (int n = update_pilot + 60; n < update_pilot + update_span - 1; n++) new_step += advance(n);
        new_step = new_step / real'(update_span - 61);
        if (magnitude(wrap_turn(new_step - old_step)) < 0.008)
            fail($sformatf("no frequency update visible after the pilot block (step %0.4f turn)", new_step - old_step));

        // the last change towards the new frequency before the steady stretch
        first = update_pilot + 60;
        while (first > update_pilot && nearer_new(first - 1, old_step, new_step)) first = first - 1;
        if (first > update_pilot + 54) fail("frequency update not found within 60 symbols of the last pilot");
        for (int n = update_pilot - 15; n < first; n++)
            if (nearer_new(n, old_step, new_step)) fail($sformatf("symbol %0d shows the new frequency early", n + 1));

        // Every phase step after a symbol sampled 27 or more cycles after the
        // last pilot must carry the new frequency, so that a symbol sampled 28
        // cycles after the pilot is derotated with it. After an idle of that
        // length, this is the step after the first symbol of the resumed stream.
        limit = update_pilot + 1;
        while (sample_edge[limit] - sample_edge[update_pilot] < 27) limit = limit + 1;
        delay = sample_edge[first + 1] - sample_edge[update_pilot];
        $display("frequency update acts on symbol %0d after the last pilot, sampled %0d cycles after it (step %0.4f turn)",
                 first + 1 - update_pilot, delay, new_step - old_step);
        if (first > limit)
            fail($sformatf("frequency update acts %0d cycles after the last pilot, where the symbol sampled %0d cycles after it is the limit",
                           delay, sample_edge[limit + 1] - sample_edge[update_pilot]));
    endtask

    // register port master
    bit port_busy;
    realtime port_time;
    int reads_done;
    int writes_done;
    bit ack_may_fall;
    logic ack_before;

    task automatic port_sync();
        if (port_time != $realtime) @(negedge reg_clk);
    endtask

    int ack_waited;

    task automatic wait_ack(input logic level, input string what);
        int waited;
        waited = 0;
        while (reg_ack !== level) begin
            @(negedge reg_clk);
            waited = waited + 1;
            if (waited > ACK_LIMIT) fail($sformatf("reg_ack not %b within %0d reg_clk cycles (%s)", level, ACK_LIMIT, what));
        end
        ack_waited = waited;
    endtask

    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] value);
        string what;
        what = $sformatf("%s of 0x%02h", write ? "write" : "read", address);
        port_busy = 1'b1;
        port_sync();
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        @(negedge reg_clk);
        wait_ack(1'b1, what);
        // counted from the rising edge before the request, where a master
        // synchronous to reg_clk launches it
        if (ack_waited + 1 < 6 || ack_waited + 1 > 8)
            fail($sformatf("%s acknowledged %0d reg_clk cycles after the request, not 6 to 8", what, ack_waited + 1));
        value = reg_rdata;
        if (write && value !== 32'd0) fail($sformatf("reg_rdata is %h on the acknowledge of a write", value));
        reg_req = 1'b0;
        for (int waited = 0; reg_ack === 1'b1; waited++) begin
            if (reg_rdata !== value) fail($sformatf("reg_rdata changed while reg_ack is high (%s)", what));
            if (waited > ACK_LIMIT) fail($sformatf("reg_ack still high %0d reg_clk cycles after the request fell (%s)", ACK_LIMIT, what));
            @(negedge reg_clk);
        end
        if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b (%s)", reg_ack, what));
        if (write) writes_done = writes_done + 1;
        else reads_done = reads_done + 1;
        port_time = $realtime;
        port_busy = 1'b0;
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] value;
        access(1'b1, address, data, value);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] value);
        access(1'b0, address, 32'd0, value);
    endtask

    task automatic expect_one_of(input logic [7:0] address, input logic [31:0] first, input logic [31:0] second,
                                 input logic [31:0] third);
        logic [31:0] value;
        read_register(address, value);
        if (value !== first && value !== second && value !== third) begin
            if (first == second && first == third)
                fail($sformatf("register 0x%02h reads %h, expected %h", address, value, first));
            else
                fail($sformatf("register 0x%02h reads %h, expected one of %h %h %h", address, value, first, second, third));
        end
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] first, input logic [31:0] second);
        expect_one_of(address, first, second, second);
    endtask

    // protocol at the pins
    // The request is taken as the block saw it on the rising edge, because the
    // master changes it on the falling edge where this check runs.
    logic req_sampled;

    always @(posedge reg_clk) req_sampled = reg_req;

    always @(negedge reg_clk) begin
        if (checking) begin
            if (reg_rst_n !== 1'b1 && reg_ack !== 1'b0) fail("reg_ack is not 0 during the register port reset");
            if (reg_ack === 1'b1 && ack_before !== 1'b1 && req_sampled !== 1'b1) fail("reg_ack rises without a request");
            if (reg_ack === 1'b0 && ack_before === 1'b1 && req_sampled === 1'b1 && !ack_may_fall)
                fail("reg_ack falls while the request is still raised");
            if (reg_ack !== 1'b0 && reg_ack !== 1'b1 && reg_rst_n === 1'b1) fail("reg_ack is unknown");
        end
        ack_before = reg_ack;
    end

    // read data at the pins
    // reg_rdata changes only on the edge that raises reg_ack, and a register
    // port reset clears it, so a change is judged against both since the last
    // falling edge.
    logic [31:0] rdata_before;
    logic rdata_ack_before;
    bit port_reset_seen;

    always @(negedge reg_rst_n) port_reset_seen = 1'b1;

    always @(negedge reg_clk) begin
        if (checking) begin
            if (reg_rst_n !== 1'b1 && reg_rdata !== 32'd0)
                fail($sformatf("reg_rdata is %h during the register port reset", reg_rdata));
            else if (reg_rdata !== rdata_before && !(reg_ack === 1'b1 && rdata_ack_before !== 1'b1)
                     && !(port_reset_seen && reg_rdata === 32'd0))
                fail($sformatf("reg_rdata changed from %h to %h without reg_ack rising", rdata_before, reg_rdata));
        end
        rdata_before = reg_rdata;
        rdata_ack_before = reg_ack;
        port_reset_seen = 1'b0;
    end

    task automatic check_quiet();
        int length;
        length = cycle - quiet_first + 1;
        quiet = 1'b0;
        if (quiet_input || sample_count != quiet_symbols)
            fail($sformatf("in_valid high in an idle stretch (%0d symbols sampled, %0d before it)", sample_count, quiet_symbols));
        if (quiet_output) fail("out_valid high in an idle stretch after the pipeline drained");
        if (length < quiet_cycles) fail($sformatf("idle stretch of %0d cycles, %0d required", length, quiet_cycles));
        if (port_busy || reads_done + writes_done - quiet_accesses != quiet_expected)
            fail($sformatf("%0d register accesses done in an idle stretch, %0d issued",
                           reads_done + writes_done - quiet_accesses, quiet_expected));
        $display("idle stretch of %0d cycles after symbol %0d, %0d register accesses in it", length, quiet_symbols, quiet_expected);
    endtask

    // The register port's outputs change only with a rising edge of reg_clk,
    // whatever the core does, and at once only on a register port reset.
    realtime reg_clk_rise;

    always @(posedge reg_clk) reg_clk_rise = $realtime;

    always @(reg_ack or reg_rdata) begin
        if (checking && reg_rst_n === 1'b1 && $realtime != reg_clk_rise)
            fail($sformatf("reg_ack or reg_rdata changed %0.3f ns after the last rising edge of reg_clk",
                           $realtime - reg_clk_rise));
    end

    // segment player
    bit abort_play;
    bit play_started;
    int play_symbol;
    logic [31:0] junk;

    task automatic drive(input logic valid, input logic [19:0] value);
        @(negedge clk);
        junk = junk ^ (junk << 13);
        junk = junk ^ (junk >> 17);
        junk = junk ^ (junk << 5);
        in_valid = valid;
        {in_i, in_q} = valid ? value : junk[19:0];
    endtask

    task automatic issue_read(input logic [7:0] address, input logic [31:0] first, input logic [31:0] second,
                              input logic [31:0] third);
        if (port_busy) fail($sformatf("register port still busy when a read of 0x%02h is due", address));
        port_busy = 1'b1;
        fork
            expect_one_of(address, first, second, third);
        join_none
    endtask

    task automatic issue_write(input logic [7:0] address, input logic [31:0] data);
        if (port_busy) fail($sformatf("register port still busy when a write of 0x%02h is due", address));
        port_busy = 1'b1;
        fork
            write_register(address, data);
        join_none
    endtask

    task automatic operate(input logic [135:0] word);
        int code;
        logic [7:0] address;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        code = int'(word[111:104]);
        address = word[103:96];
        a = word[95:64];
        b = word[63:32];
        c = word[31:0];
        case (code)
            OP_IDLE: begin
                for (int k = 0; k < int'(a) && !abort_play; k++) drive(1'b0, 20'd0);
            end
            OP_WRITE: issue_write(address, a);
            OP_READ: issue_read(address, a, b, c);
            OP_MARK: begin
                case (int'(address))
                    MARK_WINDOW_START: window_start = int'(a);
                    MARK_WINDOW_END: window_end = int'(a);
                    MARK_LATENCY: latency_tag = int'(a);
                    MARK_IDLE_START: $display("FIGURE idle_start_ns %0.3f", $realtime);
                    MARK_IDLE_END: $display("FIGURE idle_end_ns %0.3f", $realtime);
                    MARK_QUIET_START: begin
                        // The last symbol before the mark is still on the pins.
                        quiet = 1'b1;
                        quiet_first = cycle + 2;
                        quiet_symbols = play_symbol;
                        quiet_accesses = reads_done + writes_done;
                        quiet_cycles = int'(a);
                        quiet_expected = int'(b);
                        quiet_input = 1'b0;
                        quiet_output = 1'b0;
                    end
                    MARK_QUIET_END: begin
                        // the last idle cycle on the pins is sampled first
                        @(posedge clk);
                        #1.0;
                        check_quiet();
                    end
                    default: fail($sformatf("unknown mark %0d", address));
                endcase
            end
            OP_WAIT: begin
                while (port_busy && !abort_play) drive(1'b0, 20'd0);
            end
            OP_START: begin
                counting = 1'b1;
                play_started = 1'b1;
            end
            OP_UPDATE_CHECK: begin
                update_pilots.push_back(int'(a));
                update_spans.push_back(int'(b));
            end
            default: fail($sformatf("unknown control operation %0d", code));
        endcase
    endtask

    // Plays the loaded segment to its end, or until a reset aborts it.
    task automatic play();
        int entry;
        logic [135:0] word;
        play_symbol = 0;
        entry = 1;
        while (!abort_play) begin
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
    endtask

    // resets
    // Symbols keep arriving while the core is in reset, so that a core which
    // takes them shows up as a shifted output stream after the restart.
    task automatic assert_core_reset();
        abort_play = 1'b1;
        ack_may_fall = 1'b1;
        rst_n = 1'b0;
        clear_input_side();
        out_count = 0;
    endtask

    task automatic release_core_reset();
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
        ack_may_fall = 1'b0;
    endtask

    task automatic drop_symbols(input int cycles);
        for (int k = 0; k < cycles; k++) drive(1'b1, junk[19:0]);
        drive(1'b0, 20'd0);
    endtask

    task automatic core_reset();
        @(posedge reg_clk);
        #1.201;
        assert_core_reset();
        drop_symbols(20);
        release_core_reset();
    endtask

    // A segment normally starts after a core reset of its own. One that follows
    // a reset in traffic starts without, so that state the reset missed shows.
    task automatic start_segment(input string name);
        core_reset();
        begin_segment(name);
    endtask

    task automatic begin_segment(input string name);
        load_segment(name);
        clear_input_side();
        out_count = 0;
        abort_play = 1'b0;
        play_started = 1'b0;
        play_symbol = 0;
        latency_tag = -1;
        window_start = -1;
        window_end = -1;
        update_pilots.delete();
        update_spans.delete();
        quiet = 1'b0;
    endtask

    task automatic finish_segment();
        while (port_busy) @(negedge reg_clk);
        repeat (2 * OUTPUT_DELAY) @(negedge clk);
        if (out_count != expected_count)
            fail($sformatf("%s: %0d outputs seen, %0d expected", segment, out_count, expected_count));
        $display("segment %s: %0d symbols in, %0d outputs compared", segment, sample_count, out_count);
    endtask

    // Core reset `delay` cycles after symbol `symbol` is driven. A long reset
    // takes symbols that the core must drop; a short one is a few ns wide.
    task automatic reset_in_traffic(input int symbol, input int delay, input bit short_pulse);
        wait (play_symbol > symbol || failed);
        repeat (delay) @(negedge clk);
        #1.002;
        assert_core_reset();
        if (short_pulse) begin
            #6.001;
        end else begin
            drop_symbols(12);
            repeat (4) @(negedge clk);
            #1.002;
        end
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
        ack_may_fall = 1'b0;
    endtask

    task automatic run_segment(input string name);
        start_segment(name);
        play();
        finish_segment();
    endtask

    // register map
    task automatic check_reset_values();
        expect_register(ID, ID_VALUE, ID_VALUE);
        expect_register(STATUS, 32'd0, 32'd0);
        expect_register(NCO_FREQ, 32'd0, 32'd0);
        expect_register(FRAME_SLOTS, 32'd360, 32'd360);
        expect_register(PEAK_THRESHOLD, 32'd2048, 32'd2048);
        expect_register(LOOP_GAIN, LOOP_GAIN_RESET, LOOP_GAIN_RESET);
        expect_register(UPDATE_BLOCKS, 32'd4, 32'd4);
        expect_register(MISS_LIMIT, 32'd3, 32'd3);
        expect_register(BLOCK_PHASE, 32'd0, 32'd0);
        expect_register(HEADER_REF0, 32'h8F2D_910F, 32'h8F2D_910F);
        expect_register(HEADER_REF1, 32'h0000_003F, 32'h0000_003F);
        expect_register(HEADER_REF2, 32'd0, 32'd0);
    endtask

    task automatic check_masks(input logic [7:0] address, input logic [31:0] mask);
        logic [31:0] patterns [0:3];
        patterns[0] = 32'hFFFF_FFFF;
        patterns[1] = 32'h0000_0000;
        patterns[2] = 32'hA5A5_A5A5;
        patterns[3] = 32'h5A5A_5A5A;
        for (int k = 0; k < 4; k++) begin
            write_register(address, patterns[k]);
            expect_register(address, patterns[k] & mask, patterns[k] & mask);
        end
    endtask

    task automatic register_map();
        logic [7:0] unmapped [0:8];
        unmapped[0] = 8'h09;
        unmapped[1] = 8'h0A;
        unmapped[2] = 8'h0F;
        unmapped[3] = 8'h13;
        unmapped[4] = 8'h14;
        unmapped[5] = 8'h20;
        unmapped[6] = 8'h42;
        unmapped[7] = 8'h80;
        unmapped[8] = 8'hFF;

        check_reset_values();

        // unmapped addresses and read-only registers ignore writes
        for (int k = 0; k < 9; k++) begin
            write_register(unmapped[k], 32'hFFFF_FFFF);
            expect_register(unmapped[k], 32'd0, 32'd0);
        end
        write_register(ID, 32'hFFFF_FFFF);
        write_register(STATUS, 32'hFFFF_FFFF);
        write_register(BLOCK_PHASE, 32'hFFFF_FFFF);
        check_reset_values();

        // read and write of every writable register
        check_masks(NCO_FREQ, 32'hFFFF_FFFF);
        check_masks(FRAME_SLOTS, 32'h0000_03FF);
        check_masks(PEAK_THRESHOLD, 32'h0003_FFFF);
        check_masks(LOOP_GAIN, 32'h0000_FFFF);
        check_masks(UPDATE_BLOCKS, 32'h0000_000F);
        check_masks(MISS_LIMIT, 32'h0000_000F);
        check_masks(HEADER_REF0, 32'hFFFF_FFFF);
        check_masks(HEADER_REF1, 32'h0000_00FF);
        check_masks(HEADER_REF2, 32'h0000_0000);

        // one register's value must not leak into another
        write_register(FRAME_SLOTS, 32'd17);
        write_register(PEAK_THRESHOLD, 32'd3001);
        write_register(LOOP_GAIN, 32'd4242);
        write_register(UPDATE_BLOCKS, 32'd9);
        write_register(MISS_LIMIT, 32'd6);
        write_register(HEADER_REF0, 32'h0123_4567);
        write_register(HEADER_REF1, 32'h89AB_CDEF);
        write_register(NCO_FREQ, 32'hDEAD_BEEF);
        expect_register(FRAME_SLOTS, 32'd17, 32'd17);
        expect_register(PEAK_THRESHOLD, 32'd3001, 32'd3001);
        expect_register(LOOP_GAIN, 32'd4242, 32'd4242);
        expect_register(UPDATE_BLOCKS, 32'd9, 32'd9);
        expect_register(MISS_LIMIT, 32'd6, 32'd6);
        expect_register(HEADER_REF0, 32'h0123_4567, 32'h0123_4567);
        expect_register(HEADER_REF1, 32'h0000_00EF, 32'h0000_00EF);
        expect_register(NCO_FREQ, 32'hDEAD_BEEF, 32'hDEAD_BEEF);
        expect_register(ID, ID_VALUE, ID_VALUE);
    endtask

    // core reset in the middle of an access
    // point 0 resets one reg_clk cycle after the request is captured, point 1
    // one cycle after reg_ack rises. The master holds the request until well
    // after the reset. At point 0 the access must be performed after the reset
    // and acknowledged. At point 1 it is complete, so the held request must
    // bring no acknowledge, and a new read after it gives `final_read`.
    task automatic core_reset_in_access(input int point, input logic write, input logic [7:0] address,
                                        input logic [31:0] data, input logic [31:0] first_read,
                                        input logic [31:0] final_read, input bit traffic);
        logic [31:0] value;
        port_busy = 1'b1;
        port_sync();
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        @(posedge reg_clk);
        if (point == 1) begin
            @(negedge reg_clk);
            wait_ack(1'b1, "before the core reset");
            if (!write && reg_rdata !== first_read)
                fail($sformatf("read of 0x%02h gives %h before the core reset, expected %h", address, reg_rdata, first_read));
        end
        @(posedge reg_clk);
        #2.201;
        assert_core_reset();
        fork
            if (traffic) drop_symbols(12);
        join_none
        if (point == 1) begin
            repeat (3) @(posedge reg_clk);
            #0.5;
            if (reg_ack !== 1'b0) fail("reg_ack still high three reg_clk cycles after the core reset");
        end
        repeat (6) begin
            @(negedge reg_clk);
            if (reg_ack !== 1'b0) fail("reg_ack high while the core is in reset");
        end
        #3.301;
        rst_n = 1'b1;
        if (point == 1) begin
            hold_acknowledged_request();
            expect_register(address, final_read, final_read);
            return;
        end
        @(negedge reg_clk);
        wait_ack(1'b1, "after the core reset");
        value = reg_rdata;
        if (write && value !== 32'd0) fail($sformatf("reg_rdata is %h on the acknowledge of a write", value));
        if (!write && value !== final_read)
            fail($sformatf("read of 0x%02h after the core reset gives %h, expected %h", address, value, final_read));
        reg_req = 1'b0;
        @(negedge reg_clk);
        wait_ack(1'b0, "after the core reset");
        port_time = $realtime;
        port_busy = 1'b0;
        repeat (8) @(negedge clk);
        ack_may_fall = 1'b0;
    endtask

    // The master holds a request that was acknowledged before a core reset for
    // ACK_LIMIT reg_clk cycles after the release, then lowers it.
    task automatic hold_acknowledged_request();
        repeat (ACK_LIMIT) begin
            @(negedge reg_clk);
            if (reg_ack !== 1'b0) fail("reg_ack rises again on a request acknowledged before the core reset");
        end
        reg_req = 1'b0;
        @(negedge reg_clk);
        if (reg_ack !== 1'b0) fail("reg_ack rises after the request acknowledged before the core reset fell");
        port_time = $realtime;
        port_busy = 1'b0;
        ack_may_fall = 1'b0;
    endtask

    // The request rises `wait_cycles` reg_clk cycles after the reset is
    // released, with the release a quarter cycle or three quarters ahead. The
    // reset comes just after a rising edge of reg_clk, or 1 ns before one.
    task automatic access_after_core_reset(input int wait_cycles, input bit late, input bit before_edge = 1'b0);
        @(posedge reg_clk);
        if (before_edge) #(2.0 * REG_HALF_PERIOD - 1.0);
        else #1.201;
        assert_core_reset();
        repeat (5) @(posedge reg_clk);
        if (late) #15.001;
        else #3.001;
        rst_n = 1'b1;
        repeat (wait_cycles) @(negedge reg_clk);
        port_time = $realtime;
        write_register(LOOP_GAIN, 32'd1000 + wait_cycles);
        expect_register(LOOP_GAIN, 32'd1000 + wait_cycles, 32'd1000 + wait_cycles);
        ack_may_fall = 1'b0;
    endtask

    // Core reset `delay` ns after a rising edge of reg_clk, with reg_ack high
    // after a read and the request still raised. reg_ack falls on the third
    // rising edge after the reset and stays low while the core is in reset.
    // The read is complete. A master that holds the request gets no acknowledge,
    // and a new read after it gives the reset value. One that lowers the request
    // once reg_ack has fallen and offers a write while the core is in reset must
    // have the write performed after the reset and acknowledged as a write.
    task automatic core_reset_with_ack(input real delay, input bit new_access);
        logic [31:0] value;
        int edges;
        write_register(LOOP_GAIN, 32'h0000_3C3C);
        port_busy = 1'b1;
        port_sync();
        reg_write = 1'b0;
        reg_addr = LOOP_GAIN;
        reg_wdata = 32'd0;
        reg_req = 1'b1;
        @(negedge reg_clk);
        wait_ack(1'b1, "read before the core reset");
        if (reg_rdata !== 32'h0000_3C3C) fail($sformatf("LOOP_GAIN reads %h before the core reset", reg_rdata));

        @(posedge reg_clk);
        #(delay);
        assert_core_reset();
        edges = 0;
        while (reg_ack === 1'b1 && edges < 5) begin
            @(posedge reg_clk);
            #0.5;
            edges = edges + 1;
        end
        $display("reg_ack falls on rising edge %0d of reg_clk after a core reset %0.1f ns after an edge", edges, delay);
        if (edges != 3) fail($sformatf("reg_ack falls on rising edge %0d of reg_clk after the core reset, not the third", edges));

        if (new_access) begin
            @(negedge reg_clk);
            reg_req = 1'b0;
            repeat (2) @(negedge reg_clk);
            reg_write = 1'b1;
            reg_wdata = 32'h0000_1234;
            reg_req = 1'b1;
        end
        repeat (8) begin
            @(negedge reg_clk);
            if (reg_ack !== 1'b0) fail("reg_ack high while the core is in reset");
        end
        #3.301;
        rst_n = 1'b1;
        if (!new_access) begin
            hold_acknowledged_request();
            expect_register(LOOP_GAIN, LOOP_GAIN_RESET, LOOP_GAIN_RESET);
            return;
        end
        @(negedge reg_clk);
        wait_ack(1'b1, "write offered during the core reset");
        value = reg_rdata;
        if (value !== 32'd0)
            fail($sformatf("the write offered during the core reset is acknowledged with reg_rdata %h, as a read", value));
        reg_req = 1'b0;
        @(negedge reg_clk);
        wait_ack(1'b0, "after the core reset");
        port_time = $realtime;
        port_busy = 1'b0;
        repeat (8) @(negedge clk);
        ack_may_fall = 1'b0;
        expect_register(LOOP_GAIN, 32'h0000_1234, 32'h0000_1234);
    endtask

    // register port reset in the middle of an access
    // While the front end is in reset the master offers another write, which
    // must be ignored.
    task automatic port_reset_in_access(input int point, input logic write, input logic [7:0] address,
                                        input logic [31:0] data, input logic [31:0] first_read);
        port_busy = 1'b1;
        port_sync();
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        @(posedge reg_clk);
        if (point == 1) begin
            @(negedge reg_clk);
            wait_ack(1'b1, "before the port reset");
            if (!write && reg_rdata !== first_read)
                fail($sformatf("read of 0x%02h gives %h before the port reset, expected %h", address, reg_rdata, first_read));
        end
        @(posedge reg_clk);
        #2.201;
        ack_may_fall = 1'b1;
        reg_rst_n = 1'b0;
        #0.5;
        if (reg_ack !== 1'b0) fail("reg_ack not 0 at once after the register port reset");
        @(negedge reg_clk);
        reg_req = 1'b0;
        @(negedge reg_clk);
        reg_write = 1'b1;
        reg_addr = PEAK_THRESHOLD;
        reg_wdata = 32'h0003_FFFF;
        reg_req = 1'b1;
        repeat (3) @(negedge reg_clk);
        reg_req = 1'b0;
        repeat (3) @(negedge reg_clk);
        #3.301;
        reg_rst_n = 1'b1;
        ack_may_fall = 1'b0;
        repeat (4) @(negedge reg_clk);
        port_time = $realtime;
        port_busy = 1'b0;
    endtask

    // The request rises in the first reg_clk cycle after the front end leaves
    // reset, with the release just after a rising or a falling edge.
    task automatic access_after_port_reset(input bit late, input logic [7:0] address, input logic [31:0] data);
        logic [31:0] value;
        port_sync();
        reg_rst_n = 1'b0;
        repeat (3) @(negedge reg_clk);
        if (late) begin
            #3.001;
            reg_rst_n = 1'b1;
            reg_write = 1'b1;
            reg_addr = address;
            reg_wdata = data;
            reg_req = 1'b1;
            port_busy = 1'b1;
            @(negedge reg_clk);
            wait_ack(1'b1, "first access after the port reset");
            reg_req = 1'b0;
            @(negedge reg_clk);
            wait_ack(1'b0, "first access after the port reset");
            port_time = $realtime;
            port_busy = 1'b0;
        end else begin
            @(posedge reg_clk);
            #3.001;
            reg_rst_n = 1'b1;
            @(negedge reg_clk);
            port_time = $realtime;
            access(1'b1, address, data, value);
        end
        expect_register(address, data, data);
    endtask

    // runs
    task automatic run_workload();
        run_segment("workload");
        if (latency_seen != 8856) fail($sformatf("latency %0d cycles at full rate, 8856 required", latency_seen));
    endtask

    task automatic run_acquisition();
        run_segment("acquire_zero");
        run_segment("acquire_small");
        run_segment("acquire_high");
        run_segment("acquire_collision");
        run_segment("acquire_inverted");
        run_segment("acquire_threshold");
        run_segment("acquire_strong");
        run_segment("partial_header");
        run_segment("full_scale");
        run_segment("acquire_large");
    endtask

    task automatic run_tracking();
        run_segment("tracking");
        run_segment("whole_periods");
    endtask

    task automatic run_loop();
        run_segment("frequency_loop");
        run_segment("loop_smoothing");
    endtask

    task automatic run_false_peaks();
        run_segment("false_peaks");
        run_segment("false_peaks_noisy");
    endtask

    task automatic run_idle_strobes();
        run_segment("idle_clear");
        run_segment("idle_events");
    endtask

    task automatic run_registers();
        register_map();
        run_segment("registers");
    endtask

    task automatic run_core_reset();
        // mid traffic at the two handshake points, the second with the read
        // side running
        start_segment("core_reset");
        fork
            play();
        join_none
        wait (play_symbol >= 5000 || failed);
        write_register(LOOP_GAIN, 32'h0000_2222);
        core_reset_in_access(1, 1'b0, LOOP_GAIN, 32'd0, 32'h0000_2222, LOOP_GAIN_RESET, 1'b1);

        start_segment("core_reset");
        fork
            play();
        join_none
        wait (play_symbol >= 10012 || failed);
        core_reset_in_access(0, 1'b1, LOOP_GAIN, 32'h0000_4321, 32'd0, 32'd0, 1'b1);
        expect_register(LOOP_GAIN, 32'h0000_4321, 32'h0000_4321);
        expect_register(FRAME_SLOTS, 32'd360, 32'd360);
        expect_register(STATUS, 32'd0, 32'd0);

        // Reset with three quarters of a header's products in the correlator
        // (frame 2 starts at symbol 3329), then a stream that starts inside a
        // header, which must give no peak before the next header: a symbol
        // count left from before the reset would let the cut header through.
        start_segment("core_reset");
        fork
            play();
        join_none
        reset_in_traffic(3329 + TERMS * 3 / 4, 0, 1'b0);
        begin_segment("partial_header");
        play();
        finish_segment();

        // A reset pulse of a few ns while the estimator works on the block of
        // frame 3 (last pilot at symbol 6550), then the whole stream again.
        start_segment("core_reset");
        fork
            play();
        join_none
        reset_in_traffic(17 + 3 * 1656 + 1565, 12, 1'b1);
        begin_segment("core_reset");
        play();
        finish_segment();

        // A reset pulse in the cycle of a peak decision: the symbol after the
        // peak of frame 4 is sampled on the edge after it is driven, and the
        // decision follows seven edges later.
        start_segment("core_reset");
        fork
            play();
        join_none
        reset_in_traffic(17 + 4 * 1656 + TERMS + 1, 8, 1'b1);
        begin_segment("core_reset");
        play();
        finish_segment();

        // without traffic: the other access kinds and the first access after a reset
        write_register(LOOP_GAIN, 32'h0000_5151);
        core_reset_in_access(0, 1'b0, LOOP_GAIN, 32'd0, 32'd0, LOOP_GAIN_RESET, 1'b0);
        core_reset_in_access(1, 1'b1, MISS_LIMIT, 32'd9, 32'd0, 32'd3, 1'b0);
        for (int k = 0; k < 4; k++) begin
            access_after_core_reset(k, 1'b0);
            access_after_core_reset(k, 1'b1);
        end
        core_reset();
        check_reset_values();
    endtask

    // Core resets 1 ns before and after rising edges of reg_clk with reg_ack
    // high, and accesses in the first reg_clk cycle after such a reset. The last
    // case offers a new access while the core is in reset.
    task automatic run_ack_reset();
        core_reset_with_ack(2.0 * REG_HALF_PERIOD - 1.0, 1'b0);
        core_reset_with_ack(1.0, 1'b0);
        access_after_core_reset(0, 1'b0, 1'b1);
        access_after_core_reset(0, 1'b1, 1'b1);
        core_reset_with_ack(2.0 * REG_HALF_PERIOD - 1.0, 1'b1);
        core_reset();
        check_reset_values();
    endtask

    task automatic run_port_reset();
        logic [31:0] value;
        start_segment("port_reset");
        fork
            play();
        join_none
        wait (play_started || failed);
        while (port_busy) @(negedge reg_clk);

        // reset after capture: the write happens once or not at all, and the
        // write offered during the reset never happens
        port_reset_in_access(0, 1'b1, MISS_LIMIT, 32'd5, 32'd0);
        read_register(MISS_LIMIT, value);
        if (value !== 32'd3 && value !== 32'd5) fail($sformatf("MISS_LIMIT reads %h after the port reset", value));
        expect_register(PEAK_THRESHOLD, 32'd2048, 32'd2048);
        write_register(MISS_LIMIT, 32'd5);
        expect_register(MISS_LIMIT, 32'd5, 32'd5);

        // reset after the acknowledge: performed exactly once
        port_reset_in_access(1, 1'b1, MISS_LIMIT, 32'd6, 32'd0);
        expect_register(MISS_LIMIT, 32'd6, 32'd6);
        expect_register(PEAK_THRESHOLD, 32'd2048, 32'd2048);

        // reads, then the first access right after the release
        port_reset_in_access(0, 1'b0, ID, 32'd0, 32'd0);
        access_after_port_reset(1'b0, MISS_LIMIT, 32'd7);
        port_reset_in_access(1, 1'b0, FRAME_SLOTS, 32'd0, 32'd17);
        access_after_port_reset(1'b1, MISS_LIMIT, 32'd3);
        expect_register(ID, ID_VALUE, ID_VALUE);
        expect_register(PEAK_THRESHOLD, 32'd2048, 32'd2048);
        expect_register(FRAME_SLOTS, 32'd17, 32'd17);

        wait (play_symbol >= symbol_count || failed);
        finish_segment();
    endtask

    // watchdog
    initial begin
        #(WATCHDOG_NS);
        fail("watchdog");
    end

    initial begin
        failed = 1'b0;
        cycle = 0;
        checking = 1'b0;
        counting = 1'b0;
        sample_count = 0;
        out_count = 0;
        last_output = '0;
        latency_tag = -1;
        latency_seen = -1;
        window_start = -1;
        window_end = -1;
        window_start_time = 0.0;
        quiet = 1'b0;
        quiet_first = 0;
        quiet_symbols = 0;
        quiet_accesses = 0;
        quiet_cycles = 0;
        quiet_expected = 0;
        quiet_input = 1'b0;
        quiet_output = 1'b0;
        reg_clk_rise = -1.0;
        port_busy = 1'b0;
        port_time = -1.0;
        reads_done = 0;
        writes_done = 0;
        ack_may_fall = 1'b0;
        ack_before = 1'b0;
        rdata_before = '0;
        rdata_ack_before = 1'b0;
        port_reset_seen = 1'b0;
        req_sampled = 1'b0;
        abort_play = 1'b0;
        play_started = 1'b0;
        play_symbol = 0;
        junk = 32'h2545_F491;
        symbol_count = 0;
        expected_count = 0;
        control_count = 0;
        for (int k = 0; k < 16; k++) begin
            due_valid[k] = 1'b0;
            due_index[k] = 0;
        end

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

        if (!$value$plusargs("test=%s", test)) test = "workload";

        // power-on reset
        #50.001;
        checking = 1'b1;
        #150.0;
        reg_rst_n = 1'b1;
        #7.003;
        rst_n = 1'b1;
        repeat (8) @(negedge clk);

        case (test)
            "workload": run_workload();
            "acquisition": run_acquisition();
            "tracking": run_tracking();
            "gaps": run_segment("gaps");
            "idle": run_segment("idle");
            "loop": run_loop();
            "false_peaks": run_false_peaks();
            "idle_strobes": run_idle_strobes();
            "registers": run_registers();
            "core_reset": run_core_reset();
            "port_reset": run_port_reset();
            "ack_reset": run_ack_reset();
            default: fail({"unknown test ", test});
        endcase

        while (port_busy) @(negedge reg_clk);
        if (!failed) begin
            $display("register accesses: %0d reads, %0d writes", reads_done, writes_done);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
