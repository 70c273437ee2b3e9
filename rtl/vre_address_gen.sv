// Lane address register: sub-lattice coordinates of both corners on each axis and the brick group
module vre_address_gen (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        read,
    input  logic [50:0] position,
    output logic        lane_read,
    output logic [3:0]  lane_low_x,
    output logic [3:0]  lane_high_x,
    output logic [3:0]  lane_low_y,
    output logic [3:0]  lane_high_y,
    output logic [3:0]  lane_low_z,
    output logic [3:0]  lane_high_z,
    output logic [5:0]  lane_group
);

    logic [4:0] base_x;
    logic [4:0] base_y;
    logic [4:0] base_z;
    logic       lane_gated_clk;

    assign base_x = position[15:11];
    assign base_y = position[32:28];
    assign base_z = position[49:45];

    always_ff @(posedge clk) begin
        if (rst) begin
            lane_read <= 1'b0;
        end else begin
            lane_read <= read;
        end
    end

    vre_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (read),
        .test_enable (scan_en),
        .gated_clk   (lane_gated_clk)
    );

    // Odd banks of an axis take the low corner, even banks the high one
    always_ff @(posedge lane_gated_clk) begin
        lane_low_x <= base_x[4:1];
        lane_high_x <= base_x[4:1] + 4'(base_x[0]);
        lane_low_y <= base_y[4:1];
        lane_high_y <= base_y[4:1] + 4'(base_y[0]);
        lane_low_z <= base_z[4:1];
        lane_high_z <= base_z[4:1] + 4'(base_z[0]);
        lane_group <= {base_z[4:3], base_y[4:3], base_x[4:3]};
    end

endmodule
