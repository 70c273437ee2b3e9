// Step unit: n, the number of steps that leave the chosen node, limited to the exit count.
// On each axis X = D x R' is summed from radix-4 digits of D, each selecting 0, R', 2R' or 3R'.
// The position bits below 13 do not depend on the node size, so AG reduces their rows to
// carry-save form. N1 adds bits 13 to 15 as far as the node reaches and propagates the carries.
// N2 saturates, takes the least of the three axes and the exit count, and splits it into the
// radix-4 digits that the skip decision multiplies the step by.
module vre_step_unit (
    input  logic             clk,
    input  logic             scan_en,

    input  logic [2:0]       positive,
    input  logic [2:0]       still,
    input  logic [2:0][15:0] recip,
    input  logic [2:0][17:0] recip_triple,

    input  logic             ag_valid,
    input  logic [50:0]      ag_position,

    input  logic [1:0]       ag_level,

    input  logic             n1_valid,

    input  logic             n2_valid,
    input  logic [7:0]       n2_exit,

    output logic [7:0]       sd_count,
    output logic [11:0]      sd_count_digits
);

    logic [2:0][29:0] ag_sum;
    logic [2:0][29:0] ag_carry;
    logic [2:0][29:0] n1_sum;
    logic [2:0][29:0] n1_carry;
    logic [2:0][3:0]  ag_high_select;
    logic [2:0][3:0]  n1_high_select;
    logic [3:0][11:0] candidate_digits;
    logic [11:0]      count_digits;
    logic [2:0][13:0] n1_quotient;
    logic [2:0][13:0] n2_quotient;
    logic [3:0][7:0]  candidate;
    logic [3:0]       least;
    logic [7:0]       count;
    logic             n1_gated_clk;
    logic             n2_gated_clk;
    logic             sd_gated_clk;

    // Every row is non-negative and every total is below 2^33, so no carry is lost at the top
    function automatic logic [65:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
        logic [32:0] sum;
        logic [32:0] carry;
        sum = a ^ b ^ c;
        carry = {(a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]), 1'b0};
        return {carry, sum};
    endfunction

    function automatic logic [17:0] multiple(input logic [1:0] digit, input logic [15:0] single, input logic [17:0] triple);
        case (digit)
            2'd0: return 18'd0;
            2'd1: return 18'(single);
            2'd2: return {1'b0, single, 1'b0};
            default: return triple;
        endcase
    endfunction

    // AG: digits of bits 0 to 11 and bit 12
    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            logic [8:0][32:0] row;
            logic [5:0][32:0] level1;
            logic [3:0][32:0] level2;
            logic [2:0][32:0] level3;
            logic [32:0]      sum;
            logic [32:0]      carry;
            logic [15:0]      distance;

            // ~f for a positive step, f for a negative one
            distance = ag_position[17*axis +: 16] ^ {16{positive[axis]}};
            for (int digit = 0; digit < 6; digit++) begin
                row[digit] = 33'(multiple(distance[2*digit +: 2], recip[axis], recip_triple[axis])) << (2 * digit);
            end
            row[6] = distance[12] ? (33'(recip[axis]) << 12) : 33'd0;
            // D = 2^L - f is summed as ~f + 1, so a positive step adds one R'
            row[7] = positive[axis] ? 33'(recip[axis]) : 33'd0;
            // Rounding: a ceiling for a positive step, floor + 1 for a negative one
            row[8] = positive[axis] ? 33'h7ffff : 33'h80000;

            {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
            {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
            {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
            {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
            {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
            {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
            level3[2] = level2[3];
            {carry, sum} = compress(level3[0], level3[1], level3[2]);
            // Bits 12 and below of D: the total stays below 2^30
            ag_sum[axis] = sum[29:0];
            ag_carry[axis] = carry[29:0];

            // Bits 13 to 15 inside the node: bit 13 alone, then one radix-4 digit
            ag_high_select[axis][0] = distance[13] & (ag_level != 2'd0);
            ag_high_select[axis][1] = (distance[15:14] & {ag_level == 2'd3, ag_level[1]}) == 2'd1;
            ag_high_select[axis][2] = (distance[15:14] & {ag_level == 2'd3, ag_level[1]}) == 2'd2;
            ag_high_select[axis][3] = (distance[15:14] & {ag_level == 2'd3, ag_level[1]}) == 2'd3;
        end
    end

    vre_clock_gate u_n1_gate (
        .clk         (clk),
        .enable      (ag_valid),
        .test_enable (scan_en),
        .gated_clk   (n1_gated_clk)
    );

    always_ff @(posedge n1_gated_clk) begin
        n1_sum <= ag_sum;
        n1_carry <= ag_carry;
        n1_high_select <= ag_high_select;
    end

    // N1: node-dependent rows, then the carry-propagate add
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
        logic [32:0] single_row;
        logic [32:0] digit_row;
        logic [32:0] partial_sum;
        logic [32:0] partial_carry;
        logic [32:0] final_sum;
        logic [32:0] final_carry;
        logic [32:0] total;

        always_comb begin
            single_row = (33'(recip[axis]) << 13) & {33{n1_high_select[axis][0]}};
            digit_row = ((33'(recip[axis]) << 14) & {33{n1_high_select[axis][1]}})
                | ((33'(recip[axis]) << 15) & {33{n1_high_select[axis][2]}})
                | ((33'(recip_triple[axis]) << 14) & {33{n1_high_select[axis][3]}});
            {partial_carry, partial_sum} = compress(33'(n1_sum[axis]), 33'(n1_carry[axis]), single_row);
            {final_carry, final_sum} = compress(partial_sum, partial_carry, digit_row);
        end

        vre_prefix_adder #(
            .WIDTH (33)
        ) u_adder (
            .a   (final_sum),
            .b   (final_carry),
            .sum (total)
        );

        assign n1_quotient[axis] = total[32:19];
    end

    vre_clock_gate u_n2_gate (
        .clk         (clk),
        .enable      (n1_valid),
        .test_enable (scan_en),
        .gated_clk   (n2_gated_clk)
    );

    always_ff @(posedge n2_gated_clk) begin
        n2_quotient <= n1_quotient;
    end

    // N2: saturation, then all six comparisons at once
    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            if (still[axis] || (n2_quotient[axis][13:8] != 6'd0)) begin
                candidate[axis] = 8'd255;
            end else begin
                candidate[axis] = n2_quotient[axis][7:0];
            end
        end
        candidate[3] = (n2_exit == 8'd0) ? 8'd1 : n2_exit;

        for (int first = 0; first < 4; first++) begin
            least[first] = 1'b1;
            for (int second = 0; second < 4; second++) begin
                if (second < first) begin
                    least[first] = least[first] & (candidate[first] < candidate[second]);
                end else if (second > first) begin
                    least[first] = least[first] & (candidate[first] <= candidate[second]);
                end
            end
        end

        // Digits decoded beside the comparisons, one-hot without the zero
        for (int index = 0; index < 4; index++) begin
            for (int digit = 0; digit < 4; digit++) begin
                for (int value = 1; value < 4; value++) begin
                    candidate_digits[index][3*digit+value-1] = candidate[index][2*digit +: 2] == 2'(value);
                end
            end
        end

        count = '0;
        count_digits = '0;
        for (int index = 0; index < 4; index++) begin
            count = count | (candidate[index] & {8{least[index]}});
            count_digits = count_digits | (candidate_digits[index] & {12{least[index]}});
        end
    end

    vre_clock_gate u_sd_gate (
        .clk         (clk),
        .enable      (n2_valid),
        .test_enable (scan_en),
        .gated_clk   (sd_gated_clk)
    );

    always_ff @(posedge sd_gated_clk) begin
        sd_count <= count;
        sd_count_digits <= count_digits;
    end

endmodule
