diff -ruN a/rtl/rigaudon_vre.sv b/rtl/rigaudon_vre.sv
--- a/rtl/rigaudon_vre.sv	2026-12-26 09:38:17.167469728 +0000
+++ b/rtl/rigaudon_vre.sv	2026-12-26 05:01:11.663725589 +0000
@@ -93,6 +93,11 @@
     logic [1:0]  phase;
     logic [2:0][11:0] register_step;
     logic [2:0][19:0] register_recip;
+    logic        clear_counts;
+    logic [31:0] samples;
+    logic [31:0] skips;
+    logic [1:0]  count_sample;
+    logic [1:0]  count_skip;
 
     vre_axi_slave u_axi_slave (
         .axi_clk       (axi_clk),
@@ -141,7 +146,10 @@
         .phase        (phase),
         .committed    (committed),
         .step         (register_step),
-        .recip        (register_recip)
+        .recip        (register_recip),
+        .clear_counts (clear_counts),
+        .samples      (samples),
+        .skips        (skips)
     );
 
     // Chunk phases and configuration copy
@@ -290,7 +298,9 @@
         .done_position           (done_position0),
         .done_max                (done_max0),
         .done_tag                (done_tag0),
-        .done_take               (done_take0)
+        .done_take               (done_take0),
+        .count_sample            (count_sample[0]),
+        .count_skip              (count_skip[0])
     );
 
     vre_lane #(
@@ -326,7 +336,21 @@
         .done_position           (done_position1),
         .done_max                (done_max1),
         .done_tag                (done_tag1),
-        .done_take               (done_take1)
+        .done_take               (done_take1),
+        .count_sample            (count_sample[1]),
+        .count_skip              (count_skip[1])
+    );
+
+    // Work counters on clk, cleared from the register file on axi_clk
+    vre_work_counters u_work_counters (
+        .clk          (clk),
+        .rst          (rst),
+        .scan_en      (scan_en),
+        .clear        (clear_counts),
+        .count_sample (count_sample),
+        .count_skip   (count_skip),
+        .samples      (samples),
+        .skips        (skips)
     );
 
     // Result port
diff -ruN a/rtl/vre_increment.sv b/rtl/vre_increment.sv
--- a/rtl/vre_increment.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/vre_increment.sv	2026-12-26 09:31:49.132439579 +0000
@@ -0,0 +1,42 @@
+// A count plus one and plus two, with the carries taken from a prefix AND tree of the count's own bits.
+// The tree's levels are kept, so that synthesis cannot fold them into a chain, and nothing here waits for
+// the lanes: their flags only choose between the results.
+module vre_increment #(
+    parameter int WIDTH = 32
+) (
+    input  logic [WIDTH-1:0] value,
+    output logic [WIDTH:0]   plus_one,
+    output logic [WIDTH:0]   plus_two
+);
+
+    localparam int LEVELS = $clog2(WIDTH);
+
+    // ones[level][i]: the bits of value from 1 to i - 1 that the level has reached are all ones
+    (* keep *) logic [LEVELS:0][WIDTH:0] ones;
+
+    assign ones[0][1:0] = 2'b11;
+    assign ones[0][WIDTH:2] = value[WIDTH-1:1];
+
+    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
+        localparam int SPAN = 1 << (level - 1);
+        for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
+            if (i - SPAN >= 2) begin : g_and
+                assign ones[level][i] = ones[level-1][i] & ones[level-1][i-SPAN];
+            end else begin : g_pass
+                assign ones[level][i] = ones[level-1][i];
+            end
+        end
+    end
+
+    assign plus_one[0] = ~value[0];
+    assign plus_two[0] = value[0];
+
+    for (genvar i = 1; i < WIDTH; i++) begin : g_sum
+        assign plus_one[i] = value[i] ^ (value[0] & ones[LEVELS][i]);
+        assign plus_two[i] = value[i] ^ ones[LEVELS][i];
+    end
+
+    assign plus_one[WIDTH] = value[0] & ones[LEVELS][WIDTH];
+    assign plus_two[WIDTH] = ones[LEVELS][WIDTH];
+
+endmodule
diff -ruN a/rtl/vre_lane.sv b/rtl/vre_lane.sv
--- a/rtl/vre_lane.sv	2026-12-26 09:38:17.168044063 +0000
+++ b/rtl/vre_lane.sv	2026-12-26 05:01:11.663360976 +0000
@@ -36,7 +36,9 @@
     output logic [50:0]  done_position,
     output logic [7:0]   done_max,
     output logic [13:0]  done_tag,
