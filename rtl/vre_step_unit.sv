// Step unit: n, the number of steps that leave the chosen node, limited to the exit count.
// On each axis X = D x R' is summed from radix-4 digits of D, each selecting 0, R', 2R' or 3R'.
// The position bits below 13 do not depend on the node size, so AG reduces their rows to
// carry-save form. N1 adds the rows of bits 13 to 15 as far as the node reaches and finds the
// carry into the quotient bits, N2 adds the quotient bits and SD takes the least of the three axes and the exit count, with the radix-4
// digits that the context update multiplies the step by.
module vre_step_unit (
    input  logic             clk,
    input  logic             scan_en,

    input  logic [2:0]       positive,
    input  logic [2:0]       still,
    input  logic [2:0][15:0] recip,
    input  logic [2:0][17:0] recip_triple,

    input  logic             ag_valid,
    input  logic [50:0]      ag_position,
    input  logic             n1_valid,
    input  logic [1:0]       n1_level,
    input  logic             n2_valid,
    input  logic [7:0]       n2_exit,
    input  logic             sd_valid,
    output logic             sd_exit_reached,

    output logic [7:0]       up_count,
    output logic [11:0]      up_count_digits
);

    logic [2:0][29:0] ag_sum;
    logic [2:0][29:0] ag_carry;
    logic [2:0][2:0]  ag_high_distance;
    logic [2:0][29:0] n1_sum;
    logic [2:0][29:0] n1_carry;
    logic [2:0][2:0]  n1_high_distance;
    logic [2:0][32:0] n1_total_sum;
    logic [2:0][32:0] n1_total_carry;
    logic [2:0]       n1_fraction_carry;
    logic [2:0][13:0] n2_total_sum;
    logic [2:0][13:0] n2_total_carry;
    logic [2:0]       n2_fraction_carry;
    logic [2:0][13:0] n2_quotient;
    logic [7:0]       n2_exit_limit;
    logic [2:0][13:0] sd_quotient;
    logic [7:0]       sd_exit_limit;
    logic [3:0][14:0] candidate;
    logic [3:0][11:0] candidate_digits;
    logic [3:0]       least;
    logic [7:0]       count;
    logic [11:0]      count_digits;
    logic             n1_gated_clk;
    logic             n2_gated_clk;
    logic             sd_gated_clk;
    logic             up_gated_clk;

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
            ag_high_distance[axis] = distance[15:13];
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
        n1_high_distance <= ag_high_distance;
    end

    // N1: bits 13 to 15 inside the node, bit 13 alone and then one radix-4 digit
    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            logic        single_select;
            logic [1:0]  digit;
            logic [32:0] single_row;
            logic [32:0] digit_row;
            logic [32:0] partial_sum;
            logic [32:0] partial_carry;

            single_select = n1_high_distance[axis][0] & (n1_level != 2'd0);
            digit = n1_high_distance[axis][2:1] & {n1_level == 2'd3, n1_level[1]};
            single_row = (33'(recip[axis]) << 13) & {33{single_select}};
            digit_row = ((33'(recip[axis]) << 14) & {33{digit == 2'd1}})
                | ((33'(recip[axis]) << 15) & {33{digit == 2'd2}})
                | ((33'(recip_triple[axis]) << 14) & {33{digit == 2'd3}});
            {partial_carry, partial_sum} = compress(33'(n1_sum[axis]), 33'(n1_carry[axis]), single_row);
            {n1_total_carry[axis], n1_total_sum[axis]} = compress(partial_sum, partial_carry, digit_row);
        end
    end

    // Only the carry out of the 19 fraction bits is kept
    for (genvar axis = 0; axis < 3; axis++) begin : g_fraction
        logic [19:0] fraction;

        vre_prefix_adder #(
            .WIDTH (20)
        ) u_adder (
            .a   ({1'b0, n1_total_sum[axis][18:0]}),
            .b   ({1'b0, n1_total_carry[axis][18:0]}),
            .sum (fraction)
        );

        assign n1_fraction_carry[axis] = fraction[19];
    end

    vre_clock_gate u_n2_gate (
        .clk         (clk),
        .enable      (n1_valid),
        .test_enable (scan_en),
        .gated_clk   (n2_gated_clk)
    );

    always_ff @(posedge n2_gated_clk) begin
        for (int axis = 0; axis < 3; axis++) begin
            n2_total_sum[axis] <= n1_total_sum[axis][32:19];
            n2_total_carry[axis] <= n1_total_carry[axis][32:19];
        end
        n2_fraction_carry <= n1_fraction_carry;
    end

    // N2: quotient bits, the fraction carry entering beside a constant one at the bottom. Also the
    // exit count raised to one.
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
        logic [14:0] total;

        vre_prefix_adder #(
            .WIDTH (15)
        ) u_adder (
            .a   ({n2_total_sum[axis], 1'b1}),
            .b   ({n2_total_carry[axis], n2_fraction_carry[axis]}),
            .sum (total)
        );

        assign n2_quotient[axis] = total[14:1];
    end

    assign n2_exit_limit = (n2_exit == 8'd0) ? 8'd1 : n2_exit;

    vre_clock_gate u_sd_gate (
        .clk         (clk),
        .enable      (n2_valid),
        .test_enable (scan_en),
        .gated_clk   (sd_gated_clk)
    );

    always_ff @(posedge sd_gated_clk) begin
        sd_quotient <= n2_quotient;
        sd_exit_limit <= n2_exit_limit;
    end

    // SD: least of the four candidates, all six comparisons at once. The exit limit is at most 255
    // and always a candidate, so a quotient above 255 is never chosen and needs no saturation, and
    // an axis without a step is left out by its top bit.
    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            candidate[axis] = {still[axis], sd_quotient[axis]};
        end
        candidate[3] = 15'(sd_exit_limit);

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

        // A skip reaches the exit when no axis leaves the node sooner
        sd_exit_reached = 1'b1;
        for (int axis = 0; axis < 3; axis++) begin
            sd_exit_reached = sd_exit_reached & (candidate[3] <= candidate[axis]);
        end

        count = '0;
        count_digits = '0;
        for (int index = 0; index < 4; index++) begin
            count = count | (candidate[index][7:0] & {8{least[index]}});
            count_digits = count_digits | (candidate_digits[index] & {12{least[index]}});
        end
    end

    vre_clock_gate u_up_gate (
        .clk         (clk),
        .enable      (sd_valid),
        .test_enable (scan_en),
        .gated_clk   (up_gated_clk)
    );

    always_ff @(posedge up_gated_clk) begin
        up_count <= count;
        up_count_digits <= count_digits;
    end

endmodule
