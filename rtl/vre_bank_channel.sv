// Bank address, voxel select and bank voxel registers of one voxel bank, placed next to it
module vre_bank_channel #(
    parameter logic [2:0] BANK = 3'd0
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         lane_read,
    input  logic [3:0]   lane_low_x,
    input  logic [3:0]   lane_high_x,
    input  logic [3:0]   lane_low_y,
    input  logic [3:0]   lane_high_y,
    input  logic [3:0]   lane_low_z,
    input  logic [3:0]   lane_high_z,

    input  logic         load_write,
    input  logic [7:0]   load_address,

    output logic         macro_access,
    output logic         macro_write,
    output logic [7:0]   macro_address,
    input  logic [127:0] macro_read_data,

    output logic         read_issued,
    output logic [7:0]   voxel
);

    logic [3:0] coordinate_x;
    logic [3:0] coordinate_y;
    logic [3:0] coordinate_z;
    logic       access_enable;
    logic [3:0] select;
    logic [3:0] select_late;
    logic       returning;
    logic       address_gated_clk;
    logic       select_gated_clk;
    logic       voxel_gated_clk;

    assign coordinate_x = BANK[0] ? lane_low_x : lane_high_x;
    assign coordinate_y = BANK[1] ? lane_low_y : lane_high_y;
    assign coordinate_z = BANK[2] ? lane_low_z : lane_high_z;
    assign access_enable = lane_read | load_write;

    // Bank address register (edge 1), loader writes win
    always_ff @(posedge clk) begin
        if (rst) begin
            macro_access <= 1'b0;
        end else begin
            macro_access <= access_enable;
        end
    end

    vre_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (access_enable),
        .test_enable (scan_en),
        .gated_clk   (address_gated_clk)
    );

    always_ff @(posedge address_gated_clk) begin
        macro_write <= load_write;
        if (load_write) begin
            macro_address <= load_address;
        end else begin
            macro_address <= {coordinate_z, coordinate_y[3:2], coordinate_x[3:2]};
        end
        select <= {coordinate_y[1:0], coordinate_x[1:0]};
    end

    assign read_issued = macro_access & !macro_write;

    // Select follows the macro access (edge 2)
    always_ff @(posedge clk) begin
        if (rst) begin
            returning <= 1'b0;
        end else begin
            returning <= read_issued;
        end
    end

    vre_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gated_clk   (select_gated_clk)
    );

    always_ff @(posedge select_gated_clk) begin
        select_late <= select;
    end

    // Bank voxel register (edge 3)
    vre_clock_gate u_voxel_gate (
        .clk         (clk),
        .enable      (returning),
        .test_enable (scan_en),
        .gated_clk   (voxel_gated_clk)
    );

    always_ff @(posedge voxel_gated_clk) begin
        voxel <= macro_read_data[8*select_late +: 8];
    end

endmodule
