diff -ruN a/tb/rigaudon_vre_tb.sv b/tb/rigaudon_vre_tb.sv
--- a/tb/rigaudon_vre_tb.sv	2026-12-26 11:11:32.992258013 +0000
+++ b/tb/rigaudon_vre_tb.sv	2026-12-26 11:24:42.105004719 +0000
@@ -12,6 +12,10 @@
     localparam logic [11:0] ADDR_RECIP_X = 12'h020;
     localparam logic [11:0] ADDR_RECIP_Y = 12'h024;
     localparam logic [11:0] ADDR_RECIP_Z = 12'h028;
+    localparam logic [11:0] ADDR_SAMPLES = 12'h030;
+    localparam logic [11:0] ADDR_SKIPS   = 12'h034;
+    localparam logic [31:0] CTRL_COMMIT  = 32'h1;
+    localparam logic [31:0] CTRL_CLEAR   = 32'h2;
     localparam logic [31:0] ID_VALUE     = 32'h5652_4531;
     localparam logic [1:0]  OKAY         = 2'b00;
     localparam logic [1:0]  SLVERR       = 2'b10;
@@ -22,6 +26,7 @@
     localparam int          CYCLE_LIMIT  = 600000;
     localparam int          REISSUE      = 6;
     localparam int          LATENCY      = 29;
+    localparam int          FIRST_COUNT  = 18;
 
     // configuration registers in config.hex order
     localparam logic [11:0] CONFIG_ADDR [6] = '{ADDR_STEP_X, ADDR_STEP_Y, ADDR_STEP_Z,
@@ -29,6 +34,10 @@
     localparam logic [31:0] CONFIG_MASK [6] = '{32'h0000_0fff, 32'h0000_0fff, 32'h0000_0fff,
                                                 32'h000f_ffff, 32'h000f_ffff, 32'h000f_ffff};
 
+    // work counters, 0 SAMPLES and 1 SKIPS
+    localparam logic [11:0] COUNTER_ADDR [2] = '{ADDR_SAMPLES, ADDR_SKIPS};
+    localparam string       COUNTER_NAME [2] = '{"SAMPLES", "SKIPS"};
+
     // clock
     real period_ns = 0.938;
     logic clk = 1'b0;
@@ -166,7 +175,7 @@
 
     clocking mon @(posedge clk);
         default input #1step;
-        input rst_n, axi_rst_n;
+        input rst_n, axi_rst_n, axi_clock_enable;
         input load_valid, load_ready, setup_valid, setup_ready, setup_data, setup_last;
         input result_valid, result_ready, result_data, result_last;
         input s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready;
@@ -196,6 +205,8 @@
     logic [63:0]  expected [2][MAX_RAYS];
     logic [31:0]  info [2][8];
     int           ray_slots [2][MAX_RAYS];
+    longint       ray_counts [2][MAX_RAYS][4];
+    longint       chunk_counts [2][4];
     logic [31:0]  config_regs [2][6];
     int           tag_index [2][16384];
     int           slot_chunk [2] = '{-1, -1};
@@ -271,6 +282,16 @@
         $display("case %s: %0d chunks", case_name, case_chunks);
     endfunction
 
+    function automatic bit exact_ray(int slot, int index);
+        return ray_counts[slot][index][0] == ray_counts[slot][index][1]
+            && ray_counts[slot][index][2] == ray_counts[slot][index][3];
+    endfunction
+
+    // slots that count on an exact ray
+    function automatic int ray_work(int slot, int index);
+        return int'(ray_counts[slot][index][0] + ray_counts[slot][index][2]);
+    endfunction
+
     function automatic void read_chunk(int slot, int chunk);
         logic [127:0] volume_file [BEATS];
         logic [63:0]  rays_file [MAX_RAYS];
@@ -278,6 +299,7 @@
         logic [31:0]  info_file [8];
         logic [31:0]  config_file [6];
         logic [31:0]  slots_file [MAX_RAYS];
+        logic [31:0]  counts_file [4 * MAX_RAYS];
         string        folder;
         int           count;
 
@@ -298,13 +320,15 @@
         end
         if (!require_lines({folder, "/config.hex"}, 6, 8) || !require_lines({folder, "/volume.hex"}, BEATS, 32)
             || !require_lines({folder, "/rays.hex"}, count, 16) || !require_lines({folder, "/results.hex"}, count, 16)
-            || !require_lines({folder, "/slots.hex"}, count, 8))
+            || !require_lines({folder, "/slots.hex"}, count, 8)
+            || !require_lines({folder, "/counts.hex"}, 4 * count, 8))
             return;
         $readmemh({folder, "/config.hex"}, config_file);
         $readmemh({folder, "/volume.hex"}, volume_file);
         $readmemh({folder, "/rays.hex"}, rays_file, 0, count - 1);
         $readmemh({folder, "/results.hex"}, results_file, 0, count - 1);
         $readmemh({folder, "/slots.hex"}, slots_file, 0, count - 1);
+        $readmemh({folder, "/counts.hex"}, counts_file, 0, 4 * count - 1);
 
         for (int i = 0; i < 8; i++)
             info[slot][i] = info_file[i];
@@ -314,10 +338,24 @@
             volume[slot][i] = volume_file[i];
         for (int i = 0; i < 16384; i++)
             tag_index[slot][i] = -1;
+        for (int j = 0; j < 4; j++)
+            chunk_counts[slot][j] = 0;
         for (int i = 0; i < count; i++) begin
             rays[slot][i] = rays_file[i];
             expected[slot][i] = results_file[i];
             ray_slots[slot][i] = slots_file[i];
