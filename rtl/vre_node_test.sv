// Octree node test. The upper maxima are compared with the running max in AG, and N1 chooses the
// largest skippable node for the step unit. The brick maximum arrives from the brick table in N2
// and is compared at SD, where the skip decision is made.
module vre_node_test (
    input  logic         clk,
    input  logic         scan_en,

    input  logic         ag_valid,
    input  logic [50:0]  ag_position,
    input  logic [7:0]   ag_max,
    input  logic [511:0] l3_max,
    input  logic [63:0]  l4_max,
    input  logic [7:0]   root_max,

    input  logic         n1_valid,
    output logic [1:0]   n1_level,

    input  logic         n2_valid,
    input  logic [50:0]  n2_position,
    input  logic [63:0]  brick_word,

    input  logic [7:0]   sd_max,
    output logic         sd_skip
);

    logic [4:0] base_x;
    logic [4:0] base_y;
    logic [4:0] base_z;
    logic [7:0] node_l3;
    logic [7:0] node_l4;
    logic       n1_skip_l3;
    logic       n1_skip_l4;
    logic       n1_skip_root;
    logic       n2_upper_skip;
    logic       sd_upper_skip;
    logic [2:0] brick_byte;
    logic [7:0] sd_brick_max;
    logic       n1_gated_clk;
    logic       n2_gated_clk;
    logic       sd_gated_clk;

    assign base_x = ag_position[15:11];
    assign base_y = ag_position[32:28];
    assign base_z = ag_position[49:45];

    // Upper nodes in AG
    assign node_l3 = l3_max[8*{base_z[4:3], base_y[4:3], base_x[4:3]} +: 8];
    assign node_l4 = l4_max[8*{base_z[4], base_y[4], base_x[4]} +: 8];

    vre_clock_gate u_n1_gate (
        .clk         (clk),
        .enable      (ag_valid),
        .test_enable (scan_en),
        .gated_clk   (n1_gated_clk)
    );

    always_ff @(posedge n1_gated_clk) begin
        n1_skip_root <= (root_max <= ag_max);
        n1_skip_l4 <= (node_l4 <= ag_max);
        n1_skip_l3 <= (node_l3 <= ag_max);
    end

    // Largest skippable node in N1
    always_comb begin
        if (n1_skip_root) begin
            n1_level = 2'd3;
        end else if (n1_skip_l4) begin
            n1_level = 2'd2;
        end else if (n1_skip_l3) begin
            n1_level = 2'd1;
        end else begin
            n1_level = 2'd0;
        end
    end

    vre_clock_gate u_n2_gate (
        .clk         (clk),
        .enable      (n1_valid),
        .test_enable (scan_en),
        .gated_clk   (n2_gated_clk)
    );

    always_ff @(posedge n2_gated_clk) begin
        n2_upper_skip <= n1_skip_root | n1_skip_l4 | n1_skip_l3;
    end

    // Brick maximum in N2
    assign brick_byte = {n2_position[47], n2_position[30], n2_position[13]};

    vre_clock_gate u_sd_gate (
        .clk         (clk),
        .enable      (n2_valid),
        .test_enable (scan_en),
        .gated_clk   (sd_gated_clk)
    );

    always_ff @(posedge sd_gated_clk) begin
        sd_upper_skip <= n2_upper_skip;
        sd_brick_max <= brick_word[8*brick_byte +: 8];
    end

    // Skip decision
    assign sd_skip = sd_upper_skip | (sd_brick_max <= sd_max);

endmodule
