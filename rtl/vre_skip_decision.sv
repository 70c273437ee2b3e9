// Context update in UP, after the skip decision: exit count of the issued context, and its next
// position in carry-save form, which B5 adds up
module vre_skip_decision (
    input  logic [2:0][11:0] step,
    input  logic [2:0][13:0] step_triple,
    input  logic [50:0]      position,
    input  logic [7:0]       exit_count,
    input  logic [7:0]       count,
    input  logic [11:0]      count_digits,
    input  logic             skip,
    output logic [50:0]      next_position_sum,
    output logic [50:0]      next_position_carry,
    output logic [7:0]       next_exit
);

    logic [50:0] skip_sum;
    logic [50:0] skip_carry;
    logic        finished;

    assign finished = exit_count == 8'd0;

    function automatic logic [33:0] compress(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
        return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    endfunction

    // n x S is summed from radix-4 digits of n, whose one-hot selects come from the step unit.
    // Positions wrap at 17 bits.
    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            logic [3:1][16:0] multiple;
            logic [3:0][16:0] row;
            logic [16:0]      first_sum;
            logic [16:0]      first_carry;
            logic [16:0]      second_sum;
            logic [16:0]      second_carry;

            multiple[1] = 17'(signed'(step[axis]));
            multiple[2] = multiple[1] << 1;
            multiple[3] = 17'(signed'(step_triple[axis]));

            for (int digit = 0; digit < 4; digit++) begin
                row[digit] = '0;
                for (int value = 1; value < 4; value++) begin
                    row[digit] = row[digit] | ((multiple[value] << (2 * digit)) & {17{count_digits[3*digit+value-1]}});
                end
            end

            {first_carry, first_sum} = compress(position[17*axis +: 17], row[0], row[1]);
            {second_carry, second_sum} = compress(first_sum, first_carry, row[2]);
            {skip_carry[17*axis +: 17], skip_sum[17*axis +: 17]} = compress(second_sum, second_carry, row[3]);
        end
    end

    always_comb begin
        if (skip && !finished) begin
            next_position_sum = skip_sum;
            next_position_carry = skip_carry;
            next_exit = exit_count - count;
        end else begin
            next_position_sum = position;
            next_position_carry = finished ? 51'd0 : {17'(signed'(step[2])), 17'(signed'(step[1])), 17'(signed'(step[0]))};
            next_exit = finished ? 8'd0 : exit_count - 8'd1;
        end
    end

endmodule
