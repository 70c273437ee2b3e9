// Load port: bank writes to both lanes and the max octree.
// Each beat is reduced to the maxima of the 3 x 3 bricks it touches, which
// are merged into two open brick layers.  A layer is held as a ring of 16
// brick table words that turns by one word a beat, so the words that a beat
// touches always sit at the same ring positions.  Finished words go to both
// brick tables and are folded into L3, L4 and the root.
module vre_loader (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         load_ready,
    input  logic         load_accept,
    input  logic [10:0]  beat_number,
    input  logic [127:0] load_data,

    output logic         bank_write,
    output logic [2:0]   bank_write_bank,
    output logic [7:0]   bank_write_address,
    output logic [127:0] bank_write_data,

    output logic         brick_write,
    output logic [5:0]   brick_write_address,
    output logic [63:0]  brick_write_data,
    output logic [7:0]   brick_write_byte_enable,

    output logic [511:0] l3_max,
    output logic [63:0]  l4_max,
    output logic [7:0]   root_max
);

    function automatic logic [7:0] maximum(input logic [7:0] first, input logic [7:0] second);
        return first > second ? first : second;
    endfunction

    // Three compares side by side, one level shallower than two maxima in a row
    function automatic logic [7:0] maximum_of_three(input logic [7:0] first, input logic [7:0] second,
                                            input logic [7:0] third);
        if (first >= second & first >= third) begin
            return first;
        end else if (second >= third) begin
            return second;
        end else begin
            return third;
        end
    endfunction

    // Beat register at the port
    // The register takes the port whenever it is ready, and beat_valid marks
    // the beats.  load_valid then drives no clock gate's enable, which is
    // checked well ahead of the clock that the port budget counts from.
    logic beat_valid;
    logic [10:0] beat;
    logic [15:0][7:0] voxel;
    logic beat_clk;

    vre_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (load_ready),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat <= beat_number;
        voxel <= load_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= load_accept;
        end
    end

    // Bank write, the same beat to both lanes
    assign bank_write = beat_valid;
    assign bank_write_bank = beat[6:4];
    assign bank_write_address = {beat[10:7], beat[3:0]};
    assign bank_write_data = voxel;

    // Reduce along x.  Voxel column 0 also belongs to the brick on the left
    // when x is even and not 0, column 2 to both middle and right bricks
    // when x is even.
    logic x_odd;
    logic x_apron;
    logic [3:0][2:0][7:0] row_max;
    logic stage_a_valid;
    logic [10:0] stage_a_beat;
    logic [3:0][2:0][7:0] stage_a_row;
    logic stage_a_clk;

    assign x_odd = beat[4];
    assign x_apron = ~x_odd & (beat[1:0] != 2'd0);

    always_comb begin
        for (int row = 0; row < 4; row++) begin
            row_max[row][0] = x_apron ? voxel[4 * row] : 8'd0;
            row_max[row][1] = maximum_of_three(voxel[4 * row], voxel[4 * row + 1], x_odd ? 8'd0 : voxel[4 * row + 2]);
            row_max[row][2] = maximum(voxel[4 * row + 2], voxel[4 * row + 3]);
        end
    end

    vre_clock_gate u_stage_a_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_a_clk)
    );

    always_ff @(posedge stage_a_clk) begin
        stage_a_beat <= beat;
        stage_a_row <= row_max;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_a_valid <= 1'b0;
        end else begin
            stage_a_valid <= beat_valid;
        end
    end

    // Reduce along y, giving brick[ry][rx] for the 3 x 3 bricks around the word
    logic y_odd;
    logic y_apron;
    logic [2:0][2:0][7:0] brick_max;
    logic stage_b_valid;
    logic [10:0] stage_b_beat;
    logic [2:0][2:0][7:0] brick;
    logic stage_b_clk;

    assign y_odd = stage_a_beat[5];
    assign y_apron = ~y_odd & (stage_a_beat[3:2] != 2'd0);

    always_comb begin
        for (int column = 0; column < 3; column++) begin
            brick_max[0][column] = y_apron ? stage_a_row[0][column] : 8'd0;
            brick_max[1][column] = maximum_of_three(stage_a_row[0][column], stage_a_row[1][column],
                                            y_odd ? 8'd0 : stage_a_row[2][column]);
            brick_max[2][column] = maximum(stage_a_row[2][column], stage_a_row[3][column]);
        end
    end

    vre_clock_gate u_stage_b_gate (
        .clk         (clk),
        .enable      (stage_a_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_b_clk)
    );

    always_ff @(posedge stage_b_clk) begin
        stage_b_beat <= stage_a_beat;
        brick <= brick_max;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_b_valid <= 1'b0;
        end else begin
            stage_b_valid <= stage_a_valid;
        end
    end

    // Layer bookkeeping.  Slice z adds to layer z / 4 and, on a multiple of
    // four, to the layer below, which that slice finishes.  Slice 31 finishes
    // the last layer.
    logic [4:0] slice;
    logic [1:0] parity_class;
    logic lower_layer;
    logic primary_slot;
    logic [1:0] slot_turn;
    logic [1:0] slot_overwrite;
    logic finishing;
    logic finish_slot;
    logic [2:0] finish_layer;

    assign slice = stage_b_beat[10:6];
    assign parity_class = stage_b_beat[5:4];
    assign lower_layer = slice[1:0] == 2'd0 & slice != 5'd0;
    assign primary_slot = slice[2];

    // The first beats of a layer overwrite the words that an older layer
    // left in the slot, so the slots never need clearing
    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            slot_turn[slot] = stage_b_valid & (primary_slot == slot[0] | lower_layer);
            slot_overwrite[slot] = primary_slot == slot[0] & slice[1:0] == 2'd0 & parity_class == 2'd0;
        end
    end

    assign finishing = stage_b_valid & parity_class == 2'd3 & (lower_layer | slice == 5'd31);
    assign finish_slot = lower_layer ? ~primary_slot : primary_slot;
    assign finish_layer = lower_layer ? slice[4:2] - 3'd1 : 3'd7;

    // Layer rings.  Position 0 holds the beat's own word, 15 the word to its
    // left, 12 the word below and 11 the word below left.
    logic [1:0][15:0][3:0][7:0] ring;
    logic [1:0][3:0][7:0] updated_head;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic [3:0][7:0] head_brick;
        logic [15:0][3:0][7:0] ring_next;
        logic ring_clk;

        assign head_brick = {brick[2][2], brick[2][1], brick[1][2], brick[1][1]};

        always_comb begin
            for (int position = 0; position < 16; position++) begin
                ring_next[position] = ring[slot][(position + 1) % 16];
            end

            for (int byte_index = 0; byte_index < 4; byte_index++) begin
                if (slot_overwrite[slot] | head_brick[byte_index] > ring[slot][0][byte_index]) begin
                    updated_head[slot][byte_index] = head_brick[byte_index];
                end else begin
                    updated_head[slot][byte_index] = ring[slot][0][byte_index];
                end
            end
            ring_next[15] = updated_head[slot];

            ring_next[14][1] = maximum(ring[slot][15][1], brick[1][0]);
            ring_next[14][3] = maximum(ring[slot][15][3], brick[2][0]);

            ring_next[11][2] = maximum(ring[slot][12][2], brick[0][1]);
            ring_next[11][3] = maximum(ring[slot][12][3], brick[0][2]);

            ring_next[10][3] = maximum(ring[slot][11][3], brick[0][0]);
        end

        vre_clock_gate u_ring_gate (
            .clk         (clk),
            .enable      (slot_turn[slot]),
            .test_enable (scan_en),
            .gated_clk   (ring_clk)
        );

        always_ff @(posedge ring_clk) begin
            ring[slot] <= ring_next;
        end
    end

    // Finished word to both brick tables
    logic [3:0][7:0] finished_word;
    logic brick_clk;

    vre_clock_gate u_brick_gate (
        .clk         (clk),
        .enable      (finishing),
        .test_enable (scan_en),
        .gated_clk   (brick_clk)
    );

    always_ff @(posedge brick_clk) begin
        finished_word <= updated_head[finish_slot];
        brick_write_address <= {finish_layer[2:1], stage_b_beat[3:0]};
        brick_write_byte_enable <= finish_layer[0] ? 8'hf0 : 8'h0f;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            brick_write <= 1'b0;
        end else begin
            brick_write <= finishing;
        end
    end

    assign brick_write_data = {finished_word, finished_word};

    // Word maximum for L3
    logic fold_valid;
    logic [7:0] fold_value;
    logic [1:0] fold_row;
    logic fold_odd;
    logic [3:0] fold_word;
    logic fold_clk;

    vre_clock_gate u_fold_gate (
        .clk         (clk),
        .enable      (brick_write),
        .test_enable (scan_en),
        .gated_clk   (fold_clk)
    );

    always_ff @(posedge fold_clk) begin
        fold_value <= maximum(maximum(finished_word[0], finished_word[1]),
                              maximum(finished_word[2], finished_word[3]));
        fold_row <= brick_write_address[5:4];
        fold_odd <= brick_write_byte_enable[4];
        fold_word <= brick_write_address[3:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fold_valid <= 1'b0;
        end else begin
            fold_valid <= brick_write;
        end
    end

    // L3 rows, one per pair of layers, turn like the layer rings.  The even
    // layer overwrites all 16 nodes of its row in order, which also realigns
    // a row left half turned by a reset.
    logic [3:0][15:0][7:0] l3_row;
    logic [7:0] l3_node;

    assign l3_node = fold_odd ? maximum(l3_row[fold_row][0], fold_value) : fold_value;

    for (genvar row = 0; row < 4; row++) begin : g_l3_row
        logic row_turn;
        logic row_clk;

        assign row_turn = fold_valid & fold_row == row;

        vre_clock_gate u_row_gate (
            .clk         (clk),
            .enable      (row_turn),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            l3_row[row] <= {l3_node, l3_row[row][15:1]};
        end
    end

    assign l3_max = l3_row;

    // Finished L3 nodes for L4 and the root
    logic top_valid;
    logic [7:0] top_value;
    logic [1:0] top_row;
    logic [3:0] top_word;
    logic top_clk;
    logic top_load;

    assign top_load = fold_valid & fold_odd;

    vre_clock_gate u_top_gate (
        .clk         (clk),
        .enable      (top_load),
        .test_enable (scan_en),
        .gated_clk   (top_clk)
    );

    always_ff @(posedge top_clk) begin
        top_value <= l3_node;
        top_row <= fold_row;
        top_word <= fold_word;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            top_valid <= 1'b0;
        end else begin
            top_valid <= top_load;
        end
    end

    // L4 nodes, each overwritten by its first L3 child
    logic [7:0][7:0] l4_node;
    logic [2:0] l4_index;
    logic l4_first;
    logic [7:0] l4_value;

    assign l4_index = {top_row[1], top_word[3], top_word[1]};
    assign l4_first = ~top_row[0] & ~top_word[2] & ~top_word[0];
    assign l4_value = l4_first ? top_value : maximum(l4_node[l4_index], top_value);

    for (genvar node = 0; node < 8; node++) begin : g_l4_node
        logic node_load;
        logic node_clk;

        assign node_load = top_valid & l4_index == node;

        vre_clock_gate u_node_gate (
            .clk         (clk),
            .enable      (node_load),
            .test_enable (scan_en),
            .gated_clk   (node_clk)
        );

        always_ff @(posedge node_clk) begin
            l4_node[node] <= l4_value;
        end
    end

    assign l4_max = l4_node;

    // Root
    logic root_first;
    logic root_clk;

    assign root_first = top_row == 2'd0 & top_word == 4'd0;

    vre_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (top_valid),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    always_ff @(posedge root_clk) begin
        root_max <= root_first ? top_value : maximum(root_max, top_value);
    end

endmodule
