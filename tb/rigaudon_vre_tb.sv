`timescale 1ns/1ps

// Self-checking top-level bench of rigaudon_vre
module rigaudon_vre_tb;

    localparam logic [11:0] ADDR_ID      = 12'h000;
    localparam logic [11:0] ADDR_CTRL    = 12'h004;
    localparam logic [11:0] ADDR_STATUS  = 12'h008;
    localparam logic [11:0] ADDR_STEP_X  = 12'h010;
    localparam logic [11:0] ADDR_STEP_Y  = 12'h014;
    localparam logic [11:0] ADDR_STEP_Z  = 12'h018;
    localparam logic [11:0] ADDR_RECIP_X = 12'h020;
    localparam logic [11:0] ADDR_RECIP_Y = 12'h024;
    localparam logic [11:0] ADDR_RECIP_Z = 12'h028;
    localparam logic [31:0] ID_VALUE     = 32'h5652_4531;
    localparam logic [1:0]  OKAY         = 2'b00;
    localparam logic [1:0]  SLVERR       = 2'b10;
    localparam int          BEATS        = 2048;
    localparam int          TAIL         = 24;
    localparam int          MAX_RAYS     = 512;
    localparam int          IDLE_LIMIT   = 8000;
    localparam int          CYCLE_LIMIT  = 600000;
    localparam int          REISSUE      = 6;
    localparam int          LATENCY      = 29;

    // configuration registers in config.hex order
    localparam logic [11:0] CONFIG_ADDR [6] = '{ADDR_STEP_X, ADDR_STEP_Y, ADDR_STEP_Z,
                                                ADDR_RECIP_X, ADDR_RECIP_Y, ADDR_RECIP_Z};
    localparam logic [31:0] CONFIG_MASK [6] = '{32'h0000_0fff, 32'h0000_0fff, 32'h0000_0fff,
                                                32'h000f_ffff, 32'h000f_ffff, 32'h000f_ffff};

    // clock
    real period_ns = 0.938;
    logic clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // ports
    logic         rst_n = 1'b1;
    logic         axi_rst_n = 1'b1;
    logic         axi_clock_enable;
    logic         load_valid = 1'b0;
    logic         load_ready;
    logic [127:0] load_data = '0;
    logic         setup_valid = 1'b0;
    logic         setup_ready;
    logic [63:0]  setup_data = '0;
    logic         setup_last = 1'b0;
    logic         result_valid;
    logic         result_ready = 1'b0;
    logic [63:0]  result_data;
    logic         result_last;
    logic         s_axi_awvalid;
    logic         s_axi_awready;
    logic [11:0]  s_axi_awaddr;
    logic         s_axi_wvalid;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata;
    logic [3:0]   s_axi_wstrb;
    logic         s_axi_bvalid;
    logic         s_axi_bready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arvalid;
    logic         s_axi_arready;
    logic [11:0]  s_axi_araddr;
    logic         s_axi_rvalid;
    logic         s_axi_rready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    rigaudon_vre dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .axi_rst_n        (axi_rst_n),
        .axi_clock_enable (axi_clock_enable),
        .load_valid       (load_valid),
        .load_ready       (load_ready),
        .load_data        (load_data),
        .setup_valid      (setup_valid),
        .setup_ready      (setup_ready),
        .setup_data       (setup_data),
        .setup_last       (setup_last),
        .result_valid     (result_valid),
        .result_ready     (result_ready),
        .result_data      (result_data),
        .result_last      (result_last),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    vre_axi_master axi (
        .clk              (clk),
        .rst_n            (rst_n),
        .axi_rst_n        (axi_rst_n),
        .axi_clock_enable (axi_clock_enable),
        .awvalid          (s_axi_awvalid),
        .awready          (s_axi_awready),
        .awaddr           (s_axi_awaddr),
        .wvalid           (s_axi_wvalid),
        .wready           (s_axi_wready),
        .wdata            (s_axi_wdata),
        .wstrb            (s_axi_wstrb),
        .bvalid           (s_axi_bvalid),
        .bready           (s_axi_bready),
        .bresp            (s_axi_bresp),
        .arvalid          (s_axi_arvalid),
        .arready          (s_axi_arready),
        .araddr           (s_axi_araddr),
        .rvalid           (s_axi_rvalid),
        .rready           (s_axi_rready),
        .rdata            (s_axi_rdata),
        .rresp            (s_axi_rresp)
    );

    clocking cb @(posedge clk);
        default input #1step;
        input load_ready, setup_ready, result_valid, result_data, result_last, axi_clock_enable;
    endclocking

    // The drivers set these, and the ports follow 50 ps after every clk
    // edge.  Clocking block outputs are not used, because Verilator lets an
    // older pending drive win over a newer one in the same cycle.
    logic         next_load_valid = 1'b0;
    logic [127:0] next_load_data = '0;
    logic         next_setup_valid = 1'b0;
    logic [63:0]  next_setup_data = '0;
    logic         next_setup_last = 1'b0;
    logic         next_result_ready = 1'b0;

    initial forever begin
        @(posedge clk);
        #0.05;
        load_valid = next_load_valid;
        load_data = next_load_data;
        setup_valid = next_setup_valid;
        setup_data = next_setup_data;
        setup_last = next_setup_last;
        result_ready = next_result_ready;
    end

    clocking mon @(posedge clk);
        default input #1step;
        input rst_n, axi_rst_n;
        input load_valid, load_ready, setup_valid, setup_ready, setup_data, setup_last;
        input result_valid, result_ready, result_data, result_last;
        input s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready;
        input s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready;
    endclocking

    // failures
    int errors = 0;
    int cycle = 0;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL %s (cycle %0d)", message, cycle);
        if (errors + axi.errors >= 20) begin
            $display("BENCH FAIL stopped after %0d failures", errors + axi.errors);
            $finish;
        end
    endfunction

    // Test vectors.  Two slots, so that the next chunk can be read and
    // offered while the current one still drains.
    string        case_dir = "tests/cases";
    string        case_name = "";
    int           case_chunks = 0;
    logic [127:0] volume [2][BEATS];
    logic [63:0]  rays [2][MAX_RAYS];
    logic [63:0]  expected [2][MAX_RAYS];
    logic [31:0]  info [2][8];
    int           ray_slots [2][MAX_RAYS];
    logic [31:0]  config_regs [2][6];
    int           tag_index [2][16384];
    int           slot_chunk [2] = '{-1, -1};

    // A vector file that is missing, short or not plain hex ends the run.
    // $finish takes effect only at the end of the time step, so the readers
    // return at once after it.
    bit stopping = 1'b0;

    function automatic void stop_run(string message);
        fail(message);
        stopping = 1'b1;
        $finish;
    endfunction

    function automatic bit require_lines(string path, int lines, int digits);
        int    fd;
        int    count;
        string line;
        string text;

        fd = $fopen(path, "r");
        if (fd == 0) begin
            stop_run($sformatf("cannot open %s", path));
            return 1'b0;
        end
        count = 0;
        while ($fgets(line, fd) > 0) begin
            text = "";
            for (int i = 0; i < line.len(); i++)
                if (line.getc(i) != " " && line.getc(i) != "\t" && line.getc(i) != "\n" && line.getc(i) != "\r")
                    text = {text, line.substr(i, i)};
            if (text.len() == 0 || (text.len() >= 2 && text.substr(0, 1) == "//"))
                continue;
            if (text.len() != digits) begin
                stop_run($sformatf("%s line %0d: '%s' is not %0d hex digits", path, count + 1, text, digits));
                $fclose(fd);
                return 1'b0;
            end
            for (int i = 0; i < text.len(); i++) begin
                byte c = text.getc(i);
                if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) begin
                    stop_run($sformatf("%s line %0d: '%s' is not hex", path, count + 1, text));
                    $fclose(fd);
                    return 1'b0;
                end
            end
            count++;
        end
        $fclose(fd);
        if (count != lines) begin
            stop_run($sformatf("%s has %0d lines, expected %0d", path, count, lines));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void read_case(string name);
        logic [31:0] header [1];
        string path;

        case_name = name;
        void'($value$plusargs("case=%s", case_name));
        path = $sformatf("%s/%s/case.hex", case_dir, case_name);
        if (!require_lines(path, 1, 8))
            return;
        $readmemh(path, header);
        case_chunks = header[0];
        if (case_chunks < 1 || case_chunks > 99) begin
            stop_run($sformatf("%s gives %0d chunks", path, case_chunks));
            return;
        end
        $display("case %s: %0d chunks", case_name, case_chunks);
    endfunction

    function automatic void read_chunk(int slot, int chunk);
        logic [127:0] volume_file [BEATS];
        logic [63:0]  rays_file [MAX_RAYS];
        logic [63:0]  results_file [MAX_RAYS];
        logic [31:0]  info_file [8];
        logic [31:0]  config_file [6];
        logic [31:0]  slots_file [MAX_RAYS];
        string        folder;
        int           count;

        if (stopping)
            return;
        if (chunk >= case_chunks) begin
            stop_run($sformatf("case %s has no chunk %0d", case_name, chunk));
            return;
        end
        folder = $sformatf("%s/%s/%02d", case_dir, case_name, chunk);
        if (!require_lines({folder, "/info.hex"}, 8, 8))
            return;
        $readmemh({folder, "/info.hex"}, info_file);
        count = info_file[0];
        if (count < 1 || count > MAX_RAYS) begin
            stop_run($sformatf("%s/info.hex gives %0d rays", folder, count));
            return;
        end
        if (!require_lines({folder, "/config.hex"}, 6, 8) || !require_lines({folder, "/volume.hex"}, BEATS, 32)
            || !require_lines({folder, "/rays.hex"}, count, 16) || !require_lines({folder, "/results.hex"}, count, 16)
            || !require_lines({folder, "/slots.hex"}, count, 8))
            return;
        $readmemh({folder, "/config.hex"}, config_file);
        $readmemh({folder, "/volume.hex"}, volume_file);
        $readmemh({folder, "/rays.hex"}, rays_file, 0, count - 1);
        $readmemh({folder, "/results.hex"}, results_file, 0, count - 1);
        $readmemh({folder, "/slots.hex"}, slots_file, 0, count - 1);

        for (int i = 0; i < 8; i++)
            info[slot][i] = info_file[i];
        for (int i = 0; i < 6; i++)
            config_regs[slot][i] = config_file[i];
        for (int i = 0; i < BEATS; i++)
            volume[slot][i] = volume_file[i];
        for (int i = 0; i < 16384; i++)
            tag_index[slot][i] = -1;
        for (int i = 0; i < count; i++) begin
            rays[slot][i] = rays_file[i];
            expected[slot][i] = results_file[i];
            ray_slots[slot][i] = slots_file[i];
            if (tag_index[slot][rays_file[i][13:0]] >= 0)
                fail($sformatf("%s: tag 0x%04h appears twice", folder, rays_file[i][13:0]));
            if (results_file[i][13:0] != rays_file[i][13:0])
                fail($sformatf("%s: result line %0d has tag 0x%04h, its ray 0x%04h",
                               folder, i + 1, results_file[i][13:0], rays_file[i][13:0]));
            tag_index[slot][rays_file[i][13:0]] = i;
        end
        slot_chunk[slot] = chunk;
    endfunction

    // traffic knobs
    int traffic_epoch = 0;
    int load_gap_pct = 0;
    int load_gap_max = 0;
    int setup_gap_pct = 0;
    int setup_gap_max = 0;
    int result_stall_pct = 0;
    int result_long_permille = 0;
    int result_stall_left = 0;
    bit result_hold = 1'b0;
    bit stall_at_half = 1'b0;

    function automatic int pick_gap(int percent, int longest);
        if (percent == 0 || longest == 0 || $urandom_range(99, 0) >= percent)
            return 0;
        return $urandom_range(longest, 1);
    endfunction

    function automatic void quiet_traffic();
        load_gap_pct = 0;
        setup_gap_pct = 0;
        result_stall_pct = 0;
        result_long_permille = 0;
        result_hold = 1'b0;
        stall_at_half = 1'b0;
    endfunction

    function automatic void random_traffic();
        load_gap_pct = $urandom_range(20, 5);
        load_gap_max = $urandom_range(4, 1);
        setup_gap_pct = $urandom_range(40, 10);
        setup_gap_max = $urandom_range(8, 1);
        result_stall_pct = $urandom_range(50, 10);
        result_long_permille = 1;
        result_hold = 1'b0;
        stall_at_half = 1'b1;
    endfunction

    // scoreboard and port checks
    bit          no_copy = 1'b1;
    int          commit_mark = 0;
    bit          chunk_open = 1'b0;
    int          beats = 0;
    int          load_end = 0;
    int          rays_in = 0;
    int          results_out = 0;
    bit          last_in = 1'b0;
    int          first_setup = 0;
    int          render_slot = 0;
    int          load_slot = 0;
    bit          sent [16384];
    bit          returned [16384];
    int          setup_cycle [16384];
    int          result_cycle [16384];
    int          chunks_started = 0;
    int          chunks_loaded = 0;
    int          chunks_done = 0;
    int          starts_since_reset = 0;
    int          last_window = 0;
    longint      window_total = 0;
    longint      samples_total = 0;
    bit          prev_load_ready = 1'b0;
    bit          prev_result_stall = 1'b0;
    logic [64:0] prev_result = '0;
    int          idle = 0;
    int          phase_now = 0;
    int          phase_recent [8];
    logic [3:0]  phase_seen = '0;

    function automatic logic [3:0] recent_phases();
        logic [3:0] mask = '0;
        for (int i = 0; i < 8; i++)
            mask[phase_recent[i]] = 1'b1;
        return mask;
    endfunction

    initial begin
        for (int i = 0; i < 8; i++)
            phase_recent[i] = 0;
        for (int i = 0; i < 16384; i++) begin
            sent[i] = 1'b0;
            returned[i] = 1'b0;
        end
    end

    initial forever begin
        bit load_taken;
        bit setup_taken;
        bit result_taken;
        bit loaded;
        bit is_last;
        int in_flight;
        int index;
        logic [13:0] tag;

        @(mon);
        cycle++;
        load_taken = mon.load_valid && mon.load_ready;
        setup_taken = mon.setup_valid && mon.setup_ready;
        result_taken = mon.result_valid && mon.result_ready;

        if ((!mon.rst_n || !mon.axi_rst_n)
            && (mon.s_axi_awready || mon.s_axi_wready || mon.s_axi_bvalid || mon.s_axi_arready || mon.s_axi_rvalid))
            fail("AXI4-Lite ready or valid high during a reset");

        if (!mon.rst_n) begin
            if (mon.load_ready || mon.setup_ready || mon.result_valid)
                fail("load_ready, setup_ready or result_valid high during rst_n");
            chunk_open = 1'b0;
            beats = 0;
            rays_in = 0;
            results_out = 0;
            last_in = 1'b0;
            no_copy = 1'b1;
            commit_mark = axi.commit_starts;
            starts_since_reset = 0;
            prev_load_ready = 1'b0;
            prev_result_stall = 1'b0;
            phase_now = 0;
            load_taken = 1'b0;
            setup_taken = 1'b0;
            result_taken = 1'b0;
        end else begin
            in_flight = rays_in - results_out;
            if (no_copy && axi.commit_starts > commit_mark)
                no_copy = 1'b0;

            // load port
            if (mon.load_ready && no_copy)
                fail("load_ready high before the first commit after a core reset");
            if (mon.load_ready && chunk_open && beats == BEATS)
                fail("load_ready high after the chunk's 2,048 beats, before its last result");
            if (prev_load_ready && !mon.load_ready && chunk_open && beats < BEATS)
                fail($sformatf("load_ready fell after %0d of 2,048 beats", beats));
            if (load_taken && !(chunk_open && beats == BEATS)) begin
                if (!chunk_open) begin
                    chunk_open = 1'b1;
                    beats = 0;
                    rays_in = 0;
                    results_out = 0;
                    last_in = 1'b0;
                    render_slot = load_slot;
                    for (int i = 0; i < 16384; i++) begin
                        sent[i] = 1'b0;
                        returned[i] = 1'b0;
                    end
                    chunks_started++;
                    starts_since_reset++;
                end
                beats++;
                if (beats == BEATS) begin
                    load_end = cycle;
                    chunks_loaded++;
                end
            end

            // setup port
            loaded = chunk_open && beats == BEATS && cycle > load_end;
            if (loaded && cycle < load_end + TAIL && mon.setup_ready)
                fail($sformatf("setup_ready high %0d cycles after the last beat, expected %0d",
                               cycle - load_end, TAIL));
            else if (loaded && cycle == load_end + TAIL && !mon.setup_ready)
                fail($sformatf("setup_ready low %0d cycles after the last beat", TAIL));
            else if (mon.setup_ready && !(loaded && !last_in))
                fail($sformatf("setup_ready high outside the render phase (setup_last taken: %0d)", last_in));
            if (setup_taken && chunk_open) begin
                tag = mon.setup_data[13:0];
                if (tag_index[render_slot][tag] < 0)
                    fail($sformatf("ray tag 0x%04h taken, not in chunk %0d", tag, slot_chunk[render_slot]));
                else if (sent[tag])
                    fail($sformatf("ray tag 0x%04h taken twice", tag));
                sent[tag] = 1'b1;
                setup_cycle[tag] = cycle;
                rays_in++;
                if (rays_in == 1)
                    first_setup = cycle;
                if (mon.setup_last)
                    last_in = 1'b1;
            end

            // result port
            if (prev_result_stall && (!mon.result_valid || {mon.result_last, mon.result_data} != prev_result))
                fail("result dropped or changed before result_ready");
            if (mon.result_valid && in_flight <= 0)
                fail($sformatf("result_valid with no ray in flight (data 0x%016h)", mon.result_data));
            if (mon.result_valid && !prev_result_stall)
                result_cycle[mon.result_data[13:0]] = cycle;
            if (result_taken && in_flight > 0) begin
                tag = mon.result_data[13:0];
                index = tag_index[render_slot][tag];
                if (index < 0 || !sent[tag])
                    fail($sformatf("result for tag 0x%04h, which was not sent", tag));
                else if (returned[tag])
                    fail($sformatf("second result for tag 0x%04h", tag));
                else if (mon.result_data != expected[render_slot][index])
                    fail($sformatf("chunk %0d ray %0d tag 0x%04h: result 0x%016h, expected 0x%016h",
                                   slot_chunk[render_slot], index, tag, mon.result_data,
                                   expected[render_slot][index]));
                returned[tag] = 1'b1;
                results_out++;
                is_last = last_in && results_out == rays_in;
                if (mon.result_last != is_last)
                    fail($sformatf("result_last %0d on result %0d of %0d rays in (setup_last taken: %0d)",
                                   mon.result_last, results_out, rays_in, last_in));
                if (is_last) begin
                    chunk_open = 1'b0;
                    chunks_done++;
                    if (rays_in != info[render_slot][0])
                        fail($sformatf("chunk %0d ended after %0d rays of %0d", slot_chunk[render_slot],
                                       rays_in, info[render_slot][0]));
                    last_window = cycle - first_setup + 1;
                    window_total += last_window;
                    samples_total += info[render_slot][1];
                    $display("chunk %0d done: %0d rays, %0d cycles from first ray to last result",
                             slot_chunk[render_slot], rays_in, last_window);
                end
            end

            prev_load_ready = mon.load_ready;
            prev_result_stall = mon.result_valid && !mon.result_ready;
            prev_result = {mon.result_last, mon.result_data};

            if (!chunk_open || beats < BEATS)
                phase_now = 0;
            else if (cycle < load_end + TAIL)
                phase_now = 1;
            else if (!last_in)
                phase_now = 2;
            else
                phase_now = 3;
        end

        phase_recent[cycle % 8] = phase_now;
        phase_seen[phase_now] = 1'b1;

        // watchdog
        if (load_taken || setup_taken || result_taken || !mon.rst_n || !mon.axi_rst_n
            || (mon.s_axi_awvalid && mon.s_axi_awready) || (mon.s_axi_wvalid && mon.s_axi_wready)
            || (mon.s_axi_bvalid && mon.s_axi_bready) || (mon.s_axi_arvalid && mon.s_axi_arready)
            || (mon.s_axi_rvalid && mon.s_axi_rready))
            idle = 0;
        else
            idle++;
        if (idle > IDLE_LIMIT) begin
            fail($sformatf("watchdog: no transfer on any port for %0d cycles (%0d beats, %0d rays in, %0d results out, setup_last %0d)",
                           IDLE_LIMIT, beats, rays_in, results_out, last_in));
            $finish;
        end
        if (cycle > CYCLE_LIMIT) begin
            fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
            $finish;
        end
        if (errors + axi.errors >= 20) begin
            $display("BENCH FAIL stopped after %0d failures", errors + axi.errors);
            $finish;
        end
    end

    // Outputs must fall as soon as either reset is asserted, not only at
    // the next edge.
    initial forever begin
        @(negedge rst_n or negedge axi_rst_n);
        #0.01;
        if (!rst_n && (load_ready || setup_ready || result_valid))
            fail("core ready or valid still high just after rst_n fell");
        if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
            fail("AXI4-Lite ready or valid still high just after a reset fell");
    end

    // result_ready pattern
    initial forever begin
        bit ready;

        @(cb);
        if (result_hold) begin
            ready = 1'b0;
        end else if (result_stall_left > 0) begin
            ready = 1'b0;
            result_stall_left--;
        end else if (result_long_permille > 0 && $urandom_range(999, 0) < result_long_permille) begin
            ready = 1'b0;
            result_stall_left = $urandom_range(300, 200);
        end else begin
            ready = $urandom_range(99, 0) >= result_stall_pct;
        end
        next_result_ready = ready;
    end

    // load and setup drivers

    task automatic load_chunk(input int slot);
        int my_epoch;
        int beat;
        int gap;

        my_epoch = traffic_epoch;
        load_slot = slot;
        beat = 0;
        @(cb);
        while (beat < BEATS && traffic_epoch == my_epoch) begin
            gap = pick_gap(load_gap_pct, load_gap_max);
            if (gap > 0) begin
                next_load_valid = 1'b0;
                repeat (gap) @(cb);
                if (traffic_epoch != my_epoch)
                    break;
            end
            next_load_valid = 1'b1;
            next_load_data = volume[slot][beat];
            do @(cb); while (!cb.load_ready && traffic_epoch == my_epoch);
            beat++;
        end
        if (traffic_epoch == my_epoch)
            next_load_valid = 1'b0;
    endtask

    task automatic send_rays(input int slot);
        int my_epoch;
        int count;
        int gap;

        my_epoch = traffic_epoch;
        count = info[slot][0];
        @(cb);
        for (int i = 0; i < count && traffic_epoch == my_epoch; i++) begin
            gap = pick_gap(setup_gap_pct, setup_gap_max);
            if (gap > 0) begin
                next_setup_valid = 1'b0;
                next_setup_last = 1'b0;
                repeat (gap) @(cb);
                if (traffic_epoch != my_epoch)
                    break;
            end
            next_setup_valid = 1'b1;
            next_setup_data = rays[slot][i];
            next_setup_last = (i == count - 1);
            do @(cb); while (!cb.setup_ready && traffic_epoch == my_epoch);
            if (stall_at_half && i == count / 2)
                result_stall_left = $urandom_range(300, 200);
        end
        if (traffic_epoch == my_epoch) begin
            next_setup_valid = 1'b0;
            next_setup_last = 1'b0;
        end
    endtask

    // Sending order of the latency passes.  Pass 0 sends the rays in file
    // order, pass 1 in pairs (0, 1), (2, 3) and so on, pass 2 in pairs
    // (1, 0), (3, 2), so that every ray comes second once.
    function automatic int lone_order(int pass, int count, int n);
        if (pass == 2 && n % 2 == 0 && n + 1 < count)
            return n + 1;
        if (pass == 2 && n % 2 == 1)
            return n - 1;
        return n;
    endfunction

    // Each ray, or each pair in passes 1 and 2, is offered two cycles after
    // the block has returned every earlier ray.  The second ray of a pair is
    // offered in the cycle after the first is taken.
    task automatic send_lone(input int slot, input int pass);
        int my_epoch;
        int count;

        my_epoch = traffic_epoch;
        count = info[slot][0];
        for (int n = 0; n < count && traffic_epoch == my_epoch; n++) begin
            if (pass == 0 || n % 2 == 0) begin
                @(cb);
                while (traffic_epoch == my_epoch && !(phase_now == 2 && rays_in == results_out))
                    @(cb);
                repeat (2) @(cb);
            end
            next_setup_valid = 1'b1;
            next_setup_data = rays[slot][lone_order(pass, count, n)];
            next_setup_last = (n == count - 1);
            do @(cb); while (!cb.setup_ready && traffic_epoch == my_epoch);
            next_setup_valid = 1'b0;
            next_setup_last = 1'b0;
        end
    endtask

    // register access

    task automatic program_config(input int slot, input bit shuffle);
        int order [6];
        logic [1:0] resp;
        bit ok;

        for (int i = 0; i < 6; i++)
            order[i] = i;
        if (shuffle)
            order.shuffle();
        for (int i = 0; i < 6; i++) begin
            if (shuffle)
                axi.write(CONFIG_ADDR[order[i]], config_regs[slot][order[i]], 4'hf, $urandom_range(2, 0),
                          $urandom_range(2, 0), $urandom_range(3, 0), resp, ok);
            else
                axi.write(CONFIG_ADDR[order[i]], config_regs[slot][order[i]], 4'hf, 0, 0, 0, resp, ok);
            if (ok && resp != OKAY)
                fail($sformatf("configuration write to 0x%03h answered %0d", CONFIG_ADDR[order[i]], resp));
        end
    endtask

    task automatic commit();
        axi.write_reg(ADDR_CTRL, 32'h1);
    endtask

    // STATUS read, with committed 0, 1 or -1 for either
    task automatic check_status(input int committed);
        logic [31:0] value;
        logic [1:0]  resp;
        bit          ok;
        int          starts_before;
        int          epoch_before;
        logic [3:0]  allowed;

        starts_before = starts_since_reset;
        epoch_before = traffic_epoch;
        allowed = recent_phases();
        phase_seen = '0;
        axi.read(ADDR_STATUS, $urandom_range(1, 0), value, resp, ok);
        allowed |= phase_seen;
        if (!ok || traffic_epoch != epoch_before)
            return;
        if (resp != OKAY)
            fail($sformatf("STATUS read answered %0d", resp));
        else if (value[31:4] != 0)
            fail($sformatf("STATUS reads 0x%08h, unused bits set", value));
        else if (!allowed[value[3:2]])
            fail($sformatf("STATUS.PHASE %0d, while the ports showed phases %b", value[3:2], allowed));
        else if (starts_since_reset == starts_before && value[1] != (starts_before > 0))
            fail($sformatf("STATUS.COPY_VALID %0d after %0d chunk starts", value[1], starts_before));
        else if (committed >= 0 && value[0] != committed[0])
            fail($sformatf("STATUS.COMMITTED %0d, expected %0d", value[0], committed));
    endtask

    // resets

    string reset_names [4] = '{"no reset", "rst_n", "axi_rst_n", "rst_n and axi_rst_n"};

    // Called right after a clk edge.  The reset falls 0.1 ns later, lasts
    // the given number of clk cycles and rises shift ns later than that.
    task automatic reset_pulse(input bit core, input bit axi_side, input int cycles, input real shift);
        #0.1;
        if (core)
            rst_n = 1'b0;
        if (axi_side)
            axi_rst_n = 1'b0;
        axi.reset_master();
        if (core) begin
            traffic_epoch++;
            next_load_valid = 1'b0;
            next_setup_valid = 1'b0;
            next_setup_last = 1'b0;
        end
        #(cycles * period_ns + shift);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
    endtask

    task automatic power_on_reset();
        #0.2;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        axi.reset_master();
        traffic_epoch++;
        repeat (8) @(cb);
        #0.1;
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (4) @(cb);
    endtask

    task automatic wait_chunks(input int target);
        int my_epoch;

        my_epoch = traffic_epoch;
        while (chunks_done < target && traffic_epoch == my_epoch)
            @(cb);
    endtask

    // Chunks first to first + count - 1 of the case, back to back.  The
    // caller has read and committed the first one.  Each later chunk is read
    // and programmed while the one before it renders, and offered once its
    // COMMIT write has been answered.
    task automatic run_chunks(input int first, input int count, input bit status_reads);
        int my_epoch;
        int done_target;
        int loaded_base;
        int committed_upto;

        my_epoch = traffic_epoch;
        done_target = chunks_done + count;
        loaded_base = chunks_loaded;
        committed_upto = first;
        fork
            begin
                for (int c = first; c < first + count && traffic_epoch == my_epoch; c++) begin
                    while (committed_upto < c && traffic_epoch == my_epoch)
                        @(cb);
                    if (traffic_epoch == my_epoch)
                        load_chunk(c % 2);
                end
            end
            begin
                for (int c = first; c < first + count && traffic_epoch == my_epoch; c++) begin
                    while (committed_upto < c && traffic_epoch == my_epoch)
                        @(cb);
                    if (traffic_epoch == my_epoch)
                        send_rays(c % 2);
                end
            end
            begin
                for (int c = first + 1; c <= first + count && traffic_epoch == my_epoch; c++) begin
                    while (traffic_epoch == my_epoch
                           && !(chunks_loaded >= loaded_base + c - first && phase_now >= 2))
                        @(cb);
                    if (traffic_epoch != my_epoch)
                        break;
                    if (status_reads)
                        repeat ($urandom_range(3, 1)) begin
                            repeat ($urandom_range(40, 0)) @(cb);
                            check_status(-1);
                        end
                    if (c < first + count && traffic_epoch == my_epoch) begin
                        read_chunk(c % 2, c);
                        program_config(c % 2, status_reads);
                        commit();
                        if (status_reads)
                            axi.expect_reg(CONFIG_ADDR[2], config_regs[c % 2][2]);
                        committed_upto = c;
                    end
                end
            end
        join
        wait_chunks(done_target);
    endtask

    // After any reset, program, commit and run chunk 00 of the case.  The
    // first AXI write goes out in the first axi_clk cycle after the release,
    // and after a core reset the first load beat is offered at once, to be
    // held off until the commit.
    task automatic recover(input bit core);
        int target;
        bit committed;

        target = chunks_done + 1;
        committed = 1'b0;
        fork
            begin
                program_config(0, 1'b0);
                commit();
                committed = 1'b1;
            end
            check_status(0);
            begin
                while (!core && !committed)
                    @(cb);
                load_chunk(0);
            end
            send_rays(0);
        join
        wait_chunks(target);
        if (chunks_done < target)
            fail("chunk after a reset did not finish");
    endtask

    // tests

    task automatic test_workload();
        real rate;

        read_case("workload");
        quiet_traffic();
        read_chunk(0, 0);
        program_config(0, 1'b0);
        commit();
        run_chunks(0, case_chunks, 1'b0);
        if (chunks_done != case_chunks)
            fail($sformatf("%0d of %0d chunks finished", chunks_done, case_chunks));
        if (window_total == 0) begin
            fail("no cycles measured");
            return;
        end
        rate = real'(samples_total) / real'(window_total);
        $display("FIGURE samples_per_cycle %0.3f", rate);
        figure_cycles = int'(window_total);
        if (rate < 1.95)
            fail($sformatf("%0d samples in %0d cycles is %0.3f samples a cycle, below 1.95",
                           samples_total, window_total, rate));
    endtask

    task automatic test_random();
        read_case("random");
        random_traffic();
        read_chunk(0, 0);
        program_config(0, 1'b1);
        commit();
        run_chunks(0, case_chunks, 1'b1);
        if (chunks_done != case_chunks)
            fail($sformatf("%0d of %0d chunks finished", chunks_done, case_chunks));
    endtask

    task automatic test_skips();
        int budget;
        int slots;
        int longest;

        read_case("skips");
        quiet_traffic();
        read_chunk(0, 0);
        program_config(0, 1'b0);
        commit();
        for (int c = 0; c < case_chunks; c++) begin
            if (c > 0) begin
                read_chunk(c % 2, c);
                program_config(c % 2, 1'b0);
                commit();
            end
            run_chunks(c, 1, 1'b0);
            slots = info[c % 2][2];
            longest = info[c % 2][3];
            if (slots < info[c % 2][0] || longest > slots || longest < 1)
                fail($sformatf("skips chunk %0d: info.hex is not consistent (%0d rays, %0d slots, longest ray %0d)",
                               c, info[c % 2][0], slots, longest));
            // two lanes at one slot a cycle, plus the longest ray at one slot
            // a reissue loop once it runs alone, plus setup and result latency
            budget = (slots + 1) / 2 + REISSUE * longest + 100;
            $display("skips chunk %0d: %0d cycles for %0d slots (%0d samples), budget %0d",
                     c, last_window, slots, info[c % 2][1], budget);
            if (last_window > budget)
                fail($sformatf("skips chunk %0d took %0d cycles, budget %0d from %0d slots",
                               c, last_window, budget, slots));
        end
        if (chunks_done != case_chunks)
            fail($sformatf("%0d of %0d chunks finished", chunks_done, case_chunks));
    endtask

    // Lone rays, whose running max never changes, so that the model's slot
    // count is exact.  Every ray must take LATENCY + REISSUE x (slots - 1)
    // cycles from its setup beat to its first valid result.
    //
    // A lone ray always finds both lanes empty, so the block may well give
    // every one to the same lane.  Pairs reach the other lane too.  Two rays
    // taken d cycles apart, d not a multiple of the reissue loop, never want
    // an issue slot in the same cycle, whichever lanes they are given, so
    // both keep the lone latency as long as their results are due at least
    // three cycles apart.
    task automatic test_latency();
        int done_before;
        int slot;
        int count;
        int first;
        int second;
        int apart;
        int due_apart;

        read_case("latency");
        quiet_traffic();
        for (int c = 0; c < case_chunks; c++) begin
            slot = c % 2;
            read_chunk(slot, c);
            count = info[slot][0];
            for (int pass = 0; pass < 3; pass++) begin
                program_config(slot, 1'b0);
                commit();
                done_before = chunks_done;
                fork
                    load_chunk(slot);
                    send_lone(slot, pass);
                join
                wait_chunks(done_before + 1);
                if (chunks_done != done_before + 1) begin
                    fail($sformatf("latency chunk %0d pass %0d did not finish", c, pass));
                    return;
                end

                for (int i = 0; i < count; i++)
                    check_latency(slot, c, pass, i);
                for (int n = 0; pass > 0 && n + 1 < count; n += 2) begin
                    first = lone_order(pass, count, n);
                    second = lone_order(pass, count, n + 1);
                    apart = setup_cycle[rays[slot][second][13:0]] - setup_cycle[rays[slot][first][13:0]];
                    due_apart = apart + REISSUE * (ray_slots[slot][second] - ray_slots[slot][first]);
                    if (apart % REISSUE == 0 || (due_apart < 3 && due_apart > -3))
                        fail($sformatf("latency chunk %0d pass %0d: rays %0d and %0d taken %0d cycles apart, results due %0d apart, so their latencies cannot be checked",
                                       c, pass, first, second, apart, due_apart));
                end
                $display("latency chunk %0d pass %0d: %0d rays %0s checked", c, pass, count,
                         pass == 0 ? "one at a time" : "in pairs");
            end
        end
    endtask

    task automatic check_latency(input int slot, input int chunk, input int pass, input int index);
        int tag;
        int measured;
        int wanted;

        tag = rays[slot][index][13:0];
        measured = result_cycle[tag] - setup_cycle[tag];
        wanted = LATENCY + REISSUE * (ray_slots[slot][index] - 1);
        if (measured != wanted)
            fail($sformatf("latency chunk %0d pass %0d ray %0d tag 0x%04h: %0d cycles for %0d slots, expected %0d",
                           chunk, pass, index, tag, measured, ray_slots[slot][index], wanted));
    endtask

    // one AXI4-Lite channel left waiting, then a core reset
    task automatic reset_with_pending(input int channel);
        string names [5] = '{"aw", "w", "b", "ar", "r"};
        bit reached;

        $display("core reset with the %s channel waiting", names[channel]);
        axi.leave_pending(channel, reached);
        if (!reached)
            fail($sformatf("could not leave the %s channel waiting", names[channel]));
        reset_pulse(1'b1, 1'b0, 4, 0.0);
        axi.expect_reg(ADDR_ID, ID_VALUE);
        axi.expect_reg(ADDR_STEP_Y, 32'h0);
        axi.expect_reg(ADDR_STATUS, 32'h0);
        axi.write_reg(ADDR_STEP_X, 32'h0000_0a5a);
        axi.expect_reg(ADDR_STEP_X, 32'h0000_0a5a);
    endtask

    task automatic test_review();
        logic [31:0] value;

        read_case("review");
        quiet_traffic();

        // core reset with a handshake open on each channel
        for (int channel = 0; channel < 5; channel++)
            reset_with_pending(channel);

        // releases at even and odd cycles, in both phases of clk
        for (int variant = 0; variant < 16; variant++) begin
            bit core;
            int length;
            real shift;

            core = variant < 8;
            length = 4 + variant % 4;
            shift = (variant % 8 >= 4) ? period_ns / 2.0 : 0.0;
            @(cb);
            reset_pulse(core, !core, length, shift);
            value = 32'h0000_0100 + variant;
            axi.write_reg(ADDR_STEP_Z, value);
            axi.expect_reg(ADDR_STEP_Z, value);
            axi.expect_reg(ADDR_ID, ID_VALUE);
            $display("%s released after %0d cycles, %0.3f ns after the edge: register access works",
                     reset_names[core ? 1 : 2], length, shift + 0.1);
        end

        // the review rays
        read_chunk(0, 0);
        program_config(0, 1'b0);
        commit();
        run_chunks(0, case_chunks, 1'b0);
        if (chunks_done != case_chunks)
            fail($sformatf("%0d of %0d chunks finished", chunks_done, case_chunks));
    endtask

    // One chunk of the small case with a reset in it, during load (where
    // 0), render (1) or drain (2).
    task automatic reset_in_traffic(input int where, input bit core, input bit axi_side);
        string places [3] = '{"load", "render", "drain"};
        int target_beats;
        int start_done;
        bit hit;

        random_traffic();
        stall_at_half = 1'b0;
        program_config(0, 1'b1);
        commit();
        target_beats = $urandom_range(BEATS - 64, 64);
        start_done = chunks_done;
        hit = 1'b0;
        fork
            run_chunks(0, 1, 1'b1);
            begin
                while (chunks_done == start_done) begin
                    @(cb);
                    if ((where == 0 && chunk_open && beats >= target_beats && beats < BEATS)
                        || (where == 1 && phase_now == 2 && rays_in >= info[0][0] / 2)
                        || (where == 2 && phase_now == 3 && rays_in > results_out)) begin
                        hit = 1'b1;
                        break;
                    end
                end
                if (!hit) begin
                    fail($sformatf("chunk finished before a reset during %s", places[where]));
                end else begin
                    $display("%s during %s at cycle %0d", reset_names[{axi_side, core}], places[where], cycle);
                    reset_pulse(core, axi_side, 4, 0.0);
                    if (core) begin
                        quiet_traffic();
                        recover(1'b1);
                    end else begin
                        // rendering goes on with the copy
                        axi.write_reg(ADDR_STEP_Y, 32'h0000_0123);
                        check_status(0);
                        axi.expect_reg(ADDR_STEP_X, 32'h0);
                    end
                end
            end
        join
        if (hit && !core) begin
            // the next chunk keeps the old copy, with no commit
            quiet_traffic();
            if (chunks_done != start_done + 1)
                fail("chunk did not finish across axi_rst_n");
            run_chunks(0, 1, 1'b0);
            check_status(0);
        end
    endtask

    // rst_n alone for exactly its minimum of four cycles, asserted just after
    // or just before a clk edge, with a load beat offered from the release
    // on.  load_ready must stay low until the next commit, which recover()
    // writes.
    task automatic core_reset_with_beat(input bit late);
        int high_cycles;

        #(late ? period_ns - 0.1 : 0.1);
        rst_n = 1'b0;
        axi.reset_master();
        traffic_epoch++;
        next_load_valid = 1'b0;
        next_setup_valid = 1'b0;
        next_setup_last = 1'b0;
        #(4 * period_ns);
        rst_n = 1'b1;
        load_valid = 1'b1;
        load_data = volume[0][0];
        next_load_valid = 1'b1;
        next_load_data = volume[0][0];

        high_cycles = 0;
        repeat (64) begin
            @(cb);
            if (cb.load_ready)
                high_cycles++;
        end
        if (high_cycles > 0)
            fail($sformatf("load_ready high in %0d of 64 cycles after rst_n, with no commit since", high_cycles));
        next_load_valid = 1'b0;
        check_status(0);
        recover(1'b1);
    endtask

    // STATUS.COMMITTED lives on axi_clk, which stops while rst_n is low, so a
    // 1 can outlast a core reset.  At power-up the flag holds whatever the
    // register state gives it, and each later reset follows a commit and
    // falls on an axi_clk edge or one cycle after it.  A functional reset
    // still sees one axi_clk edge before the divider stops, which clears the
    // flag, so only a run from a random register state (+verilator+rand+reset+2)
    // can start with a stale 1.  Some seeds are no use for such runs: the
    // bank assertions in vre_lane read the core reset register at the first
    // clk edge, before it has taken the reset, and fail at once when it
    // starts at 0 beside a kept sample in T1 (seeds 6, 10, 17 and 18 of 24).
    task automatic test_commit_reset();
        read_case("small");
        read_chunk(0, 0);
        quiet_traffic();

        $display("power-up with rst_n alone for 4 cycles");
        core_reset_with_beat(1'b0);

        for (int variant = 0; variant < 4; variant++) begin
            program_config(0, 1'b0);
            commit();
            check_status(1);
            do @(cb); while (!cb.axi_clock_enable);
            repeat (variant % 2) @(cb);
            $display("rst_n for 4 cycles after a commit, asserted %0.3f ns after clk edge %0d of the axi_clk period, at cycle %0d",
                     variant >= 2 ? period_ns - 0.1 : 0.1, variant % 2, cycle);
            core_reset_with_beat(variant >= 2);
        end
    endtask

    task automatic test_resets();
        int write_cycles;
        int kind;
        int length;
        int delay;
        int start_done;

        read_case("small");
        read_chunk(0, 0);

        // each reset alone and both together, at the minimum length
        reset_in_traffic(0, 1'b1, 1'b0);
        reset_in_traffic(1, 1'b1, 1'b0);
        reset_in_traffic(2, 1'b1, 1'b0);
        reset_in_traffic(1, 1'b0, 1'b1);
        reset_in_traffic(1, 1'b1, 1'b1);

        // random starts
        for (int i = 0; i < 2; i++) begin
            random_traffic();
            program_config(0, 1'b1);
            commit();
            kind = $urandom_range(2, 0);
            length = $urandom_range(12, 4);
            delay = $urandom_range(3000, 10);
            start_done = chunks_done;
            fork
                run_chunks(0, 1, 1'b1);
                begin
                    repeat (delay) @(cb);
                    $display("random reset %0d: %s for %0d cycles at cycle %0d", i,
                             reset_names[kind == 0 ? 1 : kind == 1 ? 2 : 3], length, cycle);
                    reset_pulse(kind != 1, kind != 0, length, 0.0);
                    if (kind != 1) begin
                        quiet_traffic();
                        recover(1'b1);
                    end
                end
            join
            if (kind == 1) begin
                quiet_traffic();
                if (chunks_done == start_done)
                    fail("chunk did not finish across axi_rst_n");
                recover(1'b0);
            end
        end

        // a reset in every cycle of a COMMIT write
        quiet_traffic();
        program_config(0, 1'b0);
        axi.write_reg(ADDR_CTRL, 32'h1);
        write_cycles = int'((axi.write_done_time - axi.write_start_time) / period_ns + 0.5);
        $display("COMMIT write takes %0d clk cycles", write_cycles);
        for (int k = 0; k <= write_cycles; k++)
            for (int core = 1; core >= 0; core--) begin
                logic [1:0] resp;
                bit ok;

                fork
                    axi.write(ADDR_CTRL, 32'h1, 4'hf, 0, 0, 0, resp, ok);
                join_none
                @(axi.write_started);
                #(k * period_ns);
                reset_pulse(core[0], !core[0], 4, 0.0);
                recover(core[0]);
            end
    endtask

    task automatic test_axi();
        logic [31:0] model [6];
        logic [31:0] value;
        logic [31:0] data;
        logic [1:0]  resp;
        logic [3:0]  strb;
        bit          ok;
        int          index;
        logic [11:0] unmapped [7] = '{12'h00c, 12'h01c, 12'h02c, 12'h030, 12'h100, 12'h800, 12'hffc};
        int          delays [4] = '{1, 2, 7, 30};

        // reset values
        axi.expect_reg(ADDR_ID, ID_VALUE);
        axi.expect_reg(ADDR_CTRL, 32'h0);
        axi.expect_reg(ADDR_STATUS, 32'h0);
        for (int i = 0; i < 6; i++)
            axi.expect_reg(CONFIG_ADDR[i], 32'h0);

        // addresses outside the map
        foreach (unmapped[i]) begin
            axi.read(unmapped[i], 0, data, resp, ok);
            if (resp != SLVERR)
                fail($sformatf("read of unmapped 0x%03h answered %0d, expected SLVERR", unmapped[i], resp));
            axi.write(unmapped[i], 32'hffff_ffff, 4'hf, 0, 0, 0, resp, ok);
            if (resp != SLVERR)
                fail($sformatf("write to unmapped 0x%03h answered %0d, expected SLVERR", unmapped[i], resp));
        end
        for (int i = 0; i < 6; i++)
            axi.expect_reg(CONFIG_ADDR[i], 32'h0);
        axi.expect_reg(ADDR_STATUS, 32'h0);

        // byte strobes
        for (int i = 0; i < 6; i++)
            model[i] = 32'h0;
        for (int n = 0; n < 30; n++) begin
            index = $urandom_range(5, 0);
            value = $urandom;
            strb = (n < 6) ? 4'hf : 4'($urandom);
            axi.write(CONFIG_ADDR[index], value, strb, 0, 0, 0, resp, ok);
            if (resp != OKAY)
                fail($sformatf("write to 0x%03h answered %0d", CONFIG_ADDR[index], resp));
            for (int b = 0; b < 4; b++)
                if (strb[b])
                    model[index][8 * b +: 8] = value[8 * b +: 8];
            model[index] &= CONFIG_MASK[index];
            axi.expect_reg(CONFIG_ADDR[index], model[index]);
        end

        // read-only registers
        axi.write(ADDR_ID, 32'hffff_ffff, 4'hf, 0, 0, 0, resp, ok);
        if (resp != OKAY)
            fail($sformatf("write to ID answered %0d, expected OKAY", resp));
        axi.write(ADDR_STATUS, 32'hffff_ffff, 4'hf, 0, 0, 0, resp, ok);
        if (resp != OKAY)
            fail($sformatf("write to STATUS answered %0d, expected OKAY", resp));
        axi.expect_reg(ADDR_ID, ID_VALUE);
        axi.expect_reg(ADDR_STATUS, 32'h0);

        // the commit flag
        axi.write(ADDR_CTRL, 32'h1, 4'h0, 0, 0, 0, resp, ok);
        axi.expect_reg(ADDR_STATUS, 32'h0);
        axi.write_reg(ADDR_CTRL, 32'hffff_fffe);
        axi.expect_reg(ADDR_STATUS, 32'h0);
        commit();
        axi.expect_reg(ADDR_STATUS, 32'h1);
        axi.expect_reg(ADDR_CTRL, 32'h0);
        axi.write_reg(ADDR_CTRL, 32'h0);
        axi.write_reg(ADDR_ID, 32'h0);
        axi.write(12'h030, 32'h0, 4'hf, 0, 0, 0, resp, ok);
        axi.expect_reg(ADDR_STATUS, 32'h1);
        for (int i = 0; i < 6; i++) begin
            commit();
            axi.expect_reg(ADDR_STATUS, 32'h1);
            axi.write(CONFIG_ADDR[i], 32'hffff_ffff, (i == 0) ? 4'h0 : 4'($urandom_range(15, 1)), 0, 0, 0, resp, ok);
            axi.expect_reg(ADDR_STATUS, 32'h0);
        end
        for (int i = 0; i < 6; i++) begin
            axi.read_reg(CONFIG_ADDR[i], model[i]);
        end

        // A read and a write of one register, the read from one axi_clk
        // cycle early to three late.  The write cannot take effect before
        // both of its handshakes, so a read taken up to that edge must see
        // the old value.  Between the handshakes and the response, either
        // value is allowed, because the ports do not show the edge at which
        // the register changes.
        for (int offset = -1; offset <= 3; offset++) begin
            logic [31:0] old_value;
            logic [31:0] new_value;
            logic [1:0]  read_resp;
            bit          read_ok;
            int          write_edge;

            old_value = model[1];
            new_value = ~old_value & CONFIG_MASK[1];
            fork
                begin
                    if (offset < 0)
                        axi.sync();
                    axi.write(ADDR_STEP_Y, new_value, 4'hf, 0, 0, 0, resp, ok);
                end
                begin
                    repeat (offset > 0 ? offset : 0) axi.sync();
                    axi.read(ADDR_STEP_Y, 0, data, read_resp, read_ok);
                end
            join
            axi.sync();
            model[1] = new_value;
            write_edge = (axi.aw_edge > axi.w_edge) ? axi.aw_edge : axi.w_edge;
            if (axi.ar_edge <= write_edge && data != old_value)
                fail($sformatf("read taken %0d axi_clk cycles after the write's handshakes returned 0x%08h, expected the old 0x%08h",
                               axi.ar_edge - write_edge, data, old_value));
            else if (axi.ar_edge > axi.b_edge && data != new_value)
                fail($sformatf("read after the write response returned 0x%08h, expected 0x%08h", data, new_value));
            else
                $display("read taken %0d axi_clk cycles after the write's handshakes returned the %s value",
                         axi.ar_edge - write_edge, data == old_value ? "old" : "new");
        end

        // address before data, data before address, together
        for (int order = 0; order < 3; order++)
            for (int lag = 1; lag <= 3; lag += 2) begin
                value = $urandom & CONFIG_MASK[2];
                axi.write(ADDR_STEP_Z, value, 4'hf, order, lag, 0, resp, ok);
                if (resp != OKAY)
                    fail($sformatf("write with order %0d lag %0d answered %0d", order, lag, resp));
                axi.expect_reg(ADDR_STEP_Z, value);
            end

        // bready and rready held low
        for (int i = 0; i < 4; i++) begin
            value = $urandom & CONFIG_MASK[4];
            axi.write(ADDR_RECIP_Y, value, 4'hf, 0, 0, delays[i], resp, ok);
            if (resp != OKAY)
                fail($sformatf("write with bready %0d cycles late answered %0d", delays[i], resp));
            axi.read(ADDR_RECIP_Y, delays[i], data, resp, ok);
            if (resp != OKAY || data != value)
                fail($sformatf("read with rready %0d cycles late gave 0x%08h, expected 0x%08h",
                               delays[i], data, value));
        end

        // write and read channels busy at once
        for (int n = 0; n < 8; n++) begin
            logic [1:0] read_resp;
            bit         read_ok;

            value = $urandom & CONFIG_MASK[3];
            fork
                axi.write(ADDR_RECIP_X, value, 4'hf, $urandom_range(2, 0), $urandom_range(2, 0),
                          $urandom_range(3, 0), resp, ok);
                axi.read(ADDR_ID, $urandom_range(3, 0), data, read_resp, read_ok);
            join
            if (resp != OKAY || read_resp != OKAY || data != ID_VALUE)
                fail($sformatf("overlapped write and read answered %0d and %0d, ID 0x%08h", resp, read_resp, data));
            axi.expect_reg(ADDR_RECIP_X, value);
        end
    endtask

    function automatic bit same_config(int slot_a, int slot_b);
        for (int i = 0; i < 6; i++)
            if (config_regs[slot_a][i] != config_regs[slot_b][i])
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic test_config();
        logic [31:0] half_value;
        logic [31:0] step_z_a;

        read_case("config");
        if (case_chunks < 3) begin
            fail("the config case needs three chunks");
            return;
        end
        quiet_traffic();
        read_chunk(0, 0);
        step_z_a = config_regs[0][2];

        // set A without a commit, with the chunk already offered
        fork
            load_chunk(0);
            send_rays(0);
            begin
                program_config(0, 1'b0);
                repeat (64) @(cb);
                if (chunks_started != 0)
                    fail("chunk started before the first commit");
                check_status(0);
                for (int i = 0; i < 6; i++)
                    axi.expect_reg(CONFIG_ADDR[i], config_regs[0][i]);
                commit();
                check_status(1);

                // set B while chunk 00 renders, with its results held back
                while (phase_now < 2)
                    @(cb);
                result_hold = 1'b1;
                read_chunk(1, 1);
                if (same_config(0, 1))
                    fail("config case: chunks 00 and 01 share one set");
                program_config(1, 1'b0);
                commit();
                check_status(1);
                if (chunks_done != 0)
                    fail("chunk 00 finished before set B was written");
                result_hold = 1'b0;
            end
        join
        wait_chunks(1);

        // chunk 01 with B, and half of a set written while it renders
        fork
            load_chunk(1);
            send_rays(1);
            begin
                while (phase_now < 2)
                    @(cb);
                result_hold = 1'b1;
                read_chunk(0, 2);
                if (!same_config(0, 1))
                    fail("config case: chunk 02 is not made with the set of chunk 01");
                half_value = (step_z_a != config_regs[1][2]) ? step_z_a : (config_regs[1][2] ^ 32'h400) & 32'hfff;
                axi.write_reg(ADDR_STEP_Z, half_value);
                check_status(0);
                if (chunks_done != 1)
                    fail("chunk 01 finished before the STEP_Z write");
                result_hold = 1'b0;
            end
        join
        wait_chunks(2);

        // chunk 02 keeps B
        fork
            load_chunk(0);
            send_rays(0);
        join
        wait_chunks(3);
        check_status(0);
        axi.expect_reg(ADDR_STEP_Z, half_value);
        if (chunks_done != 3)
            fail($sformatf("%0d of 3 chunks finished", chunks_done));
    endtask

    // run

    string test_name = "workload";
    int    seed = 1;
    int    figure_cycles = -1;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("case_dir=%s", case_dir));
        void'($urandom(seed));
        $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        // commit_reset makes its own power-up
        if (test_name != "commit_reset")
            power_on_reset();
        if (test_name == "workload")
            test_workload();
        else if (test_name == "random")
            test_random();
        else if (test_name == "skips") begin
            test_skips();
            test_latency();
        end else if (test_name == "latency")
            test_latency();
        else if (test_name == "review")
            test_review();
        else if (test_name == "resets")
            test_resets();
        else if (test_name == "axi")
            test_axi();
        else if (test_name == "config")
            test_config();
        else if (test_name == "commit_reset")
            test_commit_reset();
        else
            fail($sformatf("unknown test '%s'", test_name));

        repeat (20) @(cb);
        if (chunk_open)
            fail($sformatf("chunk left open with %0d of %0d results", results_out, rays_in));
        if (figure_cycles < 0)
            figure_cycles = cycle;
        $display("FIGURE cycles %0d", figure_cycles);
        if (errors + axi.errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures", errors + axi.errors);
        $finish;
    end

endmodule