-    input  logic         done_take
+    input  logic         done_take,
+    output logic         count_sample,
+    output logic         count_skip
 );
 
     localparam int INDEX_WIDTH = $clog2(CONTEXTS);
@@ -421,6 +423,11 @@
         up_kept <= sd_kept;
     end
 
+    // Work counter flags of the slot in UP: a sample, or a node skip of a ray
+    // whose exit count was not 0 (a killed slot counts as neither)
+    assign count_sample = up_valid & up_kept;
+    assign count_skip = up_valid & up_skip & (up_exit != 8'd0);
+
     // UP
     vre_skip_decision u_skip_decision (
         .step                (step),
diff -ruN a/rtl/vre_registers.sv b/rtl/vre_registers.sv
--- a/rtl/vre_registers.sv	2026-12-26 09:38:17.168280576 +0000
+++ b/rtl/vre_registers.sv	2026-12-26 05:01:11.663946222 +0000
@@ -17,7 +17,11 @@
     input  logic [1:0]         phase,
     output logic               committed,
     output logic [2:0][11:0]   step,
-    output logic [2:0][19:0]   recip
+    output logic [2:0][19:0]   recip,
+
+    output logic               clear_counts,
+    input  logic [31:0]        samples,
+    input  logic [31:0]        skips
 );
 
     localparam logic [31:0] IDENTIFIER = 32'h5652_4531;
@@ -28,6 +32,8 @@
     localparam logic [9:0] STATUS_INDEX = 10'd2;
     localparam logic [9:0] STEP_INDEX = 10'd4;
     localparam logic [9:0] RECIP_INDEX = 10'd8;
+    localparam logic [9:0] SAMPLES_INDEX = 10'd12;
+    localparam logic [9:0] SKIPS_INDEX = 10'd13;
 
     logic rst;
     logic commit_write;
@@ -48,6 +54,8 @@
     assign write_mapped = write_index == ID_INDEX
                         | write_index == CTRL_INDEX
                         | write_index == STATUS_INDEX
+                        | write_index == SAMPLES_INDEX
+                        | write_index == SKIPS_INDEX
                         | (|step_select)
                         | (|recip_select);
 
@@ -65,6 +73,12 @@
         end
     end
 
+    // CTRL.CLEAR_COUNTS: high for the one axi_clk period after the write edge,
+    // which the counters on clk see at two edges
+    always_ff @(posedge axi_clk) begin
+        clear_counts <= ~rst & write_enable & write_index == CTRL_INDEX & write_strobe[0] & write_data[1];
+    end
+
     // Step and reciprocal registers, one clock gate per byte lane
     for (genvar axis = 0; axis < 3; axis++) begin : g_axis
         logic [1:0] step_load;
@@ -129,6 +143,8 @@
             RECIP_INDEX: read_data = {12'd0, recip[0]};
             RECIP_INDEX + 10'd1: read_data = {12'd0, recip[1]};
             RECIP_INDEX + 10'd2: read_data = {12'd0, recip[2]};
+            SAMPLES_INDEX: read_data = samples;
+            SKIPS_INDEX: read_data = skips;
             default: read_mapped = 1'b0;
         endcase
     end
