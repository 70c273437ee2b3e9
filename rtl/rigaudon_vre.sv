// Rigaudon-VRE maximum-intensity-projection volume ray caster
module rigaudon_vre #(
    parameter int CONTEXTS = 12
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axi_rst_n,
    output logic         axi_clock_enable,

    input  logic         load_valid,
    output logic         load_ready,
    input  logic [127:0] load_data,

    input  logic         setup_valid,
    output logic         setup_ready,
    input  logic [63:0]  setup_data,
    input  logic         setup_last,

    output logic         result_valid,
    input  logic         result_ready,
    output logic [63:0]  result_data,
    output logic         result_last,

    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Clocks and resets
    logic axi_clk;
    logic core_active;
    logic core_reset;
    logic divider_active;
    logic axi_active;
    logic registers_active;
    logic core_axi_active;
    logic rst;

    vre_reset_sync u_reset_sync (
        .clk              (clk),
        .axi_clk          (axi_clk),
        .rst_n            (rst_n),
        .axi_rst_n        (axi_rst_n),
        .core_active      (core_active),
        .core_reset       (core_reset),
        .divider_active   (divider_active),
        .axi_active       (axi_active),
        .registers_active (registers_active),
        .core_axi_active  (core_axi_active)
    );

    vre_clock_divider u_clock_divider (
        .clk              (clk),
        .divider_active   (divider_active),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .axi_clk          (axi_clk),
        .axi_clock_enable (axi_clock_enable)
    );

    assign rst = core_reset;

    // AXI4-Lite slave and registers on axi_clk
    logic        write_enable;
    logic [9:0]  write_index;
    logic [19:0] write_data;
    logic [2:0]  write_strobe;
    logic        write_mapped;
    logic [9:0]  read_index;
    logic [31:0] read_data;
    logic        read_mapped;
    logic        committed;
    logic        core_committed;
    logic        copy_valid;
    logic [1:0]  phase;
    logic [2:0][11:0] register_step;
    logic [2:0][19:0] register_recip;
    logic        clear_counts;
    logic [31:0] samples;
    logic [31:0] skips;
    logic [1:0]  count_sample;
    logic [1:0]  count_skip;

    vre_axi_slave u_axi_slave (
        .axi_clk       (axi_clk),
        .axi_active    (axi_active),
        .scan_en       (scan_en),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .write_enable  (write_enable),
        .write_index   (write_index),
        .write_data    (write_data),
        .write_strobe  (write_strobe),
        .write_mapped  (write_mapped),
        .read_index    (read_index),
        .read_data     (read_data),
        .read_mapped   (read_mapped)
    );

    vre_registers u_registers (
        .axi_clk          (axi_clk),
        .registers_active (registers_active),
        .scan_en          (scan_en),
        .write_enable     (write_enable),
        .write_index      (write_index),
        .write_data       (write_data),
        .write_strobe     (write_strobe),
        .write_mapped     (write_mapped),
        .read_index       (read_index),
        .read_data        (read_data),
        .read_mapped      (read_mapped),
        .copy_valid       (copy_valid),
        .phase            (phase),
        .committed        (committed),
        .step             (register_step),
        .recip            (register_recip),
        .clear_counts     (clear_counts),
        .samples          (samples),
        .skips            (skips)
    );

    // Chunk phases and configuration copy
    logic        load_accept;
    logic [10:0] beat_number;
    logic        setup_accept;
    logic        result_last_accept;
    logic        render_next;
    logic [2:0][11:0] step;
    logic [2:0][19:0] recip;

    // The commit flag lives on axi_clk, which stops while rst_n is low, so it
    // keeps its old value until the first axi_clk edge after a reset. The
    // core takes it only once the AXI4-Lite side is out of reset, as seen
    // through the core's own synchronizer.
    assign core_committed = committed & core_axi_active;

    vre_chunk_control u_chunk_control (
        .clk                (clk),
        .rst                (rst),
        .core_active        (core_active),
        .scan_en            (scan_en),
        .load_valid         (load_valid),
        .load_ready         (load_ready),
        .load_accept        (load_accept),
        .beat_number        (beat_number),
        .setup_last_accept  (setup_accept & setup_last),
        .result_last_accept (result_last_accept),
        .render_next        (render_next),
        .phase              (phase),
        .committed          (core_committed),
        .register_step      (register_step),
        .register_recip     (register_recip),
        .copy_valid         (copy_valid),
        .step               (step),
        .recip              (recip)
    );

    // Loader and octree
    logic         bank_write;
    logic [2:0]   bank_write_bank;
    logic [7:0]   bank_write_address;
    logic [127:0] bank_write_data;
    logic         brick_write;
    logic [5:0]   brick_write_address;
    logic [63:0]  brick_write_data;
    logic [7:0]   brick_write_byte_enable;
    logic [511:0] l3_max;
    logic [63:0]  l4_max;
    logic [7:0]   root_max;

    vre_loader u_loader (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .load_ready              (load_ready),
        .load_accept             (load_accept),
        .beat_number             (beat_number),
        .load_data               (load_data),
        .bank_write              (bank_write),
        .bank_write_bank         (bank_write_bank),
        .bank_write_address      (bank_write_address),
        .bank_write_data         (bank_write_data),
        .brick_write             (brick_write),
        .brick_write_address     (brick_write_address),
        .brick_write_data        (brick_write_data),
        .brick_write_byte_enable (brick_write_byte_enable),
        .l3_max                  (l3_max),
        .l4_max                  (l4_max),
        .root_max                (root_max)
    );

    // Ray setup
    logic        ray_valid0;
    logic        ray_valid1;
    logic [50:0] ray_position;
    logic [7:0]  ray_max;
    logic [13:0] ray_tag;
    logic [7:0]  ray_exit_count;
    logic [4:0]  free_contexts0;
    logic [4:0]  free_contexts1;

    vre_ray_setup u_ray_setup (
        .clk            (clk),
        .rst            (rst),
        .core_active    (core_active),
        .scan_en        (scan_en),
        .render_next    (render_next),
        .setup_valid    (setup_valid),
        .setup_ready    (setup_ready),
        .setup_data     (setup_data),
        .setup_accept   (setup_accept),
        .step           (step),
        .recip          (recip),
        .free_contexts0 (free_contexts0),
        .free_contexts1 (free_contexts1),
        .ray_valid0     (ray_valid0),
        .ray_valid1     (ray_valid1),
        .ray_position   (ray_position),
        .ray_max        (ray_max),
        .ray_tag        (ray_tag),
        .ray_exit_count (ray_exit_count)
    );

    // Lanes
    logic        done_valid0;
    logic [50:0] done_position0;
    logic [7:0]  done_max0;
    logic [13:0] done_tag0;
    logic        done_take0;
    logic        done_valid1;
    logic [50:0] done_position1;
    logic [7:0]  done_max1;
    logic [13:0] done_tag1;
    logic        done_take1;

    vre_lane #(
        .CONTEXTS (CONTEXTS)
    ) u_lane0 (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .step_x                  (step[0]),
        .step_y                  (step[1]),
        .step_z                  (step[2]),
        .recip_x                 (recip[0]),
        .recip_y                 (recip[1]),
        .recip_z                 (recip[2]),
        .l3_max                  (l3_max),
        .l4_max                  (l4_max),
        .root_max                (root_max),
        .bank_write              (bank_write),
        .bank_write_bank         (bank_write_bank),
        .bank_write_address      (bank_write_address),
        .bank_write_data         (bank_write_data),
        .brick_write             (brick_write),
        .brick_write_address     (brick_write_address),
        .brick_write_data        (brick_write_data),
        .brick_write_byte_enable (brick_write_byte_enable),
        .ray_valid               (ray_valid0),
        .ray_position            (ray_position),
        .ray_max                 (ray_max),
        .ray_tag                 (ray_tag),
        .ray_exit_count          (ray_exit_count),
        .free_contexts           (free_contexts0),
        .done_valid              (done_valid0),
        .done_position           (done_position0),
        .done_max                (done_max0),
        .done_tag                (done_tag0),
        .done_take               (done_take0),
        .count_sample            (count_sample[0]),
        .count_skip              (count_skip[0])
    );

    vre_lane #(
        .CONTEXTS (CONTEXTS)
    ) u_lane1 (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .step_x                  (step[0]),
        .step_y                  (step[1]),
        .step_z                  (step[2]),
        .recip_x                 (recip[0]),
        .recip_y                 (recip[1]),
        .recip_z                 (recip[2]),
        .l3_max                  (l3_max),
        .l4_max                  (l4_max),
        .root_max                (root_max),
        .bank_write              (bank_write),
        .bank_write_bank         (bank_write_bank),
        .bank_write_address      (bank_write_address),
        .bank_write_data         (bank_write_data),
        .brick_write             (brick_write),
        .brick_write_address     (brick_write_address),
        .brick_write_data        (brick_write_data),
        .brick_write_byte_enable (brick_write_byte_enable),
        .ray_valid               (ray_valid1),
        .ray_position            (ray_position),
        .ray_max                 (ray_max),
        .ray_tag                 (ray_tag),
        .ray_exit_count          (ray_exit_count),
        .free_contexts           (free_contexts1),
        .done_valid              (done_valid1),
        .done_position           (done_position1),
        .done_max                (done_max1),
        .done_tag                (done_tag1),
        .done_take               (done_take1),
        .count_sample            (count_sample[1]),
        .count_skip              (count_skip[1])
    );

    // Work counters on clk, cleared from the register file on axi_clk
    vre_work_counters u_work_counters (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .clear        (clear_counts),
        .count_sample (count_sample),
        .count_skip   (count_skip),
        .samples      (samples),
        .skips        (skips)
    );

    // Result port
    vre_result #(
        .CONTEXTS (CONTEXTS)
    ) u_result (
        .clk                (clk),
        .rst                (rst),
        .core_active        (core_active),
        .scan_en            (scan_en),
        .ray_accepted       (setup_accept),
        .draining           (phase == 2'd3),
        .done_valid0        (done_valid0),
        .done_position0     (done_position0),
        .done_max0          (done_max0),
        .done_tag0          (done_tag0),
        .done_take0         (done_take0),
        .done_valid1        (done_valid1),
        .done_position1     (done_position1),
        .done_max1          (done_max1),
        .done_tag1          (done_tag1),
        .done_take1         (done_take1),
        .result_valid       (result_valid),
        .result_ready       (result_ready),
        .result_data        (result_data),
        .result_last        (result_last),
        .result_last_accept (result_last_accept)
    );

endmodule
