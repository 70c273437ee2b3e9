// Reset synchronizers for the core, the clock divider and the AXI4-Lite side
module vre_reset_sync (
    input  logic clk,
    input  logic axi_clk,
    input  logic rst_n,
    input  logic axi_rst_n,
    output logic core_active,
    output logic core_reset,
    output logic divider_active,
    output logic axi_active
);

    logic axi_clear_n;

    // Core
    vre_sync u_core_sync (
        .clk     (clk),
        .clear_n (rst_n),
        .d       (1'b1),
        .q       (core_active)
    );

    // The synchronous reset of the core is registered once more, so the port
    // gates see the synchronizer output on a net of their own
    always_ff @(posedge clk) begin
        core_reset <= ~core_active;
    end

    // Divider enable registers must never change near the clock gate's latch
    // edge, so rst_n goes through a plain synchronizer with no clear here.
    vre_sync u_divider_sync (
        .clk     (clk),
        .clear_n (1'b1),
        .d       (rst_n),
        .q       (divider_active)
    );

    // AXI4-Lite side, cleared by either reset
    assign axi_clear_n = rst_n & axi_rst_n;

    vre_sync u_axi_sync (
        .clk     (axi_clk),
        .clear_n (axi_clear_n),
        .d       (1'b1),
        .q       (axi_active)
    );

endmodule
