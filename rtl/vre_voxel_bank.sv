// One voxel bank, 256 words of 16 voxels
module vre_voxel_bank (
    input  logic         clk,
    input  logic         access,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    fakeram_256x128 u_ram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (access)
    );

endmodule
