// Trilinear interpolation in T1 to T6, two cycles a level (x, then y, then z).
// Each lerp a + floor((b - a) w / 256) is computed as the top byte of sum(w[k] ? b : a) << k plus a,
// which needs no signed arithmetic. The first cycle of a level reduces these rows to carry-save
// form and the second adds them.
module vre_trilinear #(
    parameter int SIDEBAND = 6
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,
    input  logic                t1_valid,
    input  logic [7:0][7:0]     t1_corner,
    input  logic [7:0]          t1_weight_x,
    input  logic [7:0]          t1_weight_y,
    input  logic [7:0]          t1_weight_z,
    input  logic [SIDEBAND-1:0] t1_sideband,
    output logic                t6_valid,
    output logic [SIDEBAND-1:0] t6_sideband,
    output logic                mx_valid,
    output logic [7:0]          mx_sample,
    output logic [SIDEBAND-1:0] mx_sideband
);

    logic [6:2]                valid;
    logic [6:2][SIDEBAND-1:0]  sideband;
    logic [3:2][7:0]           weight_y;
    logic [5:2][7:0]           weight_z;

    logic [3:0][31:0]          x_partial;
    logic [3:0][31:0]          t2_x_partial;
    logic [3:0][7:0]           x_result;
    logic [3:0][7:0]           t3_x_result;
    logic [1:0][31:0]          y_partial;
    logic [1:0][31:0]          t4_y_partial;
    logic [1:0][7:0]           y_result;
    logic [1:0][7:0]           t5_y_result;
    logic [31:0]               z_partial;
    logic [31:0]               t6_z_partial;
    logic [7:0]                z_result;

    logic [6:2]                stage_enable;
    logic [6:2]                stage_gated_clk;
    logic                      mx_gated_clk;

    function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
        logic [15:0] sum;
        logic [15:0] carry;
        sum = a ^ b ^ c;
        carry = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), 1'b0};
        return {carry, sum};
    endfunction

    // Rows of one lerp reduced to {carry, sum}
    function automatic logic [31:0] lerp_partial(input logic [7:0] a, input logic [7:0] b, input logic [7:0] weight);
        logic [8:0][15:0] row;
        logic [5:0][15:0] level1;
        logic [3:0][15:0] level2;
        logic [2:0][15:0] level3;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            row[bit_index] = 16'(weight[bit_index] ? b : a) << bit_index;
        end
        row[8] = 16'(a);
        for (int group = 0; group < 3; group++) begin
            {level1[2*group+1], level1[2*group]} = compress(row[3*group], row[3*group+1], row[3*group+2]);
        end
        for (int group = 0; group < 2; group++) begin
            {level2[2*group+1], level2[2*group]} = compress(level1[3*group], level1[3*group+1], level1[3*group+2]);
        end
        {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
        level3[2] = level2[3];
        return compress(level3[0], level3[1], level3[2]);
    endfunction

    function automatic logic [7:0] lerp_result(input logic [31:0] partial);
        logic [15:0] total;
        total = partial[31:16] + partial[15:0];
        return total[15:8];
    endfunction

    // Control and weights
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
            mx_valid <= 1'b0;
        end else begin
            valid <= stage_enable;
            mx_valid <= valid[6];
        end
    end

    // Stage n registers load when stage n - 1 holds a slot
    assign stage_enable = {valid[5:2], t1_valid};

    for (genvar stage = 2; stage <= 6; stage++) begin : g_stage_gate
        vre_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[stage]),
            .test_enable (scan_en),
            .gated_clk   (stage_gated_clk[stage])
        );
    end

    vre_clock_gate u_mx_gate (
        .clk         (clk),
        .enable      (valid[6]),
        .test_enable (scan_en),
        .gated_clk   (mx_gated_clk)
    );

    // T1: x rows, corners c(dz, dy, 0) and c(dz, dy, 1)
    always_comb begin
        for (int pair = 0; pair < 4; pair++) begin
            x_partial[pair] = lerp_partial(t1_corner[2*pair], t1_corner[2*pair+1], t1_weight_x);
        end
    end

    always_ff @(posedge stage_gated_clk[2]) begin
        t2_x_partial <= x_partial;
        sideband[2] <= t1_sideband;
        weight_y[2] <= t1_weight_y;
        weight_z[2] <= t1_weight_z;
    end

    // T2: x sums
    always_comb begin
        for (int pair = 0; pair < 4; pair++) begin
            x_result[pair] = lerp_result(t2_x_partial[pair]);
        end
    end

    always_ff @(posedge stage_gated_clk[3]) begin
        t3_x_result <= x_result;
        sideband[3] <= sideband[2];
        weight_y[3] <= weight_y[2];
        weight_z[3] <= weight_z[2];
    end

    // T3: y rows, x results (dz, 0) and (dz, 1)
    always_comb begin
        for (int pair = 0; pair < 2; pair++) begin
            y_partial[pair] = lerp_partial(t3_x_result[2*pair], t3_x_result[2*pair+1], weight_y[3]);
        end
    end

    always_ff @(posedge stage_gated_clk[4]) begin
        t4_y_partial <= y_partial;
        sideband[4] <= sideband[3];
        weight_z[4] <= weight_z[3];
    end

    // T4: y sums
    always_comb begin
        for (int pair = 0; pair < 2; pair++) begin
            y_result[pair] = lerp_result(t4_y_partial[pair]);
        end
    end

    always_ff @(posedge stage_gated_clk[5]) begin
        t5_y_result <= y_result;
        sideband[5] <= sideband[4];
        weight_z[5] <= weight_z[4];
    end

    // T5: z rows
    assign z_partial = lerp_partial(t5_y_result[0], t5_y_result[1], weight_z[5]);

    always_ff @(posedge stage_gated_clk[6]) begin
        t6_z_partial <= z_partial;
        sideband[6] <= sideband[5];
    end

    // T6: z sum
    assign z_result = lerp_result(t6_z_partial);
    assign t6_valid = valid[6];
    assign t6_sideband = sideband[6];

    always_ff @(posedge mx_gated_clk) begin
        mx_sample <= z_result;
        mx_sideband <= sideband[6];
    end

endmodule
