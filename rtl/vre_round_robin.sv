// Round-robin arbiter with a thermometer pointer.
// The pointer moves past last_grant, which the user may feed from a register of the grant so that
// the pointer update leaves the request-to-grant path. Any grant already taken must then be dropped
// from the requests by the user, or it would win again.
module vre_round_robin #(
    parameter int WIDTH = 16,
    parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,
    input  logic [WIDTH-1:0]       request,
    input  logic                   advance,
    input  logic [WIDTH-1:0]       last_grant,
    output logic                   grant_valid,
    output logic [WIDTH-1:0]       grant,
    output logic [INDEX_WIDTH-1:0] grant_index
);

    // Requests above the last grant win, so the search starts after it
    logic [WIDTH-1:0] after_last;
    logic [WIDTH-1:0] after_last_next;
    logic [WIDTH-1:0] upper_request;
    logic [WIDTH-1:0] upper_grant;
    logic [WIDTH-1:0] lower_grant;
    logic             upper_found;
    logic             lower_found;
    logic             pointer_gated_clk;

    // Requests at or below each position, in log2(WIDTH) levels
    function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] bits);
        logic [WIDTH-1:0] result;
        result = bits;
        for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
            result = result | (result << distance);
        end
        return result;
    endfunction

    logic [WIDTH-1:0] upper_below;
    logic [WIDTH-1:0] lower_below;

    always_comb begin
        upper_request = request & after_last;
        upper_below = prefix_or(upper_request);
        lower_below = prefix_or(request);
        upper_grant = upper_request & ~(upper_below << 1);
        lower_grant = request & ~(lower_below << 1);
        upper_found = upper_below[WIDTH-1];
        lower_found = lower_below[WIDTH-1];
    end

    assign grant_valid = lower_found;
    assign grant = upper_found ? upper_grant : lower_grant;

    always_comb begin
        grant_index = '0;
        for (int position = 0; position < WIDTH; position++) begin
            if (grant[position]) begin
                grant_index = grant_index | INDEX_WIDTH'(position);
            end
        end
    end

    // Pointer
    assign after_last_next = prefix_or(last_grant) << 1;

    vre_clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (rst | (advance & (last_grant != '0))),
        .test_enable (scan_en),
        .gated_clk   (pointer_gated_clk)
    );

    always_ff @(posedge pointer_gated_clk) begin
        if (rst) begin
            after_last <= '0;
        end else begin
            after_last <= after_last_next;
        end
    end

endmodule
