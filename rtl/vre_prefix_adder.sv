// Kogge-Stone adder, so the carry depth does not depend on the synthesis adder map
module vre_prefix_adder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0] carry_generate;
    logic [WIDTH-1:0] carry_propagate;

    assign generate_bits = a & b;
    assign propagate_bits = a ^ b;

    always_comb begin
        carry_generate = generate_bits;
        carry_propagate = propagate_bits;
        for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
            // Descending, so each position still sees the previous level below it
            for (int position = WIDTH - 1; position >= distance; position--) begin
                carry_generate[position] = carry_generate[position]
                    | (carry_propagate[position] & carry_generate[position-distance]);
                carry_propagate[position] = carry_propagate[position] & carry_propagate[position-distance];
            end
        end
    end

    assign sum = propagate_bits ^ {carry_generate[WIDTH-2:0], 1'b0};

endmodule
