`timescale 1ns/1ps

// AXI4-Lite master and channel checker, clocked like the SoC from axi_clock_enable
module vre_axi_master (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_rst_n,
    input  logic        axi_clock_enable,

    output logic        awvalid,
    input  logic        awready,
    output logic [11:0] awaddr,
    output logic        wvalid,
    input  logic        wready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    input  logic        bvalid,
    output logic        bready,
    input  logic [1:0]  bresp,
    output logic        arvalid,
    input  logic        arready,
    output logic [11:0] araddr,
    input  logic        rvalid,
    output logic        rready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp
);

    localparam logic [1:0] OKAY = 2'b00;

    // own clock gate, latch open while clk is low
    logic gate_open = 1'b0;
    logic axi_clk;

    always_latch begin
        if (!clk)
            gate_open = axi_clock_enable;
    end

    assign axi_clk = clk & gate_open;

    clocking acb @(posedge axi_clk);
        default input #1step;
        input awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp;
    endclocking

    clocking amon @(posedge axi_clk);
        default input #1step;
        input rst_n, axi_rst_n;
        input awvalid, awready, awaddr, wvalid, wready, wdata, wstrb, bvalid, bready, bresp;
        input arvalid, arready, araddr, rvalid, rready, rdata, rresp;
    endclocking

    int errors = 0;
    int edges = 0;
    int epoch = 0;
    int commit_starts = 0;
    int write_busy = 0;
    int read_busy = 0;
    event write_started;
    realtime write_start_time = 0;
    realtime write_done_time = 0;

    // handshake edges of the last transfers, for same-cycle checks
    int aw_edge = 0;
    int w_edge = 0;
    int b_edge = 0;
    int ar_edge = 0;

    // The outputs follow these 50 ps after every axi_clk edge.  A clocking
    // block output would do the same, but in Verilator it cannot be mixed
    // with the direct clear at a reset.
    logic        next_awvalid = 1'b0;
    logic [11:0] next_awaddr = '0;
    logic        next_wvalid = 1'b0;
    logic [31:0] next_wdata = '0;
    logic [3:0]  next_wstrb = '0;
    logic        next_bready = 1'b0;
    logic        next_arvalid = 1'b0;
    logic [11:0] next_araddr = '0;
    logic        next_rready = 1'b0;

    initial begin
        awvalid = 1'b0;
        awaddr = '0;
        wvalid = 1'b0;
        wdata = '0;
        wstrb = '0;
        bready = 1'b0;
        arvalid = 1'b0;
        araddr = '0;
        rready = 1'b0;
        forever begin
            @(posedge axi_clk);
            #0.05;
            awvalid = next_awvalid;
            awaddr = next_awaddr;
            wvalid = next_wvalid;
            wdata = next_wdata;
            wstrb = next_wstrb;
            bready = next_bready;
            arvalid = next_arvalid;
            araddr = next_araddr;
            rready = next_rready;
        end
    end

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL axi: %s (t=%0.3f ns)", message, $realtime);
    endfunction

    // Called at the moment either reset is asserted, since the master is
    // reset with the block.  Tasks waiting on acb notice the new epoch at
    // their next edge and return without driving anything.
    task automatic reset_master();
        epoch++;
        next_awvalid = 1'b0;
        next_wvalid = 1'b0;
        next_bready = 1'b0;
        next_arvalid = 1'b0;
        next_rready = 1'b0;
        write_busy = 0;
        read_busy = 0;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        arvalid = 1'b0;
        rready = 1'b0;
    endtask

    task automatic sync();
        @(acb);
    endtask

    // Order 0 sends address and data together, 1 the address first and 2
    // the data first, lag axi_clk cycles apart.
    task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                         input int order, input int lag, input int bdelay,
                         output logic [1:0] resp, output bit ok);
        int my_epoch;

        my_epoch = epoch;
        resp = 2'b11;
        ok = 1'b0;
        while (write_busy != 0 && epoch == my_epoch)
            @(acb);
        if (epoch != my_epoch)
            return;
        write_busy++;
        @(acb);
        if (epoch != my_epoch)
            return;
        if (addr == 12'h004 && strb[0] && data[0])
            commit_starts++;
        write_start_time = $realtime;
        ->write_started;

        fork
            begin
                if (order == 2)
                    repeat (lag) @(acb);
                if (epoch == my_epoch) begin
                    next_awvalid = 1'b1;
                    next_awaddr = addr;
                    do @(acb); while (!acb.awready && epoch == my_epoch);
                    if (epoch == my_epoch)
                        next_awvalid = 1'b0;
                end
            end
            begin
                if (order == 1)
                    repeat (lag) @(acb);
                if (epoch == my_epoch) begin
                    next_wvalid = 1'b1;
                    next_wdata = data;
                    next_wstrb = strb;
                    do @(acb); while (!acb.wready && epoch == my_epoch);
                    if (epoch == my_epoch)
                        next_wvalid = 1'b0;
                end
            end
            begin
                if (bdelay == 0)
                    next_bready = 1'b1;
                do @(acb); while (!acb.bvalid && epoch == my_epoch);
                if (bdelay > 0 && epoch == my_epoch) begin
                    repeat (bdelay - 1) @(acb);
                    if (epoch == my_epoch) begin
                        next_bready = 1'b1;
                        @(acb);
                    end
                end
                if (epoch == my_epoch) begin
                    resp = acb.bresp;
                    next_bready = 1'b0;
                end
            end
        join

        ok = (epoch == my_epoch);
        write_done_time = $realtime;
        if (ok)
            write_busy--;
    endtask

    task automatic read(input logic [11:0] addr, input int rdelay,
                        output logic [31:0] data, output logic [1:0] resp, output bit ok);
        int my_epoch;

        my_epoch = epoch;
        data = '0;
        resp = 2'b11;
        ok = 1'b0;
        while (read_busy != 0 && epoch == my_epoch)
            @(acb);
        if (epoch != my_epoch)
            return;
        read_busy++;
        @(acb);
        if (epoch == my_epoch) begin
            next_arvalid = 1'b1;
            next_araddr = addr;
            if (rdelay == 0)
                next_rready = 1'b1;
            do @(acb); while (!acb.arready && epoch == my_epoch);
            if (epoch == my_epoch)
                next_arvalid = 1'b0;
            while (!acb.rvalid && epoch == my_epoch)
                @(acb);
            if (rdelay > 0 && epoch == my_epoch) begin
                repeat (rdelay - 1) @(acb);
                if (epoch == my_epoch) begin
                    next_rready = 1'b1;
                    @(acb);
                end
            end
            if (epoch == my_epoch) begin
                data = acb.rdata;
                resp = acb.rresp;
                next_rready = 1'b0;
            end
        end
        ok = (epoch == my_epoch);
        if (ok)
            read_busy--;
    endtask

    // register access that must succeed with OKAY
    task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
        logic [1:0] resp;
        bit ok;

        write(addr, data, 4'hf, 0, 0, 0, resp, ok);
        if (ok && resp != OKAY)
            fail($sformatf("write of 0x%03h answered 0x%0h, expected OKAY", addr, resp));
    endtask

    task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
        logic [1:0] resp;
        bit ok;

        read(addr, 0, data, resp, ok);
        if (ok && resp != OKAY)
            fail($sformatf("read of 0x%03h answered 0x%0h, expected OKAY", addr, resp));
    endtask

    task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value);
        logic [31:0] data;
        logic [1:0] resp;
        bit ok;

        read(addr, 0, data, resp, ok);
        if (ok && (resp != OKAY || data != value))
            fail($sformatf("read of 0x%03h gave 0x%08h resp %0d, expected 0x%08h OKAY",
                           addr, data, resp, value));
    endtask

    // Leaves one channel (0 aw, 1 w, 2 b, 3 ar, 4 r) with its valid high and
    // not taken, for a reset to cut in.  An address or data phase is left
    // alone for two edges.  A read address waits behind an unanswered read.
    task automatic leave_pending(input int channel, output bit reached);
        bit aw_open;
        bit w_open;
        bit ar_open;

        reached = 1'b0;
        @(acb);
        case (channel)
            0: begin
                next_awvalid = 1'b1;
                next_awaddr = 12'h014;
                repeat (2) @(acb);
                reached = 1'b1;
            end
            1: begin
                next_wvalid = 1'b1;
                next_wdata = 32'h0000_0456;
                next_wstrb = 4'hf;
                repeat (2) @(acb);
                reached = 1'b1;
            end
            2: begin
                next_bready = 1'b0;
                next_awvalid = 1'b1;
                next_awaddr = 12'h014;
                next_wvalid = 1'b1;
                next_wdata = 32'h0000_0456;
                next_wstrb = 4'hf;
                aw_open = 1'b1;
                w_open = 1'b1;
                for (int n = 0; n < 20 && !(acb.bvalid && !aw_open && !w_open); n++) begin
                    @(acb);
                    if (aw_open && acb.awready) begin
                        aw_open = 1'b0;
                        next_awvalid = 1'b0;
                    end
                    if (w_open && acb.wready) begin
                        w_open = 1'b0;
                        next_wvalid = 1'b0;
                    end
                end
                reached = acb.bvalid;
            end
            3, 4: begin
                next_rready = 1'b0;
                next_arvalid = 1'b1;
                next_araddr = 12'h000;
                ar_open = 1'b1;
                for (int n = 0; n < 20 && !(acb.rvalid && !ar_open); n++) begin
                    @(acb);
                    if (ar_open && acb.arready) begin
                        ar_open = 1'b0;
                        next_arvalid = 1'b0;
                    end
                end
                reached = acb.rvalid;
                if (channel == 3) begin
                    next_arvalid = 1'b1;
                    next_araddr = 12'h008;
                    repeat (2) @(acb);
                end
            end
            default: ;
        endcase
    endtask

    // channel checks at every axi_clk edge
    bit reset_seen = 1'b1;
    int aw_count = 0;
    int w_count = 0;
    int b_count = 0;
    int ar_count = 0;
    int r_count = 0;
    bit b_stalled = 1'b0;
    bit r_stalled = 1'b0;
    logic [1:0] held_bresp = '0;
    logic [33:0] held_read = '0;

    always @(negedge rst_n or negedge axi_rst_n)
        reset_seen = 1'b1;

    initial forever begin
        @(amon);
        edges++;
        if (reset_seen || !amon.rst_n || !amon.axi_rst_n) begin
            reset_seen = 1'b0;
            aw_count = 0;
            w_count = 0;
            b_count = 0;
            ar_count = 0;
            r_count = 0;
            b_stalled = 1'b0;
            r_stalled = 1'b0;
            continue;
        end

        // responses held until taken
        if (b_stalled && (!amon.bvalid || amon.bresp != held_bresp))
            fail("write response dropped or changed before bready");
        if (r_stalled && (!amon.rvalid || {amon.rresp, amon.rdata} != held_read))
            fail("read data dropped or changed before rready");

        // responses only for requests
        if (amon.bvalid && (aw_count <= b_count || w_count <= b_count))
            fail("bvalid with no complete write outstanding");
        if (amon.rvalid && ar_count <= r_count)
            fail("rvalid with no read outstanding");

        if (amon.awvalid && amon.awready) begin
            aw_count++;
            aw_edge = edges;
        end
        if (amon.wvalid && amon.wready) begin
            w_count++;
            w_edge = edges;
        end
        if (amon.bvalid && amon.bready) begin
            b_count++;
            b_edge = edges;
        end
        if (amon.arvalid && amon.arready) begin
            ar_count++;
            ar_edge = edges;
        end
        if (amon.rvalid && amon.rready)
            r_count++;

        b_stalled = amon.bvalid && !amon.bready;
        r_stalled = amon.rvalid && !amon.rready;
        held_bresp = amon.bresp;
        held_read = {amon.rresp, amon.rdata};
    end

endmodule
