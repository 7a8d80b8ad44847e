// Release 1.2 and release 1.3 side by side on the case streams, compared at every clock edge up to each stream's stop point
`timescale 1ns / 1ps

module metal_compare_tb;

    localparam int SYMBOL_DEPTH = 65536;
    localparam int CONTROL_DEPTH = 16384;
    localparam int READ_DELAY = 8846;
    localparam int OUTPUT_DELAY = 10;
    localparam int ACK_LIMIT = 40;
    localparam real WATCHDOG_NS = 2.0e7;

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
    logic        grade_reg_ack;
    logic [31:0] grade_reg_rdata;
    logic        grade_out_valid;
    logic [9:0]  grade_out_i;
    logic [9:0]  grade_out_q;
    logic        grade_out_slot_start;
    logic        grade_out_pilot;
    logic        grade_out_header;
    logic [8:0]  grade_scan_out;

    logic        metal_reg_ack;
    logic [31:0] metal_reg_rdata;
    logic        metal_out_valid;
    logic [9:0]  metal_out_i;
    logic [9:0]  metal_out_q;
    logic        metal_out_slot_start;
    logic        metal_out_pilot;
    logic        metal_out_header;
    logic [8:0]  metal_scan_out;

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
    // Both clocks sit on a whole-picosecond grid, so the edges where they meet
    // can be found by arithmetic.
    real clk_period;
    longint clk_period_ps;
    longint clk_first_rise_ps;

    initial begin
        longint high_ps;
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.142;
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

    // stop points
    // One line per stream, in play order: name, folder of its case files, stop
    // edge (-1 for none), the edge that registers the model's first output (-1
    // for none), reason and its description. Edges count from the first cycle
    // after the stream's start operation, as the model's do.
    string stream_names [$];
    string stream_folders [$];
    int stream_stops [$];
    int stream_first_outputs [$];
    string stream_reasons [$];
    string stream_details [$];
    int perform_first;
    int perform_last;

    // the text after the first `count` words of a line, without its newline
    function automatic string after_words(input string line, input int count);
        int position;
        int last;
        position = 0;
        for (int word = 0; word < count; word++) begin
            while (position < line.len() && (line[position] == " " || line[position] == "\t")) position++;
            while (position < line.len() && line[position] != " " && line[position] != "\t") position++;
        end
        while (position < line.len() && (line[position] == " " || line[position] == "\t")) position++;
        last = line.len() - 1;
        while (last >= position && (line[last] == "\n" || line[last] == "\r" || line[last] == " ")) last--;
        return last >= position ? line.substr(position, last) : "";
    endfunction

    task automatic read_stops(input string path);
        int handle;
        string line;
        string name;
        string folder;
        string reason;
        int stop;
        int first_output;
        int first;
        int last;
        handle = $fopen(path, "r");
        if (handle == 0) bench_fail({"cannot read the stop points ", path});
        perform_first = -1;
        while (!$feof(handle)) begin
            line = "";
            if ($fgets(line, handle) == 0) break;
            if (after_words(line, 0) == "" || line.substr(0, 1) == "//") continue;
            if ($sscanf(line, "perform %d %d", first, last) == 2) begin
                perform_first = first;
                perform_last = last;
            end else if ($sscanf(line, "%s %s %d %d %s", name, folder, stop, first_output, reason) == 5) begin
                stream_names.push_back(name);
                stream_folders.push_back(folder);
                stream_stops.push_back(stop);
                stream_first_outputs.push_back(first_output);
                stream_reasons.push_back(reason);
                stream_details.push_back(after_words(line, 5));
            end else begin
                bench_fail({"unparsed line in ", path, ": ", after_words(line, 0)});
            end
        end
        $fclose(handle);
        if (perform_first < 0 || stream_names.size() == 0) bench_fail({"no access range or no stream in ", path});
    endtask

    // stream edges and the model's view of the input
    // The first cycle driven after the start operation is sampled on edge 0.
    // The bench counts the symbols taken from there, and knows from them on
    // which edge each output is due, as the top-level testbench does.
    bit edge_armed;
    bit edge_counting;
    int stream_edge;
    int cycles_driven;
    int stop_edge;
    int stop_cycle;
    bit counting;
    int sample_count;
    bit due_valid [0:15];
    int due_index [0:15];
    int access_issue_edge;
    int perform_low;
    int perform_high;
    int accesses_timed;

    // comparison
    // Read data is compared once an access other than a read of ID has been
    // acknowledged, since the ID differs between the releases and stays on
    // reg_rdata until the next acknowledge. The same holds for the data of an
    // access acknowledged after a stop point.
    bit comparing;
    bit stopped;
    bit rdata_compared;
    logic [7:0] port_address;
    longint compared_cycles;
    longint compared_reg_edges;
    int stream_cycles;
    int id_reads;

    always @(metal_reg_ack) begin
        if (metal_reg_ack === 1'b1) begin
            rdata_compared = !stopped && port_address != ID;
            if (port_address == ID) id_reads = id_reads + 1;
        end
    end

    task automatic difference(input string edge_name, input string signal, input logic [31:0] grade_value,
                              input logic [31:0] metal_value);
        if (!failed) begin
            failed = 1'b1;
            $display("first difference at %0.3f ns, clk cycle %0d, stream %s edge %0d, %s: %s release 1.2 %h release 1.3 %h",
                     $realtime, cycle, stream, stream_edge, edge_name, signal, grade_value, metal_value);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic compare_port(input string edge_name);
        if (grade_reg_ack !== metal_reg_ack) difference(edge_name, "reg_ack", 32'(grade_reg_ack), 32'(metal_reg_ack));
        if (rdata_compared && grade_reg_rdata !== metal_reg_rdata)
            difference(edge_name, "reg_rdata", grade_reg_rdata, metal_reg_rdata);
    endtask

    task automatic compare_all(input string edge_name);
        if (grade_out_valid !== metal_out_valid)
            difference(edge_name, "out_valid", 32'(grade_out_valid), 32'(metal_out_valid));
        if (grade_out_i !== metal_out_i) difference(edge_name, "out_i", 32'(grade_out_i), 32'(metal_out_i));
        if (grade_out_q !== metal_out_q) difference(edge_name, "out_q", 32'(grade_out_q), 32'(metal_out_q));
        if (grade_out_slot_start !== metal_out_slot_start)
            difference(edge_name, "out_slot_start", 32'(grade_out_slot_start), 32'(metal_out_slot_start));
        if (grade_out_pilot !== metal_out_pilot)
            difference(edge_name, "out_pilot", 32'(grade_out_pilot), 32'(metal_out_pilot));
        if (grade_out_header !== metal_out_header)
            difference(edge_name, "out_header", 32'(grade_out_header), 32'(metal_out_header));
        if (grade_scan_out !== metal_scan_out)
            difference(edge_name, "scan_out", 32'(grade_scan_out), 32'(metal_scan_out));
        compare_port(edge_name);
    endtask

    // On a rising edge the bench sees the values of the cycle that ends there,
    // before either design updates.
    always @(posedge clk) begin
        int slot;
        int offset;
        bit take;
        cycle = cycle + 1;
        if (edge_counting) stream_edge = stream_edge + 1;

        take = counting && rst_n === 1'b1 && in_valid === 1'b1;
        slot = (cycle + OUTPUT_DELAY) % 16;
        due_valid[slot] = take && sample_count >= READ_DELAY;
        due_index[slot] = sample_count - READ_DELAY;
        if (take) sample_count = sample_count + 1;

        // the edge on which release 1.3 performs a stream's access
        if (edge_counting && access_issue_edge >= 0 && u_metal.u_register_port.perform === 1'b1) begin
            offset = stream_edge - access_issue_edge;
            if (offset < perform_first || offset > perform_last)
                bench_fail($sformatf("an access issued before edge %0d is performed on edge %0d, outside the %0d to %0d edges the stop points allow",
                                     access_issue_edge, stream_edge, perform_first, perform_last));
            if (offset < perform_low) perform_low = offset;
            if (offset > perform_high) perform_high = offset;
            accesses_timed = accesses_timed + 1;
            access_issue_edge = -1;
        end

        if (comparing && !stopped && !failed) begin
            compare_all("rising clk");
            compared_cycles = compared_cycles + 1;
            stream_cycles = stream_cycles + 1;
        end
        if (edge_counting && !stopped && stop_edge >= 0 && stream_edge >= stop_edge) begin
            stopped = 1'b1;
            rdata_compared = 1'b0;
            stop_cycle = cycle;
        end
    end

    always @(posedge reg_clk) begin
        if (comparing && !stopped && !failed) begin
            compare_port("rising reg_clk");
            compared_reg_edges = compared_reg_edges + 1;
        end
    end

    always @(negedge reg_clk) begin
        if (comparing && !stopped && !failed) compare_port("falling reg_clk");
    end

    // coincident clock edges, compared again once the time step has settled
    int coincidences;

    always @(posedge clk) begin
        if (comparing && !stopped && !failed && on_reg_edge(now_ps())) begin
            #0.001;
            if (!stopped) compare_all("1 ps after coincident clk and reg_clk edges");
            coincidences = coincidences + 1;
        end
    end

    // The bench never moves a reset on a rising clock edge, nor a register
    // port input on a rising reg_clk edge.
    always @(rst_n or reg_rst_n) begin
        if (comparing && (on_clk_rise(now_ps()) || on_reg_rise(now_ps())))
            bench_fail("the bench moved a reset on a rising clock edge");
    end

    always @(reg_req or reg_write or reg_addr or reg_wdata) begin
        if (comparing && on_reg_rise(now_ps())) bench_fail("the bench moved a register port input on a rising reg_clk edge");
    end

    // release 1.3 against the model after the stop point
    logic [19:0] symbols [0:SYMBOL_DEPTH];
    logic [22:0] expected [0:SYMBOL_DEPTH];
    logic [135:0] control [0:CONTROL_DEPTH];
    int symbol_count;
    int expected_count;
    int control_count;
    int first_output_edge;
    int out_count;
    int model_outputs;
    int model_reads;
    logic [22:0] last_output;

    task automatic model_difference(input string what);
        if (!failed) begin
            failed = 1'b1;
            $display("model difference in stream %s at edge %0d, %0d edges after the stop point on %0d: %s (%0.3f ns, clk cycle %0d)",
                     stream, stream_edge, stream_edge - stop_edge, stop_edge, what, $realtime, cycle);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic check_model(input logic [22:0] seen);
        int slot;
        int n;
        if (metal_scan_out !== 9'd0) model_difference($sformatf("scan_out is %b in functional mode", metal_scan_out));
        slot = cycle % 16;
        if (metal_out_valid !== due_valid[slot])
            model_difference($sformatf("out_valid is %b where the input gives %b", metal_out_valid, due_valid[slot]));
        if (metal_out_valid !== 1'b1) begin
            if (seen !== last_output) model_difference($sformatf("outputs changed from %h to %h with out_valid low", last_output, seen));
            return;
        end
        n = out_count - 1;
        if (n != due_index[slot]) model_difference($sformatf("output %0d arrives where %0d is due", n, due_index[slot]));
        if (n >= expected_count) model_difference($sformatf("output %0d is beyond the %0d expected", n, expected_count));
        if (seen !== expected[n + 1])
            model_difference($sformatf("output %0d: expected header %b pilot %b slot %b i %0d q %0d, seen header %b pilot %b slot %b i %0d q %0d",
                                       n, expected[n + 1][22], expected[n + 1][21], expected[n + 1][20],
                                       $signed(expected[n + 1][19:10]), $signed(expected[n + 1][9:0]),
                                       seen[22], seen[21], seen[20], $signed(seen[19:10]), $signed(seen[9:0])));
        model_outputs = model_outputs + 1;
    endtask

    always @(negedge clk) begin
        logic [22:0] seen;
        if (comparing && !stopped && !failed) compare_all("falling clk");
        seen = {metal_out_header, metal_out_pilot, metal_out_slot_start, metal_out_i, metal_out_q};
        if (counting && rst_n === 1'b1 && !failed) begin
            if (metal_out_valid === 1'b1) begin
                if (out_count == 0 && stream_edge != first_output_edge)
                    bench_fail($sformatf("the first output is registered on edge %0d, the model's on edge %0d", stream_edge, first_output_edge));
                out_count = out_count + 1;
            end
            if (stopped) check_model(seen);
        end
        last_output = seen;
    end

    // register port master
    bit port_busy;
    realtime port_time;
    int reads_done;
    int writes_done;

    task automatic wait_ack(input logic level, input string what);
        int waited;
        waited = 0;
        while (metal_reg_ack !== level) begin
            @(negedge reg_clk);
            waited = waited + 1;
            if (waited > ACK_LIMIT) bench_fail($sformatf("reg_ack not %b within %0d reg_clk cycles (%s)", level, ACK_LIMIT, what));
        end
    endtask

    // One four-phase access, raised on a falling reg_clk edge, as the
    // top-level testbench raises it.
    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] value);
        string what;
        what = $sformatf("%s of 0x%02h", write ? "write" : "read", address);
        port_busy = 1'b1;
        if (port_time != $realtime) @(negedge reg_clk);
        port_address = address;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        @(negedge reg_clk);
        wait_ack(1'b1, what);
        value = metal_reg_rdata;
        reg_req = 1'b0;
        wait_ack(1'b0, what);
        if (write) writes_done = writes_done + 1;
        else reads_done = reads_done + 1;
        port_time = $realtime;
        port_busy = 1'b0;
    endtask

    task automatic read_register(input logic [7:0] address);
        logic [31:0] value;
        access(1'b0, address, 32'd0, value);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] value;
        access(1'b1, address, data, value);
    endtask

    // An access of the stream. A read that ends after the stop point must
    // give one of the values the model allows.
    task automatic stream_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
        logic [31:0] value;
        access(write, address, data, value);
        if (!write && stopped) begin
            if (value !== first && value !== second && value !== third)
                model_difference($sformatf("register 0x%02h reads %h, the model allows %h %h %h", address, value, first, second, third));
            model_reads = model_reads + 1;
        end
    endtask

    task automatic issue(input logic write, input logic [7:0] address, input logic [31:0] data,
                         input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
        if (port_busy) bench_fail($sformatf("register port still busy when an access of 0x%02h is due", address));
        port_busy = 1'b1;
        access_issue_edge = edge_counting ? cycles_driven : -1;
        fork
            stream_access(write, address, data, first, second, third);
        join_none
    endtask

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
        if (edge_armed) begin
            edge_armed = 1'b0;
            edge_counting = 1'b1;
            stream_edge = -1;
            cycles_driven = 0;
        end
        if (edge_counting) cycles_driven = cycles_driven + 1;
        if (valid) symbols_driven = symbols_driven + 1;
    endtask

    // streams
    int play_symbol;

    task automatic load_stream(input string folder, input string name);
        string base;
        base = {folder, "/", name};
        symbols[0] = '1;
        expected[0] = '1;
        control[0] = '1;
        $readmemh({base, "_symbols.hex"}, symbols);
        $readmemh({base, "_expected.hex"}, expected);
        $readmemh({base, "_control.hex"}, control);
        if (&symbols[0] || &expected[0] || &control[0]) bench_fail({"cannot read the case files of ", name, " in ", folder});
        symbol_count = int'(symbols[0]);
        expected_count = int'(expected[0]);
        control_count = int'(control[0]);
        if (symbol_count >= SYMBOL_DEPTH || expected_count >= SYMBOL_DEPTH || control_count >= CONTROL_DEPTH)
            bench_fail({"stream too long for the bench arrays: ", name});
    endtask

    // The points of acquire_port_reset carry the MISS_LIMIT value that the
    // top-level testbench writes after its port resets there. The write is
    // issued at the point, where the stop points and the model take it.
    task automatic operate(input logic [135:0] word);
        int code;
        logic [7:0] address;
        logic [31:0] a;
        code = int'(word[111:104]);
        address = word[103:96];
        a = word[95:64];
        case (code)
            OP_IDLE: for (int k = 0; k < int'(a); k++) drive(1'b0, 20'd0);
            OP_WRITE: issue(1'b1, address, a, 32'd0, 32'd0, 32'd0);
            OP_READ: issue(1'b0, address, 32'd0, a, word[63:32], word[31:0]);
            OP_MARK: if (int'(address) == MARK_POINT && stream == "acquire_port_reset")
                         issue(1'b1, MISS_LIMIT, word[63:32], 32'd0, 32'd0, 32'd0);
            OP_WAIT: while (port_busy) drive(1'b0, 20'd0);
            OP_START: begin
                counting = 1'b1;
                edge_armed = 1'b1;
            end
            OP_UPDATE_CHECK: ;
            default: bench_fail($sformatf("unknown control operation %0d", code));
        endcase
    endtask

    task automatic play();
        int entry;
        logic [135:0] word;
        play_symbol = 0;
        entry = 1;
        forever begin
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

    // Core reset before each stream, asserted 1.201 ns after a rising reg_clk
    // edge, with symbols arriving that both designs must drop. The compare
    // resumes with the reset, which clears the outputs of both.
    int core_resets;

    task automatic core_reset();
        @(posedge reg_clk);
        #1.201;
        rst_n = 1'b0;
        stopped = 1'b0;
        stop_edge = -1;
        core_resets = core_resets + 1;
        counting = 1'b0;
        edge_armed = 1'b0;
        edge_counting = 1'b0;
        stream_edge = -1;
        sample_count = 0;
        for (int k = 0; k < 16; k++) begin
            due_valid[k] = 1'b0;
            due_index[k] = 0;
        end
        for (int k = 0; k < 20; k++) drive(1'b1, junk[19:0]);
        drive(1'b0, 20'd0);
        rst_n = 1'b1;
        repeat (8) drive(1'b0, 20'd0);
    endtask

    int streams_stopped;
    longint model_outputs_total;
    longint model_reads_total;

    task automatic run_stream(input int number);
        string stop_text;
        stream = stream_names[number];
        load_stream(stream_folders[number], stream);
        core_reset();
        stop_edge = stream_stops[number];
        stop_cycle = -1;
        first_output_edge = stream_first_outputs[number];
        stream_cycles = 0;
        out_count = 0;
        model_outputs = 0;
        model_reads = 0;
        access_issue_edge = -1;

        read_register(ID);
        play();
        while (port_busy) @(negedge reg_clk);
        repeat (2 * OUTPUT_DELAY) @(negedge clk);

        if (out_count != expected_count)
            bench_fail($sformatf("%0d outputs from release 1.3, %0d in the expected file", out_count, expected_count));
        if (stop_edge >= 0 && !stopped) bench_fail($sformatf("the stream ended before its stop point on edge %0d", stop_edge));
        if (stop_edge < 0) begin
            stop_text = "no stop point, compared to the end";
        end else begin
            streams_stopped = streams_stopped + 1;
            stop_text = $sformatf("stop at edge %0d (clk cycle %0d), %s: %s; the rest matched the model (%0d outputs, %0d reads)",
                                  stop_edge, stop_cycle, stream_reasons[number], stream_details[number],
                                  model_outputs, model_reads);
        end
        model_outputs_total = model_outputs_total + longint'(model_outputs);
        model_reads_total = model_reads_total + longint'(model_reads);
        $display("stream %s from %s: %0d clk cycles compared, %0d outputs, %s", stream, stream_folders[number],
                 stream_cycles, out_count, stop_text);
    endtask

    // register map
    // Reads of every register and of unmapped addresses, each writable
    // register written with two patterns and read back, and the reset values
    // written again.
    task automatic register_sweep();
        logic [7:0] addresses [0:18];
        logic [7:0] writable [0:8];
        addresses = '{ID, STATUS, NCO_FREQ, FRAME_SLOTS, PEAK_THRESHOLD, LOOP_GAIN, UPDATE_BLOCKS, MISS_LIMIT,
                      BLOCK_PHASE, HEADER_REF0, HEADER_REF1, HEADER_REF2,
                      8'h09, 8'h0A, 8'h0F, 8'h13, 8'h20, 8'h80, 8'hFF};
        writable = '{FRAME_SLOTS, PEAK_THRESHOLD, LOOP_GAIN, UPDATE_BLOCKS, MISS_LIMIT, HEADER_REF0, HEADER_REF1,
                     HEADER_REF2, ID};
        foreach (addresses[k]) read_register(addresses[k]);
        foreach (writable[k]) begin
            write_register(writable[k], 32'hA5A5_A5A5);
            read_register(writable[k]);
            write_register(writable[k], 32'h5A5A_5A5A);
            read_register(writable[k]);
        end
        write_register(FRAME_SLOTS, 32'd360);
        write_register(PEAK_THRESHOLD, 32'd2048);
        write_register(LOOP_GAIN, 32'd3277);
        write_register(UPDATE_BLOCKS, 32'd4);
        write_register(MISS_LIMIT, 32'd3);
        write_register(HEADER_REF0, 32'h8F2D_910F);
        write_register(HEADER_REF1, 32'h0000_003F);
        write_register(HEADER_REF2, 32'd0);
        foreach (addresses[k]) read_register(addresses[k]);
    endtask

    // watchdog
    initial begin
        #(WATCHDOG_NS);
        bench_fail("watchdog: the run did not end in time");
    end

    initial begin : main
        string stops;
        failed = 1'b0;
        cycle = 0;
        stream = "-";
        comparing = 1'b0;
        stopped = 1'b0;
        rdata_compared = 1'b0;
        port_address = ID;
        junk = 32'h2545_F491;
        port_busy = 1'b0;
        port_time = -1.0;
        edge_armed = 1'b0;
        edge_counting = 1'b0;
        stream_edge = -1;
        stop_edge = -1;
        counting = 1'b0;
        sample_count = 0;
        access_issue_edge = -1;
        perform_low = 1 << 30;
        perform_high = -1;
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
        if (!$value$plusargs("stops=%s", stops)) bench_fail("no +stops file given");
        read_stops(stops);

        // power-on reset of both domains
        #0.001;
        comparing = 1'b1;
        core_resets = 1;
        #200.0;
        reg_rst_n = 1'b1;
        #7.003;
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
        $display("period %0.3f ns, %0d streams, stop points from %s", clk_period, stream_names.size(), stops);

        stream = "register map";
        register_sweep();
        foreach (stream_names[k]) run_stream(k);
        stream = "-";
        idle_cycles(100);

        if (compared_cycles == 0 || id_reads == 0) bench_fail("no cycles compared or no read of ID masked");
        if (accesses_timed == 0) bench_fail("no access of a stream was timed against its stop points");
        $display("accesses of the streams performed %0d to %0d edges after the edge they were issued before (%0d timed, %0d to %0d allowed)",
                 perform_low, perform_high, accesses_timed, perform_first, perform_last);
        $display("compared %0d clk cycles and %0d reg_clk cycles at %0.3f ns: %0d streams, %0d stopped, %0d symbols in, %0d register accesses (%0d reads, %0d of ID masked, %0d writes), %0d core resets, %0d coincident clk and reg_clk edges; after the stop points %0d outputs and %0d reads matched the model",
                 compared_cycles, compared_reg_edges, clk_period, stream_names.size(), streams_stopped, symbols_driven,
                 reads_done + writes_done, reads_done, id_reads, writes_done, core_resets, coincidences,
                 model_outputs_total, model_reads_total);
        $display("BENCH PASS");
        $finish;
    end

    task automatic idle_cycles(input int count);
        for (int k = 0; k < count; k++) drive(1'b0, 20'd0);
    endtask

endmodule
