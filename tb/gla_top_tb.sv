// Self-checking top-level testbench of the engine, driven by the reference model's cases.
`timescale 1ns/1ps

module gla_top_tb;

    // REGISTER MAP AND STREAM SIZES
    localparam logic [31:0] ID_VALUE = 32'h474C4131;
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_STATUS = 12'h004;
    localparam logic [11:0] ADDR_CHUNK_COUNT = 12'h008;
    localparam logic [11:0] ADDR_WRITE_COUNT = 12'h00C;
    localparam logic [11:0] ADDR_SCRATCH = 12'h010;
    localparam int STATUS_BUSY = 0;
    localparam int STATUS_ORDER_ERR = 1;
    localparam int STATUS_SCALE_ERR = 2;
    localparam int STATUS_SYNCING = 3;
    localparam logic [31:0] STATUS_ONLY_BUSY = 32'h1 << STATUS_BUSY;
    localparam logic [31:0] STATUS_ONLY_SYNCING = 32'h1 << STATUS_SYNCING;
    localparam int CHUNK_IN_BEATS = 2048;
    localparam int CHUNK_OUT_BEATS = 1024;
    localparam int STEP_OUT_BEATS = 256;
    localparam int WORKLOAD_CHUNKS = 2;         // one latency and one interval
    localparam int CASE_IN_MAX = 16384;
    localparam int CASE_OUT_MAX = 8192;
    localparam real RESET_MIN_NS = 48.0;
    localparam real REG_PERIOD_NS = 8.0;
    localparam int REG_TIMEOUT_CYCLES = 2000;
    localparam int STALL_LIMIT_CYCLES = 30000;
    localparam longint NO_HOLD = 64'h7FFF_FFFF_FFFF_FFFF;

    // PORTS
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_clk = 1'b0;
    logic reg_rst_n = 1'b0;
    logic in_valid = 1'b0;
    logic [255:0] in_data = '0;
    logic [7:0] in_scale = '0;
    logic [4:0] in_tag = '0;
    logic in_last = 1'b0;
    wire in_ready;
    wire out_valid;
    wire [255:0] out_data;
    wire out_last;
    logic out_ready = 1'b0;
    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [11:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire reg_ack;
    wire [31:0] reg_rdata;
    logic test_mode = 1'b0;

    gla_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_scale  (in_scale),
        .in_tag    (in_tag),
        .in_last   (in_last),
        .in_ready  (in_ready),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_last  (out_last),
        .out_ready (out_ready),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (1'b0),
        .test_mode (test_mode),
        .scan_in   ('0),
        .scan_out  ()
    );

    // BENCH STATE
    string test_name = "";
    int error_count = 0;
    bit finish_requested = 1'b0;
    bit armed = 1'b0;
    logic [31:0] random_state = 32'h2545F491;
    real clk_period_ns = 1.111;
    realtime clk_rise_time = 0.0;
    realtime reg_clk_rise_time = 0.0;
    longint clk_cycle = 0;
    longint cycle_limit = 400000;
    longint last_progress_cycle = 0;
    longint stop_cycle = -1;                     // set by the first error

    logic [271:0] case_in [0:CASE_IN_MAX-1];     // {2'b00, last, tag, scale, data}
    logic [259:0] case_out [0:CASE_OUT_MAX-1];   // {3'b000, last, data}
    logic [31:0] case_length [0:1];
    int case_in_count = 0;
    int case_out_count = 0;
    int case_chunks = 0;

    logic [271:0] source_queue [$];
    logic [271:0] source_next [$];
    bit source_switch = 1'b0;
    longint source_hold_at = NO_HOLD;            // accepted beats after which the source waits
    int source_valid_percent = 100;
    int source_pause_permille = 0;
    int source_pause_max = 0;
    int source_pause_left = 0;
    longint in_accepted = 0;
    longint first_accept_cycle = -1;
    longint start_cycle = -1;                    // clk_cycle when the latest chunk's first beat was taken

    logic [259:0] expected_queue [$];
    int expected_limit = -1;                     // output beats to check before the rest is ignored
    bit outputs_ignored = 1'b0;
    longint out_checked = 0;                     // since the last core reset
    longint out_total_checked = 0;
    longint last_out_cycles [$];
    int sink_ready_percent = 100;
    int sink_stall_permille = 0;
    int sink_stall_max = 0;
    int sink_stall_left = 0;
    int sink_spaced_left = 0;                    // single ready cycles still to give, sink_spaced_gap cycles apart
    int sink_spaced_gap = 1;
    int sink_spaced_wait = 0;
    longint sink_hold_at = NO_HOLD;              // checked output beats after which the sink waits
    bit previous_out_waiting = 1'b0;
    logic [256:0] previous_out_beat = '0;

    bit syncing_model = 1'b1;
    int position_model = 0;
    longint chunks_started = 0;
    longint chunks_done = 0;
    bit order_err_model = 1'b0;
    bit order_err_unknown = 1'b0;

    longint core_fall_cycle = 0;
    int core_release_edges = -1;
    int reg_reset_edges = 0;
    longint reg_ack_rises = 0;

    longint reg_accesses = 0;
    longint writes_model = 0;
    logic [31:0] scratch_model = '0;
    longint master_requests = 0;
    longint master_done = 0;
    bit master_write = 1'b0;
    logic [11:0] master_address = '0;
    logic [31:0] master_data = '0;
    logic [31:0] master_result = '0;
    bit master_completed = 1'b0;
    longint request_cycle = 0;                   // clk edges before reg_req last rose
    int master_hold_cycles = 0;                  // reg_clk cycles that reg_req stays high after reg_ack
    bit window_open = 1'b0;
    bit busy_seen [0:1];
    bit syncing_seen [0:1];
    longint window_chunks_low = 0;
    longint window_chunks_high = 0;

    // RANDOM NUMBERS
    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    function automatic bit random_percent(int percent);
        return (next_random() % 100) < percent;
    endfunction

    function automatic real random_fraction();
        return real'(next_random() % 1000) / 1000.0;
    endfunction

    // CLOCKS
    initial begin
        int high_ps;
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 1.111;
        end
        high_ps = int'(clk_period_ns * 500.0);
        forever begin
            #(clk_period_ns - high_ps / 1000.0);
            clk_rise_time = $realtime;
            clk = 1'b1;
            #(high_ps / 1000.0);
            clk = 1'b0;
        end
    end

    // The odd start offset lets the phase of reg_clk against clk drift through every value
    initial begin
        #(3.217);
        forever begin
            reg_clk_rise_time = $realtime;
            reg_clk = 1'b1;
            #(REG_PERIOD_NS / 2.0);
            reg_clk = 1'b0;
            #(REG_PERIOD_NS / 2.0);
        end
    end

    always @(posedge clk) begin
        clk_cycle <= clk_cycle + 1;
    end

    // VERDICT
    function automatic void fail(string message);
        if (error_count == 0) begin
            stop_cycle = clk_cycle + 200;
        end
        error_count++;
        if (error_count <= 30) begin
            $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, clk_cycle, message);
        end
    endfunction

    // Verdict, printed once
    function automatic void finish_bench();
        finish_requested = 1'b1;
    endfunction

    initial begin
        wait (finish_requested);
        if (expected_queue.size() > 0) begin
            fail($sformatf("%0d expected output beats never arrived", expected_queue.size()));
        end
        $display("%s: %0d input beats accepted, %0d output beats checked, %0d register accesses, %0d errors",
                 test_name, in_accepted, out_total_checked, reg_accesses, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // CASE FILES
    // The unused top bits of every line are preset to ones, so that a short file shows as lines never read
    task automatic load_case(string name);
        string base;
        base = {"tests/cases/", name};
        case_length[0] = '1;
        case_length[1] = '1;
        for (int i = 0; i < CASE_IN_MAX; i++) begin
            case_in[i] = {2'b11, 270'b0};
        end
        for (int i = 0; i < CASE_OUT_MAX; i++) begin
            case_out[i] = {3'b111, 257'b0};
        end
        $readmemh({base, ".len.hex"}, case_length);
        $readmemh({base, ".in.hex"}, case_in);
        $readmemh({base, ".out.hex"}, case_out);
        case_in_count = int'(case_length[0]);
        case_out_count = int'(case_length[1]);
        if (case_length[0] == '1 || case_in_count % CHUNK_IN_BEATS != 0 || case_in_count == 0
                || case_in_count > CASE_IN_MAX || case_out_count * 2 != case_in_count) begin
            fail($sformatf("case %s: lengths %h and %h are not whole chunks", name, case_length[0], case_length[1]));
            finish_bench();
        end
        for (int i = 0; i < case_in_count; i++) begin
            if (case_in[i][271:270] != 2'b00) begin
                fail($sformatf("case %s: input line %0d is missing or malformed", name, i + 1));
                finish_bench();
            end
        end
        for (int i = 0; i < case_out_count; i++) begin
            if (case_out[i][259:257] != 3'b000) begin
                fail($sformatf("case %s: output line %0d is missing or malformed", name, i + 1));
                finish_bench();
            end
        end
        if (case_in_count < CASE_IN_MAX && case_in[case_in_count][271:270] != 2'b11) begin
            fail($sformatf("case %s: the input file holds more than %0d beats", name, case_in_count));
        end
        case_chunks = case_in_count / CHUNK_IN_BEATS;
        $display("case %s: %0d chunks", name, case_chunks);
    endtask

    function automatic void append_input(int first_beat, int beats);
        for (int i = first_beat; i < first_beat + beats; i++) begin
            source_queue.push_back(case_in[i]);
        end
    endfunction

    function automatic void append_next_input(int first_beat, int beats);
        for (int i = first_beat; i < first_beat + beats; i++) begin
            source_next.push_back(case_in[i]);
        end
    endfunction

    function automatic void append_expected(int first_beat, int beats);
        for (int i = first_beat; i < first_beat + beats; i++) begin
            expected_queue.push_back(case_out[i]);
        end
    endfunction

    // STREAM MODEL
    // Expected status fields
    function automatic void stream_model_accept(bit start);
        if (syncing_model && !start) begin
            return;
        end
        syncing_model = 1'b0;
        if (position_model == 0) begin
            chunks_started++;
            start_cycle = clk_cycle;
        end
        position_model = (position_model + 1) % CHUNK_IN_BEATS;
    endfunction

    function automatic bit busy_model();
        return chunks_started > chunks_done;
    endfunction

    // Edges of clk since rst_n fell, counting the first edge after the fall as 1, or 0 out of reset
    function automatic longint core_reset_edge();
        return rst_n ? 0 : clk_cycle - core_fall_cycle + 1;
    endfunction

    // INPUT SOURCE
    function automatic bit source_may_present();
        if (!armed || source_queue.size() == 0 || in_accepted >= source_hold_at) begin
            return 1'b0;
        end
        if (source_pause_left > 0) begin
            source_pause_left--;
            return 1'b0;
        end
        if (source_pause_permille > 0 && int'(next_random() % 1000) < source_pause_permille) begin
            source_pause_left = random_range(1, source_pause_max);
            return 1'b0;
        end
        return source_valid_percent >= 100 || random_percent(source_valid_percent);
    endfunction

    // A valid beat stays valid and unchanged until taken. The one exception is the end of a core reset,
    // where the test replaces the beat that the engine refused during the reset.
    always @(posedge clk) begin
        bit taken;
        bit replaced;
        taken = in_valid && in_ready;
        replaced = 1'b0;
        if (taken) begin
            in_accepted++;
            last_progress_cycle = clk_cycle;
            if (first_accept_cycle < 0) begin
                first_accept_cycle = clk_cycle;
            end
            if (rst_n) begin
                stream_model_accept(in_tag[4]);
            end
            void'(source_queue.pop_front());
        end
        if (source_switch && rst_n) begin
            source_queue = source_next;
            source_next.delete();
            source_switch = 1'b0;
            replaced = 1'b1;
        end
        if (!in_valid || taken || replaced) begin
            if (source_may_present()) begin
                in_valid <= 1'b1;
                in_last <= source_queue[0][269];
                in_tag <= source_queue[0][268:264];
                in_scale <= source_queue[0][263:256];
                in_data <= source_queue[0][255:0];
            end else begin
                in_valid <= 1'b0;
            end
        end
    end

    // OUTPUT SINK
    function automatic void check_output_beat();
        logic [259:0] expected;
        int position;
        if (outputs_ignored) begin
            return;
        end
        if (expected_queue.size() == 0) begin
            fail($sformatf("output beat %0d arrived with none expected (out_last %b)", out_checked, out_last));
            return;
        end
        expected = expected_queue.pop_front();
        position = int'(out_checked % CHUNK_OUT_BEATS);
        if ({out_last, out_data} != expected[256:0]) begin
            fail($sformatf("output beat %0d (step %0d, token %0d, group %0d, head %0d): got last %b data %h, expected last %b data %h",
                           out_checked, position / STEP_OUT_BEATS, (position % STEP_OUT_BEATS) / 16, (position % 16) / 4,
                           position % 4, out_last, out_data, expected[256], expected[255:0]));
        end
        out_checked++;
        out_total_checked++;
        if (expected_limit >= 0 && out_checked >= expected_limit) begin
            expected_queue.delete();
            outputs_ignored = 1'b1;
        end
    endfunction

    // A beat taken in the first three edges of a core reset still belongs to the chunk being dropped.
    // The sink stays idle until the power-up reset has acted, since the outputs mean nothing before.
    always @(posedge clk) begin
        if (out_valid && out_ready) begin
            last_progress_cycle = clk_cycle;
            if (core_reset_edge() < 4) begin
                check_output_beat();
            end
            if (out_last && rst_n) begin
                chunks_done++;
                last_out_cycles.push_back(clk_cycle);
            end
        end
        if (previous_out_waiting && rst_n) begin
            if (!out_valid || {out_last, out_data} != previous_out_beat) begin
                fail("out_valid or the output beat changed before the beat was taken");
            end
        end
        previous_out_waiting = out_valid && !out_ready && rst_n;
        previous_out_beat = {out_last, out_data};
        if (!armed || out_checked >= sink_hold_at) begin
            out_ready <= 1'b0;
        end else if (sink_stall_left > 0) begin
            sink_stall_left--;
            out_ready <= 1'b0;
        end else if (sink_spaced_left > 0) begin
            if (sink_spaced_wait > 0) begin
                sink_spaced_wait--;
                out_ready <= 1'b0;
            end else begin
                sink_spaced_wait = sink_spaced_gap - 1;
                sink_spaced_left--;
                out_ready <= 1'b1;
            end
        end else if (sink_stall_permille > 0 && int'(next_random() % 1000) < sink_stall_permille) begin
            sink_stall_left = random_range(1, sink_stall_max);
            out_ready <= 1'b0;
        end else begin
            out_ready <= sink_ready_percent >= 100 || random_percent(sink_ready_percent);
        end
    end

    // HANDSHAKE OUTPUTS MOVE ONLY ON THEIR CLOCK EDGE
    always @(in_ready) begin
        if ($realtime > 0.0 && $realtime != clk_rise_time) begin
            fail($sformatf("in_ready changed to %b away from a rising edge of clk", in_ready));
        end
    end

    always @(out_valid) begin
        if ($realtime > 0.0 && $realtime != clk_rise_time) begin
            fail($sformatf("out_valid changed to %b away from a rising edge of clk", out_valid));
        end
    end

    always @(reg_ack) begin
        if ($realtime > 0.0 && $realtime != reg_clk_rise_time) begin
            fail($sformatf("reg_ack changed to %b away from a rising edge of reg_clk", reg_ack));
        end
    end

    // RESET RULES
    always @(negedge rst_n) begin
        core_fall_cycle = clk_cycle;
        core_release_edges = -1;
        syncing_model = 1'b1;
        position_model = 0;
        chunks_started = 0;
        chunks_done = 0;
        order_err_model = 1'b0;
    end

    always @(posedge rst_n) begin
        if (armed) begin
            core_release_edges = 0;
        end
    end

    always @(posedge reg_ack) begin
        reg_ack_rises++;
        if (armed && !rst_n) begin
            fail("reg_ack rose while rst_n was low");
        end
    end

    always @(posedge clk) begin
        if (armed && core_reset_edge() >= 4) begin
            if (in_ready && in_valid) begin
                fail($sformatf("input beat taken at clk edge %0d of a core reset", core_reset_edge()));
            end else if (in_ready) begin
                fail($sformatf("in_ready high at clk edge %0d of a core reset", core_reset_edge()));
            end
            if (out_valid && out_ready) begin
                fail($sformatf("output beat taken at clk edge %0d of a core reset", core_reset_edge()));
            end else if (out_valid) begin
                fail($sformatf("out_valid high at clk edge %0d of a core reset", core_reset_edge()));
            end
        end
        if (rst_n && core_release_edges >= 0) begin
            core_release_edges++;
            if (in_ready) begin
                core_release_edges = -1;
            end else if (core_release_edges > 16) begin
                fail("in_ready did not rise within 16 clk cycles after the core reset");
                core_release_edges = -1;
            end
        end
    end

    // A register port reset also resets its master, which withdraws the request at once
    always @(negedge reg_rst_n) begin
        reg_req <= 1'b0;
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_reset_edges++;
            if (armed && reg_reset_edges >= 4 && reg_ack) begin
                fail($sformatf("reg_ack high at reg_clk edge %0d of a register port reset", reg_reset_edges));
            end
        end else begin
            reg_reset_edges = 0;
        end
    end

    // WATCHDOG
    always @(posedge clk) begin
        if (!finish_requested && expected_queue.size() > 0 && rst_n && clk_cycle - last_progress_cycle > STALL_LIMIT_CYCLES) begin
            fail($sformatf("watchdog: no beat moved for %0d cycles with %0d output beats outstanding",
                           STALL_LIMIT_CYCLES, expected_queue.size()));
            finish_bench();
        end
        if (!finish_requested && stop_cycle >= 0 && clk_cycle >= stop_cycle) begin
            finish_bench();
        end
        if (!finish_requested && clk_cycle > cycle_limit) begin
            fail($sformatf("watchdog: the test ran past %0d cycles", cycle_limit));
            finish_bench();
        end
    end

    // REGISTER MASTER
    // Fields that move with the streams are judged against every value that they held between the
    // request and the acknowledge.
    function automatic void window_sample();
        busy_seen[busy_model()] = 1'b1;
        syncing_seen[syncing_model] = 1'b1;
        window_chunks_high = chunks_done;
    endfunction

    always @(posedge clk) begin
        if (window_open) begin
            window_sample();
        end
    end

    // Wait for a reg_ack level
    task automatic wait_reg_ack(bit level, string what);
        int waited;
        waited = 0;
        while (reg_ack != level && reg_rst_n) begin
            @(posedge reg_clk);
            waited++;
            if (waited > REG_TIMEOUT_CYCLES) begin
                fail($sformatf("reg_ack did not go to %b %s", level, what));
                finish_bench();
            end
        end
    endtask

    // Every access goes through one master process, which keeps the generated code small
    task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] result, output bit completed);
        master_write = write;
        master_address = address;
        master_data = data;
        master_requests++;
        wait (master_done == master_requests);
        result = master_result;
        completed = master_completed;
    endtask

    initial begin
        int waited;
        forever begin
            wait (master_requests != master_done);
            master_result = '0;
            master_completed = 1'b0;
            @(posedge reg_clk);
            wait_reg_ack(1'b0, "before a request");
            if (reg_rst_n) begin
                reg_we <= master_write;
                reg_addr <= master_address;
                reg_wdata <= master_data;
                reg_req <= 1'b1;
                request_cycle = clk_cycle;
                busy_seen = '{1'b0, 1'b0};
                syncing_seen = '{1'b0, 1'b0};
                window_chunks_low = chunks_done;
                window_sample();
                window_open = 1'b1;
                waited = 0;
                while (reg_rst_n && !reg_ack) begin
                    @(posedge reg_clk);
                    waited++;
                    if (waited > REG_TIMEOUT_CYCLES) begin
                        fail($sformatf("register access to %h got no acknowledge", master_address));
                        finish_bench();
                    end
                end
                window_open = 1'b0;
            end
            if (reg_rst_n && reg_ack) begin
                master_result = reg_rdata;
                window_sample();
                reg_accesses++;
                master_completed = 1'b1;
                if (master_write) begin
                    writes_model++;
                end
                repeat (master_hold_cycles) begin
                    @(posedge reg_clk);
                    if (reg_rst_n && !reg_ack) begin
                        fail($sformatf("reg_ack of %h fell while reg_req was high", master_address));
                    end
                end
                reg_req <= 1'b0;
                waited = 0;
                do begin
                    @(posedge reg_clk);
                    if (reg_rst_n && reg_ack && !master_write && reg_rdata != master_result) begin
                        fail($sformatf("reg_rdata of %h changed while reg_ack was high", master_address));
                    end
                    waited++;
                    if (waited > REG_TIMEOUT_CYCLES) begin
                        fail($sformatf("reg_ack of %h stayed high after the request fell", master_address));
                        finish_bench();
                    end
                end while (reg_rst_n && reg_ack);
            end
            master_done++;
        end
    end

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
        logic [31:0] ignored;
        bit completed;
        reg_access(1'b1, address, data, ignored, completed);
        if (completed && address[11:2] == ADDR_SCRATCH[11:2]) begin
            scratch_model = data;
        end
        if (completed && address[11:2] == ADDR_STATUS[11:2] && data[STATUS_ORDER_ERR]) begin
            order_err_model = 1'b0;
        end
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
        bit completed;
        reg_access(1'b0, address, '0, data, completed);
    endtask

    task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
        logic [31:0] value;
        reg_read(address, value);
        if (value != expected) begin
            fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
        end
    endtask

    function automatic void judge_status(logic [31:0] value, string what);
        if (value[31:4] != 0 || value[STATUS_SCALE_ERR]) begin
            fail($sformatf("%s: STATUS %h has bits set beyond BUSY, ORDER_ERR and SYNCING", what, value));
        end
        if (!busy_seen[value[STATUS_BUSY]]) begin
            fail($sformatf("%s: STATUS.BUSY read %b while the streams say %b", what, value[STATUS_BUSY], !value[STATUS_BUSY]));
        end
        if (!syncing_seen[value[STATUS_SYNCING]]) begin
            fail($sformatf("%s: STATUS.SYNCING read %b while the streams say %b", what, value[STATUS_SYNCING], !value[STATUS_SYNCING]));
        end
        if (!order_err_unknown && value[STATUS_ORDER_ERR] != order_err_model) begin
            fail($sformatf("%s: STATUS.ORDER_ERR read %b, expected %b", what, value[STATUS_ORDER_ERR], order_err_model));
        end
    endfunction

    function automatic void judge_chunk_count(logic [31:0] value, string what);
        if (value < window_chunks_low || value > window_chunks_high) begin
            fail($sformatf("%s: CHUNK_COUNT read %0d while the output stream says %0d to %0d", what, value,
                           window_chunks_low, window_chunks_high));
        end
    endfunction

    task automatic check_status(string what);
        logic [31:0] value;
        reg_read(ADDR_STATUS, value);
        judge_status(value, what);
    endtask

    task automatic check_register_state(string what);
        logic [31:0] value;
        expect_read(ADDR_ID, ID_VALUE, what);
        expect_read(ADDR_WRITE_COUNT, 32'(writes_model), what);
        expect_read(ADDR_SCRATCH, scratch_model, what);
        reg_read(ADDR_CHUNK_COUNT, value);
        judge_chunk_count(value, what);
        check_status(what);
    endtask

    // Random access, judged
    task automatic random_register_access();
        logic [31:0] value;
        logic [11:0] address;
        int word;
        int choice;
        choice = random_range(0, 99);
        if (choice < 50) begin
            word = random_range(0, 4);
        end else if (choice < 80) begin
            word = random_range(5, 1023);
        end else begin
            word = 4;
        end
        address = {10'(word), 2'(next_random())};
        if (random_percent(40)) begin
            value = next_random();
            if (word == 1) begin
                value[STATUS_ORDER_ERR] = 1'b0;
            end
            reg_write(address, value);
        end else begin
            reg_read(address, value);
            case (word)
                0: if (value != ID_VALUE) fail($sformatf("ID read %h at %h", value, address));
                1: judge_status(value, $sformatf("STATUS at %h", address));
                2: judge_chunk_count(value, $sformatf("CHUNK_COUNT at %h", address));
                3: if (value != 32'(writes_model)) fail($sformatf("WRITE_COUNT read %0d at %h, expected %0d", value, address, writes_model));
                4: if (value != scratch_model) fail($sformatf("SCRATCH read %h at %h, expected %h", value, address, scratch_model));
                default: if (value != 0) fail($sformatf("unmapped address %h read %h", address, value));
            endcase
        end
        repeat (random_range(0, 6)) @(posedge reg_clk);
    endtask

    // WAITS AND RESETS
    function automatic bit streams_drained();
        return source_queue.size() == 0 && !in_valid && expected_queue.size() == 0;
    endfunction

    task automatic wait_drained();
        while (!streams_drained()) begin
            @(posedge clk);
        end
    endtask

    task automatic wait_outputs(longint count);
        while (out_checked < count) begin
            @(posedge clk);
        end
    endtask

    task automatic wait_accepted(longint count);
        while (in_accepted < count) begin
            @(posedge clk);
        end
    endtask

    task automatic wait_clk(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_random_phase();
        #((0.05 + 0.9 * random_fraction()) * clk_period_ns);
    endtask

    // Move an asynchronous reset edge at least 20 ps away from both clock edges, so that no edge of
    // the bench or the engine sees the two at one instant
    task automatic step_off_clock_edges();
        repeat (4) begin
            if ($realtime - clk_rise_time < 0.02 || $realtime - clk_rise_time > clk_period_ns - 0.02
                    || $realtime - reg_clk_rise_time < 0.02 || $realtime - reg_clk_rise_time > REG_PERIOD_NS - 0.02) begin
                #(0.045);
            end
        end
    endtask

    task automatic drop_core_reset();
        step_off_clock_edges();
        rst_n = 1'b0;
    endtask

    task automatic drop_port_reset();
        step_off_clock_edges();
        reg_rst_n = 1'b0;
    endtask

    task automatic raise_port_reset();
        step_off_clock_edges();
        reg_rst_n = 1'b1;
    endtask

    task automatic power_on();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(60.0 + 10.0 * random_fraction());
        reg_rst_n = 1'b1;
        #(10.0 * random_fraction());
        rst_n = 1'b1;
        wait_clk(20);
        armed = 1'b1;
    endtask

    // End a core reset begun by the test. The models return to reset values, and the source presents
    // source_next from the first edge after release.
    task automatic release_core_reset();
        expected_queue.delete();
        expected_limit = -1;
        out_checked = 0;
        writes_model = 0;
        scratch_model = '0;
        source_hold_at = NO_HOLD;
        source_switch = 1'b1;
        outputs_ignored = 1'b0;
        step_off_clock_edges();
        rst_n = 1'b1;
    endtask

    // Clear ORDER_ERR by W1C
    task automatic clear_order_error(string what);
        logic [31:0] value;
        reg_write(ADDR_STATUS, 32'h0000_0000);
        reg_read(ADDR_STATUS, value);
        if (!value[STATUS_ORDER_ERR]) begin
            fail($sformatf("%s: ORDER_ERR was not set, or writing 0 to STATUS cleared it", what));
        end
        reg_write(ADDR_STATUS, ~(32'h1 << STATUS_ORDER_ERR));
        reg_read(ADDR_STATUS, value);
        if (!value[STATUS_ORDER_ERR]) begin
            fail($sformatf("%s: writing ones beside ORDER_ERR cleared it", what));
        end
        reg_write(ADDR_STATUS, 32'h1 << STATUS_ORDER_ERR);
        check_status({what, ", after the clear"});
    endtask

    // One wrong beat, flagged and cleared
    task automatic order_error_at(int index, string what);
        source_hold_at = index;
        wait_accepted(index);
        check_status({what, ", before the beat"});
        source_hold_at = index + 1;
        wait_accepted(index + 1);
        wait_clk(40);
        order_err_model = 1'b1;
        check_status({what, ", after the beat"});
        clear_order_error(what);
    endtask

    // TIMED READS
    // A reg_clk period holds 7 or 8 clk edges, so a read raised at any phase could be performed on either
    // of two clk edges after the request. A swept read therefore rises at a reg_clk edge near the middle
    // of a clk cycle, where every point sees about one phase and the read lands on one edge.
    realtime planned_request_time = 0.0;
    longint planned_request_cycle = 0;

    // The first such reg_clk edge with at least lead clk edges before it
    task automatic plan_request(int lead);
        real ahead;
        @(negedge clk);
        for (int j = 1; j <= 12; j++) begin
            planned_request_time = reg_clk_rise_time + j * REG_PERIOD_NS;
            ahead = (planned_request_time - clk_rise_time) / clk_period_ns;
            if (ahead >= lead && ahead - $floor(ahead) > 0.3 && ahead - $floor(ahead) < 0.7) begin
                planned_request_cycle = clk_cycle + longint'($floor(ahead));
                return;
            end
        end
        fail("no reg_clk edge falls near the middle of a clk cycle");
        finish_bench();
    endtask

    task automatic timed_read(logic [11:0] address, output logic [31:0] value);
        #(planned_request_time - REG_PERIOD_NS / 2.0 - $realtime);
        reg_read(address, value);
        if (request_cycle != planned_request_cycle) begin
            fail($sformatf("a timed read rose after clk edge %0d instead of %0d", request_cycle, planned_request_cycle));
        end
    endtask

    // Wait until the given clk edge has passed, and return before the next
    task automatic wait_clk_edge(longint number);
        if (clk_cycle > number) begin
            fail($sformatf("clk edge %0d had passed when a timed step was due", number));
        end
        while (clk_cycle < number) begin
            @(negedge clk);
        end
    endtask

    // Edges of clk from the rise of reg_req to a transfer at the given clk_cycle, counting the first edge after the rise as 1
    function automatic longint edges_after_request(longint cycle);
        return cycle - request_cycle + 1;
    endfunction

    // STATUS AT A CHUNK BOUNDARY
    // A read can go wrong only where it sees one transfer of a boundary and not the other. The core reset
    // sweep shows a read that sees transfers up to clk edge 9 after reg_req and none on edge 10, so points
    // on edges 7 to 10 cover the read's own edge and the three before it. Each point needs a chunk run to
    // its end, so each sits at the end of the chunk that one run already sends.
    localparam int BOUNDARY_EDGE_REVIEW = 10;
    localparam int BOUNDARY_EDGE_SLOW_DECAY = 9;
    localparam int BOUNDARY_EDGE_ROUNDING = 8;
    localparam int BOUNDARY_EDGE_EXTREMES = 7;

    // The running chunk's last output beat waits on the port with no beat at the source. A STATUS read
    // rises, and that beat and the first beat of a new chunk from first_beat of the case both move on the
    // clk edge offset edges after reg_req. The new chunk is not followed to its end.
    task automatic status_across_boundary(int offset, int first_beat);
        logic [31:0] value;
        logic [31:0] count;
        longint done;
        done = chunks_done;
        sink_hold_at = (done + 1) * CHUNK_OUT_BEATS - 1;
        while (out_checked < sink_hold_at || !out_valid || in_valid || source_queue.size() > 0) begin
            @(posedge clk);
        end
        if (!out_last) begin
            fail($sformatf("output beat %0d waits with out_last low at the end of a chunk", out_checked));
        end
        reg_read(ADDR_CHUNK_COUNT, count);
        if (count != 32'(done)) begin
            fail($sformatf("CHUNK_COUNT read %0d with the last beat of chunk %0d waiting, expected %0d", count, done, done));
        end

        plan_request(8);
        fork
            begin
                timed_read(ADDR_STATUS, value);
            end
            begin
                wait_clk_edge(planned_request_cycle + offset - 2);
                append_input(first_beat, CHUNK_IN_BEATS);
                sink_hold_at = NO_HOLD;
                sink_stall_left = 0;
                sink_spaced_left = 1;
                sink_spaced_wait = 0;
            end
        join
        if (edges_after_request(last_out_cycles[$]) != offset || edges_after_request(start_cycle) != offset) begin
            fail($sformatf("chunk boundary planned at clk edge %0d from the STATUS request: last output beat at edge %0d, first input beat at %0d",
                           offset, edges_after_request(last_out_cycles[$]), edges_after_request(start_cycle)));
        end
        if (value != STATUS_ONLY_BUSY) begin
            fail($sformatf("chunk boundary at clk edge %0d from the STATUS request: read %h, expected %h", offset, value,
                           STATUS_ONLY_BUSY));
        end
        outputs_ignored = 1'b1;

        reg_read(ADDR_CHUNK_COUNT, count);
        if (count != 32'(done + 1)) begin
            fail($sformatf("CHUNK_COUNT read %0d after chunk %0d ended at a boundary, expected %0d", count, done, done + 1));
        end
        expect_read(ADDR_STATUS, STATUS_ONLY_BUSY, $sformatf("after the chunk boundary at clk edge %0d from a STATUS request", offset));
        check_register_state($sformatf("after the chunk boundary at clk edge %0d", offset));
    endtask

    // OUTPUT BUDGET
    // All runs together must stay within 40 s of simulation, so most runs check only the output beats
    // that their purpose needs and stop there. A step leaves 256 beats, and 64 beats cover tokens 0 to 3.
    task automatic check_outputs_then_stop(longint beats);
        expected_limit = int'(beats);
        wait_outputs(beats);
    endtask

    // Core reset, then a new case
    task automatic restart_with_case(string name);
        wait_random_phase();
        drop_core_reset();
        #(RESET_MIN_NS + 30.0 * random_fraction());
        load_case(name);
        append_next_input(0, case_in_count);
        release_core_reset();
        append_expected(0, case_out_count);
    endtask

    // WORKLOAD
    // Two chunks give the latency and one interval. Later chunks repeat that interval to the cycle,
    // so they would add cycles without changing the figure.
    task automatic test_workload();
        longint latency;
        longint interval;
        longint figure;
        int chunks;
        load_case("workload");
        chunks = case_chunks < WORKLOAD_CHUNKS ? case_chunks : WORKLOAD_CHUNKS;
        cycle_limit = 60000 * chunks + 20000;
        append_input(0, chunks * CHUNK_IN_BEATS);
        append_expected(0, chunks * CHUNK_OUT_BEATS);
        wait_drained();
        if (last_out_cycles.size() != chunks) begin
            fail($sformatf("%0d chunks ended with out_last, expected %0d", last_out_cycles.size(), chunks));
        end else begin
            latency = last_out_cycles[0] - first_accept_cycle;
            figure = latency;
            $display("workload: chunk 0 took %0d cycles from its first input beat to its last output beat", latency);
            for (int i = 1; i < chunks; i++) begin
                interval = last_out_cycles[i] - last_out_cycles[i - 1];
                $display("workload: chunk %0d ended %0d cycles after chunk %0d", i, interval, i - 1);
                if (interval > figure) begin
                    figure = interval;
                end
            end
            $display("FIGURE chunk_cycles %0d", figure);
        end
        check_register_state("after the workload");
    endtask

    // BACKPRESSURE
    task automatic test_backpressure();
        load_case("workload");
        cycle_limit = 60000;
        append_input(0, CHUNK_IN_BEATS);
        append_expected(0, CHUNK_OUT_BEATS);
        expected_limit = 128;
        while (out_checked < 128) begin
            source_valid_percent = random_range(20, 100);
            source_pause_permille = random_range(0, 20);
            source_pause_max = random_range(1, 300);
            sink_ready_percent = random_range(10, 100);
            sink_stall_permille = random_range(0, 3);
            sink_stall_max = random_range(1, 1500);
            repeat (random_range(500, 3000)) begin
                if (out_checked < 128) begin
                    @(posedge clk);
                end
            end
        end
        check_status("after the first output beats under backpressure");
    endtask

    // REGISTERS
    task automatic test_registers();
        int wrong_beat;
        logic [31:0] patterns [0:5];
        load_case("restart");
        cycle_limit = 40000;
        check_register_state("after power-up");

        // Traffic with one wrong kind
        wrong_beat = random_range(100, 400);
        case_in[wrong_beat][267:266] ^= 2'b01;
        source_hold_at = wrong_beat;
        append_input(0, case_in_count);
        append_expected(0, case_out_count);
        patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h8000_0001, next_random()};
        foreach (patterns[i]) begin
            reg_write(ADDR_SCRATCH, patterns[i]);
            expect_read(ADDR_SCRATCH, patterns[i], "SCRATCH pattern");
        end
        reg_write(ADDR_ID, 32'h0);
        reg_write(ADDR_CHUNK_COUNT, 32'hFFFF_FFFF);
        reg_write(ADDR_WRITE_COUNT, 32'h0);
        reg_write(ADDR_STATUS, ~(32'h1 << STATUS_ORDER_ERR));
        reg_write(12'hFFC, 32'hFFFF_FFFF);
        check_register_state("after writes to read-only and unmapped addresses");

        // Unmapped and byte addresses
        for (int bit_index = 2; bit_index < 12; bit_index++) begin
            if (bit_index > 4) begin
                expect_read(12'(1 << bit_index), 32'h0, "unmapped address");
            end
            expect_read(12'hFFC ^ 12'(1 << bit_index), 32'h0, "unmapped address");
        end
        expect_read(12'hFFF, 32'h0, "unmapped address");
        expect_read(12'h003, ID_VALUE, "ID at a byte address");
        expect_read(12'h013, scratch_model, "SCRATCH at a byte address");
        while (in_accepted < wrong_beat) begin
            random_register_access();
        end
        check_status("before the wrong tag");
        source_hold_at = wrong_beat + 1;
        wait_accepted(wrong_beat + 1);
        wait_clk(40);
        order_err_model = 1'b1;
        check_status("after the wrong tag");
        clear_order_error("wrong tag");
        source_hold_at = NO_HOLD;
        expected_limit = 64;
        while (out_checked < 64) begin
            random_register_access();
        end
        check_register_state("after the first output beats");
    endtask

    // CORE RESET
    localparam int START_SWEEP_EDGES = 40;

    // A minimum core reset, then a STATUS read with the start beat taken offset clk edges after reg_req
    // rises, at or before the rise for offsets up to 0. Returns that read and the one after it.
    task automatic status_across_start(int offset, output logic [31:0] value, output logic [31:0] next_value);
        wait_random_phase();
        drop_core_reset();
        #(RESET_MIN_NS);
        append_next_input(0, 1);
        release_core_reset();
        source_hold_at = in_accepted;
        wait (in_ready);
        plan_request(START_SWEEP_EDGES + 4);
        fork
            begin
                timed_read(ADDR_STATUS, value);
            end
            begin
                wait_clk_edge(planned_request_cycle + offset - 2);
                source_hold_at = NO_HOLD;
            end
        join
        if (edges_after_request(start_cycle) != offset) begin
            fail($sformatf("start beat planned at clk edge %0d from the request was taken at edge %0d", offset,
                           edges_after_request(start_cycle)));
        end
        reg_read(ADDR_STATUS, next_value);
    endtask

    // Every read shows SYNCING or BUSY alone. The request has one phase of clk at every point, so the
    // offsets that read BUSY must all lie below those that read SYNCING. The reads are judged after the
    // sweep, since the first error ends the run and the whole pattern is wanted.
    task automatic sweep_status_across_start();
        logic [31:0] reads [0:2*START_SWEEP_EDGES];
        logic [31:0] next_reads [0:2*START_SWEEP_EDGES];
        int lowest_syncing;
        int highest_busy;
        int offset;
        for (int i = 0; i <= 2 * START_SWEEP_EDGES; i++) begin
            status_across_start(i - START_SWEEP_EDGES, reads[i], next_reads[i]);
        end

        lowest_syncing = 2 * START_SWEEP_EDGES + 1;
        highest_busy = -1;
        for (int i = 0; i <= 2 * START_SWEEP_EDGES; i++) begin
            if (reads[i] == STATUS_ONLY_SYNCING && lowest_syncing > i) begin
                lowest_syncing = i;
            end
            if (reads[i] == STATUS_ONLY_BUSY) begin
                highest_busy = i;
            end
        end
        for (int i = 0; i <= 2 * START_SWEEP_EDGES; i++) begin
            offset = i - START_SWEEP_EDGES;
            if (reads[i] != STATUS_ONLY_BUSY && reads[i] != STATUS_ONLY_SYNCING) begin
                fail($sformatf("start beat at clk edge %0d from the STATUS request: read %h, expected %h or %h",
                               offset, reads[i], STATUS_ONLY_SYNCING, STATUS_ONLY_BUSY));
            end else if (reads[i] == STATUS_ONLY_BUSY && i > lowest_syncing) begin
                fail($sformatf("start beat at clk edge %0d from the STATUS request: read %h, but the earlier edge %0d read %h",
                               offset, reads[i], lowest_syncing - START_SWEEP_EDGES, STATUS_ONLY_SYNCING));
            end
            if (next_reads[i] != STATUS_ONLY_BUSY) begin
                fail($sformatf("start beat at clk edge %0d from the STATUS request: the next read returned %h, expected %h",
                               offset, next_reads[i], STATUS_ONLY_BUSY));
            end
        end
        if (reads[0] != STATUS_ONLY_BUSY) begin
            fail($sformatf("start beat %0d clk edges before the STATUS request: read %h, expected %h", START_SWEEP_EDGES,
                           reads[0], STATUS_ONLY_BUSY));
        end
        if (reads[2 * START_SWEEP_EDGES] != STATUS_ONLY_SYNCING) begin
            fail($sformatf("start beat %0d clk edges after the STATUS request: read %h, expected %h", START_SWEEP_EDGES,
                           reads[2 * START_SWEEP_EDGES], STATUS_ONLY_SYNCING));
        end
        $display("core_reset: STATUS read BUSY with the start beat up to clk edge %0d from the request, SYNCING from edge %0d",
                 highest_busy - START_SWEEP_EDGES, lowest_syncing - START_SWEEP_EDGES);
    endtask

    task automatic test_core_reset();
        logic [31:0] written;
        load_case("restart");
        cycle_limit = 90000;
        append_input(0, case_in_count);
        append_expected(0, case_out_count);

        // Acknowledged read held into the reset, then a write raised in it
        wait_outputs(random_range(4, 40));
        @(posedge reg_clk);
        reg_we <= 1'b0;
        reg_addr <= ADDR_ID;
        reg_req <= 1'b1;
        @(posedge reg_clk);
        wait_reg_ack(1'b1, "for a read of ID");
        if (reg_rdata != ID_VALUE) begin
            fail($sformatf("read of ID before a core reset returned %h", reg_rdata));
        end
        repeat (random_range(0, 3)) @(posedge reg_clk);
        wait_random_phase();
        drop_core_reset();
        repeat (random_range(1, 4)) @(posedge reg_clk);
        if (!reg_ack) begin
            fail("reg_ack of an acknowledged read fell in a core reset while reg_req was high");
        end
        reg_req <= 1'b0;
        @(posedge reg_clk);
        wait_reg_ack(1'b0, "after reg_req fell in a core reset");
        written = next_random();
        reg_we <= 1'b1;
        reg_addr <= ADDR_SCRATCH;
        reg_wdata <= written;
        reg_req <= 1'b1;
        #(RESET_MIN_NS + 20.0 * random_fraction());
        append_next_input(0, case_in_count);
        release_core_reset();
        append_expected(0, case_out_count);
        @(posedge reg_clk);
        wait_reg_ack(1'b1, "for a write raised in a core reset");
        reg_req <= 1'b0;
        @(posedge reg_clk);
        wait_reg_ack(1'b0, "after a write raised in a core reset");
        writes_model = 1;
        scratch_model = written;
        check_register_state("write raised during a core reset, after an acknowledged read");

        // Acknowledged write held across the reset
        wait_clk(random_range(300, 3000));
        written = next_random();
        @(posedge reg_clk);
        reg_we <= 1'b1;
        reg_addr <= ADDR_SCRATCH;
        reg_wdata <= written;
        reg_req <= 1'b1;
        @(posedge reg_clk);
        wait_reg_ack(1'b1, "for a write held across a core reset");
        repeat (random_range(0, 3)) @(posedge reg_clk);
        wait_random_phase();
        drop_core_reset();
        #(RESET_MIN_NS + 20.0 * random_fraction());
        append_next_input(0, case_in_count);
        release_core_reset();
        append_expected(0, case_out_count);
        repeat (random_range(0, 8)) @(posedge reg_clk);
        if (!reg_ack) begin
            fail("reg_ack of an acknowledged write fell across a core reset while reg_req was high");
        end
        reg_req <= 1'b0;
        @(posedge reg_clk);
        wait_reg_ack(1'b0, "after a write held across a core reset");
        check_register_state("write held across a core reset");

        // Access and start beat right after the reset
        wait_clk(random_range(300, 3000));
        wait_random_phase();
        drop_core_reset();
        #(RESET_MIN_NS + 30.0 * random_fraction());
        append_next_input(0, case_in_count);
        release_core_reset();
        append_expected(0, case_out_count);
        reg_write(ADDR_SCRATCH, next_random());
        check_register_state("access in the first cycle after a core reset");
        check_outputs_then_stop(64);
        check_register_state("after the start of the restart case");

        // STATUS across the start beat after minimum resets
        sweep_status_across_start();
    endtask

    // REGISTER PORT RESET
    // An interrupted write lands once or not at all, which the count read right after the reset settles
    task automatic settle_interrupted_write(bit write, bit completed, logic [31:0] written, string what);
        logic [31:0] count;
        reg_read(ADDR_WRITE_COUNT, count);
        if (write && !completed && count == 32'(writes_model + 1)) begin
            writes_model++;
            scratch_model = written;
        end
        if (count != 32'(writes_model)) begin
            fail($sformatf("%s: WRITE_COUNT read %0d, expected %0d", what, count, writes_model));
            writes_model = count;
        end
        expect_read(ADDR_SCRATCH, scratch_model, what);
    endtask

    task automatic test_reg_reset();
        logic [31:0] value;
        logic [31:0] written;
        bit completed;
        bit write;
        load_case("restart");
        cycle_limit = 40000;
        sink_ready_percent = 80;
        append_input(0, case_in_count);
        append_expected(0, case_out_count);
        reg_write(ADDR_SCRATCH, next_random());
        wait_accepted(random_range(20, 200));
        for (int round = 0; round < 8; round++) begin
            if (round == 4) begin
                wait_outputs(4);
            end
            written = next_random();
            write = round % 3 != 2;
            fork
                begin
                    reg_access(write, write ? ADDR_SCRATCH : ADDR_ID, written, value, completed);
                end
                begin
                    @(posedge reg_req);
                    #(random_fraction() * 50.0);
                    drop_port_reset();
                end
            join
            if (write && completed) begin
                scratch_model = written;
            end
            #(RESET_MIN_NS + 40.0 * random_fraction());
            raise_port_reset();
            settle_interrupted_write(write, completed, written, $sformatf("register port reset %0d", round));
            repeat (random_range(2, 10)) begin
                random_register_access();
            end
        end
        check_outputs_then_stop(64);
        check_register_state("after the register port resets");
    endtask

    // MINIMUM RESETS
    logic [31:0] scratch_before = '0;

    // A core reset pulse at a clk offset from the request. Seen acknowledged when rst_n fell, the access
    // was performed before the reset cleared the registers, otherwise it is performed once after.
    task automatic core_reset_across_access(bit write, int offset);
        logic [31:0] value;
        logic [31:0] written;
        bit completed;
        bit acknowledged;
        written = next_random() | 32'h1;
        fork
            begin
                reg_access(write, ADDR_SCRATCH, written, value, completed);
            end
            begin
                longint rises;
                @(posedge reg_req);
                rises = reg_ack_rises;
                repeat (offset) @(posedge clk);
                wait_random_phase();
                drop_core_reset();
                acknowledged = reg_ack_rises != rises;
                #(RESET_MIN_NS);
                release_core_reset();
            end
        join
        if (write) begin
            writes_model = acknowledged ? 0 : 1;
            scratch_model = acknowledged ? 32'h0 : written;
            expect_read(ADDR_WRITE_COUNT, 32'(writes_model), $sformatf("write with rst_n at clk offset %0d", offset));
            expect_read(ADDR_SCRATCH, scratch_model, $sformatf("write with rst_n at clk offset %0d", offset));
        end else begin
            if (value != (acknowledged ? scratch_before : 32'h0)) begin
                fail($sformatf("read with rst_n at clk offset %0d returned %h while %s when rst_n fell", offset, value,
                               acknowledged ? "acknowledged" : "pending"));
            end
            expect_read(ADDR_WRITE_COUNT, 32'h0, $sformatf("read with rst_n at clk offset %0d", offset));
        end
    endtask

    // Traffic, then minimum resets
    task automatic minimum_reset_from_traffic(bit core, bit port, longint outputs);
        if (source_queue.size() == 0 && !in_valid) begin
            append_input(0, case_in_count);
            append_expected(0, case_out_count);
        end
        sink_ready_percent = random_range(30, 100);
        fork
            begin
                wait_clk(random_range(300, 3000));
                wait_outputs(outputs);
            end
            begin
                repeat (random_range(3, 12)) begin
                    random_register_access();
                end
            end
        join
        wait_random_phase();
        step_off_clock_edges();
        if (core) begin
            rst_n = 1'b0;
        end
        if (port) begin
            reg_rst_n = 1'b0;
        end
        #(RESET_MIN_NS);
        if (port) begin
            raise_port_reset();
        end
        if (core) begin
            release_core_reset();
            wait_clk(20);
            check_register_state(port ? "after minimum resets of both domains" : "after a minimum core reset");
        end else begin
            settle_interrupted_write(1'b0, 1'b1, '0, "after a minimum register port reset");
            check_register_state("after a minimum register port reset");
        end
    endtask

    task automatic test_reset_min();
        load_case("restart");
        cycle_limit = 60000;

        // The second round waits for output beats, which shows that the engine computes after a minimum reset.
        // The register port pulses run in that wait, since they leave the engine and its streams alone.
        minimum_reset_from_traffic(1'b1, 1'b0, 0);
        append_input(0, case_in_count);
        append_expected(0, case_out_count);

        // Register port reset pulses in each reg_clk cycle of a write
        for (int offset = 0; offset < 8; offset++) begin
            logic [31:0] value;
            logic [31:0] written;
            bit completed;
            written = next_random();
            fork
                begin
                    reg_access(1'b1, ADDR_SCRATCH, written, value, completed);
                end
                begin
                    @(posedge reg_req);
                    #((offset + random_fraction()) * REG_PERIOD_NS);
                    drop_port_reset();
                end
            join
            if (completed) begin
                scratch_model = written;
            end
            #(RESET_MIN_NS);
            raise_port_reset();
            settle_interrupted_write(1'b1, completed, written, $sformatf("write with reg_rst_n in reg_clk cycle %0d", offset));
        end
        minimum_reset_from_traffic(1'b0, 1'b1, 16);
        minimum_reset_from_traffic(1'b1, 1'b1, 0);

        // Core reset pulses in each clk cycle of a write and of a read
        for (int offset = 0; offset <= 20; offset++) begin
            master_hold_cycles = random_range(0, 7);
            core_reset_across_access(1'b1, offset);
            scratch_before = next_random();
            reg_write(ADDR_SCRATCH, scratch_before);
            core_reset_across_access(1'b0, offset);
        end
        master_hold_cycles = 0;

        // Both resets across a write
        for (int offset = 0; offset < 8; offset++) begin
            logic [31:0] value;
            logic [31:0] written;
            bit completed;
            written = next_random();
            fork
                begin
                    reg_access(1'b1, ADDR_SCRATCH, written, value, completed);
                end
                begin
                    @(posedge reg_req);
                    #((offset + random_fraction()) * REG_PERIOD_NS);
                    step_off_clock_edges();
                    rst_n = 1'b0;
                    reg_rst_n = 1'b0;
                    #(RESET_MIN_NS);
                    step_off_clock_edges();
                    reg_rst_n = 1'b1;
                    release_core_reset();
                end
            join
            settle_interrupted_write(1'b1, 1'b0, written, $sformatf("write with both resets in reg_clk cycle %0d", offset));
        end
        check_register_state("after the reset pulses");
    endtask

    // REVIEW CASES
    // special_codes holds items in every step and runs whole. decay_block follows it with no reset,
    // so its start flag alone must clear the state. Step 0 holds the diagonal terms that decay_block and
    // key_scale were made for, and mixed_scales needs 64 beats of step 1, where its quantized keys land.
    task automatic test_review();
        load_case("special_codes");
        cycle_limit = 170000;
        sink_ready_percent = 90;
        append_input(0, case_in_count);
        append_expected(0, case_out_count);
        load_case("decay_block");
        append_input(0, case_in_count);
        append_expected(0, case_out_count);
        check_outputs_then_stop(CHUNK_OUT_BEATS + STEP_OUT_BEATS);
        check_register_state("after special_codes and decay_block");
        restart_with_case("key_scale");
        check_outputs_then_stop(STEP_OUT_BEATS);
        restart_with_case("mixed_scales");
        wait_outputs(STEP_OUT_BEATS + 64);
        check_register_state("after the review cases");
        status_across_boundary(BOUNDARY_EDGE_REVIEW, 0);
    endtask

    // SEQUENCES
    task automatic test_sequences();
        logic [31:0] value;
        load_case("sequences");
        cycle_limit = 80000;
        sink_ready_percent = 95;

        // Reset in mid-chunk
        // The rest of the interrupted chunk follows the reset, and the engine must drop it while SYNCING
        append_input(0, case_in_count);
        wait_accepted(random_range(20, 200));
        wait_random_phase();
        drop_core_reset();
        #(RESET_MIN_NS + 50.0 * random_fraction());
        append_next_input(int'(in_accepted), 64);
        append_next_input(0, case_in_count);
        release_core_reset();
        source_hold_at = in_accepted + 64;
        append_expected(0, case_out_count);
        wait_accepted(source_hold_at);
        wait_clk(20);
        order_err_unknown = 1'b1;
        reg_read(ADDR_STATUS, value);
        if (!value[STATUS_SYNCING] || value[STATUS_BUSY]) begin
            fail($sformatf("STATUS %h while beats are dropped after a core reset, expected SYNCING and not BUSY", value));
        end
        if (value[STATUS_ORDER_ERR]) begin
            reg_write(ADDR_STATUS, 32'h1 << STATUS_ORDER_ERR);
        end
        order_err_unknown = 1'b0;
        order_err_model = 1'b0;
        check_register_state("while beats are dropped after a core reset");
        source_hold_at = NO_HOLD;

        // Lanes out of step
        // A long stall holds every lane, and four ready cycles 20 apart then release the lanes one at a time, so
        // that lane 3 offers the chunk's final beat only after the merge has turned to it. In step, every lane 3
        // beat waits three cycles at the merge, which would hide a last flag that settles a cycle late.
        wait_outputs(CHUNK_OUT_BEATS - 32);
        sink_ready_percent = 100;
        sink_stall_left = 400;
        sink_spaced_gap = 20;
        sink_spaced_left = 4;
        wait_outputs(CHUNK_OUT_BEATS);
        sink_ready_percent = 95;

        // Second sequence, started with no reset
        check_outputs_then_stop(CHUNK_OUT_BEATS + 64);
        check_register_state("after the start of the second sequence");
    endtask

    // SLOW DECAY
    // The decay first acts on the state term of step 1
    task automatic test_slow_decay();
        load_case("slow_decay");
        cycle_limit = 65000;
        sink_ready_percent = 95;
        append_input(0, CHUNK_IN_BEATS);
        append_expected(0, CHUNK_OUT_BEATS);
        wait_outputs(STEP_OUT_BEATS + 64);
        check_status("after the start of the slow decay case");
        status_across_boundary(BOUNDARY_EDGE_SLOW_DECAY, CHUNK_IN_BEATS);
    endtask

    // ROUNDING
    // Step 1 shows the subnormal K~ elements of heads 0 and 1 one at a time, and token 0 of step 2 the carried state of heads 2 and 3
    task automatic test_rounding();
        load_case("rounding");
        cycle_limit = 65000;
        append_input(0, case_in_count);
        append_expected(0, case_out_count);
        wait_outputs(2 * STEP_OUT_BEATS + 16);
        check_status("after the rounding case");
        status_across_boundary(BOUNDARY_EDGE_ROUNDING, 0);
    endtask

    // EXTREMES
    // Step 1 shows the subnormal state of head 0 rounded up to 2^-126, its carried U and the zero U of
    // head 2, and token 0 of step 2 the saturated sum of head 1. The case restarts in test mode after
    // minimum resets of both domains. test_mode rises while both resets are high and settled, where the
    // pin and the synchronizer output agree.
    task automatic test_extremes();
        load_case("extremes");
        cycle_limit = 70000;
        append_input(0, case_in_count);
        append_expected(0, case_out_count);
        wait_accepted(random_range(50, 400));
        test_mode = 1'b1;
        wait_random_phase();
        step_off_clock_edges();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(RESET_MIN_NS);
        raise_port_reset();
        append_next_input(0, case_in_count);
        release_core_reset();
        append_expected(0, case_out_count);
        reg_write(ADDR_SCRATCH, next_random());
        check_register_state("access in the first cycle after the resets in test mode");
        wait_outputs(2 * STEP_OUT_BEATS + 16);
        check_status("after the extremes case in test mode");
        status_across_boundary(BOUNDARY_EDGE_EXTREMES, 0);
    endtask

    // ORDER ERRORS
    task automatic test_order_error();
        int kind_beat;
        int head_beat;
        int start_beat;
        int last_beat;
        load_case("workload");
        cycle_limit = 40000;
        kind_beat = random_range(1, 120);
        head_beat = random_range(121, 240);
        start_beat = random_range(241, 360);
        last_beat = random_range(361, 480);
        case_in[kind_beat][267:266] ^= 2'(random_range(1, 3));
        case_in[head_beat][265:264] ^= 2'(random_range(1, 3));
        case_in[start_beat][268] = 1'b1;
        case_in[last_beat][269] = 1'b1;
        source_hold_at = 0;
        append_input(0, CHUNK_IN_BEATS);
        append_expected(0, CHUNK_OUT_BEATS);
        order_error_at(kind_beat, "wrong kind");
        order_error_at(head_beat, "wrong head");
        order_error_at(start_beat, "start flag inside a chunk");
        order_error_at(last_beat, "in_last inside a chunk");
        source_hold_at = NO_HOLD;
        check_outputs_then_stop(64);
        check_register_state("after the first output beats");
    endtask

    // MAIN
    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
            if (random_state == 0) begin
                random_state = 32'h1;
            end
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        power_on();
        case (test_name)
            "workload": test_workload();
            "backpressure": test_backpressure();
            "registers": test_registers();
            "core_reset": test_core_reset();
            "reg_reset": test_reg_reset();
            "reset_min": test_reset_min();
            "review": test_review();
            "sequences": test_sequences();
            "slow_decay": test_slow_decay();
            "order_error": test_order_error();
            "rounding": test_rounding();
            "extremes": test_extremes();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        wait_clk(10);
        finish_bench();
    end

endmodule
