// Return register and corner permutation from banks to the neighbourhood register
module vre_crossbar (
    input  logic            clk,
    input  logic            scan_en,
    input  logic [7:0][7:0] bank_voxel,
    input  logic            up_valid,
    input  logic            up_kept,
    input  logic            b5_valid,
    input  logic [2:0]      b5_parity,
    output logic [7:0][7:0] neighbourhood
);

    logic [7:0][7:0] returned;
    logic            return_gated_clk;
    logic            neighbourhood_gated_clk;

    // Return register (edge 4)
    vre_clock_gate u_return_gate (
        .clk         (clk),
        .enable      (up_valid),
        .test_enable (scan_en),
        .gated_clk   (return_gated_clk)
    );

    always_ff @(posedge return_gated_clk) begin
        returned <= up_kept ? bank_voxel : '0;
    end

    // Neighbourhood register (edge 5), corner d comes from bank d ^ parity
    vre_clock_gate u_neighbourhood_gate (
        .clk         (clk),
        .enable      (b5_valid),
        .test_enable (scan_en),
        .gated_clk   (neighbourhood_gated_clk)
    );

    always_ff @(posedge neighbourhood_gated_clk) begin
        for (int corner = 0; corner < 8; corner++) begin
            neighbourhood[corner] <= returned[3'(corner) ^ b5_parity];
        end
    end

endmodule