+            for (int j = 0; j < 4; j++) begin
+                ray_counts[slot][i][j] = counts_file[4 * i + j];
+                chunk_counts[slot][j] += counts_file[4 * i + j];
+            end
+            if (counts_file[4 * i] > counts_file[4 * i + 1] || counts_file[4 * i + 2] > counts_file[4 * i + 3])
+                fail($sformatf("%s: counts.hex gives ray %0d a least count above the greatest", folder, i));
+
+            // An exact ray issues one slot for each sample or skip, or one
+            // killed slot, which slots.hex must agree with.
+            if (exact_ray(slot, i) && ray_slots[slot][i] != ((ray_work(slot, i) == 0) ? 1 : ray_work(slot, i)))
+                fail($sformatf("%s: ray %0d has %0d slots in slots.hex and %0d samples and skips in counts.hex",
+                               folder, i, ray_slots[slot][i], ray_work(slot, i)));
             if (tag_index[slot][rays_file[i][13:0]] >= 0)
                 fail($sformatf("%s: tag 0x%04h appears twice", folder, rays_file[i][13:0]));
             if (results_file[i][13:0] != rays_file[i][13:0])
@@ -397,6 +435,23 @@
     int          phase_recent [8];
     logic [3:0]  phase_seen = '0;
 
+    // edges seen at the ports, for the counter timing
+    int          axi_parity = 0;
+    int          setups_taken = 0;
+    int          core_resets = 0;
+    int          bvalid_rise = 0;
+    bit          prev_bvalid = 1'b0;
+    int          rvalid_rise = 0;
+    bit          prev_rvalid = 1'b0;
+    int          finished_slot = 0;
+    event        chunk_finished;
+
+    // counter values at the end of the last chunk, or 0 after a core reset
+    logic [31:0] count_base [2] = '{0, 0};
+
+    // sums of counts.hex over every finished chunk, in the file's column order
+    longint      finished_work [4] = '{0, 0, 0, 0};
+
     function automatic logic [3:0] recent_phases();
         logic [3:0] mask = '0;
         for (int i = 0; i < 8; i++)
@@ -425,6 +480,14 @@
 
         @(mon);
         cycle++;
+        if (mon.axi_clock_enable)
+            axi_parity = cycle % 2;
+        if (mon.s_axi_bvalid && !prev_bvalid)
+            bvalid_rise = cycle;
+        prev_bvalid = mon.s_axi_bvalid;
+        if (mon.s_axi_rvalid && !prev_rvalid)
+            rvalid_rise = cycle;
+        prev_rvalid = mon.s_axi_rvalid;
         load_taken = mon.load_valid && mon.load_ready;
         setup_taken = mon.setup_valid && mon.setup_ready;
         result_taken = mon.result_valid && mon.result_ready;
@@ -444,6 +507,7 @@
             no_copy = 1'b1;
             commit_mark = axi.commit_starts;
             starts_since_reset = 0;
+            count_base = '{0, 0};
             prev_load_ready = 1'b0;
             prev_result_stall = 1'b0;
             phase_now = 0;
@@ -501,6 +565,7 @@
                     fail($sformatf("ray tag 0x%04h taken twice", tag));
                 sent[tag] = 1'b1;
                 setup_cycle[tag] = cycle;
+                setups_taken++;
                 rays_in++;
                 if (rays_in == 1)
                     first_setup = cycle;
@@ -543,6 +608,10 @@
                     samples_total += info[render_slot][1];
                     $display("chunk %0d done: %0d rays, %0d cycles from first ray to last result",
                              slot_chunk[render_slot], rays_in, last_window);
+                    for (int j = 0; j < 4; j++)
+                        finished_work[j] += chunk_counts[render_slot][j];
+                    finished_slot = render_slot;
+                    ->chunk_finished;
                 end
             end
 
@@ -616,6 +685,99 @@
         next_result_ready = ready;
     end
 
