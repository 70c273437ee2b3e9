// Reset synchronizers for the core, the clock divider and the AXI4-Lite side
module vre_reset_sync (
    input  logic clk,
    input  logic axi_clk,
    input  logic rst_n,
    input  logic axi_rst_n,
    output logic core_active,
    output logic core_reset,
    output logic divider_active,
    output logic axi_active,
    output logic registers_active,
    output logic core_axi_active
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

    // The registers that the core reads take their reset one axi_clk edge
    // later, from a register, so that it never changes near their clock
    // edge.  The core has stopped reading them through u_core_axi_sync by
    // the time they clear.
    always_ff @(posedge axi_clk) begin
        registers_active <= axi_active;
    end

    // The core sees the AXI4-Lite side's reset through a synchronizer of
    // its own, because axi_active falls at once when axi_rst_n is asserted.
    // rst_n clears it with the core, so a commit flag left over from before
    // a reset waits for axi_active to rise again.
    vre_sync u_core_axi_sync (
        .clk     (clk),
        .clear_n (rst_n),
        .d       (axi_active),
        .q       (core_axi_active)
    );

endmodule
