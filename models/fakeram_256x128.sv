// Simulation model of the ASAP7 fakeram_256x128 macro
module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [127:0] memory [256];

    initial begin
        rd_out = '0;
        for (int word = 0; word < 256; word++) begin
            memory[word] = '0;
        end
    end

    // Read returns the old word when the same edge writes it
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end
    end

endmodule
