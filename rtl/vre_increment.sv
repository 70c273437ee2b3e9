// A count plus one and plus two, with the carries taken from a prefix AND tree of the count's own bits.
// The tree's levels are kept, so that synthesis cannot fold them into a chain, and nothing here waits for
// the lanes: their flags only choose between the results.
module vre_increment #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] value,
    output logic [WIDTH:0]   plus_one,
    output logic [WIDTH:0]   plus_two
);

    localparam int LEVELS = $clog2(WIDTH);

    // ones[level][i]: the bits of value from 1 to i - 1 that the level has reached are all ones
    (* keep *) logic [LEVELS:0][WIDTH:0] ones;

    assign ones[0][1:0] = 2'b11;
    assign ones[0][WIDTH:2] = value[WIDTH-1:1];

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        localparam int SPAN = 1 << (level - 1);
        for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
            if (i - SPAN >= 2) begin : g_and
                assign ones[level][i] = ones[level-1][i] & ones[level-1][i-SPAN];
            end else begin : g_pass
                assign ones[level][i] = ones[level-1][i];
            end
        end
    end

    assign plus_one[0] = ~value[0];
    assign plus_two[0] = value[0];

    for (genvar i = 1; i < WIDTH; i++) begin : g_sum
        assign plus_one[i] = value[i] ^ (value[0] & ones[LEVELS][i]);
        assign plus_two[i] = value[i] ^ ones[LEVELS][i];
    end

    assign plus_one[WIDTH] = value[0] & ones[LEVELS][WIDTH];
    assign plus_two[WIDTH] = ones[LEVELS][WIDTH];

endmodule
