// Result port: takes finished rays from both lanes, one a cycle.
// A skid register behind the port register lets the take from the lanes
// depend on registered state only.  An outstanding count of the chunk's rays
// marks the last result once the setup port has seen setup_last.
module vre_result #(
    parameter int CONTEXTS = 16
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        core_active,
    input  logic        scan_en,

    input  logic        ray_accepted,
    input  logic        draining,

    input  logic        done_valid0,
    input  logic [50:0] done_position0,
    input  logic [7:0]  done_max0,
    input  logic [13:0] done_tag0,
    output logic        done_take0,
    input  logic        done_valid1,
    input  logic [50:0] done_position1,
    input  logic [7:0]  done_max1,
    input  logic [13:0] done_tag1,
    output logic        done_take1,

    output logic        result_valid,
    input  logic        result_ready,
    output logic [63:0] result_data,
    output logic        result_last,
    output logic        result_last_accept
);

    // Rays of a chunk between the setup port and the result register
    localparam int COUNT_WIDTH = $clog2(2 * CONTEXTS + 16);

    logic output_valid;
    logic skid_valid;
    logic last_lane;
    logic pick_lane1;
    logic take;
    logic output_free;
    logic output_load;
    logic skid_load;
    logic [COUNT_WIDTH-1:0] outstanding;
    logic [50:0] position;
    logic [64:0] incoming;
    logic [64:0] skid;
    logic output_clk;
    logic skid_clk;

    // The port is closed at once by the synchronizer, ahead of the
    // registered reset that the logic behind it uses
    assign result_valid = output_valid & core_active;

    // Alternate when both lanes have a ray
    assign pick_lane1 = done_valid1 & (~done_valid0 | ~last_lane);
    assign take = ~skid_valid & (done_valid0 | done_valid1);
    assign done_take0 = take & ~pick_lane1;
    assign done_take1 = take & pick_lane1;

    // Position leaves as P >>> 3, with its last-result flag
    assign position = pick_lane1 ? done_position1 : done_position0;
    assign incoming[64] = draining & outstanding == COUNT_WIDTH'(1);
    assign incoming[63:22] = {position[50:37], position[33:20], position[16:3]};
    assign incoming[21:14] = pick_lane1 ? done_max1 : done_max0;
    assign incoming[13:0] = pick_lane1 ? done_tag1 : done_tag0;

    // Port register, fed from the skid register first
    assign output_free = ~output_valid | result_ready;
    assign output_load = output_free & (skid_valid | take);
    assign skid_load = take & ~output_free;

    vre_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load | rst),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // result_last is cleared in reset so that it is never unknown while
    // result_valid is low
    always_ff @(posedge output_clk) begin
        {result_last, result_data} <= skid_valid ? skid : incoming;
        if (rst) begin
            result_last <= 1'b0;
        end
    end

    vre_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid <= incoming;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            output_valid <= 1'b0;
            skid_valid <= 1'b0;
            last_lane <= 1'b0;
            outstanding <= '0;
            result_last_accept <= 1'b0;
        end else begin
            // Registered because result_ready arrives late at the east edge
            // and the chunk control sits at the west edge
            result_last_accept <= result_valid & result_ready & result_last;
            if (output_free) begin
                output_valid <= skid_valid | take;
                skid_valid <= 1'b0;
            end else if (take) begin
                skid_valid <= 1'b1;
            end
            if (take) begin
                last_lane <= pick_lane1;
            end
            outstanding <= outstanding + COUNT_WIDTH'(ray_accepted) - COUNT_WIDTH'(take);
        end
    end

endmodule
