// Direction constants of the lane, derived from the configuration copy while the lane is empty.
// The copy is registered here first and the constants are derived from that register, so the
// derivation does not start at a distant flop. Both registers load on every cycle of an empty
// lane, and the copy only changes during the load phase, long before the first ray arrives.
module vre_direction (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             load,
    input  logic [11:0]      step_x,
    input  logic [11:0]      step_y,
    input  logic [11:0]      step_z,
    input  logic [19:0]      recip_x,
    input  logic [19:0]      recip_y,
    input  logic [19:0]      recip_z,
    output logic [2:0]       positive,
    output logic [2:0]       still,
    output logic [2:0][11:0] step,
    output logic [2:0][13:0] step_triple,
    output logic [2:0][15:0] recip,
    output logic [2:0][17:0] recip_triple
);

    logic [2:0][11:0] step_in;
    logic [2:0][19:0] recip_in;
    logic             direction_gated_clk;

    always_ff @(posedge direction_gated_clk) begin
        step_in <= {step_z, step_y, step_x};
        recip_in <= {recip_z, recip_y, recip_x};
    end

    vre_clock_gate u_direction_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (direction_gated_clk)
    );

    // R is limited to 65,535 and raised to 1. The raise changes no step count, because a node is
    // shorter than 2^19 units, and it saves the max(1, n) on every axis.
    always_ff @(posedge direction_gated_clk) begin
        for (int axis = 0; axis < 3; axis++) begin
            logic        axis_positive;
            logic [15:0] axis_recip;

            axis_positive = !step_in[axis][11] & (step_in[axis] != 12'd0);
            if (recip_in[axis][19:16] != 4'd0) begin
                axis_recip = 16'hffff;
            end else if (recip_in[axis][15:0] == 16'd0) begin
                axis_recip = 16'd1;
            end else begin
                axis_recip = recip_in[axis][15:0];
            end

            positive[axis] <= axis_positive;
            still[axis] <= step_in[axis] == 12'd0;
            step[axis] <= step_in[axis];
            step_triple[axis] <= (14'(signed'(step_in[axis])) << 1) + 14'(signed'(step_in[axis]));
            recip[axis] <= axis_recip;
            // Tripled beside the limit rather than after it
            if (recip_in[axis][19:16] != 4'd0) begin
                recip_triple[axis] <= 18'h2fffd;
            end else if (recip_in[axis][15:0] == 16'd0) begin
                recip_triple[axis] <= 18'd3;
            end else begin
                recip_triple[axis] <= (18'(recip_in[axis][15:0]) << 1) + 18'(recip_in[axis][15:0]);
            end
        end
    end

endmodule
