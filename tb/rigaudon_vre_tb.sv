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
    localparam logic [11:0] ADDR_SAMPLES = 12'h030;
    localparam logic [11:0] ADDR_SKIPS   = 12'h034;
    localparam logic [31:0] CTRL_COMMIT  = 32'h1;
    localparam logic [31:0] CTRL_CLEAR   = 32'h2;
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
    localparam int          FIRST_COUNT  = 18;

    // configuration registers in config.hex order
    localparam logic [11:0] CONFIG_ADDR [6] = '{ADDR_STEP_X, ADDR_STEP_Y, ADDR_STEP_Z,
                                                ADDR_RECIP_X, ADDR_RECIP_Y, ADDR_RECIP_Z};
    localparam logic [31:0] CONFIG_MASK [6] = '{32'h0000_0fff, 32'h0000_0fff, 32'h0000_0fff,
                                                32'h000f_ffff, 32'h000f_ffff, 32'h000f_ffff};

    // work counters, 0 SAMPLES and 1 SKIPS
    localparam logic [11:0] COUNTER_ADDR [2] = '{ADDR_SAMPLES, ADDR_SKIPS};
    localparam string       COUNTER_NAME [2] = '{"SAMPLES", "SKIPS"};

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
        input rst_n, axi_rst_n, axi_clock_enable;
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
    longint       ray_counts [2][MAX_RAYS][4];
    longint       chunk_counts [2][4];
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

    function automatic bit exact_ray(int slot, int index);
        return ray_counts[slot][index][0] == ray_counts[slot][index][1]
            && ray_counts[slot][index][2] == ray_counts[slot][index][3];
    endfunction

    // slots that count on an exact ray
    function automatic int ray_work(int slot, int index);
        return int'(ray_counts[slot][index][0] + ray_counts[slot][index][2]);
    endfunction

    function automatic void read_chunk(int slot, int chunk);
        logic [127:0] volume_file [BEATS];
        logic [63:0]  rays_file [MAX_RAYS];
        logic [63:0]  results_file [MAX_RAYS];
        logic [31:0]  info_file [8];
        logic [31:0]  config_file [6];
        logic [31:0]  slots_file [MAX_RAYS];
        logic [31:0]  counts_file [4 * MAX_RAYS];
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
            || !require_lines({folder, "/slots.hex"}, count, 8)
            || !require_lines({folder, "/counts.hex"}, 4 * count, 8))
            return;
        $readmemh({folder, "/config.hex"}, config_file);
        $readmemh({folder, "/volume.hex"}, volume_file);
        $readmemh({folder, "/rays.hex"}, rays_file, 0, count - 1);
        $readmemh({folder, "/results.hex"}, results_file, 0, count - 1);
        $readmemh({folder, "/slots.hex"}, slots_file, 0, count - 1);
        $readmemh({folder, "/counts.hex"}, counts_file, 0, 4 * count - 1);

        for (int i = 0; i < 8; i++)
            info[slot][i] = info_file[i];
        for (int i = 0; i < 6; i++)
            config_regs[slot][i] = config_file[i];
        for (int i = 0; i < BEATS; i++)
            volume[slot][i] = volume_file[i];
        for (int i = 0; i < 16384; i++)
            tag_index[slot][i] = -1;
        for (int j = 0; j < 4; j++)
            chunk_counts[slot][j] = 0;
        for (int i = 0; i < count; i++) begin
            rays[slot][i] = rays_file[i];
            expected[slot][i] = results_file[i];
            ray_slots[slot][i] = slots_file[i];
            for (int j = 0; j < 4; j++) begin
                ray_counts[slot][i][j] = counts_file[4 * i + j];
                chunk_counts[slot][j] += counts_file[4 * i + j];
            end
            if (counts_file[4 * i] > counts_file[4 * i + 1] || counts_file[4 * i + 2] > counts_file[4 * i + 3])
                fail($sformatf("%s: counts.hex gives ray %0d a least count above the greatest", folder, i));

            // An exact ray issues one slot for each sample or skip, or one
            // killed slot, which slots.hex must agree with.
            if (exact_ray(slot, i) && ray_slots[slot][i] != ((ray_work(slot, i) == 0) ? 1 : ray_work(slot, i)))
                fail($sformatf("%s: ray %0d has %0d slots in slots.hex and %0d samples and skips in counts.hex",
                               folder, i, ray_slots[slot][i], ray_work(slot, i)));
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
    logic [63:0] result_seen [16384];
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

    // edges seen at the ports, for the counter timing
    int          axi_parity = 0;
    int          setups_taken = 0;
    int          core_resets = 0;
    int          bvalid_rise = 0;
    bit          prev_bvalid = 1'b0;
    int          rvalid_rise = 0;
    bit          prev_rvalid = 1'b0;
    int          finished_slot = 0;
    event        chunk_finished;

    // counter values at the end of the last chunk, or 0 after a core reset
    logic [31:0] count_base [2] = '{0, 0};

    // sums of counts.hex over every finished chunk, in the file's column order
    longint      finished_work [4] = '{0, 0, 0, 0};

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
        if (mon.axi_clock_enable)
            axi_parity = cycle % 2;
        if (mon.s_axi_bvalid && !prev_bvalid)
            bvalid_rise = cycle;
        prev_bvalid = mon.s_axi_bvalid;
        if (mon.s_axi_rvalid && !prev_rvalid)
            rvalid_rise = cycle;
        prev_rvalid = mon.s_axi_rvalid;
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
            count_base = '{0, 0};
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
                setups_taken++;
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
                result_seen[tag] = mon.result_data;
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
                    for (int j = 0; j < 4; j++)
                        finished_work[j] += chunk_counts[render_slot][j];
                    finished_slot = render_slot;
                    ->chunk_finished;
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

    // work counters

    always @(negedge rst_n)
        core_resets++;

    // Index of the latest clk edge, the value that cycle takes at it.  The
    // monitor and the drivers wake at one edge in no fixed order, so timed
    // steps go by the clock instead of by cycle.
    function automatic int clock_edge();
        return int'($realtime / period_ns + 0.5);
    endfunction

    task automatic read_counts(output logic [31:0] value [2], output bit ok);
        logic [1:0] resp;

        ok = 1'b0;
        for (int j = 0; j < 2; j++) begin
            axi.read(COUNTER_ADDR[j], 0, value[j], resp, ok);
            if (!ok)
                return;
            if (resp != OKAY)
                fail($sformatf("%s read answered %0d, expected OKAY", COUNTER_NAME[j], resp));
        end
    endtask

    // Both counters, read again after axi_rst_n cuts a read.  ok is 0 if a
    // core reset came first.
    task automatic settle_counts(output logic [31:0] value [2], output bit ok);
        int resets_before;

        resets_before = core_resets;
        ok = 1'b0;
        while (!ok && core_resets == resets_before)
            read_counts(value, ok);
        ok = ok && core_resets == resets_before;
    endtask

    // Compares a counter's rise with the model's range for the work, exactly
    // where the range is one value.
    function automatic void check_rise(string what, int which, logic [31:0] rise, longint least, longint most);
        if (least == most && rise != least)
            fail($sformatf("%s: %s rose by %0d, expected %0d", what, COUNTER_NAME[which], rise, least));
        else if (rise < least || rise > most)
            fail($sformatf("%s: %s rose by %0d, expected %0d to %0d", what, COUNTER_NAME[which], rise, least, most));
    endfunction

    // Each finished chunk's counts are read after its last result and
    // compared with the sums of counts.hex.  A test that clears the counters
    // turns this off and checks them itself.  Reads cut by axi_rst_n are
    // repeated, and a core reset before both reads leaves nothing to check.
    bit          watch_counts = 1'b1;
    int          counts_checked = 0;
    int          counts_exact = 0;
    int          counts_ranged = 0;
    int          counts_lost = 0;

    initial forever begin
        int          slot;
        int          chunk;
        int          setups_before;
        longint      totals [4];
        logic [31:0] value [2];
        bit          ok;

        @(chunk_finished);
        slot = finished_slot;
        chunk = slot_chunk[slot];
        setups_before = setups_taken;
        for (int j = 0; j < 4; j++)
            totals[j] = chunk_counts[slot][j];
        if (watch_counts) begin
            settle_counts(value, ok);
            if (!ok) begin
                counts_lost++;
                $display("counters of chunk %0d not read: rst_n came first", chunk);
            end else begin
                if (setups_taken != setups_before)
                    fail($sformatf("counters of chunk %0d read after a ray of the next chunk", chunk));
                for (int j = 0; j < 2; j++)
                    check_rise($sformatf("chunk %0d", chunk), j, value[j] - count_base[j], totals[2 * j],
                               totals[2 * j + 1]);
                if (totals[0] == totals[1] && totals[2] == totals[3])
                    counts_exact++;
                else
                    counts_ranged++;
                $display("chunk %0d counters: SAMPLES +%0d, SKIPS +%0d (model %0d..%0d, %0d..%0d)", chunk,
                         value[0] - count_base[0], value[1] - count_base[1], totals[0], totals[1], totals[2], totals[3]);
                count_base = value;
            end
        end
        counts_checked++;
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
        while ((chunks_done < target || counts_checked < chunks_done) && traffic_epoch == my_epoch)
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
        logic [11:0] unmapped [7] = '{12'h00c, 12'h01c, 12'h02c, 12'h038, 12'h100, 12'h800, 12'hffc};
        int          delays [4] = '{1, 2, 7, 30};

        // reset values
        axi.expect_reg(ADDR_ID, ID_VALUE);
        axi.expect_reg(ADDR_CTRL, 32'h0);
        axi.expect_reg(ADDR_STATUS, 32'h0);
        for (int i = 0; i < 6; i++)
            axi.expect_reg(CONFIG_ADDR[i], 32'h0);
        axi.expect_reg(ADDR_SAMPLES, 32'h0);
        axi.expect_reg(ADDR_SKIPS, 32'h0);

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

    // configuration copy and AXI4-Lite reset into the core

    localparam logic [31:0] STEP_HALF     = 32'h0000_0400;
    localparam logic [31:0] RECIP_HALF    = 32'd512;
    localparam logic [31:0] STEP_QUARTER  = 32'h0000_0200;
    localparam logic [31:0] RECIP_QUARTER = 32'd1024;
    localparam logic [13:0] GRADIENT_TAG  = 14'h0c0f;
    localparam int          STALL_LIMIT   = 64;

    // Voxels hold 8 z, and the one ray starts at (16, 16, 1) with running
    // max 0 and goes along +z.  Its max rises at every sample, so no node
    // can be skipped and it takes one slot a sample.
    function automatic void gradient_chunk(int slot, logic [31:0] step_z, logic [31:0] recip_z);
        int start;
        int samples;
        int last;
        int stop;
        logic [7:0] top;

        start = 1 << 11;
        samples = (31 * 2048 - start + int'(step_z) - 1) / int'(step_z);
        last = start + (samples - 1) * int'(step_z);
        stop = start + samples * int'(step_z);
        top = 8'(8 * (last >> 11) + ((last >> 3) % 256) / 32);

        for (int n = 0; n < BEATS; n++)
            volume[slot][n] = {16{8'(8 * (n >> 6))}};
        for (int i = 0; i < 16384; i++)
            tag_index[slot][i] = -1;
        rays[slot][0] = {14'(start >> 3), 14'(16 * 256), 14'(16 * 256), 8'd0, GRADIENT_TAG};
        expected[slot][0] = {14'(stop >> 3), 14'(16 * 256), 14'(16 * 256), top, GRADIENT_TAG};
        tag_index[slot][GRADIENT_TAG] = 0;
        ray_slots[slot][0] = samples;
        for (int j = 0; j < 4; j++) begin
            ray_counts[slot][0][j] = j < 2 ? samples : 0;
            chunk_counts[slot][j] = ray_counts[slot][0][j];
        end
        for (int i = 0; i < 8; i++)
            info[slot][i] = 0;
        info[slot][0] = 1;
        info[slot][1] = samples;
        info[slot][2] = samples;
        info[slot][3] = samples;
        for (int i = 0; i < 6; i++)
            config_regs[slot][i] = 0;
        config_regs[slot][2] = step_z;
        config_regs[slot][5] = recip_z;
        slot_chunk[slot] = 0;
        case_name = "gradient";
    endfunction

    task automatic write_z_direction(input logic [31:0] step_z, input logic [31:0] recip_z);
        axi.write_reg(ADDR_STEP_X, 32'h0);
        axi.write_reg(ADDR_STEP_Y, 32'h0);
        axi.write_reg(ADDR_STEP_Z, step_z);
        axi.write_reg(ADDR_RECIP_Z, recip_z);
    endtask

    // first axi_clk edge of the last write_watching write
    int write_launch = -1;

    // A register write, its write edge (where bvalid rises) and the first
    // cycle after that edge in which load_ready is not at level, or -1 if it
    // stays there for limit cycles.
    task automatic write_watching(input logic [11:0] addr, input logic [31:0] data, input bit level,
                                  input int limit, output int write_edge, output int change);
        write_edge = -1;
        change = -1;
        fork
            axi.write_reg(addr, data);
            begin
                @(axi.write_started);
                write_launch = clock_edge();
            end
            begin
                @(posedge s_axi_bvalid);
                write_edge = clock_edge();
                while (change < 0 && clock_edge() < write_edge + limit) begin
                    @(cb);
                    if (clock_edge() > write_edge && cb.load_ready != level)
                        change = clock_edge();
                end
            end
        join
    endtask

    // Offers the chunk's beats from the next cycle on, gives up if beat 0 is
    // not taken within start_limit cycles, and returns the edge of beat 0.
    // Once the chunk has started, a stall of STALL_LIMIT cycles fails.  With
    // rearm set, COMMIT is then written again so that the render can still
    // be checked.
    task automatic load_counted(input int slot, input bit rearm, input int start_limit, output int first_edge,
                                output bit complete);
        int beat;
        int stall;
        int offered;

        beat = 0;
        stall = 0;
        first_edge = -1;
        offered = clock_edge();
        next_load_valid = 1'b1;
        next_load_data = volume[slot][0];
        while (beat < BEATS) begin
            // The clocking event of the edge just past can still be pending.
            @(cb);
            if (clock_edge() == offered)
                continue;
            if (cb.load_ready) begin
                if (beat == 0)
                    first_edge = clock_edge();
                beat++;
                stall = 0;
                if (beat < BEATS)
                    next_load_data = volume[slot][beat];
            end else if (beat == 0) begin
                if (clock_edge() - offered >= start_limit)
                    break;
            end else begin
                stall++;
                if (stall == STALL_LIMIT) begin
                    fail($sformatf("load_ready low for %0d cycles after %0d of 2,048 beats", STALL_LIMIT, beat));
                    if (rearm) begin
                        $display("COMMIT written again to finish the chunk");
                        fork
                            commit();
                        join_none
                    end
                end else if (stall == 4 * STALL_LIMIT) begin
                    fail("chunk abandoned in the load phase");
                    break;
                end
            end
        end
        next_load_valid = 1'b0;
        complete = beat == BEATS;
    endtask

    // the ray of a complete load, and the wait for its result
    task automatic render_gradient(input string what, input bit complete, input int done_target);
        logic [63:0] result;
        int          tag;

        if (!complete) begin
            fail($sformatf("%s: chunk not loaded, so not rendered", what));
            return;
        end
        send_rays(0);
        wait_chunks(done_target);
        tag = GRADIENT_TAG;
        result = result_seen[tag];
        $display("%s: ray left at z = %0.3f with max %0d, result valid %0d cycles after its setup beat",
                 what, real'(result[63:50]) / 256.0, result[21:14], result_cycle[tag] - setup_cycle[tag]);
        check_latency(0, 0, 0, 0);
    endtask

    function automatic void verdict(string what, int failures_before);
        if (errors + axi.errors == failures_before)
            $display("%s: PASS", what);
        else
            $display("%s: FAIL (%0d failures)", what, errors + axi.errors - failures_before);
    endfunction

    // With no copy held and load_ready up after a commit of step 0.5, a
    // STEP_Z write of 0.25 has its write edge W, and beat 0 is taken at edge
    // W + offset.  The chunk must be rendered with the committed step.
    task automatic step_write_near_beat(input int offset);
        int    failures_before;
        int    done_before;
        int    commit_edge;
        int    rise;
        int    latency;
        int    planned;
        int    write_edge;
        int    first_edge;
        bit    complete;
        string what;

        what = $sformatf("copy_commit, beat 0 at edge W %s %0d of the STEP_Z write", offset < 0 ? "-" : "+",
                         offset < 0 ? -offset : offset);
        failures_before = errors + axi.errors;
        done_before = chunks_done;
        gradient_chunk(0, STEP_HALF, RECIP_HALF);
        write_z_direction(STEP_HALF, RECIP_HALF);
        write_watching(ADDR_CTRL, CTRL_COMMIT, 1'b0, 16, commit_edge, rise);
        latency = commit_edge - write_launch;
        $display("COMMIT write edge %0d, %0d edges after its first axi_clk edge, load_ready high from cycle %0d",
                 commit_edge, latency, rise);
        if (rise != commit_edge + 2)
            fail($sformatf("load_ready rose in cycle %0d, expected %0d after the COMMIT write edge %0d",
                           rise, commit_edge + 2, commit_edge));
        repeat (8) @(cb);

        // load_valid is raised in cycle W + offset
        write_edge = -1;
        planned = -1;
        fork
            axi.write_reg(ADDR_STEP_Z, STEP_QUARTER);
            begin
                @(axi.write_started);
                planned = clock_edge() + latency;
                while (clock_edge() < planned + offset - 1)
                    @(cb);
                load_counted(0, 1'b1, 4, first_edge, complete);
            end
            begin
                @(posedge s_axi_bvalid);
                write_edge = clock_edge();
            end
        join
        $display("STEP_Z write edge W = %0d, beat 0 taken at edge %0d", write_edge, first_edge);
        if (write_edge != planned || first_edge != write_edge + offset)
            fail($sformatf("STEP_Z write edge %0d and beat 0 at edge %0d, placed for %0d and %0d",
                           write_edge, first_edge, planned, planned + offset));
        render_gradient(what, complete, done_before + 1);
        check_status(-1);
        axi.expect_reg(ADDR_STEP_Z, STEP_QUARTER);
        verdict(what, failures_before);
    endtask

    task automatic test_copy_commit();
        int    failures_before;
        int    done_before;
        int    commit_edge;
        int    rise;
        int    write_edge;
        int    fall;
        int    change;
        int    first_edge;
        int    started;
        bit    complete;
        string what;

        quiet_traffic();

        // beat 0 in the cycle after the write edge, from power-up, then at
        // the write edge and one edge ahead of it
        step_write_near_beat(1);
        for (int offset = 0; offset >= -1; offset--) begin
            @(cb);
            reset_pulse(1'b1, 1'b0, 4, 0.0);
            step_write_near_beat(offset);
        end

        // step write well ahead of beat 0
        what = "copy_commit, step write ahead of beat 0 with no copy";
        failures_before = errors + axi.errors;
        @(cb);
        reset_pulse(1'b1, 1'b0, 4, 0.0);
        done_before = chunks_done;
        gradient_chunk(0, STEP_QUARTER, RECIP_QUARTER);
        write_z_direction(STEP_HALF, RECIP_HALF);
        write_watching(ADDR_CTRL, CTRL_COMMIT, 1'b0, 16, commit_edge, rise);
        if (rise != commit_edge + 2)
            fail($sformatf("load_ready rose in cycle %0d, expected %0d after the COMMIT write edge %0d",
                           rise, commit_edge + 2, commit_edge));
        repeat (8) @(cb);
        write_watching(ADDR_STEP_Z, STEP_QUARTER, 1'b1, 16, write_edge, fall);
        $display("STEP_Z write edge %0d, load_ready low from cycle %0d", write_edge, fall);
        if (fall != write_edge + 2)
            fail($sformatf("load_ready fell in cycle %0d, expected %0d after the STEP_Z write edge %0d",
                           fall, write_edge + 2, write_edge));
        started = chunks_started;
        fork
            load_counted(0, 1'b0, 1000, first_edge, complete);
            begin
                repeat (STALL_LIMIT) @(cb);
                if (chunks_started != started)
                    fail("beat 0 taken with no copy and the commit flag clear");
                check_status(0);
                write_watching(ADDR_RECIP_Z, RECIP_QUARTER, 1'b0, 16, write_edge, change);
                if (change >= 0)
                    fail($sformatf("load_ready rose in cycle %0d after a RECIP_Z write, with no commit", change));
                write_watching(ADDR_CTRL, CTRL_COMMIT, 1'b0, 16, commit_edge, rise);
                $display("COMMIT write edge %0d, load_ready high from cycle %0d", commit_edge, rise);
                if (rise != commit_edge + 2)
                    fail($sformatf("load_ready rose in cycle %0d, expected %0d after the COMMIT write edge %0d",
                                   rise, commit_edge + 2, commit_edge));
            end
        join
        $display("beat 0 offered since the STEP_Z write, taken at edge %0d", first_edge);
        if (first_edge != commit_edge + 2)
            fail($sformatf("beat 0 taken at edge %0d, expected %0d", first_edge, commit_edge + 2));
        render_gradient(what, complete, done_before + 1);
        check_status(-1);
        verdict(what, failures_before);
    endtask

    // cycle c of the last axi_reset_at, set as soon as it is chosen
    int assert_cycle = -1;

    // An AXI4-Lite reset alone, asserted offset ns into cycle c, where edge c
    // is or is not an axi_clk edge
    task automatic axi_reset_at(input bit axi_edge, input real offset);
        assert_cycle = -1;
        repeat (8) @(cb);
        while (((clock_edge() + 1) % 2 == axi_parity) != axi_edge)
            @(cb);
        assert_cycle = clock_edge() + 1;
        #(offset - 0.1);
        reset_pulse(1'b0, 1'b1, 4, 0.0);
    endtask

    task automatic test_axi_reset_core();
        string points [3] = '{"early", "midway", "late"};
        real   offsets [3];
        int    failures_before;
        int    done_before;
        int    commit_edge;
        int    rise;
        int    low_from;
        int    first_edge;
        int    beat_at;
        bit    axi_edge;
        bit    complete;
        int    point;
        string what;

        offsets[0] = 0.1;
        offsets[1] = period_ns / 2.0;
        offsets[2] = period_ns - 0.1;
        quiet_traffic();
        gradient_chunk(0, STEP_HALF, RECIP_HALF);
        write_z_direction(STEP_HALF, RECIP_HALF);
        write_watching(ADDR_CTRL, CTRL_COMMIT, 1'b0, 16, commit_edge, rise);
        if (rise != commit_edge + 2)
            fail($sformatf("load_ready rose in cycle %0d, expected %0d after the COMMIT write edge %0d",
                           rise, commit_edge + 2, commit_edge));

        // load_ready from the assertion to the next commit, with no beat
        for (int variant = 0; variant < 6; variant++) begin
            axi_edge = variant >= 3;
            point = variant % 3;
            what = $sformatf("axi_reset_core, axi_rst_n %0.3f ns into cycle c (%s), edge c %0s an axi_clk edge",
                             offsets[point], points[point], axi_edge ? "is" : "is not");
            failures_before = errors + axi.errors;
            assert_cycle = -1;
            commit_edge = -1;
            low_from = -1;
            rise = -1;
            fork
                begin
                    axi_reset_at(axi_edge, offsets[point]);
                    repeat (16) @(cb);
                    check_status(0);
                    write_z_direction(STEP_HALF, RECIP_HALF);
                    fork
                        commit();
                        begin
                            @(posedge s_axi_bvalid);
                            commit_edge = clock_edge();
                        end
                    join
                end
                begin
                    while (assert_cycle < 0)
                        @(cb);
                    while (rise < 0 && clock_edge() < assert_cycle + 400) begin
                        @(cb);
                        if (clock_edge() < assert_cycle)
                            continue;
                        if (low_from < 0 && !cb.load_ready)
                            low_from = clock_edge();
                        else if (low_from >= 0 && cb.load_ready)
                            rise = clock_edge();
                    end
                end
            join
            $display("%s: load_ready low from cycle c + %0d, COMMIT write edge c + %0d, high again from c + %0d",
                     what, low_from - assert_cycle, commit_edge - assert_cycle, rise - assert_cycle);
            if (low_from != assert_cycle + 3)
                fail($sformatf("load_ready low from cycle c + %0d after axi_rst_n in cycle c = %0d, expected c + 3",
                               low_from - assert_cycle, assert_cycle));
            if (rise != commit_edge + 2)
                fail($sformatf("load_ready high again from cycle %0d, expected %0d after the COMMIT write edge %0d",
                               rise, commit_edge + 2, commit_edge));
            verdict(what, failures_before);
        end

        what = "axi_reset_core, chunk after the resets";
        failures_before = errors + axi.errors;
        done_before = chunks_done;
        load_counted(0, 1'b0, 4, first_edge, complete);
        render_gradient(what, complete, done_before + 1);
        verdict(what, failures_before);

        // Beat 0 taken in cycle c + 1 or c + 2, while load_ready is still
        // high.  The copy must hold the committed set, not the registers'
        // reset values.
        for (int variant = 0; variant < 4; variant++) begin
            axi_edge = variant >= 2;
            beat_at = 1 + variant % 2;
            what = $sformatf("axi_reset_core, axi_rst_n midway in cycle c, edge c %0s an axi_clk edge, beat 0 at edge c + %0d",
                             axi_edge ? "is" : "is not", beat_at);
            failures_before = errors + axi.errors;
            @(cb);
            reset_pulse(1'b1, 1'b0, 4, 0.0);
            done_before = chunks_done;
            write_z_direction(STEP_HALF, RECIP_HALF);
            write_watching(ADDR_CTRL, CTRL_COMMIT, 1'b0, 16, commit_edge, rise);
            assert_cycle = -1;
            fork
                axi_reset_at(axi_edge, offsets[1]);
                begin
                    while (assert_cycle < 0)
                        @(cb);
                    while (clock_edge() < assert_cycle + beat_at - 1)
                        @(cb);
                    load_counted(0, 1'b0, 4, first_edge, complete);
                end
            join
            if (first_edge < 0)
                fail($sformatf("beat 0 offered for edge c + %0d after axi_rst_n in cycle c = %0d, not taken",
                               beat_at, assert_cycle));
            else if (first_edge != assert_cycle + beat_at)
                fail($sformatf("beat 0 taken at edge c + %0d after axi_rst_n in cycle c = %0d, offered for c + %0d",
                               first_edge - assert_cycle, assert_cycle, beat_at));
            render_gradient(what, complete, done_before + 1);
            check_status(0);
            axi.expect_reg(ADDR_STEP_Z, 32'h0);
            verdict(what, failures_before);
        end
    endtask

    // counter tests

    task automatic expect_counts(input string what, input logic [31:0] samples, input logic [31:0] skips);
        logic [31:0] value [2];
        bit          ok;

        read_counts(value, ok);
        if (ok && (value[0] != samples || value[1] != skips))
            fail($sformatf("%s: SAMPLES %0d and SKIPS %0d, expected %0d and %0d",
                           what, value[0], value[1], samples, skips));
    endtask

    task automatic sync_counts();
        logic [31:0] value [2];
        bit          ok;

        settle_counts(value, ok);
        if (ok)
            count_base = value;
    endtask

    // clk edges from the first axi_clk edge of a CTRL write to the first clk
    // edge at which bvalid is seen high, with the slave idle
    int clear_latency = -1;
    int clear_start = 0;
    bit clear_done = 1'b0;

    task automatic clear_write(input logic [31:0] data, input logic [3:0] strb);
        logic [1:0] resp;
        bit         ok;

        clear_done = 1'b0;
        axi.write(ADDR_CTRL, data, strb, 0, 0, 0, resp, ok);
        clear_start = int'(axi.write_start_time / period_ns + 0.5);
        if (ok && resp != OKAY)
            fail($sformatf("CTRL write of 0x%08h answered %0d, expected OKAY", data, resp));
        clear_done = 1'b1;
    endtask

    // clk edges from the first axi_clk edge of a read to the first clk edge
    // at which rvalid is seen high, with the slave idle
    int read_latency = -1;

    // reads placed against a CTRL write, in clk edges from its write edge
    localparam int WRITE_EDGE = 0;
    localparam int CLEAR_EDGE = 2;

    // Slots that a clear in the render may lose: two an edge, at the write
    // edge and at the two edges after it.
    localparam int CLEAR_LOSS = 6;

    // first axi_clk edge at least two clk edges ahead
    function automatic int next_launch();
        int launch;

        launch = clock_edge() + 2;
        if (launch % 2 != axi_parity)
            launch++;
        return launch;
    endfunction

    // a read whose first axi_clk edge is launch
    task automatic read_from(input int launch, input logic [11:0] addr, output logic [31:0] value, output bit ok);
        logic [1:0] resp;

        while (clock_edge() < launch - 1)
            @(cb);
        axi.read(addr, 0, value, resp, ok);
        if (ok && resp != OKAY)
            fail($sformatf("read of 0x%03h answered %0d, expected OKAY", addr, resp));
    endtask

    // A CTRL write and a read of one counter, started so that the read's
    // rvalid rises read_at clk edges after the write edge.  placed is 0, and
    // the run fails, where either misses its edge.
    task automatic clear_with_read(input logic [31:0] data, input logic [3:0] strb, input int which,
                                   input int read_at, output logic [31:0] value, output bit placed);
        int write_launch;
        int write_edge;
        int read_launch;
        bit ok;

        write_launch = next_launch();
        if (read_latency > clear_latency + read_at)
            write_launch += read_latency - clear_latency - read_at;
        write_edge = write_launch + clear_latency - 1;
        read_launch = write_edge + read_at + 1 - read_latency;
        fork
            begin
                while (clock_edge() < write_launch - 1)
                    @(cb);
                clear_write(data, strb);
            end
            read_from(read_launch, COUNTER_ADDR[which], value, ok);
        join
        placed = ok && clear_start == write_launch && bvalid_rise == write_edge + 1
              && rvalid_rise == write_edge + read_at + 1;
        if (!placed)
            fail($sformatf("CTRL write and %s read started at edges %0d and %0d, bvalid and rvalid seen at %0d and %0d, placed for %0d, %0d, %0d and %0d",
                           COUNTER_NAME[which], clear_start, read_launch, bvalid_rise, rvalid_rise, write_launch,
                           read_launch, write_edge + 1, write_edge + read_at + 1));
    endtask

    // A read whose rvalid rises at the write edge returns the count from
    // before the clear, and one whose rvalid rises at the clear edge returns
    // 0, whatever the lanes count at the time.
    function automatic void check_edge_read(string what, int which, int read_at, logic [31:0] value,
                                            logic [31:0] old_count);
        if (read_at == CLEAR_EDGE && value != 0)
            fail($sformatf("%s: %s read with rvalid at the clear edge returned %0d, expected 0",
                           what, COUNTER_NAME[which], value));
        else if (read_at == WRITE_EDGE && value != old_count)
            fail($sformatf("%s: %s read with rvalid at the write edge returned %0d, expected %0d from before the clear",
                           what, COUNTER_NAME[which], value, old_count));
        else
            $display("%s: %s read %0d with rvalid at the %s edge", what, COUNTER_NAME[which], value,
                     read_at == WRITE_EDGE ? "write" : "clear");
    endfunction

    // Reads during the chunk in progress: neither counter may fall, nor rise
    // above the chunk's greatest total from the given start.
    task automatic watch_render(input int slot, input int done_target, input logic [31:0] start [2],
                                inout logic [31:0] last [2], output int reads);
        logic [31:0] value [2];
        bit          ok;

        reads = 0;
        while (chunks_done < done_target) begin
            read_counts(value, ok);
            if (!ok)
                continue;
            for (int j = 0; j < 2; j++) begin
                if (value[j] < last[j])
                    fail($sformatf("%s fell from %0d to %0d during chunk %0d", COUNTER_NAME[j], last[j], value[j],
                                   slot_chunk[slot]));
                else if (value[j] - start[j] > chunk_counts[slot][2 * j + 1])
                    fail($sformatf("%s rose by %0d during chunk %0d, above its total of %0d", COUNTER_NAME[j],
                                   value[j] - start[j], slot_chunk[slot], chunk_counts[slot][2 * j + 1]));
                last[j] = value[j];
            end
            if (chunks_done < done_target && phase_now >= 2)
                reads++;
            repeat ($urandom_range(30, 0)) @(cb);
        end
    endtask

    // One chunk of counters/<chunk> with reads while it renders
    task automatic render_with_reads(input int chunk, input bit shuffle);
        logic [31:0] start [2];
        logic [31:0] last [2];
        int          slot;
        int          reads;

        slot = chunk % 2;
        read_chunk(slot, chunk);
        program_config(slot, shuffle);
        commit();
        start = count_base;
        last = count_base;
        fork
            run_chunks(chunk, 1, shuffle);
            watch_render(slot, chunks_done + 1, start, last, reads);
        join
        $display("chunk %0d: %0d counter reads while it rendered", chunk, reads);
        if (reads < 4)
            fail($sformatf("only %0d counter reads while chunk %0d rendered", reads, chunk));
    endtask

    // STATUS, both counters twice and STATUS again, from done_start finished
    // chunks until done_target.  Where both STATUS reads give load or tail
    // and no ray was taken from before the first, the counters must hold
    // still and hold the sums of counts.hex over the chunks finished since
    // start was read, base being finished_work at that time.  The ray
    // condition stands in for the phase staying at 0 or 1, which two reads
    // alone cannot show.
    task automatic watch_phase(input int done_start, input int done_target, input logic [31:0] start [2],
                               input longint base [4], output int windows, output int after_drain);
        logic [31:0] opening;
        logic [31:0] closing;
        logic [31:0] value [2];
        logic [31:0] again [2];
        longint      work [4];
        int          setups_before;
        int          done;
        int          last_phase;
        bit          ok;

        windows = 0;
        after_drain = 0;
        last_phase = -1;
        while (chunks_done < done_target) begin
            setups_before = setups_taken;
            axi.read_reg(ADDR_STATUS, opening);
            done = chunks_done - done_start;
            for (int j = 0; j < 4; j++)
                work[j] = finished_work[j] - base[j];
            if (opening[3:2] <= 2'd1) begin
                read_counts(value, ok);
                read_counts(again, ok);
                axi.read_reg(ADDR_STATUS, closing);
                if (closing[3:2] <= 2'd1 && setups_taken == setups_before) begin
                    for (int j = 0; j < 2; j++) begin
                        if (again[j] != value[j])
                            fail($sformatf("%s read %0d and then %0d between STATUS.PHASE reads of %0d and %0d",
                                           COUNTER_NAME[j], value[j], again[j], opening[3:2], closing[3:2]));
                        check_rise($sformatf("STATUS.PHASE %0d and %0d with %0d chunks finished", opening[3:2],
                                             closing[3:2], done), j, value[j] - start[j], work[2 * j], work[2 * j + 1]);
                    end
                    windows++;
                    if (last_phase == 3)
                        after_drain++;
                end
            end
            last_phase = opening[3:2];

            // A gap between polls lets the end-of-chunk reads in.
            repeat ($urandom_range(4, 1)) @(cb);
        end
    endtask

    // A CLEAR_COUNTS write while the chunk renders, once rays_wanted rays are
    // in, or in the drain when rays_wanted is negative.  The reads just
    // before the write count slots that the clear then removes, so with the
    // final count they cannot exceed the chunk's total.  Counter which is
    // also read with its rvalid at read_at.  At the clear edge the read
    // returns 0.  At the write edge it gives V1, and with V2 the count after
    // the render and T the chunk's total, T - CLEAR_LOSS <= V1 + V2 <= T.
    task automatic clear_in_render(input int chunk, input int rays_wanted, input int which, input int read_at);
        logic [31:0] start [2];
        logic [31:0] prior [2];
        logic [31:0] after [2];
        logic [31:0] last [2];
        logic [31:0] final_count [2];
        logic [31:0] edge_read;
        longint      least;
        longint      most;
        longint      kept;
        int          slot;
        int          reads;
        int          done_before;
        bit          ok;
        bit          late;
        bit          placed;
        string       where;

        slot = chunk % 2;
        read_chunk(slot, chunk);
        program_config(slot, 1'b0);
        commit();
        watch_counts = 1'b0;
        settle_counts(start, ok);
        done_before = chunks_done;
        late = 1'b0;
        fork
            run_chunks(chunk, 1, 1'b0);
            begin
                while (!(rays_wanted >= 0 ? phase_now == 2 && rays_in >= rays_wanted
                                          : phase_now == 3 && results_out + 8 < rays_in))
                    @(cb);
                read_counts(prior, ok);
                clear_with_read(CTRL_CLEAR, 4'hf, which, read_at, edge_read, placed);
                late = chunks_done != done_before;
                read_counts(after, ok);
                last = after;
                watch_render(slot, done_before + 1, '{0, 0}, last, reads);
            end
        join
        settle_counts(final_count, ok);
        if (late)
            fail($sformatf("chunk %0d finished before its CLEAR_COUNTS write was answered", chunk));
        for (int j = 0; j < 2; j++) begin
            most = chunk_counts[slot][2 * j + 1];
            if (final_count[j] > most)
                fail($sformatf("chunk %0d: %s %0d after a clear in the render, above the chunk's %0d",
                               chunk, COUNTER_NAME[j], final_count[j], most));
            if (longint'(prior[j] - start[j]) + final_count[j] > most)
                fail($sformatf("chunk %0d: %s rose by %0d before the clear and %0d after it, above the chunk's %0d",
                               chunk, COUNTER_NAME[j], prior[j] - start[j], final_count[j], most));
            if (after[j] > final_count[j])
                fail($sformatf("chunk %0d: %s read %0d just after the clear and %0d at the end",
                               chunk, COUNTER_NAME[j], after[j], final_count[j]));
        end
        where = rays_wanted >= 0 ? "render" : "drain";
        $display("chunk %0d cleared in the %s: SAMPLES %0d + %0d, SKIPS %0d + %0d of %0d and %0d", chunk, where, prior[0] - start[0], final_count[0],
                 prior[1] - start[1], final_count[1], chunk_counts[slot][1], chunk_counts[slot][3]);

        // the read placed against the clear
        least = chunk_counts[slot][2 * which];
        most = chunk_counts[slot][2 * which + 1];
        kept = longint'(edge_read) - longint'(start[which]) + longint'(final_count[which]);
        if (placed && read_at == CLEAR_EDGE)
            check_edge_read($sformatf("chunk %0d", chunk), which, read_at, edge_read, 0);
        else if (placed) begin
            if (edge_read < prior[which])
                fail($sformatf("chunk %0d: %s read %0d with rvalid at the write edge, below the %0d read before the write",
                               chunk, COUNTER_NAME[which], edge_read, prior[which]));
            if (kept > most)
                fail($sformatf("chunk %0d: %s V1 %0d at the write edge and V2 %0d after the render keep %0d slots, above the chunk's T of %0d",
                               chunk, COUNTER_NAME[which], longint'(edge_read) - longint'(start[which]),
                               final_count[which], kept, most));
            if (kept < least - CLEAR_LOSS)
                fail($sformatf("chunk %0d: %s V1 %0d at the write edge and V2 %0d after the render keep %0d slots, below the chunk's T of %0d less %0d",
                               chunk, COUNTER_NAME[which], longint'(edge_read) - longint'(start[which]),
                               final_count[which], kept, least, CLEAR_LOSS));
            $display("chunk %0d: %s V1 %0d with rvalid at the write edge and V2 %0d, %0d of %0d kept", chunk,
                     COUNTER_NAME[which], longint'(edge_read) - longint'(start[which]), final_count[which], kept, most);
        end
        count_base = final_count;
        watch_counts = 1'b1;
    endtask

    // One chunk of lone rays.  Without clears, each ray's rise must equal its
    // line of counts.hex.  With clears, every ray with work gets a
    // CLEAR_COUNTS write whose clear edge lands offset edges after the
    // counting edge of one of its slots, and the counters must then hold
    // exactly the slots counted after the clear edge.
    task automatic lone_counts(input int slot, input bit clears, input int offset);
        logic [31:0] prior [2];
        logic [31:0] after [2];
        logic [13:0] tag;
        int          count;
        int          work;
        int          target;
        int          accepted;
        int          clear_edge;
        int          launch;
        int          wanted;
        int          placed;
        int          done_before;
        bit          ok;
        string       where;

        count = info[slot][0];
        program_config(slot, 1'b0);
        commit();
        watch_counts = 1'b0;
        done_before = chunks_done;
        placed = 0;
        fork
            load_chunk(slot);
            for (int n = 0; n < count; n++) begin
                @(cb);
                while (!(phase_now == 2 && rays_in == results_out))
                    @(cb);
                repeat (2) @(cb);
                read_counts(prior, ok);
                tag = rays[slot][n][13:0];
                work = ray_work(slot, n);
                target = work > 0 ? (n + offset + 1) % work : 0;

                // The clear edge is an axi_clk edge, so the ray is taken at an
                // edge of the parity that puts its counting edges offset edges
                // from one.
                if (clears && work > 0)
                    while ((clock_edge() + 3 + offset + axi_parity) % 2 != 0)
                        @(cb);
                next_setup_valid = 1'b1;
                next_setup_data = rays[slot][n];
                next_setup_last = (n == count - 1);
                do @(cb); while (!cb.setup_ready);
                accepted = clock_edge();
                next_setup_valid = 1'b0;
                next_setup_last = 1'b0;

                if (clears && work > 0) begin
                    clear_edge = accepted + FIRST_COUNT + REISSUE * target + offset;
                    launch = clear_edge - 1 - clear_latency;
                    if (launch - 1 <= clock_edge()) begin
                        fail($sformatf("CLEAR_COUNTS write for edge %0d would start at edge %0d, already past",
                                       clear_edge, launch));
                    end else begin
                        while (clock_edge() < launch - 1)
                            @(cb);
                        fork
                            clear_write(CTRL_CLEAR, 4'hf);
                        join_none
                        @(cb);
                        while (!clear_done)
                            @(cb);
                    end
                end
                while (!returned[tag])
                    @(cb);
                read_counts(after, ok);
                if (setup_cycle[tag] != accepted)
                    fail($sformatf("ray %0d taken at edge %0d, the bench counted %0d", n, setup_cycle[tag], accepted));

                if (!(clears && work > 0)) begin
                    for (int j = 0; j < 2; j++)
                        check_rise($sformatf("chunk %0d lone ray %0d", slot_chunk[slot], n), j,
                                   after[j] - prior[j], ray_counts[slot][n][2 * j], ray_counts[slot][n][2 * j + 1]);
                end else if (clear_start != launch || bvalid_rise + 1 != clear_edge) begin
                    fail($sformatf("chunk %0d lone ray %0d: CLEAR_COUNTS write started at edge %0d and cleared at %0d, placed for %0d and %0d",
                                   slot_chunk[slot], n, clear_start, bvalid_rise + 1, launch, clear_edge));
                end else begin
                    // slot target counts only when the clear edge is before its edge
                    wanted = work - 1 - target + (offset < 0 ? 1 : 0);
                    if (after[0] + after[1] != wanted || after[0] > ray_counts[slot][n][0]
                        || after[1] > ray_counts[slot][n][2])
                        fail($sformatf("chunk %0d lone ray %0d: clear edge %0d edges after the edge of slot %0d of %0d left SAMPLES %0d and SKIPS %0d, expected %0d slots of its %0d samples and %0d skips",
                                       slot_chunk[slot], n, offset, target, work, after[0], after[1], wanted,
                                       ray_counts[slot][n][0], ray_counts[slot][n][2]));
                    placed++;
                end
            end
        join
        wait_chunks(done_before + 1);
        sync_counts();
        watch_counts = 1'b1;
        where = offset < 0 ? "one edge before" : offset == 0 ? "on" : "one edge after";
        if (clears)
            $display("chunk %0d: %0d lone rays with the clear edge %s a counting edge", slot_chunk[slot], placed, where);
        else
            $display("chunk %0d: %0d lone rays counted one by one", slot_chunk[slot], count);
    endtask

    task automatic test_counters();
        logic [31:0] value [2];
        logic [31:0] prior [2];
        logic [31:0] phase_start [2];
        logic [31:0] edge_read;
        longint      phase_base [4];
        logic [1:0]  resp;
        bit          ok;
        bit          cut;
        bit          placed;
        int          write_edge;
        int          start_edge;
        int          done_before;
        int          windows;
        int          after_drain;
        string       where;

        read_case("counters");
        if (case_chunks < 3) begin
            fail("the counters case needs three chunks");
            return;
        end
        quiet_traffic();

        // reset values
        axi.expect_reg(ADDR_CTRL, 32'h0);
        expect_counts("after power-up", 0, 0);

        // clear latency, with the bvalid edge checked against axi_clk
        clear_write(CTRL_CLEAR, 4'hf);
        clear_latency = bvalid_rise - clear_start;
        $display("CTRL write: bvalid seen %0d clk edges after the write's first axi_clk edge", clear_latency);
        if (clear_start % 2 != axi_parity || bvalid_rise % 2 == axi_parity)
            fail($sformatf("CTRL write started at edge %0d and bvalid was first seen at %0d, axi_clk edges have parity %0d",
                           clear_start, bvalid_rise, axi_parity));

        // read latency, with the rvalid edge checked against axi_clk
        start_edge = next_launch();
        read_from(start_edge, ADDR_SAMPLES, value[0], ok);
        read_latency = rvalid_rise - start_edge;
        $display("SAMPLES read: rvalid seen %0d clk edges after the read's first axi_clk edge", read_latency);
        if (rvalid_rise % 2 == axi_parity || read_latency < 1)
            fail($sformatf("SAMPLES read started at edge %0d and rvalid was first seen at %0d, axi_clk edges have parity %0d",
                           start_edge, rvalid_rise, axi_parity));

        // every chunk exactly, with reads in flight
        for (int c = 0; c < case_chunks; c++) begin
            if (c % 2 == 1)
                random_traffic();
            else
                quiet_traffic();
            render_with_reads(c, c % 2 == 1);
        end
        quiet_traffic();

        // counts against STATUS.PHASE, with the chunks back to back
        read_chunk(0, 0);
        program_config(0, 1'b0);
        commit();
        phase_start = count_base;
        phase_base = finished_work;
        done_before = chunks_done;
        fork
            run_chunks(0, case_chunks, 1'b0);
            watch_phase(done_before, done_before + case_chunks, phase_start, phase_base, windows, after_drain);
        join
        $display("%0d reads of both counters between STATUS.PHASE reads of load or tail, %0d of them right after a drain",
                 windows, after_drain);
        if (after_drain < case_chunks - 1)
            fail($sformatf("%0d reads of both counters right after a drain, expected %0d", after_drain, case_chunks - 1));

        // SAMPLES and SKIPS are read-only, CTRL reads 0, and a clear needs strobe 0
        for (int j = 0; j < 2; j++) begin
            axi.write(COUNTER_ADDR[j], j == 0 ? 32'hffff_ffff : 32'h0, 4'hf, 0, 0, 0, resp, ok);
            if (resp != OKAY)
                fail($sformatf("write to %s answered %0d, expected OKAY", COUNTER_NAME[j], resp));
        end
        clear_write(CTRL_CLEAR, 4'he);
        commit();
        axi.expect_reg(ADDR_CTRL, 32'h0);
        expect_counts("after writes to SAMPLES and SKIPS, CLEAR_COUNTS without strobe 0 and COMMIT",
                      count_base[0], count_base[1]);
        if (count_base[0] == 0 || count_base[1] == 0)
            fail("the counters case left a counter at 0");

        // COMMIT and CLEAR_COUNTS together, SAMPLES read at the write edge
        read_chunk(0, 0);
        program_config(0, 1'b0);
        check_status(0);
        clear_with_read(CTRL_COMMIT | CTRL_CLEAR, 4'hf, 0, WRITE_EDGE, edge_read, placed);
        if (placed)
            check_edge_read("COMMIT and CLEAR_COUNTS", 0, WRITE_EDGE, edge_read, count_base[0]);
        check_status(1);
        axi.expect_reg(ADDR_CTRL, 32'h0);
        expect_counts("after COMMIT and CLEAR_COUNTS", 0, 0);
        count_base = '{0, 0};
        run_chunks(0, 1, 1'b0);

        // CLEAR_COUNTS alone keeps the commit flag either way, SKIPS read at
        // the write edge
        clear_with_read(CTRL_CLEAR, 4'h1, 1, WRITE_EDGE, edge_read, placed);
        if (placed)
            check_edge_read("CLEAR_COUNTS alone", 1, WRITE_EDGE, edge_read, count_base[1]);
        check_status(1);
        expect_counts("after CLEAR_COUNTS with the commit flag set", 0, 0);
        read_chunk(1, 1);
        program_config(1, 1'b0);
        clear_write(CTRL_CLEAR, 4'hf);
        check_status(0);
        commit();
        count_base = '{0, 0};
        run_chunks(1, 1, 1'b0);

        // clears while rays are in flight, each counter read at both edges
        clear_in_render(2, 2, 0, CLEAR_EDGE);
        clear_in_render(0, info[0][0] / 2, 0, WRITE_EDGE);
        clear_in_render(1, -1, 1, CLEAR_EDGE);
        clear_in_render(0, info[0][0] / 2, 1, WRITE_EDGE);

        // lone rays: one by one, then clears to the edge
        for (int c = 1; c < 3; c++) begin
            read_chunk(c % 2, c);
            lone_counts(c % 2, 1'b0, 0);
            for (int offset = -1; offset <= 1; offset++)
                lone_counts(c % 2, 1'b1, offset);
        end

        // rst_n alone while chunk 00 renders, then chunk 00 again from 0
        read_chunk(0, 0);
        random_traffic();
        program_config(0, 1'b1);
        commit();
        fork
            run_chunks(0, 1, 1'b1);
            begin
                while (!(phase_now == 2 && rays_in >= info[0][0] / 2))
                    @(cb);
                $display("rst_n during the render of chunk 0 at cycle %0d", cycle);
                reset_pulse(1'b1, 1'b0, 4, 0.0);
                quiet_traffic();
                expect_counts("after rst_n in the render", 0, 0);
                recover(1'b1);
            end
        join

        // axi_rst_n alone while chunk 00 renders, with a read in flight
        random_traffic();
        program_config(0, 1'b1);
        commit();
        done_before = chunks_done;
        fork
            run_chunks(0, 1, 1'b0);
            begin
                while (!(phase_now == 2 && rays_in >= info[0][0] / 3))
                    @(cb);
                read_counts(prior, ok);
                fork
                    axi.read(ADDR_SAMPLES, 8, value[0], resp, ok);
                    begin
                        repeat (3) axi.sync();
                        @(cb);
                        $display("axi_rst_n during the render of chunk 0 at cycle %0d, with a SAMPLES read waiting",
                                 cycle);
                        reset_pulse(1'b0, 1'b1, 4, 0.0);
                    end
                join
                cut = !ok;
                read_counts(value, ok);
                for (int j = 0; j < 2; j++)
                    if (value[j] < prior[j])
                        fail($sformatf("%s fell from %0d to %0d across axi_rst_n", COUNTER_NAME[j], prior[j], value[j]));
                if (!cut)
                    fail("the SAMPLES read was not cut by axi_rst_n");
                if (chunks_done != done_before)
                    fail("chunk 0 finished before the counters were read after axi_rst_n");
            end
        join
        quiet_traffic();
        check_status(0);

        // A clear completes if its write edge has passed or is the first
        // axi_clk edge after axi_rst_n, because the registers take the reset
        // one axi_clk edge after the slave.  An earlier assertion cuts it
        // and it clears nothing.  Just after the axi_clk edge two ahead of
        // the write edge, either edge may count as the first.
        for (int k = 0; k <= clear_latency + 2; k++) begin
            if (count_base[0] == 0) begin
                program_config(0, 1'b0);
                commit();
                run_chunks(0, 1, 1'b0);
            end
            fork
                clear_write(CTRL_CLEAR, 4'hf);
            join_none
            @(axi.write_started);
            start_edge = clock_edge();
            write_edge = start_edge + clear_latency - 1;
            #(k * period_ns);
            reset_pulse(1'b0, 1'b1, 4, 0.0);
            where = $sformatf("axi_rst_n just after edge %0d from the CLEAR_COUNTS write edge", start_edge + k - write_edge);
            if (start_edge + k >= write_edge - 1) begin
                $display("%s: cleared", where);
                expect_counts(where, 0, 0);
                count_base = '{0, 0};
            end else if (start_edge + k == write_edge - 2) begin
                read_counts(value, ok);
                if (ok && value[0] == 0 && value[1] == 0) begin
                    $display("%s: cleared", where);
                    count_base = '{0, 0};
                end else if (ok && value == count_base) begin
                    $display("%s: kept at %0d and %0d", where, count_base[0], count_base[1]);
                end else if (ok) begin
                    fail($sformatf("%s: SAMPLES %0d and SKIPS %0d, expected 0 and 0 or %0d and %0d", where,
                                   value[0], value[1], count_base[0], count_base[1]));
                end
            end else begin
                $display("%s: kept at %0d and %0d", where, count_base[0], count_base[1]);
                expect_counts(where, count_base[0], count_base[1]);
            end
        end
        program_config(0, 1'b0);
        commit();
        run_chunks(0, 1, 1'b0);
    endtask

    // run

    string test_name = "workload";
    int    seed = 1;
    int    figure_cycles = -1;

    task automatic run_test(input string name);
        if (name == "workload")
            test_workload();
        else if (name == "random")
            test_random();
        else if (name == "skips") begin
            test_skips();
            test_latency();
        end else if (name == "latency")
            test_latency();
        else if (name == "review")
            test_review();
        else if (name == "resets")
            test_resets();
        else if (name == "axi")
            test_axi();
        else if (name == "config")
            test_config();
        else if (name == "commit_reset")
            test_commit_reset();
        else if (name == "counters")
            test_counters();
        else if (name == "copy_commit")
            test_copy_commit();
        else if (name == "axi_reset_core")
            test_axi_reset_core();
        else
            fail($sformatf("unknown test '%s'", name));
    endtask

    initial begin
        string names [$];
        int    from;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("case_dir=%s", case_dir));
        void'($urandom(seed));
        $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        // Tests listed with commas share a run, each from its own power-up.
        // commit_reset makes its own.
        from = 0;
        for (int i = 0; i <= test_name.len(); i++)
            if (i == test_name.len() || test_name.getc(i) == ",") begin
                names.push_back(test_name.substr(from, i - 1));
                from = i + 1;
            end
        foreach (names[i]) begin
            if (names.size() > 1)
                $display("test %s", names[i]);
            if (names[i] != "commit_reset")
                power_on_reset();
            run_test(names[i]);
        end

        repeat (20) @(cb);
        if (chunk_open)
            fail($sformatf("chunk left open with %0d of %0d results", results_out, rays_in));
        if (counts_checked != chunks_done)
            fail($sformatf("counters of %0d of %0d finished chunks checked", counts_checked, chunks_done));
        $display("work counters: %0d chunks compared exactly, %0d with ranges, %0d not read after rst_n",
                 counts_exact, counts_ranged, counts_lost);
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
