// Ray setup: exit count and lane choice, one ray every three cycles.
// One multiplier tree steps through the axes: the distance to the exit face
// times the reciprocal gives a step count per axis, and the least of the
// three is E0.  A second tree then finds sample E0 on each axis, and E0 is
// raised by one when that sample still lies in the chunk.  setup_ready is
// also a credit check, so every ray in the pipeline has a free context.
module vre_ray_setup (
    input  logic             clk,
    input  logic             rst,
    input  logic             core_active,
    input  logic             scan_en,

    input  logic             render_next,
    input  logic             setup_valid,
    output logic             setup_ready,
    input  logic [63:0]      setup_data,
    output logic             setup_accept,

    input  logic [2:0][11:0] step,
    input  logic [2:0][19:0] recip,

    input  logic [4:0]       free_contexts0,
    input  logic [4:0]       free_contexts1,
    output logic             ray_valid0,
    output logic             ray_valid1,
    output logic [50:0]      ray_position,
    output logic [7:0]       ray_max,
    output logic [13:0]      ray_tag,
    output logic [7:0]       ray_exit_count
);

    // Domain end on every axis in port units (31 x 256)
    localparam logic [12:0] DOMAIN_END = 13'd7936;

    typedef struct packed {
        logic [2:0][13:0] position;
        logic [7:0]       maximum;
        logic [13:0]      tag;
    } ray_t;

    // age[k] marks a ray k cycles after it entered the port register
    logic [9:0] age;
    logic ready_register;
    logic [2:0] in_flight;
    logic [5:0] free_total;

    // The port is closed at once by the synchronizer, ahead of the
    // registered reset that the logic behind it uses
    assign setup_ready = ready_register & core_active;
    assign setup_accept = setup_valid & setup_ready;

    // Ray data, moved on every three cycles
    ray_t port_ray;
    ray_t second_ray;
    ray_t third_ray;
    ray_t send_ray;
    logic port_clk;
    logic second_clk;
    logic third_clk;
    logic send_clk;

    vre_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (setup_accept),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        port_ray <= setup_data;
    end

    vre_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (age[2]),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
        second_ray <= port_ray;
    end

    vre_clock_gate u_third_gate (
        .clk         (clk),
        .enable      (age[5]),
        .test_enable (scan_en),
        .gated_clk   (third_clk)
    );

    always_ff @(posedge third_clk) begin
        third_ray <= second_ray;
    end

    // Operands for the step count, one axis a cycle.  For a positive step
    // the factor is ~p = 8,191 - p, and the tree adds R - 256 R to make up
    // the distance 7,936 - p.
    logic [1:0] operand_axis;
    logic [12:0] factor;
    logic [19:0] operand_recip;
    logic operand_positive;
    logic operand_clk;

    assign operand_axis = age[1] ? 2'd1 : (age[2] ? 2'd2 : 2'd0);

    vre_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (age[0] | age[1] | age[2]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        factor <= port_ray.position[operand_axis][12:0] ^ {13{~step[operand_axis][11]}};
        operand_recip <= recip[operand_axis];
        operand_positive <= ~step[operand_axis][11];
    end

    // Y = (7,936 - p) x R + 65,535 for a positive step, p x R + 65,536 for a
    // negative one, left in carry-save form
    logic [15:0][32:0] count_addend;
    logic [32:0] count_sum;
    logic [32:0] count_carry;
    logic [32:0] rounded_sum;
    logic [32:0] rounded_carry;
    logic rounded_clk;

    always_comb begin
        for (int bit_index = 0; bit_index < 13; bit_index++) begin
            count_addend[bit_index] = factor[bit_index] ? {13'd0, operand_recip} << bit_index : 33'd0;
        end
        count_addend[13] = operand_positive ? {13'd0, operand_recip} : 33'd0;
        count_addend[14] = operand_positive ? ~{5'd0, operand_recip, 8'd0} : 33'd0;
        count_addend[15] = 33'd65536;
    end

    vre_carry_save #(
        .WIDTH (33),
        .ROWS  (16)
    ) u_count_tree (
        .addend (count_addend),
        .sum    (count_sum),
        .carry  (count_carry)
    );

    vre_clock_gate u_rounded_gate (
        .clk         (clk),
        .enable      (age[1] | age[2] | age[3]),
        .test_enable (scan_en),
        .gated_clk   (rounded_clk)
    );

    always_ff @(posedge rounded_clk) begin
        rounded_sum <= count_sum;
        rounded_carry <= count_carry;
    end

    // Step count n = floor(Y / 2^16), saturated at 255
    logic [1:0] count_axis;
    logic [32:0] rounded;
    logic [7:0] axis_count;
    logic [7:0] count;
    logic count_clk;

    assign count_axis = age[3] ? 2'd1 : (age[4] ? 2'd2 : 2'd0);
    assign rounded = rounded_sum + rounded_carry;

    always_comb begin
        if (step[count_axis] == 12'd0 | rounded[32:24] != 9'd0) begin
            axis_count = 8'd255;
        end else begin
            axis_count = rounded[23:16];
        end
    end

    vre_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (age[2] | age[3] | age[4]),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        count <= axis_count;
    end

    // E0, the least of the three counts
    logic [7:0] running_least;
    logic [7:0] least_next;
    logic [7:0] least;
    logic running_clk;
    logic least_clk;

    assign least_next = ~age[3] & running_least < count ? running_least : count;

    vre_clock_gate u_running_gate (
        .clk         (clk),
        .enable      (age[3] | age[4]),
        .test_enable (scan_en),
        .gated_clk   (running_clk)
    );

    always_ff @(posedge running_clk) begin
        running_least <= least_next;
    end

    vre_clock_gate u_least_gate (
        .clk         (clk),
        .enable      (age[5]),
        .test_enable (scan_en),
        .gated_clk   (least_clk)
    );

    always_ff @(posedge least_clk) begin
        least <= least_next;
    end

    // Sample E0 on one axis a cycle, P + E0 x S, again in carry-save form
    logic [1:0] sample_axis;
    logic [20:0] sample_step;
    logic [8:0][20:0] sample_addend;
    logic [20:0] tree_sum;
    logic [20:0] tree_carry;
    logic [20:0] sample_sum;
    logic [20:0] sample_carry;
    logic sample_clk;

    assign sample_axis = age[7] ? 2'd1 : (age[8] ? 2'd2 : 2'd0);
    assign sample_step = {{9{step[sample_axis][11]}}, step[sample_axis]};

    always_comb begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            sample_addend[bit_index] = least[bit_index] ? sample_step << bit_index : 21'd0;
        end
        sample_addend[8] = {5'd0, third_ray.position[sample_axis][12:0], 3'd0};
    end

    vre_carry_save #(
        .WIDTH (21),
        .ROWS  (9)
    ) u_sample_tree (
        .addend (sample_addend),
        .sum    (tree_sum),
        .carry  (tree_carry)
    );

    vre_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (age[6] | age[7] | age[8]),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        sample_sum <= tree_sum;
        sample_carry <= tree_carry;
    end

    // Correction by one
    logic [20:0] sample;
    logic sample_inside;
    logic all_inside;
    logic entry_inside;
    logic [7:0] send_least;
    logic [7:0] exit_count;
    logic exit_clk;

    assign sample = sample_sum + sample_carry;
    assign sample_inside = ~sample[20] & sample[19:11] < 9'd31;

    always_ff @(posedge clk) begin
        all_inside <= (age[7] | all_inside) & sample_inside;
    end

    vre_clock_gate u_send_gate (
        .clk         (clk),
        .enable      (age[8]),
        .test_enable (scan_en),
        .gated_clk   (send_clk)
    );

    always_ff @(posedge send_clk) begin
        send_ray <= third_ray;
        send_least <= least;
    end

    always_comb begin
        entry_inside = 1'b1;
        for (int axis = 0; axis < 3; axis++) begin
            entry_inside &= ~send_ray.position[axis][13] & send_ray.position[axis][12:0] < DOMAIN_END;
        end

        if (~entry_inside) begin
            exit_count = 8'd0;
        end else if (send_least != 8'd255 & all_inside & sample_inside) begin
            exit_count = send_least + 8'd1;
        end else begin
            exit_count = send_least;
        end
    end

    vre_clock_gate u_exit_gate (
        .clk         (clk),
        .enable      (age[9]),
        .test_enable (scan_en),
        .gated_clk   (exit_clk)
    );

    always_ff @(posedge exit_clk) begin
        ray_exit_count <= exit_count;
    end

    for (genvar axis = 0; axis < 3; axis++) begin : g_position
        assign ray_position[17 * axis +: 17] = {send_ray.position[axis], 3'd0};
    end

    assign ray_max = send_ray.maximum;
    assign ray_tag = send_ray.tag;

    // Lane with more free contexts.  Rays leave at least three cycles apart,
    // so the free counts already show the previous ray.
    logic choose_lane1;

    assign choose_lane1 = free_contexts1 > free_contexts0;

    always_ff @(posedge clk) begin
        if (rst) begin
            age <= 10'd0;
            ray_valid0 <= 1'b0;
            ray_valid1 <= 1'b0;
        end else begin
            age <= {age[8:0], setup_accept};
            ray_valid0 <= age[9] & ~choose_lane1;
            ray_valid1 <= age[9] & choose_lane1;
        end
    end

    // Take a ray only when the port register is free for three cycles and
    // the free contexts cover every ray in the pipeline, this one included
    assign free_total = {1'b0, free_contexts0} + {1'b0, free_contexts1};

    always_ff @(posedge clk) begin
        if (rst) begin
            in_flight <= 3'd0;
            ready_register <= 1'b0;
        end else begin
            in_flight <= in_flight + {2'd0, setup_accept} - {2'd0, ray_valid0 | ray_valid1};
            ready_register <= render_next & ~setup_accept & ~age[0] & free_total > {3'd0, in_flight};
        end
    end

endmodule
