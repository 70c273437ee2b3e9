// Brick max table, 64 words of 8 brick maxima
module vre_brick_table (
    input  logic        clk,
    input  logic        read,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [7:0]  write_byte_enable
);

    logic [63:0] write_mask;

    always_comb begin
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
            write_mask[8*byte_index +: 8] = {8{write_byte_enable[byte_index]}};
        end
    end

    fakeregfile_64x64 u_ram (
        .rdata_out (read_data),
        .raddr_in  (read_address),
        .ren_in    (read),
        .rclk      (clk),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .wen_in    (write),
        .wclk      (clk)
    );

endmodule
