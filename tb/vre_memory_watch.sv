`timescale 1ns/1ps

// Voxel bank and brick max table activity of one lane, and the timing of every bank access.
// It is bound into vre_lane in a build of its own, because the sign-off bench may not reach
// inside the design.
module vre_memory_watch #(
    parameter int INDEX_WIDTH = 4
) (
    input logic                   clk,
    input logic                   rst,

    input logic                   n1_valid,
    input logic [7:0]             n1_exit,
    input logic [INDEX_WIDTH-1:0] n1_context,
    input logic [50:0]            n1_position,
    input logic                   n2_valid,
    input logic [7:0]             n2_exit,
    input logic                   t1_valid,
    input logic [INDEX_WIDTH-1:0] t1_context,
    input logic                   t1_kept,
    input logic [7:0][7:0]        neighbourhood,

    input logic                   beat_write,
    input logic [2:0]             beat_bank,
    input logic [7:0]             beat_address,

    input logic [7:0]             bank_enable,
    input logic [7:0]             bank_write,
    input logic [7:0][7:0]        bank_address,
    input logic [7:0][127:0]      bank_write_data,
    input logic [7:0]             select_load,
    input logic [7:0]             voxel_load,

    input logic                   table_read,
    input logic [5:0]             table_read_address,
    input logic                   table_write,
    input logic [5:0]             table_write_address,
    input logic [63:0]            table_write_mask
);

    localparam int BOUND = 7;
    localparam int EDGES = 5;
    localparam int PENDING = 16;

    clocking wcb @(posedge clk);
        default input #1step;
        input rst, n1_valid, n1_exit, n1_context, n1_position, n2_valid, n2_exit;
        input t1_valid, t1_context, t1_kept, neighbourhood;
        input beat_write, beat_bank, beat_address;
        input bank_enable, bank_write, bank_address, bank_write_data, select_load, voxel_load;
        input table_read, table_read_address, table_write, table_write_address, table_write_mask;
    endclocking

    int lane = -1;
    int errors = 0;
    int cycle = 0;
    bit reset_seen = 1'b0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("MEMORY FAIL lane %0d: %s (cycle %0d)", lane, message, cycle);
    endfunction

    initial begin
        string path;

        path = $sformatf("%m");
        for (int i = 0; i + 6 < path.len(); i++)
            if (path.substr(i, i + 5) == "u_lane")
                lane = path.getc(i + 6) - "0";
        if (lane < 0 || lane > 1)
            $display("MEMORY FAIL lane %0d: no lane number in %s", lane, path);
    end

    // Bank b serves corner d = b ^ {z0[0], y0[0], x0[0]} at sub-lattice
    // coordinates (x0 + dx) >> 1 and alike
    function automatic logic [11:0] corner_site(logic [50:0] position, int bank);
        logic [4:0] base [3];
        logic [4:0] coordinate [3];
        logic [2:0] corner;

        base[0] = position[15:11];
        base[1] = position[32:28];
        base[2] = position[49:45];
        corner = 3'(bank) ^ {base[2][0], base[1][0], base[0][0]};
        for (int axis = 0; axis < 3; axis++)
            coordinate[axis] = base[axis] + 5'(corner[axis]);
        // {word address, voxel select}
        return {coordinate[2][4:1], coordinate[1][4:3], coordinate[0][4:3], coordinate[1][2:1], coordinate[0][2:1]};
    endfunction

    function automatic logic [2:0] parity(logic [50:0] position);
        return {position[45], position[28], position[11]};
    endfunction

    function automatic logic [5:0] brick_word(logic [50:0] position);
        return {position[49:48], position[32:31], position[15:14]};
    endfunction

    // shadow of each bank, from the write pins
    logic [127:0] shadow [8][256];
    bit           bank_written [8][256];
    int           bank_writes = 0;

    // loader beats and brick table halves of the chunk
    bit           beat_seen [2048];
    int           beats = 0;
    bit           half_written [128];
    int           table_writes = 0;
    bit           chunk_checked = 1'b1;
    int           chunks = 0;
    longint       table_reads = 0;

    // accesses between the lane address register and the neighbourhood register
    typedef struct {
        int                   start;
        logic [INDEX_WIDTH-1:0] ray_context;
        logic [50:0]          position;
        logic [7:0][7:0]      voxel;
    } access_t;

    access_t      pending [$];
    longint       timed [8];
    int           longest [8];
    bit           prev_read [8];

    initial begin
        for (int b = 0; b < 8; b++) begin
            timed[b] = 0;
            longest[b] = 0;
            prev_read[b] = 1'b0;
        end
    end

    task automatic new_chunk();
        for (int b = 0; b < 8; b++)
            for (int a = 0; a < 256; a++)
                bank_written[b][a] = 1'b0;
        for (int n = 0; n < 2048; n++)
            beat_seen[n] = 1'b0;
        for (int h = 0; h < 128; h++)
            half_written[h] = 1'b0;
        bank_writes = 0;
        beats = 0;
        table_writes = 0;
        chunk_checked = 1'b0;
    endtask

    // A loaded chunk has every bank word and every brick table half written
    // exactly once by the time rendering reads the table
    task automatic check_chunk();
        int missing;

        missing = 0;
        for (int h = 0; h < 128; h++)
            if (!half_written[h])
                missing++;
        if (missing > 0 || table_writes != 128)
            fail($sformatf("brick table written %0d times in the chunk, %0d of 128 half words missing",
                           table_writes, missing));
        if (bank_writes != 2048)
            fail($sformatf("banks written %0d times in the chunk, expected 2,048", bank_writes));
        chunk_checked = 1'b1;
        chunks++;
    endtask

    always @(wcb) begin
        bit          slot_read;
        bit          pin_read;
        bit          pin_write;
        int          beat;
        int          layer;
        int          word;
        int          finishing_beat;
        logic [11:0] site;
        access_t     access;
        int          found;

        cycle++;
        if (wcb.rst)
            reset_seen = 1'b1;
        if (wcb.rst || !reset_seen) begin
            pending.delete();
            for (int b = 0; b < 8; b++)
                prev_read[b] = 1'b0;
            chunk_checked = 1'b1;
        end else begin

            // beats reaching the banks
            if (wcb.beat_write) begin
                beat = {wcb.beat_address[7:4], wcb.beat_bank, wcb.beat_address[3:0]};
                if (beat == 0)
                    new_chunk();
                beat_seen[beat] = 1'b1;
                beats++;
            end

            // brick table, read in N1 for every slot of a ray with a non-zero exit count
            slot_read = wcb.n1_valid && wcb.n1_exit != 0;
            if (wcb.table_read != slot_read)
                fail($sformatf("brick table read enable %0d, slot in N1 %0d with exit count %0d",
                               wcb.table_read, wcb.n1_valid, wcb.n1_exit));
            if (wcb.table_read) begin
                table_reads++;
                if (!chunk_checked && beats == 2048)
                    check_chunk();
                if (wcb.table_read_address != brick_word(wcb.n1_position))
                    fail($sformatf("brick table read at word %0d, the sample's brick is in word %0d",
                                   wcb.table_read_address, brick_word(wcb.n1_position)));
            end

            // brick table, written once a layer is finished
            if (wcb.table_write) begin
                if (wcb.table_write_mask != 64'h0000_0000_ffff_ffff && wcb.table_write_mask != 64'hffff_ffff_0000_0000)
                    fail($sformatf("brick table write mask 0x%016h is not one half word", wcb.table_write_mask));
                layer = {wcb.table_write_address[5:4], wcb.table_write_mask[32]};
                word = wcb.table_write_address[3:0];
                finishing_beat = (layer == 7 ? 31 : 4 * layer + 4) * 64 + 48 + word;
                if (!beat_seen[finishing_beat])
                    fail($sformatf("brick table layer %0d word %0d written before beat %0d, which finishes it",
                                   layer, word, finishing_beat));
                if (half_written[{layer[2:0], word[3:0]}])
                    fail($sformatf("brick table layer %0d word %0d written twice in one chunk", layer, word));
                half_written[{layer[2:0], word[3:0]}] = 1'b1;
                table_writes++;
            end

            // lane address register loaded at the edge that starts N1
            if (slot_read) begin
                access.start = cycle;
                access.ray_context = wcb.n1_context;
                access.position = wcb.n1_position;
                access.voxel = '0;
                pending.push_back(access);
            end

            // voxel banks, read in N2 for the same slots, written only by load beats
            slot_read = wcb.n2_valid && wcb.n2_exit != 0;
            for (int b = 0; b < 8; b++) begin
                pin_read = wcb.bank_enable[b] && !wcb.bank_write[b];
                pin_write = wcb.bank_enable[b] && wcb.bank_write[b];
                if (pin_read != slot_read)
                    fail($sformatf("bank %0d read enable %0d, slot in N2 %0d with exit count %0d",
                                   b, pin_read, wcb.n2_valid, wcb.n2_exit));
                if (wcb.select_load[b] != pin_read)
                    fail($sformatf("bank %0d late select enable %0d beside a macro read %0d", b,
                                   wcb.select_load[b], pin_read));
                if (wcb.voxel_load[b] != prev_read[b])
                    fail($sformatf("bank %0d voxel register enable %0d a cycle after a macro read %0d", b,
                                   wcb.voxel_load[b], prev_read[b]));
                prev_read[b] = pin_read;

                if (pin_write) begin
                    if (bank_written[b][wcb.bank_address[b]])
                        fail($sformatf("bank %0d word %0d written twice in one chunk", b, wcb.bank_address[b]));
                    bank_written[b][wcb.bank_address[b]] = 1'b1;
                    shadow[b][wcb.bank_address[b]] = wcb.bank_write_data[b];
                    bank_writes++;
                end

                if (pin_read) begin
                    found = -1;
                    foreach (pending[i])
                        if (pending[i].start == cycle - 1)
                            found = i;
                    if (found < 0) begin
                        fail($sformatf("bank %0d read with no lane address register load a cycle before", b));
                    end else begin
                        site = corner_site(pending[found].position, b);
                        if (wcb.bank_address[b] != site[11:4])
                            fail($sformatf("bank %0d read at word %0d, the corner is in word %0d", b,
                                           wcb.bank_address[b], site[11:4]));
                        pending[found].voxel[b] = shadow[b][site[11:4]][8 * site[3:0] +: 8];
                    end
                end
            end

            // neighbourhood register, corner d from bank d ^ parity, cleared for a killed sample
            if (wcb.t1_valid) begin
                found = -1;
                foreach (pending[i])
                    if (found < 0 && pending[i].ray_context == wcb.t1_context)
                        found = i;
                if (found >= 0) begin
                    access = pending[found];
                    pending.delete(found);
                    for (int b = 0; b < 8; b++) begin
                        logic [7:0] wanted;
                        int edges;

                        edges = cycle - access.start;
                        wanted = wcb.t1_kept ? access.voxel[b] : 8'd0;
                        if (edges != EDGES)
                            fail($sformatf("bank %0d access took %0d edges to the neighbourhood register, specified %0d",
                                           b, edges, EDGES));
                        if (wcb.neighbourhood[3'(b) ^ parity(access.position)] != wanted)
                            fail($sformatf("bank %0d: corner %0d of the neighbourhood register holds 0x%02h %0d edges after the lane address register, the %0s voxel is 0x%02h",
                                           b, 3'(b) ^ parity(access.position),
                                           wcb.neighbourhood[3'(b) ^ parity(access.position)], edges,
                                           wcb.t1_kept ? "addressed" : "killed", wanted));
                        timed[b]++;
                        if (edges > longest[b])
                            longest[b] = edges;
                    end
                end
            end

            while (pending.size() > 0 && cycle - pending[0].start >= BOUND) begin
                fail($sformatf("access of context %0d not at the neighbourhood register within %0d edges",
                               pending[0].ray_context, BOUND));
                void'(pending.pop_front());
            end
            if (pending.size() > PENDING)
                fail($sformatf("%0d accesses between the lane address and neighbourhood registers", pending.size()));
        end
    end

    final begin
        for (int b = 0; b < 8; b++)
            $display("bank access: lane %0d bank %0d timed %0d max %0d edges", lane, b, timed[b], longest[b]);
        $display("brick table: lane %0d read %0d, %0d loaded chunks checked", lane, table_reads, chunks);
        $display("memory watch: lane %0d %0d failures", lane, errors);
    end

endmodule

bind vre_lane vre_memory_watch #(
    .INDEX_WIDTH ($clog2(CONTEXTS))
) u_memory_watch (
    .clk                 (clk),
    .rst                 (rst),
    .n1_valid            (n1_valid),
    .n1_exit             (n1_exit),
    .n1_context          (n1_context),
    .n1_position         (n1_position),
    .n2_valid            (n2_valid),
    .n2_exit             (n2_exit),
    .t1_valid            (t1_valid),
    .t1_context          (t1_context),
    .t1_kept             (t1_kept),
    .neighbourhood       (t1_corner),
    .beat_write          (bank_write),
    .beat_bank           (bank_write_bank),
    .beat_address        (bank_write_address),
    .bank_enable         ({u_bank7.u_ram.ce_in, u_bank6.u_ram.ce_in, u_bank5.u_ram.ce_in, u_bank4.u_ram.ce_in,
                           u_bank3.u_ram.ce_in, u_bank2.u_ram.ce_in, u_bank1.u_ram.ce_in, u_bank0.u_ram.ce_in}),
    .bank_write          ({u_bank7.u_ram.we_in, u_bank6.u_ram.we_in, u_bank5.u_ram.we_in, u_bank4.u_ram.we_in,
                           u_bank3.u_ram.we_in, u_bank2.u_ram.we_in, u_bank1.u_ram.we_in, u_bank0.u_ram.we_in}),
    .bank_address        ({u_bank7.u_ram.addr_in, u_bank6.u_ram.addr_in, u_bank5.u_ram.addr_in, u_bank4.u_ram.addr_in,
                           u_bank3.u_ram.addr_in, u_bank2.u_ram.addr_in, u_bank1.u_ram.addr_in, u_bank0.u_ram.addr_in}),
    .bank_write_data     ({u_bank7.u_ram.wd_in, u_bank6.u_ram.wd_in, u_bank5.u_ram.wd_in, u_bank4.u_ram.wd_in,
                           u_bank3.u_ram.wd_in, u_bank2.u_ram.wd_in, u_bank1.u_ram.wd_in, u_bank0.u_ram.wd_in}),
    .select_load         (read_issued),
    .voxel_load          ({g_channel[7].u_channel.returning, g_channel[6].u_channel.returning,
                           g_channel[5].u_channel.returning, g_channel[4].u_channel.returning,
                           g_channel[3].u_channel.returning, g_channel[2].u_channel.returning,
                           g_channel[1].u_channel.returning, g_channel[0].u_channel.returning}),
    .table_read          (u_brick_table.u_ram.ren_in),
    .table_read_address  (u_brick_table.u_ram.raddr_in),
    .table_write         (u_brick_table.u_ram.wen_in),
    .table_write_address (u_brick_table.u_ram.waddr_in),
    .table_write_mask    (u_brick_table.u_ram.wmask_in)
);
