// Simulation model of the ASAP7 fakeregfile_64x64 macro
module fakeregfile_64x64 (
    output logic [63:0] rdata_out,
    input  logic [5:0]  raddr_in,
    input  logic        ren_in,
    input  logic        rclk,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        wen_in,
    input  logic        wclk
);

    logic [63:0] memory [64];

    initial begin
        rdata_out = '0;
        for (int word = 0; word < 64; word++) begin
            memory[word] = '0;
        end
    end

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

    // Bits with a clear mask keep their old value
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
