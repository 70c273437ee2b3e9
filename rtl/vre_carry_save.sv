// Carry-save adder tree: reduces ROWS addends to a sum and a carry row
module vre_carry_save #(
    parameter int WIDTH = 33,
    parameter int ROWS = 16
) (
    input  logic [ROWS-1:0][WIDTH-1:0] addend,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // Rows left after each level of 3:2 compressors
    function automatic int rows_after(input int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int level;
        level = 0;
        while (rows_after(level) > 2) begin
            level++;
        end
        return level;
    endfunction

    localparam int LEVELS = level_count();

    logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] row;

    always_comb begin
        row = '0;
        row[0] = addend;
        for (int level = 0; level < LEVELS; level++) begin
            for (int group = 0; group < ROWS / 3; group++) begin
                if (group < rows_after(level) / 3) begin
                    row[level + 1][2 * group] = row[level][3 * group] ^ row[level][3 * group + 1] ^ row[level][3 * group + 2];
                    row[level + 1][2 * group + 1] = ((row[level][3 * group] & row[level][3 * group + 1])
                                                   | (row[level][3 * group] & row[level][3 * group + 2])
                                                   | (row[level][3 * group + 1] & row[level][3 * group + 2])) << 1;
                end
            end
            for (int index = 0; index < ROWS; index++) begin
                if (index >= 3 * (rows_after(level) / 3) & index < rows_after(level)) begin
                    row[level + 1][index - rows_after(level) / 3] = row[level][index];
                end
            end
        end
    end

    assign sum = row[LEVELS][0];
    assign carry = row[LEVELS][1];

endmodule
