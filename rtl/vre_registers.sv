// Register file on axi_clk with the commit flag
module vre_registers (
    input  logic               axi_clk,
    input  logic               registers_active,
    input  logic               scan_en,

    input  logic               write_enable,
    input  logic [9:0]         write_index,
    input  logic [19:0]        write_data,
    input  logic [2:0]         write_strobe,
    output logic               write_mapped,
    input  logic [9:0]         read_index,
    output logic [31:0]        read_data,
    output logic               read_mapped,

    input  logic               copy_valid,
    input  logic [1:0]         phase,
    output logic               committed,
    output logic [2:0][11:0]   step,
    output logic [2:0][19:0]   recip,

    output logic               clear_counts,
    input  logic [31:0]        samples,
    input  logic [31:0]        skips
);

    localparam logic [31:0] IDENTIFIER = 32'h5652_4531;

    // Word indices (byte address / 4)
    localparam logic [9:0] ID_INDEX = 10'd0;
    localparam logic [9:0] CTRL_INDEX = 10'd1;
    localparam logic [9:0] STATUS_INDEX = 10'd2;
    localparam logic [9:0] STEP_INDEX = 10'd4;
    localparam logic [9:0] RECIP_INDEX = 10'd8;
    localparam logic [9:0] SAMPLES_INDEX = 10'd12;
    localparam logic [9:0] SKIPS_INDEX = 10'd13;

    logic rst;
    logic commit_write;
    logic direction_write;
    logic [2:0] step_select;
    logic [2:0] recip_select;

    assign rst = ~registers_active;

    // Write decode
    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            step_select[axis] = write_index == STEP_INDEX + 10'(axis);
            recip_select[axis] = write_index == RECIP_INDEX + 10'(axis);
        end
    end

    assign write_mapped = write_index == ID_INDEX
                        | write_index == CTRL_INDEX
                        | write_index == STATUS_INDEX
                        | write_index == SAMPLES_INDEX
                        | write_index == SKIPS_INDEX
                        | (|step_select)
                        | (|recip_select);

    assign commit_write = write_enable & write_index == CTRL_INDEX & write_strobe[0] & write_data[0];
    assign direction_write = write_enable & ((|step_select) | (|recip_select));

    // Any step or reciprocal write withdraws the commit, whatever its strobes
    always_ff @(posedge axi_clk) begin
        if (rst) begin
            committed <= 1'b0;
        end else if (direction_write) begin
            committed <= 1'b0;
        end else if (commit_write) begin
            committed <= 1'b1;
        end
    end

    // CTRL.CLEAR_COUNTS: high for the one axi_clk period after the write edge,
    // which the counters on clk see at two edges
    always_ff @(posedge axi_clk) begin
        clear_counts <= ~rst & write_enable & write_index == CTRL_INDEX & write_strobe[0] & write_data[1];
    end

    // Step and reciprocal registers, one clock gate per byte lane
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
        logic [1:0] step_load;
        logic [1:0] step_clk;
        logic [2:0] recip_load;
        logic [2:0] recip_clk;

        for (genvar lane = 0; lane < 2; lane++) begin : g_step_lane
            assign step_load[lane] = rst | (write_enable & step_select[axis] & write_strobe[lane]);

            vre_clock_gate u_step_gate (
                .clk         (axi_clk),
                .enable      (step_load[lane]),
                .test_enable (scan_en),
                .gated_clk   (step_clk[lane])
            );
        end

        always_ff @(posedge step_clk[0]) begin
            step[axis][7:0] <= rst ? 8'd0 : write_data[7:0];
        end

        always_ff @(posedge step_clk[1]) begin
            step[axis][11:8] <= rst ? 4'd0 : write_data[11:8];
        end

        for (genvar lane = 0; lane < 3; lane++) begin : g_recip_lane
            assign recip_load[lane] = rst | (write_enable & recip_select[axis] & write_strobe[lane]);

            vre_clock_gate u_recip_gate (
                .clk         (axi_clk),
                .enable      (recip_load[lane]),
                .test_enable (scan_en),
                .gated_clk   (recip_clk[lane])
            );
        end

        always_ff @(posedge recip_clk[0]) begin
            recip[axis][7:0] <= rst ? 8'd0 : write_data[7:0];
        end

        always_ff @(posedge recip_clk[1]) begin
            recip[axis][15:8] <= rst ? 8'd0 : write_data[15:8];
        end

        always_ff @(posedge recip_clk[2]) begin
            recip[axis][19:16] <= rst ? 4'd0 : write_data[19:16];
        end
    end

    // Read mux
    always_comb begin
        read_data = 32'd0;
        read_mapped = 1'b1;
        case (read_index)
            ID_INDEX: read_data = IDENTIFIER;
            CTRL_INDEX: read_data = 32'd0;
            STATUS_INDEX: read_data = {28'd0, phase, copy_valid, committed};
            STEP_INDEX: read_data = {20'd0, step[0]};
            STEP_INDEX + 10'd1: read_data = {20'd0, step[1]};
            STEP_INDEX + 10'd2: read_data = {20'd0, step[2]};
            RECIP_INDEX: read_data = {12'd0, recip[0]};
            RECIP_INDEX + 10'd1: read_data = {12'd0, recip[1]};
            RECIP_INDEX + 10'd2: read_data = {12'd0, recip[2]};
            SAMPLES_INDEX: read_data = samples;
            SKIPS_INDEX: read_data = skips;
            default: read_mapped = 1'b0;
        endcase
    end

endmodule
