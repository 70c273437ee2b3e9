// Ray setup: exit count and lane choice, one ray every three cycles.
// One multiplier steps through the axes: position times reciprocal gives a
// step count per axis and the least of the three is E0.  A second multiplier
// then finds sample E0 on each axis, and E0 is raised by one when that
// sample still lies in the chunk.  setup_ready is also a credit check, so
// every ray in the pipeline has a free context waiting for it.
module vre_ray_setup (
    input  logic             clk,
    input  logic             rst,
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
    logic [7:0] age;
    logic ready_register;
    logic [1:0] in_flight;
    logic [5:0] free_total;

    assign setup_ready = ready_register & ~rst;
    assign setup_accept = setup_valid & setup_ready;

    // Port register, held for the three multiplies
    ray_t port_ray;
    logic port_clk;

    vre_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (setup_accept),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        port_ray <= setup_data;
    end

    // Step count product for one axis a cycle.  With the rounding folded
    // into the base, n = floor((base -/+ p x R) / 2^16) for both signs:
    // base = 7,936 R + 65,535 for a positive step, 65,536 for a negative one.
    logic [1:0] count_axis;
    logic [12:0] count_position;
    logic [19:0] count_recip;
    logic count_positive;
    logic count_load;
    logic [32:0] product;
    logic [32:0] base;
    logic [1:0] product_axis;
    logic product_clk;

    assign count_axis = age[1] ? 2'd1 : (age[2] ? 2'd2 : 2'd0);
    assign count_position = port_ray.position[count_axis][12:0];
    assign count_recip = recip[count_axis];
    assign count_positive = ~step[count_axis][11];
    assign count_load = age[0] | age[1] | age[2];

    vre_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (count_load),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product <= count_position * count_recip;
        base <= count_positive ? {count_recip, 13'd0} - {5'd0, count_recip, 8'd0} + 33'd65535 : 33'd65536;
        product_axis <= count_axis;
    end

    // Step count, saturated at 255, and the running least
    logic [32:0] rounded;
    logic [7:0] axis_count;
    logic [7:0] running_least;
    logic [7:0] least;
    logic [7:0] least_next;
    logic running_clk;
    logic least_clk;

    always_comb begin
        rounded = ~step[product_axis][11] ? base - product : base + product;
        if (step[product_axis] == 12'd0 | rounded[32:24] != 9'd0) begin
            axis_count = 8'd255;
        end else begin
            axis_count = rounded[23:16];
        end
    end

    assign least_next = ~age[1] & running_least < axis_count ? running_least : axis_count;

    vre_clock_gate u_running_gate (
        .clk         (clk),
        .enable      (age[1] | age[2]),
        .test_enable (scan_en),
        .gated_clk   (running_clk)
    );

    always_ff @(posedge running_clk) begin
        running_least <= least_next;
    end

    vre_clock_gate u_least_gate (
        .clk         (clk),
        .enable      (age[3]),
        .test_enable (scan_en),
        .gated_clk   (least_clk)
    );

    always_ff @(posedge least_clk) begin
        least <= least_next;
    end

    // Ray data moves on every three cycles
    ray_t middle_ray;
    ray_t final_ray;
    logic [7:0] final_least;
    logic middle_clk;
    logic final_clk;

    vre_clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (age[2]),
        .test_enable (scan_en),
        .gated_clk   (middle_clk)
    );

    always_ff @(posedge middle_clk) begin
        middle_ray <= port_ray;
    end

    vre_clock_gate u_final_gate (
        .clk         (clk),
        .enable      (age[5]),
        .test_enable (scan_en),
        .gated_clk   (final_clk)
    );

    always_ff @(posedge final_clk) begin
        final_ray <= middle_ray;
        final_least <= least;
    end

    // Offset of sample E0, E0 x S, one axis a cycle
    logic [1:0] offset_axis;
    logic offset_load;
    logic [19:0] offset;
    logic offset_clk;

    assign offset_axis = age[5] ? 2'd1 : (age[6] ? 2'd2 : 2'd0);
    assign offset_load = age[4] | age[5] | age[6];

    vre_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (offset_load),
        .test_enable (scan_en),
        .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
        offset <= 20'($signed({1'b0, least}) * $signed(step[offset_axis]));
    end

    // Sample E0 inside the domain on each axis
    logic [1:0] sample_axis;
    logic [13:0] sample_position;
    logic [20:0] sample;
    logic sample_inside;
    logic all_inside;
    logic entry_inside;
    logic [7:0] exit_count;
    logic choose_lane1;
    logic exit_clk;

    assign sample_axis = age[6] ? 2'd1 : (age[7] ? 2'd2 : 2'd0);
    assign sample_position = sample_axis == 2'd0 ? middle_ray.position[0] : final_ray.position[sample_axis];
    assign sample = {5'd0, sample_position[12:0], 3'd0} + {offset[19], offset};
    assign sample_inside = ~sample[20] & sample[19:11] < 9'd31;

    always_ff @(posedge clk) begin
        all_inside <= (age[5] | all_inside) & sample_inside;
    end

    always_comb begin
        entry_inside = 1'b1;
        for (int axis = 0; axis < 3; axis++) begin
            entry_inside &= ~final_ray.position[axis][13] & final_ray.position[axis][12:0] < DOMAIN_END;
        end

        if (~entry_inside) begin
            exit_count = 8'd0;
        end else if (final_least != 8'd255 & all_inside & sample_inside) begin
            exit_count = final_least + 8'd1;
        end else begin
            exit_count = final_least;
        end
    end

    vre_clock_gate u_exit_gate (
        .clk         (clk),
        .enable      (age[7]),
        .test_enable (scan_en),
        .gated_clk   (exit_clk)
    );

    always_ff @(posedge exit_clk) begin
        ray_exit_count <= exit_count;
    end

    for (genvar axis = 0; axis < 3; axis++) begin : g_position
        assign ray_position[17 * axis +: 17] = {final_ray.position[axis], 3'd0};
    end

    assign ray_max = final_ray.maximum;
    assign ray_tag = final_ray.tag;

    // Lane with more free contexts.  Rays leave at least three cycles apart,
    // so the free counts already show the previous ray.
    assign choose_lane1 = free_contexts1 > free_contexts0;

    always_ff @(posedge clk) begin
        if (rst) begin
            age <= 8'd0;
            ray_valid0 <= 1'b0;
            ray_valid1 <= 1'b0;
        end else begin
            age <= {age[6:0], setup_accept};
            ray_valid0 <= age[7] & ~choose_lane1;
            ray_valid1 <= age[7] & choose_lane1;
        end
    end

    // Take a ray only when the port register is free for three cycles and
    // the free contexts cover every ray in the pipeline, this one included
    assign free_total = {1'b0, free_contexts0} + {1'b0, free_contexts1};

    always_ff @(posedge clk) begin
        if (rst) begin
            in_flight <= 2'd0;
            ready_register <= 1'b0;
        end else begin
            in_flight <= in_flight + {1'b0, setup_accept} - {1'b0, ray_valid0 | ray_valid1};
            ready_register <= render_next & ~setup_accept & ~age[0] & free_total > {4'd0, in_flight};
        end
    end

endmodule
