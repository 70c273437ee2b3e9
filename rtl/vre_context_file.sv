// Ray contexts of one lane, in flip-flops.
// A context is taken by a new ray, issues one slot at a time, is rewritten by the skip decision and
// by the max merge, and waits as done until the result unit takes it. The result port presents one
// done context at a time and holds it until it is taken.
// The skip decision makes a context ready again, its exit count is written a cycle later and its
// position two cycles later. The issue read port is one cycle behind the pick, so it sees the new
// exit count of a context picked right after its skip decision, and gets the new position, which
// is being written in that cycle, by forwarding.
module vre_context_file #(
    parameter int CONTEXTS = 12,
    parameter int INDEX_WIDTH = $clog2(CONTEXTS)
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    input  logic                   ray_valid,
    input  logic [50:0]            ray_position,
    input  logic [7:0]             ray_max,
    input  logic [13:0]            ray_tag,
    input  logic [7:0]             ray_exit_count,
    output logic [4:0]             free_contexts,

    output logic [CONTEXTS-1:0]    ready,
    input  logic [CONTEXTS-1:0]    pick,
    input  logic [CONTEXTS-1:0]    issue_select,
    input  logic                   issue_forward,
    output logic [50:0]            issue_position,
    output logic [7:0]             issue_max,
    output logic [7:0]             issue_exit,

    input  logic                   decide_write,
    input  logic [INDEX_WIDTH-1:0] decide_context,
    input  logic                   decide_last,

    input  logic                   step_write,
    input  logic [INDEX_WIDTH-1:0] step_context,
    input  logic [7:0]             step_exit,

    input  logic                   move_write,
    input  logic [INDEX_WIDTH-1:0] move_context,
    input  logic [50:0]            move_position,

    input  logic [INDEX_WIDTH-1:0] merge_read_context,
    output logic [7:0]             merge_stored_max,
    input  logic [INDEX_WIDTH-1:0] merge_context,
    input  logic                   merge_write,
    input  logic [7:0]             merge_max,
    input  logic                   merge_done,

    output logic                   done_valid,
    output logic [50:0]            done_position,
    output logic [7:0]             done_max,
    output logic [13:0]            done_tag,
    input  logic                   done_take
);

    logic [50:0]               position [CONTEXTS];
    logic [7:0]                running_max [CONTEXTS];
    logic [13:0]               tag [CONTEXTS];
    logic [7:0]                exit_count [CONTEXTS];
    logic [CONTEXTS-1:0]       occupied;
    logic [CONTEXTS-1:0]       done;

    logic [CONTEXTS-1:0]       free_pick;
    logic [CONTEXTS-1:0]       setup_here;
    logic [CONTEXTS-1:0]       decide_here;
    logic [CONTEXTS-1:0]       step_here;
    logic [CONTEXTS-1:0]       move_here;
    logic [CONTEXTS-1:0]       merge_here;
    logic [CONTEXTS-1:0]       take_here;

    logic                      present_valid;
    logic [CONTEXTS-1:0]       present_select;
    logic                      present_load;
    logic [CONTEXTS-1:0]       present_candidates;
    logic                      present_found;
    logic [CONTEXTS-1:0]       present_grant;
    logic                      present_gated_clk;

    // New ray goes to the lowest free context
    always_comb begin
        logic [CONTEXTS-1:0] free_below;
        free_below = ~occupied;
        for (int distance = 1; distance < CONTEXTS; distance = distance * 2) begin
            free_below = free_below | (free_below << distance);
        end
        free_pick = ~occupied & ~(free_below << 1);
    end

    // Write port decode
    always_comb begin
        for (int index = 0; index < CONTEXTS; index++) begin
            setup_here[index] = ray_valid & free_pick[index];
            decide_here[index] = decide_write & (decide_context == INDEX_WIDTH'(index));
            step_here[index] = step_write & (step_context == INDEX_WIDTH'(index));
            move_here[index] = move_write & (move_context == INDEX_WIDTH'(index));
            merge_here[index] = merge_write & (merge_context == INDEX_WIDTH'(index));
        end
    end

    assign take_here = present_select & {CONTEXTS{done_take}};

    // Context storage, one clock gate per write group
    for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
        logic        position_gated_clk;
        logic        exit_gated_clk;
        logic        max_gated_clk;
        logic        tag_gated_clk;
        logic [50:0] position_value;
        logic [7:0]  exit_value;
        logic [7:0]  max_value;
        logic [13:0] tag_value;

        vre_clock_gate u_position_gate (
            .clk         (clk),
            .enable      (setup_here[index] | move_here[index]),
            .test_enable (scan_en),
            .gated_clk   (position_gated_clk)
        );

        vre_clock_gate u_exit_gate (
            .clk         (clk),
            .enable      (setup_here[index] | step_here[index]),
            .test_enable (scan_en),
            .gated_clk   (exit_gated_clk)
        );

        vre_clock_gate u_max_gate (
            .clk         (clk),
            .enable      (setup_here[index] | merge_here[index]),
            .test_enable (scan_en),
            .gated_clk   (max_gated_clk)
        );

        vre_clock_gate u_tag_gate (
            .clk         (clk),
            .enable      (setup_here[index]),
            .test_enable (scan_en),
            .gated_clk   (tag_gated_clk)
        );

        always_ff @(posedge position_gated_clk) begin
            if (setup_here[index]) begin
                position_value <= ray_position;
            end else begin
                position_value <= move_position;
            end
        end

        always_ff @(posedge exit_gated_clk) begin
            if (setup_here[index]) begin
                exit_value <= ray_exit_count;
            end else begin
                exit_value <= step_exit;
            end
        end

        always_ff @(posedge max_gated_clk) begin
            if (setup_here[index]) begin
                max_value <= ray_max;
            end else begin
                max_value <= merge_max;
            end
        end

        always_ff @(posedge tag_gated_clk) begin
            tag_value <= ray_tag;
        end

        assign position[index] = position_value;
        assign exit_count[index] = exit_value;
        assign running_max[index] = max_value;
        assign tag[index] = tag_value;

        // State flags
        always_ff @(posedge clk) begin
            if (rst) begin
                occupied[index] <= 1'b0;
                ready[index] <= 1'b0;
                done[index] <= 1'b0;
            end else begin
                if (setup_here[index]) begin
                    occupied[index] <= 1'b1;
                end else if (take_here[index]) begin
                    occupied[index] <= 1'b0;
                end

                if (setup_here[index]) begin
                    ready[index] <= 1'b1;
                end else if (pick[index]) begin
                    ready[index] <= 1'b0;
                end else if (decide_here[index] & !decide_last) begin
                    ready[index] <= 1'b1;
                end

                if (merge_done & (merge_context == INDEX_WIDTH'(index))) begin
                    done[index] <= 1'b1;
                end else if (take_here[index]) begin
                    done[index] <= 1'b0;
                end
            end
        end
    end

    // Issue read port
    always_comb begin
        logic [50:0] stored_position;
        stored_position = '0;
        issue_max = '0;
        issue_exit = '0;
        for (int index = 0; index < CONTEXTS; index++) begin
            stored_position = stored_position | (position[index] & {51{issue_select[index]}});
            issue_max = issue_max | (running_max[index] & {8{issue_select[index]}});
            issue_exit = issue_exit | (exit_count[index] & {8{issue_select[index]}});
        end
        issue_position = issue_forward ? move_position : stored_position;
    end

    // Merge read port, a cycle ahead of the merge
    assign merge_stored_max = running_max[merge_read_context];

    // Free count
    always_ff @(posedge clk) begin
        if (rst) begin
            free_contexts <= 5'(CONTEXTS);
        end else begin
            free_contexts <= free_contexts - 5'(ray_valid) + 5'(present_valid & done_take);
        end
    end

    // Result port, one done context held until taken. The presented context is left out of the
    // search, so a take does not lengthen it.
    assign present_load = !present_valid | done_take;
    assign present_candidates = done & ~present_select;

    vre_round_robin #(
        .WIDTH       (CONTEXTS),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_present_pick (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .request     (present_candidates),
        .advance     (present_load),
        .last_grant  (present_grant),
        .grant_valid (present_found),
        .grant       (present_grant),
        .grant_index ()
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            present_valid <= 1'b0;
        end else if (present_load) begin
            present_valid <= present_found;
        end
    end

    vre_clock_gate u_present_gate (
        .clk         (clk),
        .enable      (rst | present_load),
        .test_enable (scan_en),
        .gated_clk   (present_gated_clk)
    );

    always_ff @(posedge present_gated_clk) begin
        if (rst) begin
            present_select <= '0;
        end else begin
            present_select <= present_grant;
        end
    end

    assign done_valid = present_valid;

    always_comb begin
        done_position = '0;
        done_max = '0;
        done_tag = '0;
        for (int index = 0; index < CONTEXTS; index++) begin
            done_position = done_position | (position[index] & {51{present_select[index]}});
            done_max = done_max | (running_max[index] & {8{present_select[index]}});
            done_tag = done_tag | (tag[index] & {14{present_select[index]}});
        end
    end

    // Protocol checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!ray_valid || !(&occupied))
                else $error("ray sent to a lane with no free context");
            assert (!done_take || present_valid)
                else $error("done_take without a presented ray");
        end
    end

endmodule
