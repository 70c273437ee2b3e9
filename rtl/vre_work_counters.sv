// Work counters: trilinear samples and node skips of both lanes, 32 bits each, saturating at all ones.
// Each counter adds both lanes' flags of the slots in UP at every clk edge. The clear comes from a
// register on axi_clk that is high for one axi_clk period, so it clears at two clk edges.
module vre_work_counters (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        clear,
    input  logic [1:0]  count_sample,
    input  logic [1:0]  count_skip,
    output logic [31:0] samples,
    output logic [31:0] skips
);

    logic [1:0]  sample_increment;
    logic [1:0]  skip_increment;
    logic [32:0] sample_plus_one;
    logic [32:0] sample_plus_two;
    logic [32:0] skip_plus_one;
    logic [32:0] skip_plus_two;
    logic [31:0] sample_one;
    logic [31:0] sample_two;
    logic [31:0] skip_one;
    logic [31:0] skip_two;
    logic [31:0] sample_next;
    logic [31:0] skip_next;
    logic        sample_enable;
    logic        skip_enable;
    logic        sample_clk;
    logic        skip_clk;

    assign sample_increment = 2'(count_sample[0]) + 2'(count_sample[1]);
    assign skip_increment = 2'(count_skip[0]) + 2'(count_skip[1]);

    // The flags come from both lanes' UP registers across the die, so each count's next values are
    // formed from the count alone and the flags only choose one. Adders that waited for the flags missed
    // the period at SS by 300 to 600 ps.
    vre_increment #(
        .WIDTH (32)
    ) u_sample_adder (
        .value    (samples),
        .plus_one (sample_plus_one),
        .plus_two (sample_plus_two)
    );

    vre_increment #(
        .WIDTH (32)
    ) u_skip_adder (
        .value    (skips),
        .plus_one (skip_plus_one),
        .plus_two (skip_plus_two)
    );

    // Saturation at all ones
    always_comb begin
        if (sample_plus_one[32]) begin
            sample_one = '1;
        end else begin
            sample_one = sample_plus_one[31:0];
        end
        if (sample_plus_two[32]) begin
            sample_two = '1;
        end else begin
            sample_two = sample_plus_two[31:0];
        end
        if (skip_plus_one[32]) begin
            skip_one = '1;
        end else begin
            skip_one = skip_plus_one[31:0];
        end
        if (skip_plus_two[32]) begin
            skip_two = '1;
        end else begin
            skip_two = skip_plus_two[31:0];
        end
    end

    always_comb begin
        case (sample_increment)
            2'd1: sample_next = sample_one;
            2'd2: sample_next = sample_two;
            default: sample_next = samples;
        endcase
        case (skip_increment)
            2'd1: skip_next = skip_one;
            2'd2: skip_next = skip_two;
            default: skip_next = skips;
        endcase
    end

    assign sample_enable = rst | clear | (|count_sample);
    assign skip_enable = rst | clear | (|count_skip);

    vre_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (sample_enable),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    vre_clock_gate u_skip_gate (
        .clk         (clk),
        .enable      (skip_enable),
        .test_enable (scan_en),
        .gated_clk   (skip_clk)
    );

    always_ff @(posedge sample_clk) begin
        samples <= (rst | clear) ? 32'd0 : sample_next;
    end

    always_ff @(posedge skip_clk) begin
        skips <= (rst | clear) ? 32'd0 : skip_next;
    end

endmodule