diff -ruN a/rtl/vre_work_counters.sv b/rtl/vre_work_counters.sv
--- a/rtl/vre_work_counters.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/vre_work_counters.sv	2026-12-26 09:31:49.310947628 +0000
@@ -0,0 +1,116 @@
+// Work counters: trilinear samples and node skips of both lanes, 32 bits each, saturating at all ones.
+// Each counter adds both lanes' flags of the slots in UP at every clk edge. The clear comes from a
+// register on axi_clk that is high for one axi_clk period, so it clears at two clk edges.
+module vre_work_counters (
+    input  logic        clk,
+    input  logic        rst,
+    input  logic        scan_en,
+    input  logic        clear,
+    input  logic [1:0]  count_sample,
+    input  logic [1:0]  count_skip,
+    output logic [31:0] samples,
+    output logic [31:0] skips
+);
+
+    logic [1:0]  sample_increment;
+    logic [1:0]  skip_increment;
+    logic [32:0] sample_plus_one;
+    logic [32:0] sample_plus_two;
+    logic [32:0] skip_plus_one;
+    logic [32:0] skip_plus_two;
+    logic [31:0] sample_one;
+    logic [31:0] sample_two;
+    logic [31:0] skip_one;
+    logic [31:0] skip_two;
+    logic [31:0] sample_next;
+    logic [31:0] skip_next;
+    logic        sample_enable;
+    logic        skip_enable;
+    logic        sample_clk;
+    logic        skip_clk;
+
+    assign sample_increment = 2'(count_sample[0]) + 2'(count_sample[1]);
+    assign skip_increment = 2'(count_skip[0]) + 2'(count_skip[1]);
+
+    // The flags come from both lanes' UP registers across the die, so each count's next values are
+    // formed from the count alone and the flags only choose one. Adders that waited for the flags missed
+    // the period at SS by 300 to 600 ps.
+    vre_increment #(
+        .WIDTH (32)
+    ) u_sample_adder (
+        .value    (samples),
+        .plus_one (sample_plus_one),
+        .plus_two (sample_plus_two)
+    );
+
+    vre_increment #(
+        .WIDTH (32)
+    ) u_skip_adder (
+        .value    (skips),
+        .plus_one (skip_plus_one),
+        .plus_two (skip_plus_two)
+    );
+
+    // Saturation at all ones
+    always_comb begin
+        if (sample_plus_one[32]) begin
+            sample_one = '1;
+        end else begin
+            sample_one = sample_plus_one[31:0];
+        end
+        if (sample_plus_two[32]) begin
+            sample_two = '1;
+        end else begin
+            sample_two = sample_plus_two[31:0];
+        end
+        if (skip_plus_one[32]) begin
+            skip_one = '1;
+        end else begin
+            skip_one = skip_plus_one[31:0];
+        end
+        if (skip_plus_two[32]) begin
+            skip_two = '1;
+        end else begin
+            skip_two = skip_plus_two[31:0];
+        end
+    end
+
+    always_comb begin
+        case (sample_increment)
+            2'd1: sample_next = sample_one;
+            2'd2: sample_next = sample_two;
+            default: sample_next = samples;
+        endcase
+        case (skip_increment)
+            2'd1: skip_next = skip_one;
+            2'd2: skip_next = skip_two;
+            default: skip_next = skips;
+        endcase
+    end
+
+    assign sample_enable = rst | clear | (|count_sample);
+    assign skip_enable = rst | clear | (|count_skip);
+
+    vre_clock_gate u_sample_gate (
+        .clk         (clk),
+        .enable      (sample_enable),
+        .test_enable (scan_en),
+        .gated_clk   (sample_clk)
+    );
+
+    vre_clock_gate u_skip_gate (
+        .clk         (clk),
+        .enable      (skip_enable),
+        .test_enable (scan_en),
+        .gated_clk   (skip_clk)
+    );
+
+    always_ff @(posedge sample_clk) begin
+        samples <= (rst | clear) ? 32'd0 : sample_next;
+    end
+
+    always_ff @(posedge skip_clk) begin
+        skips <= (rst | clear) ? 32'd0 : skip_next;
+    end
+
+endmodule
