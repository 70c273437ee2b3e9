// Sample lane: ray contexts, issue, octree node test, step unit, voxel banks and trilinear interpolation.
// Every cycle a ready context is picked for one slot, which samples the ray at its position and
// tests the octree nodes holding it. At SD, five cycles after the pick, the slot decides to step by
// one sample or to skip the node, and the context can be picked again in the next cycle. The sample
// itself reaches MX nine cycles after SD and is merged into the stored running max.
module vre_lane #(
    parameter int CONTEXTS = 12
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [11:0]  step_x,
    input  logic [11:0]  step_y,
    input  logic [11:0]  step_z,
    input  logic [19:0]  recip_x,
    input  logic [19:0]  recip_y,
    input  logic [19:0]  recip_z,
    input  logic [511:0] l3_max,
    input  logic [63:0]  l4_max,
    input  logic [7:0]   root_max,
    input  logic         bank_write,
    input  logic [2:0]   bank_write_bank,
    input  logic [7:0]   bank_write_address,
    input  logic [127:0] bank_write_data,
    input  logic         brick_write,
    input  logic [5:0]   brick_write_address,
    input  logic [63:0]  brick_write_data,
    input  logic [7:0]   brick_write_byte_enable,
    input  logic         ray_valid,
    input  logic [50:0]  ray_position,
    input  logic [7:0]   ray_max,
    input  logic [13:0]  ray_tag,
    input  logic [7:0]   ray_exit_count,
    output logic [4:0]   free_contexts,
    output logic         done_valid,
    output logic [50:0]  done_position,
    output logic [7:0]   done_max,
    output logic [13:0]  done_tag,
    input  logic         done_take,
    output logic         count_sample,
    output logic         count_skip
);

    localparam int INDEX_WIDTH = $clog2(CONTEXTS);

    // Direction
    logic [2:0]             positive;
    logic [2:0]             still;
    logic [2:0][11:0]       step;
    logic [2:0][13:0]       step_triple;
    logic [2:0][15:0]       recip;
    logic [2:0][17:0]       recip_triple;

    // IS1 and IS2
    logic [CONTEXTS-1:0]    ready;
    logic                   is_valid;
    logic [CONTEXTS-1:0]    is_grant;
    logic [INDEX_WIDTH-1:0] is_context;
    logic                   is2_valid;
    logic [CONTEXTS-1:0]    is2_select;
    logic [INDEX_WIDTH-1:0] is2_context;
    logic [50:0]            is2_position;
    logic [7:0]             is2_max;
    logic [7:0]             is2_exit;
    logic                   is2_forward;

    // AG to SD
    logic                   ag_valid;
    logic [INDEX_WIDTH-1:0] ag_context;
    logic [50:0]            ag_position;
    logic [7:0]             ag_max;
    logic [7:0]             ag_exit;
    logic                   n1_valid;
    logic [1:0]             n1_level;
    logic [INDEX_WIDTH-1:0] n1_context;
    logic [50:0]            n1_position;
    logic [7:0]             n1_max;
    logic [7:0]             n1_exit;
    logic                   n2_valid;
    logic [INDEX_WIDTH-1:0] n2_context;
    logic [50:0]            n2_position;
    logic [7:0]             n2_max;
    logic [7:0]             n2_exit;
    logic                   sd_valid;
    logic [INDEX_WIDTH-1:0] sd_context;
    logic [50:0]            sd_position;
    logic [7:0]             sd_max;
    logic [7:0]             sd_exit;
    logic                   sd_skip;
    logic                   sd_exit_reached;
    logic                   sd_last;
    logic                   sd_kept;

    // UP
    logic                   up_valid;
    logic [INDEX_WIDTH-1:0] up_context;
    logic [50:0]            up_position;
    logic [7:0]             up_exit;
    logic [7:0]             up_count;
    logic [11:0]            up_count_digits;
    logic                   up_skip;
    logic                   up_last;
    logic                   up_kept;
    logic [50:0]            up_next_sum;
    logic [50:0]            up_next_carry;
    logic [2:0][8:0]        up_low_position;
    logic [7:0]             up_next_exit;

    // B5 to MX
    logic                   b5_valid;
    logic [INDEX_WIDTH-1:0] b5_context;
    logic [2:0][8:0]        b5_position_sum;
    logic [2:0][8:0]        b5_position_carry;
    logic [2:0][8:0]        b5_low_position;
    logic [50:0]            b5_position;
    logic                   b5_last;
    logic                   b5_kept;
    logic [23:0]            b5_weight;
    logic [2:0]             b5_parity;
    logic                   t1_valid;
    logic [INDEX_WIDTH-1:0] t1_context;
    logic                   t1_last;
    logic                   t1_kept;
    logic [23:0]            t1_weight;
    logic [7:0][7:0]        t1_corner;
    logic                   t6_valid;
    logic [INDEX_WIDTH-1:0] t6_context;
    logic                   t6_last;
    logic                   t6_kept;
    logic                   mx_valid;
    logic [7:0]             mx_sample;
    logic [INDEX_WIDTH-1:0] mx_context;
    logic                   mx_last;
    logic                   mx_kept;
    logic [7:0]             t6_stored_max;
    logic [7:0]             mx_stored_max;
    logic                   mx_write;
    logic [7:0]             mx_merged_max;
    logic                   mx_done;

    // Banks
    logic                   lane_read;
    logic [3:0]             lane_low_x;
    logic [3:0]             lane_high_x;
    logic [3:0]             lane_low_y;
    logic [3:0]             lane_high_y;
    logic [3:0]             lane_low_z;
    logic [3:0]             lane_high_z;
    logic [5:0]             lane_group;
    logic [63:0]            brick_word;
    logic [127:0]           load_data;
    logic [7:0]             macro_access;
    logic [7:0]             macro_write;
    logic [7:0][7:0]        macro_address;
    logic [7:0][127:0]      macro_read_data;
    logic [7:0]             read_issued;
    logic [7:0][7:0]        bank_voxel;

    logic                   is2_gated_clk;
    logic                   ag_gated_clk;
    logic                   n1_gated_clk;
    logic                   n2_gated_clk;
    logic                   sd_gated_clk;
    logic                   up_gated_clk;
    logic                   b5_gated_clk;
    logic                   t1_gated_clk;
    logic                   mx_gated_clk;
    logic                   load_gated_clk;

    // Direction, copied while no context is occupied
    vre_direction u_direction (
        .clk          (clk),
        .scan_en      (scan_en),
        .load         (free_contexts == 5'(CONTEXTS)),
        .step_x       (step_x),
        .step_y       (step_y),
        .step_z       (step_z),
        .recip_x      (recip_x),
        .recip_y      (recip_y),
        .recip_z      (recip_z),
        .positive     (positive),
        .still        (still),
        .step         (step),
        .step_triple  (step_triple),
        .recip        (recip),
        .recip_triple (recip_triple)
    );

    // Contexts
    vre_context_file #(
        .CONTEXTS    (CONTEXTS),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_context_file (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .ray_valid          (ray_valid),
        .ray_position       (ray_position),
        .ray_max            (ray_max),
        .ray_tag            (ray_tag),
        .ray_exit_count     (ray_exit_count),
        .free_contexts      (free_contexts),
        .ready              (ready),
        .pick               (is_grant),
        .issue_select       (is2_select),
        .issue_forward      (is2_forward),
        .issue_position     (is2_position),
        .issue_max          (is2_max),
        .issue_exit         (is2_exit),
        .decide_write       (sd_valid),
        .decide_context     (sd_context),
        .decide_last        (sd_last),
        .step_write         (up_valid),
        .step_context       (up_context),
        .step_exit          (up_next_exit),
        .move_write         (b5_valid),
        .move_context       (b5_context),
        .move_position      (b5_position),
        .merge_read_context (t6_context),
        .merge_stored_max   (t6_stored_max),
        .merge_context      (mx_context),
        .merge_write        (mx_write),
        .merge_max          (mx_merged_max),
        .merge_done         (mx_done),
        .done_valid         (done_valid),
        .done_position      (done_position),
        .done_max           (done_max),
        .done_tag           (done_tag),
        .done_take          (done_take)
    );

    // IS1, the pointer follows the registered pick because a picked context is no longer ready
    vre_round_robin #(
        .WIDTH       (CONTEXTS),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_issue (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .request     (ready),
        .advance     (is2_valid),
        .last_grant  (is2_select),
        .grant_valid (is_valid),
        .grant       (is_grant),
        .grant_index (is_context)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            is2_valid <= 1'b0;
            ag_valid <= 1'b0;
            n1_valid <= 1'b0;
            n2_valid <= 1'b0;
            sd_valid <= 1'b0;
            up_valid <= 1'b0;
            b5_valid <= 1'b0;
            t1_valid <= 1'b0;
        end else begin
            is2_valid <= is_valid;
            ag_valid <= is2_valid;
            n1_valid <= ag_valid;
            n2_valid <= n1_valid;
            sd_valid <= n2_valid;
            up_valid <= sd_valid;
            b5_valid <= up_valid;
            t1_valid <= b5_valid;
        end
    end

    vre_clock_gate u_is2_gate (
        .clk         (clk),
        .enable      (is_valid),
        .test_enable (scan_en),
        .gated_clk   (is2_gated_clk)
    );

    always_ff @(posedge is2_gated_clk) begin
        is2_select <= is_grant;
        is2_context <= is_context;
    end

    // IS2
    vre_clock_gate u_ag_gate (
        .clk         (clk),
        .enable      (is2_valid),
        .test_enable (scan_en),
        .gated_clk   (ag_gated_clk)
    );

    always_ff @(posedge ag_gated_clk) begin
        ag_context <= is2_context;
        ag_position <= is2_position;
        ag_max <= is2_max;
        ag_exit <= is2_exit;
    end

    // AG
    vre_node_test u_node_test (
        .clk         (clk),
        .scan_en     (scan_en),
        .ag_valid    (ag_valid),
        .ag_position (ag_position),
        .ag_max      (ag_max),
        .l3_max      (l3_max),
        .l4_max      (l4_max),
        .root_max    (root_max),
        .n1_valid    (n1_valid),
        .n1_level    (n1_level),
        .n2_valid    (n2_valid),
        .n2_position (n2_position),
        .brick_word  (brick_word),
        .sd_max      (sd_max),
        .sd_skip     (sd_skip)
    );

    // Banks are not read for a ray that has left
    vre_address_gen u_address_gen (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .read        (ag_valid & (ag_exit != 8'd0)),
        .position    (ag_position),
        .lane_read   (lane_read),
        .lane_low_x  (lane_low_x),
        .lane_high_x (lane_high_x),
        .lane_low_y  (lane_low_y),
        .lane_high_y (lane_high_y),
        .lane_low_z  (lane_low_z),
        .lane_high_z (lane_high_z),
        .lane_group  (lane_group)
    );

    vre_step_unit u_step_unit (
        .clk             (clk),
        .scan_en         (scan_en),
        .positive        (positive),
        .still           (still),
        .recip           (recip),
        .recip_triple    (recip_triple),
        .ag_valid        (ag_valid),
        .ag_position     (ag_position),
        .n1_valid        (n1_valid),
        .n1_level        (n1_level),
        .n2_valid        (n2_valid),
        .n2_exit         (n2_exit),
        .sd_valid        (sd_valid),
        .sd_exit_reached (sd_exit_reached),
        .up_count        (up_count),
        .up_count_digits (up_count_digits)
    );

    vre_clock_gate u_n1_gate (
        .clk         (clk),
        .enable      (ag_valid),
        .test_enable (scan_en),
        .gated_clk   (n1_gated_clk)
    );

    always_ff @(posedge n1_gated_clk) begin
        n1_context <= ag_context;
        n1_position <= ag_position;
        n1_max <= ag_max;
        n1_exit <= ag_exit;
    end

    // N1 and N2
    vre_brick_table u_brick_table (
        .clk               (clk),
        .read              (lane_read),
        .read_address      (lane_group),
        .read_data         (brick_word),
        .write             (brick_write),
        .write_address     (brick_write_address),
        .write_data        (brick_write_data),
        .write_byte_enable (brick_write_byte_enable)
    );

    vre_clock_gate u_n2_gate (
        .clk         (clk),
        .enable      (n1_valid),
        .test_enable (scan_en),
        .gated_clk   (n2_gated_clk)
    );

    always_ff @(posedge n2_gated_clk) begin
        n2_context <= n1_context;
        n2_position <= n1_position;
        n2_max <= n1_max;
        n2_exit <= n1_exit;
    end

    vre_clock_gate u_sd_gate (
        .clk         (clk),
        .enable      (n2_valid),
        .test_enable (scan_en),
        .gated_clk   (sd_gated_clk)
    );

    always_ff @(posedge sd_gated_clk) begin
        sd_context <= n2_context;
        sd_position <= n2_position;
        sd_max <= n2_max;
        sd_exit <= n2_exit;
    end

    // SD
    assign sd_last = (sd_exit == 8'd0) | (sd_skip ? sd_exit_reached : (sd_exit == 8'd1));
    assign sd_kept = (sd_exit != 8'd0) & !sd_skip;

    vre_clock_gate u_up_gate (
        .clk         (clk),
        .enable      (sd_valid),
        .test_enable (scan_en),
        .gated_clk   (up_gated_clk)
    );

    always_ff @(posedge up_gated_clk) begin
        up_context <= sd_context;
        up_position <= sd_position;
        up_exit <= sd_exit;
        up_skip <= sd_skip;
        up_last <= sd_last;
        up_kept <= sd_kept;
    end

    // Work counter flags of the slot in UP: a sample, or a node skip of a ray
    // whose exit count was not 0 (a killed slot counts as neither)
    assign count_sample = up_valid & up_kept;
    assign count_skip = up_valid & up_skip & (up_exit != 8'd0);

    // UP
    vre_skip_decision u_skip_decision (
        .step                (step),
        .step_triple         (step_triple),
        .position            (up_position),
        .exit_count          (up_exit),
        .count               (up_count),
        .count_digits        (up_count_digits),
        .skip                (up_skip),
        .next_position_sum   (up_next_sum),
        .next_position_carry (up_next_carry),
        .next_exit           (up_next_exit)
    );

    // Low 8 bits of each axis added already, with their carry out
    for (genvar axis = 0; axis < 3; axis++) begin : g_low
        vre_prefix_adder #(
            .WIDTH (9)
        ) u_adder (
            .a   ({1'b0, up_next_sum[17*axis +: 8]}),
            .b   ({1'b0, up_next_carry[17*axis +: 8]}),
            .sum (up_low_position[axis])
        );
    end

    // B5 and T1 control
    vre_clock_gate u_b5_gate (
        .clk         (clk),
        .enable      (up_valid),
        .test_enable (scan_en),
        .gated_clk   (b5_gated_clk)
    );

    always_ff @(posedge b5_gated_clk) begin
        b5_context <= up_context;
        for (int axis = 0; axis < 3; axis++) begin
            b5_position_sum[axis] <= up_next_sum[17*axis+8 +: 9];
            b5_position_carry[axis] <= up_next_carry[17*axis+8 +: 9];
        end
        b5_low_position <= up_low_position;
        b5_last <= up_last;
        b5_kept <= up_kept;
        b5_weight <= {up_position[44:37], up_position[27:20], up_position[10:3]};
        b5_parity <= {up_position[45], up_position[28], up_position[11]};
    end

    // Next position, written to the context at the end of B5 and forwarded to a pick of the same
    // context in the cycle before. The low carry enters beside a constant one at the bottom.
    for (genvar axis = 0; axis < 3; axis++) begin : g_move
        logic [9:0] high;

        vre_prefix_adder #(
            .WIDTH (10)
        ) u_adder (
            .a   ({b5_position_sum[axis], 1'b1}),
            .b   ({b5_position_carry[axis], b5_low_position[axis][8]}),
            .sum (high)
        );

        assign b5_position[17*axis +: 17] = {high[9:1], b5_low_position[axis][7:0]};
    end

    assign is2_forward = b5_valid & (b5_context == is2_context);

    vre_clock_gate u_t1_gate (
        .clk         (clk),
        .enable      (b5_valid),
        .test_enable (scan_en),
        .gated_clk   (t1_gated_clk)
    );

    always_ff @(posedge t1_gated_clk) begin
        t1_context <= b5_context;
        t1_last <= b5_last;
        t1_kept <= b5_kept;
        t1_weight <= b5_weight;
    end

    // Loader write data, one cycle behind the bank address registers like the macro inputs
    vre_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (bank_write),
        .test_enable (scan_en),
        .gated_clk   (load_gated_clk)
    );

    always_ff @(posedge load_gated_clk) begin
        load_data <= bank_write_data;
    end

    // Bank channels
    for (genvar bank = 0; bank < 8; bank++) begin : g_channel
        vre_bank_channel #(
            .BANK (3'(bank))
        ) u_channel (
            .clk             (clk),
            .rst             (rst),
            .scan_en         (scan_en),
            .lane_read       (lane_read),
            .lane_low_x      (lane_low_x),
            .lane_high_x     (lane_high_x),
            .lane_low_y      (lane_low_y),
            .lane_high_y     (lane_high_y),
            .lane_low_z      (lane_low_z),
            .lane_high_z     (lane_high_z),
            .load_write      (bank_write & (bank_write_bank == 3'(bank))),
            .load_address    (bank_write_address),
            .macro_access    (macro_access[bank]),
            .macro_write     (macro_write[bank]),
            .macro_address   (macro_address[bank]),
            .macro_read_data (macro_read_data[bank]),
            .read_issued     (read_issued[bank]),
            .voxel           (bank_voxel[bank])
        );
    end

    // Voxel banks, bank index {z0, y0, x0}
    vre_voxel_bank u_bank0 (
        .clk        (clk),
        .access     (macro_access[0]),
        .write      (macro_write[0]),
        .address    (macro_address[0]),
        .write_data (load_data),
        .read_data  (macro_read_data[0])
    );

    vre_voxel_bank u_bank1 (
        .clk        (clk),
        .access     (macro_access[1]),
        .write      (macro_write[1]),
        .address    (macro_address[1]),
        .write_data (load_data),
        .read_data  (macro_read_data[1])
    );

    vre_voxel_bank u_bank2 (
        .clk        (clk),
        .access     (macro_access[2]),
        .write      (macro_write[2]),
        .address    (macro_address[2]),
        .write_data (load_data),
        .read_data  (macro_read_data[2])
    );

    vre_voxel_bank u_bank3 (
        .clk        (clk),
        .access     (macro_access[3]),
        .write      (macro_write[3]),
        .address    (macro_address[3]),
        .write_data (load_data),
        .read_data  (macro_read_data[3])
    );

    vre_voxel_bank u_bank4 (
        .clk        (clk),
        .access     (macro_access[4]),
        .write      (macro_write[4]),
        .address    (macro_address[4]),
        .write_data (load_data),
        .read_data  (macro_read_data[4])
    );

    vre_voxel_bank u_bank5 (
        .clk        (clk),
        .access     (macro_access[5]),
        .write      (macro_write[5]),
        .address    (macro_address[5]),
        .write_data (load_data),
        .read_data  (macro_read_data[5])
    );

    vre_voxel_bank u_bank6 (
        .clk        (clk),
        .access     (macro_access[6]),
        .write      (macro_write[6]),
        .address    (macro_address[6]),
        .write_data (load_data),
        .read_data  (macro_read_data[6])
    );

    vre_voxel_bank u_bank7 (
        .clk        (clk),
        .access     (macro_access[7]),
        .write      (macro_write[7]),
        .address    (macro_address[7]),
        .write_data (load_data),
        .read_data  (macro_read_data[7])
    );

    // Edges 4 and 5
    vre_crossbar u_crossbar (
        .clk           (clk),
        .scan_en       (scan_en),
        .bank_voxel    (bank_voxel),
        .up_valid      (up_valid),
        .up_kept       (up_kept),
        .b5_valid      (b5_valid),
        .b5_parity     (b5_parity),
        .neighbourhood (t1_corner)
    );

    // T1 to T6
    vre_trilinear #(
        .SIDEBAND (INDEX_WIDTH + 2)
    ) u_trilinear (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .t1_valid    (t1_valid),
        .t1_corner   (t1_corner),
        .t1_weight_x (t1_weight[7:0]),
        .t1_weight_y (t1_weight[15:8]),
        .t1_weight_z (t1_weight[23:16]),
        .t1_sideband ({t1_context, t1_last, t1_kept}),
        .t6_valid    (t6_valid),
        .t6_sideband ({t6_context, t6_last, t6_kept}),
        .mx_valid    (mx_valid),
        .mx_sample   (mx_sample),
        .mx_sideband ({mx_context, mx_last, mx_kept})
    );

    // Stored running max, read in T6. No other slot of the ray can merge in between, because its
    // slots are at least a reissue loop apart.
    vre_clock_gate u_mx_gate (
        .clk         (clk),
        .enable      (t6_valid),
        .test_enable (scan_en),
        .gated_clk   (mx_gated_clk)
    );

    always_ff @(posedge mx_gated_clk) begin
        mx_stored_max <= t6_stored_max;
    end

    // MX
    vre_max_update u_max_update (
        .valid      (mx_valid),
        .kept       (mx_kept),
        .last       (mx_last),
        .sample     (mx_sample),
        .stored_max (mx_stored_max),
        .write      (mx_write),
        .merged_max (mx_merged_max),
        .done       (mx_done)
    );

    // Every bank read reaches the neighbourhood register four edges after the bank address register,
    // five after the lane address register. Samples taken in reset are left out.
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_check
        assert property (@(posedge clk) disable iff (rst) $past(read_issued[bank] & !rst, 4) |-> t1_valid)
            else $error("bank %0d read did not reach the neighbourhood register", bank);
        assert property (@(posedge clk) disable iff (rst) (t1_valid & t1_kept) |-> $past(read_issued[bank] & !rst, 4))
            else $error("kept sample without a bank %0d read four edges earlier", bank);
    end

endmodule
