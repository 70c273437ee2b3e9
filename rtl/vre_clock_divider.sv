// 2:1 divider producing axi_clk and its early enable
module vre_clock_divider (
    input  logic clk,
    input  logic divider_active,
    input  logic test_mode,
    input  logic scan_en,
    output logic axi_clk,
    output logic axi_clock_enable
);

    logic enable;
    logic twin;
    logic gate_enable;

    // The twin drives the port, so the port load stays off the gate enable.
    // It toggles on its own state, which matches the enable register once
    // both are cleared, and keeps synthesis from merging the two.
    always_ff @(posedge clk) begin
        enable <= divider_active & ~enable;
        twin <= divider_active & ~twin;
    end

    assign axi_clock_enable = twin;

    // test_mode opens the gate for scan shift
    assign gate_enable = enable | test_mode;

    vre_clock_gate u_axi_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (axi_clk)
    );

endmodule