+    // work counters
+
+    always @(negedge rst_n)
+        core_resets++;
+
+    // Index of the latest clk edge, the value that cycle takes at it.  The
+    // monitor and the drivers wake at one edge in no fixed order, so timed
+    // steps go by the clock instead of by cycle.
+    function automatic int clock_edge();
+        return int'($realtime / period_ns + 0.5);
+    endfunction
+
+    task automatic read_counts(output logic [31:0] value [2], output bit ok);
+        logic [1:0] resp;
+
+        ok = 1'b0;
+        for (int j = 0; j < 2; j++) begin
+            axi.read(COUNTER_ADDR[j], 0, value[j], resp, ok);
+            if (!ok)
+                return;
+            if (resp != OKAY)
+                fail($sformatf("%s read answered %0d, expected OKAY", COUNTER_NAME[j], resp));
+        end
+    endtask
+
+    // Both counters, read again after axi_rst_n cuts a read.  ok is 0 if a
+    // core reset came first.
+    task automatic settle_counts(output logic [31:0] value [2], output bit ok);
+        int resets_before;
+
+        resets_before = core_resets;
+        ok = 1'b0;
+        while (!ok && core_resets == resets_before)
+            read_counts(value, ok);
+        ok = ok && core_resets == resets_before;
+    endtask
+
+    // Compares a counter's rise with the model's range for the work, exactly
+    // where the range is one value.
+    function automatic void check_rise(string what, int which, logic [31:0] rise, longint least, longint most);
+        if (least == most && rise != least)
+            fail($sformatf("%s: %s rose by %0d, expected %0d", what, COUNTER_NAME[which], rise, least));
+        else if (rise < least || rise > most)
+            fail($sformatf("%s: %s rose by %0d, expected %0d to %0d", what, COUNTER_NAME[which], rise, least, most));
+    endfunction
+
+    // Each finished chunk's counts are read after its last result and
+    // compared with the sums of counts.hex.  A test that clears the counters
+    // turns this off and checks them itself.  Reads cut by axi_rst_n are
+    // repeated, and a core reset before both reads leaves nothing to check.
+    bit          watch_counts = 1'b1;
+    int          counts_checked = 0;
+    int          counts_exact = 0;
+    int          counts_ranged = 0;
+    int          counts_lost = 0;
+
+    initial forever begin
+        int          slot;
+        int          chunk;
+        int          setups_before;
+        longint      totals [4];
+        logic [31:0] value [2];
+        bit          ok;
+
+        @(chunk_finished);
+        slot = finished_slot;
+        chunk = slot_chunk[slot];
+        setups_before = setups_taken;
+        for (int j = 0; j < 4; j++)
+            totals[j] = chunk_counts[slot][j];
+        if (watch_counts) begin
+            settle_counts(value, ok);
+            if (!ok) begin
+                counts_lost++;
+                $display("counters of chunk %0d not read: rst_n came first", chunk);
+            end else begin
+                if (setups_taken != setups_before)
+                    fail($sformatf("counters of chunk %0d read after a ray of the next chunk", chunk));
+                for (int j = 0; j < 2; j++)
+                    check_rise($sformatf("chunk %0d", chunk), j, value[j] - count_base[j], totals[2 * j],
+                               totals[2 * j + 1]);
+                if (totals[0] == totals[1] && totals[2] == totals[3])
+                    counts_exact++;
+                else
+                    counts_ranged++;
+                $display("chunk %0d counters: SAMPLES +%0d, SKIPS +%0d (model %0d..%0d, %0d..%0d)", chunk,
+                         value[0] - count_base[0], value[1] - count_base[1], totals[0], totals[1], totals[2], totals[3]);
+                count_base = value;
+            end
+        end
+        counts_checked++;
+    end
+
     // load and setup drivers
 
     task automatic load_chunk(input int slot);
@@ -806,7 +968,7 @@
         int my_epoch;
 
         my_epoch = traffic_epoch;
-        while (chunks_done < target && traffic_epoch == my_epoch)
+        while ((chunks_done < target || counts_checked < chunks_done) && traffic_epoch == my_epoch)
             @(cb);
     endtask
 
@@ -1285,7 +1447,7 @@
         logic [3:0]  strb;
         bit          ok;
         int          index;
-        logic [11:0] unmapped [7] = '{12'h00c, 12'h01c, 12'h02c, 12'h030, 12'h100, 12'h800, 12'hffc};
+        logic [11:0] unmapped [7] = '{12'h00c, 12'h01c, 12'h02c, 12'h038, 12'h100, 12'h800, 12'hffc};
         int          delays [4] = '{1, 2, 7, 30};
 
         // reset values
@@ -1294,6 +1456,8 @@
         axi.expect_reg(ADDR_STATUS, 32'h0);
         for (int i = 0; i < 6; i++)
             axi.expect_reg(CONFIG_ADDR[i], 32'h0);
+        axi.expect_reg(ADDR_SAMPLES, 32'h0);
+        axi.expect_reg(ADDR_SKIPS, 32'h0);
 
         // addresses outside the map
         foreach (unmapped[i]) begin
@@ -1520,6 +1684,633 @@
             fail($sformatf("%0d of 3 chunks finished", chunks_done));
     endtask
 
+    // counter tests
+
+    task automatic expect_counts(input string what, input logic [31:0] samples, input logic [31:0] skips);
+        logic [31:0] value [2];
+        bit          ok;
+
+        read_counts(value, ok);
+        if (ok && (value[0] != samples || value[1] != skips))
+            fail($sformatf("%s: SAMPLES %0d and SKIPS %0d, expected %0d and %0d",
+                           what, value[0], value[1], samples, skips));
+    endtask
+
+    task automatic sync_counts();
+        logic [31:0] value [2];
+        bit          ok;
+
+        settle_counts(value, ok);
+        if (ok)
+            count_base = value;
+    endtask
+
+    // clk edges from the first axi_clk edge of a CTRL write to the first clk
+    // edge at which bvalid is seen high, with the slave idle
+    int clear_latency = -1;
+    int clear_start = 0;
+    bit clear_done = 1'b0;
+
+    task automatic clear_write(input logic [31:0] data, input logic [3:0] strb);
+        logic [1:0] resp;
+        bit         ok;
+
+        clear_done = 1'b0;
+        axi.write(ADDR_CTRL, data, strb, 0, 0, 0, resp, ok);
+        clear_start = int'(axi.write_start_time / period_ns + 0.5);
+        if (ok && resp != OKAY)
+            fail($sformatf("CTRL write of 0x%08h answered %0d, expected OKAY", data, resp));
+        clear_done = 1'b1;
+    endtask
+
+    // clk edges from the first axi_clk edge of a read to the first clk edge
+    // at which rvalid is seen high, with the slave idle
+    int read_latency = -1;
+
+    // reads placed against a CTRL write, in clk edges from its write edge
+    localparam int WRITE_EDGE = 0;
+    localparam int CLEAR_EDGE = 2;
+
+    // Slots that a clear in the render may lose: two an edge, at the write
+    // edge and at the two edges after it.
+    localparam int CLEAR_LOSS = 6;
+
+    // first axi_clk edge at least two clk edges ahead
+    function automatic int next_launch();
+        int launch;
+
+        launch = clock_edge() + 2;
+        if (launch % 2 != axi_parity)
+            launch++;
+        return launch;
+    endfunction
+
+    // a read whose first axi_clk edge is launch
+    task automatic read_from(input int launch, input logic [11:0] addr, output logic [31:0] value, output bit ok);
+        logic [1:0] resp;
+
+        while (clock_edge() < launch - 1)
+            @(cb);
+        axi.read(addr, 0, value, resp, ok);
+        if (ok && resp != OKAY)
+            fail($sformatf("read of 0x%03h answered %0d, expected OKAY", addr, resp));
+    endtask
+
+    // A CTRL write and a read of one counter, started so that the read's
+    // rvalid rises read_at clk edges after the write edge.  placed is 0, and
+    // the run fails, where either misses its edge.
+    task automatic clear_with_read(input logic [31:0] data, input logic [3:0] strb, input int which,
+                                   input int read_at, output logic [31:0] value, output bit placed);
+        int write_launch;
+        int write_edge;
+        int read_launch;
+        bit ok;
+
+        write_launch = next_launch();
+        if (read_latency > clear_latency + read_at)
+            write_launch += read_latency - clear_latency - read_at;
+        write_edge = write_launch + clear_latency - 1;
+        read_launch = write_edge + read_at + 1 - read_latency;
+        fork
+            begin
+                while (clock_edge() < write_launch - 1)
+                    @(cb);
+                clear_write(data, strb);
+            end
+            read_from(read_launch, COUNTER_ADDR[which], value, ok);
+        join
+        placed = ok && clear_start == write_launch && bvalid_rise == write_edge + 1
+              && rvalid_rise == write_edge + read_at + 1;
+        if (!placed)
+            fail($sformatf("CTRL write and %s read started at edges %0d and %0d, bvalid and rvalid seen at %0d and %0d, placed for %0d, %0d, %0d and %0d",
+                           COUNTER_NAME[which], clear_start, read_launch, bvalid_rise, rvalid_rise, write_launch,
+                           read_launch, write_edge + 1, write_edge + read_at + 1));
+    endtask
+
+    // A read whose rvalid rises at the write edge returns the count from
+    // before the clear, and one whose rvalid rises at the clear edge returns
+    // 0, whatever the lanes count at the time.
+    function automatic void check_edge_read(string what, int which, int read_at, logic [31:0] value,
+                                            logic [31:0] old_count);
+        if (read_at == CLEAR_EDGE && value != 0)
+            fail($sformatf("%s: %s read with rvalid at the clear edge returned %0d, expected 0",
+                           what, COUNTER_NAME[which], value));
+        else if (read_at == WRITE_EDGE && value != old_count)
+            fail($sformatf("%s: %s read with rvalid at the write edge returned %0d, expected %0d from before the clear",
+                           what, COUNTER_NAME[which], value, old_count));
+        else
+            $display("%s: %s read %0d with rvalid at the %s edge", what, COUNTER_NAME[which], value,
+                     read_at == WRITE_EDGE ? "write" : "clear");
+    endfunction
+
+    // Reads during the chunk in progress: neither counter may fall, nor rise
+    // above the chunk's greatest total from the given start.
+    task automatic watch_render(input int slot, input int done_target, input logic [31:0] start [2],
+                                inout logic [31:0] last [2], output int reads);
+        logic [31:0] value [2];
+        bit          ok;
+
+        reads = 0;
+        while (chunks_done < done_target) begin
+            read_counts(value, ok);
+            if (!ok)
+                continue;
+            for (int j = 0; j < 2; j++) begin
+                if (value[j] < last[j])
+                    fail($sformatf("%s fell from %0d to %0d during chunk %0d", COUNTER_NAME[j], last[j], value[j],
+                                   slot_chunk[slot]));
+                else if (value[j] - start[j] > chunk_counts[slot][2 * j + 1])
+                    fail($sformatf("%s rose by %0d during chunk %0d, above its total of %0d", COUNTER_NAME[j],
+                                   value[j] - start[j], slot_chunk[slot], chunk_counts[slot][2 * j + 1]));
+                last[j] = value[j];
+            end
+            if (chunks_done < done_target && phase_now >= 2)
+                reads++;
+            repeat ($urandom_range(30, 0)) @(cb);
+        end
+    endtask
+
+    // One chunk of counters/<chunk> with reads while it renders
+    task automatic render_with_reads(input int chunk, input bit shuffle);
+        logic [31:0] start [2];
+        logic [31:0] last [2];
+        int          slot;
+        int          reads;
+
+        slot = chunk % 2;
+        read_chunk(slot, chunk);
+        program_config(slot, shuffle);
+        commit();
+        start = count_base;
+        last = count_base;
+        fork
+            run_chunks(chunk, 1, shuffle);
+            watch_render(slot, chunks_done + 1, start, last, reads);
+        join
+        $display("chunk %0d: %0d counter reads while it rendered", chunk, reads);
+        if (reads < 4)
+            fail($sformatf("only %0d counter reads while chunk %0d rendered", reads, chunk));
+    endtask
+
+    // STATUS, both counters twice and STATUS again, from done_start finished
+    // chunks until done_target.  Where both STATUS reads give load or tail
+    // and no ray was taken from before the first, the counters must hold
+    // still and hold the sums of counts.hex over the chunks finished since
+    // start was read, base being finished_work at that time.  The ray
+    // condition stands in for the phase staying at 0 or 1, which two reads
+    // alone cannot show.
+    task automatic watch_phase(input int done_start, input int done_target, input logic [31:0] start [2],
+                               input longint base [4], output int windows, output int after_drain);
+        logic [31:0] opening;
+        logic [31:0] closing;
+        logic [31:0] value [2];
+        logic [31:0] again [2];
+        longint      work [4];
+        int          setups_before;
+        int          done;
+        int          last_phase;
+        bit          ok;
+
+        windows = 0;
+        after_drain = 0;
+        last_phase = -1;
+        while (chunks_done < done_target) begin
+            setups_before = setups_taken;
+            axi.read_reg(ADDR_STATUS, opening);
+            done = chunks_done - done_start;
+            for (int j = 0; j < 4; j++)
+                work[j] = finished_work[j] - base[j];
+            if (opening[3:2] <= 2'd1) begin
+                read_counts(value, ok);
+                read_counts(again, ok);
+                axi.read_reg(ADDR_STATUS, closing);
+                if (closing[3:2] <= 2'd1 && setups_taken == setups_before) begin
+                    for (int j = 0; j < 2; j++) begin
+                        if (again[j] != value[j])
+                            fail($sformatf("%s read %0d and then %0d between STATUS.PHASE reads of %0d and %0d",
+                                           COUNTER_NAME[j], value[j], again[j], opening[3:2], closing[3:2]));
+                        check_rise($sformatf("STATUS.PHASE %0d and %0d with %0d chunks finished", opening[3:2],
+                                             closing[3:2], done), j, value[j] - start[j], work[2 * j], work[2 * j + 1]);
+                    end
+                    windows++;
+                    if (last_phase == 3)
+                        after_drain++;
+                end
+            end
+            last_phase = opening[3:2];
+
+            // A gap between polls lets the end-of-chunk reads in.
+            repeat ($urandom_range(4, 1)) @(cb);
+        end
+    endtask
+
+    // A CLEAR_COUNTS write while the chunk renders, once rays_wanted rays are
+    // in, or in the drain when rays_wanted is negative.  The reads just
+    // before the write count slots that the clear then removes, so with the
+    // final count they cannot exceed the chunk's total.  Counter which is
+    // also read with its rvalid at read_at.  At the clear edge the read
+    // returns 0.  At the write edge it gives V1, and with V2 the count after
+    // the render and T the chunk's total, T - CLEAR_LOSS <= V1 + V2 <= T.
+    task automatic clear_in_render(input int chunk, input int rays_wanted, input int which, input int read_at);
+        logic [31:0] start [2];
+        logic [31:0] prior [2];
+        logic [31:0] after [2];
+        logic [31:0] last [2];
+        logic [31:0] final_count [2];
+        logic [31:0] edge_read;
+        longint      least;
+        longint      most;
+        longint      kept;
+        int          slot;
+        int          reads;
+        int          done_before;
+        bit          ok;
+        bit          late;
+        bit          placed;
+        string       where;
+
+        slot = chunk % 2;
+        read_chunk(slot, chunk);
+        program_config(slot, 1'b0);
+        commit();
+        watch_counts = 1'b0;
+        settle_counts(start, ok);
+        done_before = chunks_done;
+        late = 1'b0;
+        fork
+            run_chunks(chunk, 1, 1'b0);
+            begin
+                while (!(rays_wanted >= 0 ? phase_now == 2 && rays_in >= rays_wanted
+                                          : phase_now == 3 && results_out + 8 < rays_in))
+                    @(cb);
+                read_counts(prior, ok);
+                clear_with_read(CTRL_CLEAR, 4'hf, which, read_at, edge_read, placed);
+                late = chunks_done != done_before;
+                read_counts(after, ok);
+                last = after;
+                watch_render(slot, done_before + 1, '{0, 0}, last, reads);
+            end
+        join
+        settle_counts(final_count, ok);
+        if (late)
+            fail($sformatf("chunk %0d finished before its CLEAR_COUNTS write was answered", chunk));
+        for (int j = 0; j < 2; j++) begin
+            most = chunk_counts[slot][2 * j + 1];
+            if (final_count[j] > most)
+                fail($sformatf("chunk %0d: %s %0d after a clear in the render, above the chunk's %0d",
+                               chunk, COUNTER_NAME[j], final_count[j], most));
+            if (longint'(prior[j] - start[j]) + final_count[j] > most)
+                fail($sformatf("chunk %0d: %s rose by %0d before the clear and %0d after it, above the chunk's %0d",
+                               chunk, COUNTER_NAME[j], prior[j] - start[j], final_count[j], most));
+            if (after[j] > final_count[j])
+                fail($sformatf("chunk %0d: %s read %0d just after the clear and %0d at the end",
+                               chunk, COUNTER_NAME[j], after[j], final_count[j]));
+        end
+        where = rays_wanted >= 0 ? "render" : "drain";
+        $display("chunk %0d cleared in the %s: SAMPLES %0d + %0d, SKIPS %0d + %0d of %0d and %0d", chunk, where, prior[0] - start[0], final_count[0],
+                 prior[1] - start[1], final_count[1], chunk_counts[slot][1], chunk_counts[slot][3]);
+
+        // the read placed against the clear
+        least = chunk_counts[slot][2 * which];
+        most = chunk_counts[slot][2 * which + 1];
+        kept = longint'(edge_read) - longint'(start[which]) + longint'(final_count[which]);
+        if (placed && read_at == CLEAR_EDGE)
+            check_edge_read($sformatf("chunk %0d", chunk), which, read_at, edge_read, 0);
+        else if (placed) begin
+            if (edge_read < prior[which])
+                fail($sformatf("chunk %0d: %s read %0d with rvalid at the write edge, below the %0d read before the write",
+                               chunk, COUNTER_NAME[which], edge_read, prior[which]));
+            if (kept > most)
+                fail($sformatf("chunk %0d: %s V1 %0d at the write edge and V2 %0d after the render keep %0d slots, above the chunk's T of %0d",
+                               chunk, COUNTER_NAME[which], longint'(edge_read) - longint'(start[which]),
+                               final_count[which], kept, most));
+            if (kept < least - CLEAR_LOSS)
+                fail($sformatf("chunk %0d: %s V1 %0d at the write edge and V2 %0d after the render keep %0d slots, below the chunk's T of %0d less %0d",
+                               chunk, COUNTER_NAME[which], longint'(edge_read) - longint'(start[which]),
+                               final_count[which], kept, least, CLEAR_LOSS));
+            $display("chunk %0d: %s V1 %0d with rvalid at the write edge and V2 %0d, %0d of %0d kept", chunk,
+                     COUNTER_NAME[which], longint'(edge_read) - longint'(start[which]), final_count[which], kept, most);
+        end
+        count_base = final_count;
+        watch_counts = 1'b1;
+    endtask
+
+    // One chunk of lone rays.  Without clears, each ray's rise must equal its
+    // line of counts.hex.  With clears, every ray with work gets a
+    // CLEAR_COUNTS write whose clear edge lands offset edges after the
+    // counting edge of one of its slots, and the counters must then hold
+    // exactly the slots counted after the clear edge.
+    task automatic lone_counts(input int slot, input bit clears, input int offset);
+        logic [31:0] prior [2];
+        logic [31:0] after [2];
+        logic [13:0] tag;
+        int          count;
+        int          work;
+        int          target;
+        int          accepted;
+        int          clear_edge;
+        int          launch;
+        int          wanted;
+        int          placed;
+        int          done_before;
+        bit          ok;
+        string       where;
+
+        count = info[slot][0];
+        program_config(slot, 1'b0);
+        commit();
+        watch_counts = 1'b0;
+        done_before = chunks_done;
+        placed = 0;
+        fork
+            load_chunk(slot);
+            for (int n = 0; n < count; n++) begin
+                @(cb);
+                while (!(phase_now == 2 && rays_in == results_out))
+                    @(cb);
+                repeat (2) @(cb);
+                read_counts(prior, ok);
+                tag = rays[slot][n][13:0];
+                work = ray_work(slot, n);
+                target = work > 0 ? (n + offset + 1) % work : 0;
+
+                // The clear edge is an axi_clk edge, so the ray is taken at an
+                // edge of the parity that puts its counting edges offset edges
+                // from one.
+                if (clears && work > 0)
+                    while ((clock_edge() + 3 + offset + axi_parity) % 2 != 0)
+                        @(cb);
+                next_setup_valid = 1'b1;
+                next_setup_data = rays[slot][n];
+                next_setup_last = (n == count - 1);
+                do @(cb); while (!cb.setup_ready);
+                accepted = clock_edge();
+                next_setup_valid = 1'b0;
+                next_setup_last = 1'b0;
+
+                if (clears && work > 0) begin
+                    clear_edge = accepted + FIRST_COUNT + REISSUE * target + offset;
+                    launch = clear_edge - 1 - clear_latency;
+                    if (launch - 1 <= clock_edge()) begin
+                        fail($sformatf("CLEAR_COUNTS write for edge %0d would start at edge %0d, already past",
+                                       clear_edge, launch));
+                    end else begin
+                        while (clock_edge() < launch - 1)
+                            @(cb);
+                        fork
+                            clear_write(CTRL_CLEAR, 4'hf);
+                        join_none
+                        @(cb);
+                        while (!clear_done)
+                            @(cb);
+                    end
+                end
+                while (!returned[tag])
+                    @(cb);
+                read_counts(after, ok);
+                if (setup_cycle[tag] != accepted)
+                    fail($sformatf("ray %0d taken at edge %0d, the bench counted %0d", n, setup_cycle[tag], accepted));
+
+                if (!(clears && work > 0)) begin
+                    for (int j = 0; j < 2; j++)
+                        check_rise($sformatf("chunk %0d lone ray %0d", slot_chunk[slot], n), j,
+                                   after[j] - prior[j], ray_counts[slot][n][2 * j], ray_counts[slot][n][2 * j + 1]);
+                end else if (clear_start != launch || bvalid_rise + 1 != clear_edge) begin
+                    fail($sformatf("chunk %0d lone ray %0d: CLEAR_COUNTS write started at edge %0d and cleared at %0d, placed for %0d and %0d",
+                                   slot_chunk[slot], n, clear_start, bvalid_rise + 1, launch, clear_edge));
+                end else begin
+                    // slot target counts only when the clear edge is before its edge
+                    wanted = work - 1 - target + (offset < 0 ? 1 : 0);
+                    if (after[0] + after[1] != wanted || after[0] > ray_counts[slot][n][0]
+                        || after[1] > ray_counts[slot][n][2])
+                        fail($sformatf("chunk %0d lone ray %0d: clear edge %0d edges after the edge of slot %0d of %0d left SAMPLES %0d and SKIPS %0d, expected %0d slots of its %0d samples and %0d skips",
+                                       slot_chunk[slot], n, offset, target, work, after[0], after[1], wanted,
+                                       ray_counts[slot][n][0], ray_counts[slot][n][2]));
+                    placed++;
+                end
+            end
+        join
+        wait_chunks(done_before + 1);
+        sync_counts();
+        watch_counts = 1'b1;
+        where = offset < 0 ? "one edge before" : offset == 0 ? "on" : "one edge after";
+        if (clears)
+            $display("chunk %0d: %0d lone rays with the clear edge %s a counting edge", slot_chunk[slot], placed, where);
+        else
+            $display("chunk %0d: %0d lone rays counted one by one", slot_chunk[slot], count);
+    endtask
+
+    task automatic test_counters();
+        logic [31:0] value [2];
+        logic [31:0] prior [2];
+        logic [31:0] phase_start [2];
+        logic [31:0] edge_read;
+        longint      phase_base [4];
+        logic [1:0]  resp;
+        bit          ok;
+        bit          cut;
+        bit          placed;
+        int          write_edge;
+        int          start_edge;
+        int          done_before;
+        int          windows;
+        int          after_drain;
+        string       where;
+
+        read_case("counters");
+        if (case_chunks < 3) begin
+            fail("the counters case needs three chunks");
+            return;
+        end
+        quiet_traffic();
+
+        // reset values
+        axi.expect_reg(ADDR_CTRL, 32'h0);
+        expect_counts("after power-up", 0, 0);
+
+        // clear latency, with the bvalid edge checked against axi_clk
+        clear_write(CTRL_CLEAR, 4'hf);
+        clear_latency = bvalid_rise - clear_start;
+        $display("CTRL write: bvalid seen %0d clk edges after the write's first axi_clk edge", clear_latency);
+        if (clear_start % 2 != axi_parity || bvalid_rise % 2 == axi_parity)
+            fail($sformatf("CTRL write started at edge %0d and bvalid was first seen at %0d, axi_clk edges have parity %0d",
+                           clear_start, bvalid_rise, axi_parity));
+
+        // read latency, with the rvalid edge checked against axi_clk
+        start_edge = next_launch();
+        read_from(start_edge, ADDR_SAMPLES, value[0], ok);
+        read_latency = rvalid_rise - start_edge;
+        $display("SAMPLES read: rvalid seen %0d clk edges after the read's first axi_clk edge", read_latency);
+        if (rvalid_rise % 2 == axi_parity || read_latency < 1)
+            fail($sformatf("SAMPLES read started at edge %0d and rvalid was first seen at %0d, axi_clk edges have parity %0d",
+                           start_edge, rvalid_rise, axi_parity));
+
+        // every chunk exactly, with reads in flight
+        for (int c = 0; c < case_chunks; c++) begin
+            if (c % 2 == 1)
+                random_traffic();
+            else
+                quiet_traffic();
+            render_with_reads(c, c % 2 == 1);
+        end
+        quiet_traffic();
+
+        // counts against STATUS.PHASE, with the chunks back to back
+        read_chunk(0, 0);
+        program_config(0, 1'b0);
+        commit();
+        phase_start = count_base;
+        phase_base = finished_work;
+        done_before = chunks_done;
+        fork
+            run_chunks(0, case_chunks, 1'b0);
+            watch_phase(done_before, done_before + case_chunks, phase_start, phase_base, windows, after_drain);
+        join
+        $display("%0d reads of both counters between STATUS.PHASE reads of load or tail, %0d of them right after a drain",
+                 windows, after_drain);
+        if (after_drain < case_chunks - 1)
+            fail($sformatf("%0d reads of both counters right after a drain, expected %0d", after_drain, case_chunks - 1));
+
+        // SAMPLES and SKIPS are read-only, CTRL reads 0, and a clear needs strobe 0
+        for (int j = 0; j < 2; j++) begin
+            axi.write(COUNTER_ADDR[j], j == 0 ? 32'hffff_ffff : 32'h0, 4'hf, 0, 0, 0, resp, ok);
+            if (resp != OKAY)
+                fail($sformatf("write to %s answered %0d, expected OKAY", COUNTER_NAME[j], resp));
+        end
+        clear_write(CTRL_CLEAR, 4'he);
+        commit();
+        axi.expect_reg(ADDR_CTRL, 32'h0);
+        expect_counts("after writes to SAMPLES and SKIPS, CLEAR_COUNTS without strobe 0 and COMMIT",
+                      count_base[0], count_base[1]);
+        if (count_base[0] == 0 || count_base[1] == 0)
+            fail("the counters case left a counter at 0");
+
+        // COMMIT and CLEAR_COUNTS together, SAMPLES read at the write edge
+        read_chunk(0, 0);
+        program_config(0, 1'b0);
+        check_status(0);
+        clear_with_read(CTRL_COMMIT | CTRL_CLEAR, 4'hf, 0, WRITE_EDGE, edge_read, placed);
+        if (placed)
+            check_edge_read("COMMIT and CLEAR_COUNTS", 0, WRITE_EDGE, edge_read, count_base[0]);
+        check_status(1);
+        axi.expect_reg(ADDR_CTRL, 32'h0);
+        expect_counts("after COMMIT and CLEAR_COUNTS", 0, 0);
+        count_base = '{0, 0};
+        run_chunks(0, 1, 1'b0);
+
+        // CLEAR_COUNTS alone keeps the commit flag either way, SKIPS read at
+        // the write edge
+        clear_with_read(CTRL_CLEAR, 4'h1, 1, WRITE_EDGE, edge_read, placed);
+        if (placed)
+            check_edge_read("CLEAR_COUNTS alone", 1, WRITE_EDGE, edge_read, count_base[1]);
+        check_status(1);
+        expect_counts("after CLEAR_COUNTS with the commit flag set", 0, 0);
+        read_chunk(1, 1);
+        program_config(1, 1'b0);
+        clear_write(CTRL_CLEAR, 4'hf);
+        check_status(0);
+        commit();
+        count_base = '{0, 0};
+        run_chunks(1, 1, 1'b0);
+
+        // clears while rays are in flight, each counter read at both edges
+        clear_in_render(2, 2, 0, CLEAR_EDGE);
+        clear_in_render(0, info[0][0] / 2, 0, WRITE_EDGE);
+        clear_in_render(1, -1, 1, CLEAR_EDGE);
+        clear_in_render(0, info[0][0] / 2, 1, WRITE_EDGE);
+
+        // lone rays: one by one, then clears to the edge
+        for (int c = 1; c < 3; c++) begin
+            read_chunk(c % 2, c);
+            lone_counts(c % 2, 1'b0, 0);
+            for (int offset = -1; offset <= 1; offset++)
+                lone_counts(c % 2, 1'b1, offset);
+        end
+
+        // rst_n alone while chunk 00 renders, then chunk 00 again from 0
+        read_chunk(0, 0);
+        random_traffic();
+        program_config(0, 1'b1);
+        commit();
+        fork
+            run_chunks(0, 1, 1'b1);
+            begin
+                while (!(phase_now == 2 && rays_in >= info[0][0] / 2))
+                    @(cb);
+                $display("rst_n during the render of chunk 0 at cycle %0d", cycle);
+                reset_pulse(1'b1, 1'b0, 4, 0.0);
+                quiet_traffic();
+                expect_counts("after rst_n in the render", 0, 0);
+                recover(1'b1);
+            end
+        join
+
+        // axi_rst_n alone while chunk 00 renders, with a read in flight
+        random_traffic();
+        program_config(0, 1'b1);
+        commit();
+        done_before = chunks_done;
+        fork
+            run_chunks(0, 1, 1'b0);
+            begin
+                while (!(phase_now == 2 && rays_in >= info[0][0] / 3))
+                    @(cb);
+                read_counts(prior, ok);
+                fork
+                    axi.read(ADDR_SAMPLES, 8, value[0], resp, ok);
+                    begin
+                        repeat (3) axi.sync();
+                        @(cb);
+                        $display("axi_rst_n during the render of chunk 0 at cycle %0d, with a SAMPLES read waiting",
+                                 cycle);
+                        reset_pulse(1'b0, 1'b1, 4, 0.0);
+                    end
+                join
+                cut = !ok;
+                read_counts(value, ok);
+                for (int j = 0; j < 2; j++)
+                    if (value[j] < prior[j])
+                        fail($sformatf("%s fell from %0d to %0d across axi_rst_n", COUNTER_NAME[j], prior[j], value[j]));
+                if (!cut)
+                    fail("the SAMPLES read was not cut by axi_rst_n");
+                if (chunks_done != done_before)
+                    fail("chunk 0 finished before the counters were read after axi_rst_n");
+            end
+        join
+        quiet_traffic();
+        check_status(0);
+
+        // A clear that axi_rst_n cuts before its write edge clears nothing,
+        // and one whose write edge has passed completes.
+        for (int k = 0; k <= clear_latency + 2; k++) begin
+            if (count_base[0] == 0) begin
+                program_config(0, 1'b0);
+                commit();
+                run_chunks(0, 1, 1'b0);
+            end
+            fork
+                clear_write(CTRL_CLEAR, 4'hf);
+            join_none
+            @(axi.write_started);
+            start_edge = clock_edge();
+            write_edge = start_edge + clear_latency - 1;
+            #(k * period_ns);
+            reset_pulse(1'b0, 1'b1, 4, 0.0);
+            where = $sformatf("axi_rst_n just after edge %0d from the CLEAR_COUNTS write edge", start_edge + k - write_edge);
+            if (start_edge + k >= write_edge) begin
+                $display("%s: cleared", where);
+                expect_counts(where, 0, 0);
+                count_base = '{0, 0};
+            end else begin
+                $display("%s: kept at %0d and %0d", where, count_base[0], count_base[1]);
+                expect_counts(where, count_base[0], count_base[1]);
+            end
+        end
+        program_config(0, 1'b0);
+        commit();
+        run_chunks(0, 1, 1'b0);
+    endtask
+
     // run
 
     string test_name = "workload";
@@ -1555,12 +2346,18 @@
             test_config();
         else if (test_name == "commit_reset")
             test_commit_reset();
+        else if (test_name == "counters")
+            test_counters();
         else
             fail($sformatf("unknown test '%s'", test_name));
 
         repeat (20) @(cb);
         if (chunk_open)
             fail($sformatf("chunk left open with %0d of %0d results", results_out, rays_in));
+        if (counts_checked != chunks_done)
+            fail($sformatf("counters of %0d of %0d finished chunks checked", counts_checked, chunks_done));
+        $display("work counters: %0d chunks compared exactly, %0d with ranges, %0d not read after rst_n",
+                 counts_exact, counts_ranged, counts_lost);
         if (figure_cycles < 0)
             figure_cycles = cycle;
         $display("FIGURE cycles %0d", figure_cycles);
