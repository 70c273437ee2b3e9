`timescale 1ns/1ps

// Work counters near the top of their range, in the whole block
module counters_tb;

    localparam logic [11:0] ADDR_CTRL    = 12'h004;
    localparam logic [11:0] ADDR_SAMPLES = 12'h030;
    localparam logic [11:0] ADDR_SKIPS   = 12'h034;
    localparam logic [31:0] CLEAR_COUNTS = 32'h0000_0002;
    localparam logic [31:0] TOP          = 32'hffff_ffff;
    localparam logic [31:0] CARRY_ABOVE [2] = '{32'h0000_0000, 32'h5a5a_5a5a};
    localparam real         PERIOD_NS    = 0.938;
    localparam int          HOLD_CYCLES  = 200;

    logic clk = 1'b0;

    always #(PERIOD_NS / 2.0) clk = ~clk;

    logic         rst_n = 1'b1;
    logic         axi_rst_n = 1'b1;
    logic         axi_clock_enable;
    logic         load_ready;
    logic         setup_ready;
    logic         result_valid;
    logic [63:0]  result_data;
    logic         result_last;
    logic         s_axi_awvalid;
    logic         s_axi_awready;
    logic [11:0]  s_axi_awaddr;
    logic         s_axi_wvalid;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata;
    logic [3:0]   s_axi_wstrb;
    logic         s_axi_bvalid;
    logic         s_axi_bready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arvalid;
    logic         s_axi_arready;
    logic [11:0]  s_axi_araddr;
    logic         s_axi_rvalid;
    logic         s_axi_rready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic [7:0]   scan_out;

    rigaudon_vre dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .axi_rst_n        (axi_rst_n),
        .axi_clock_enable (axi_clock_enable),
        .load_valid       (1'b0),
        .load_ready       (load_ready),
        .load_data        (128'd0),
        .setup_valid      (1'b0),
        .setup_ready      (setup_ready),
        .setup_data       (64'd0),
        .setup_last       (1'b0),
        .result_valid     (result_valid),
        .result_ready     (1'b1),
        .result_data      (result_data),
        .result_last      (result_last),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (8'd0),
        .scan_out         (scan_out)
    );

    vre_axi_master axi (
        .clk              (clk),
        .rst_n            (rst_n),
        .axi_rst_n        (axi_rst_n),
        .axi_clock_enable (axi_clock_enable),
        .awvalid          (s_axi_awvalid),
        .awready          (s_axi_awready),
        .awaddr           (s_axi_awaddr),
        .wvalid           (s_axi_wvalid),
        .wready           (s_axi_wready),
        .wdata            (s_axi_wdata),
        .wstrb            (s_axi_wstrb),
        .bvalid           (s_axi_bvalid),
        .bready           (s_axi_bready),
        .bresp            (s_axi_bresp),
        .arvalid          (s_axi_arvalid),
        .arready          (s_axi_arready),
        .araddr           (s_axi_araddr),
        .rvalid           (s_axi_rvalid),
        .rready           (s_axi_rready),
        .rdata            (s_axi_rdata),
        .rresp            (s_axi_rresp)
    );

    // The lanes get no rays, so the bench holds their count flags instead, lane 0 in bit 0 and lane 1
    // in bit 1. They change only while clk is low, when the counters' clock gates are open.
    logic [1:0] sample_flags = 2'b00;
    logic [1:0] skip_flags = 2'b00;

    initial begin
        force dut.count_sample = sample_flags;
        force dut.count_skip = skip_flags;
    end

    int errors = 0;
    int checks = 0;

    function automatic void fail(string message);
        errors++;
        $display("counters: %s (t=%0.3f ns)", message, $realtime);
    endfunction

    function automatic logic [31:0] counter(input bit skip);
        return skip ? dut.u_work_counters.skips : dut.u_work_counters.samples;
    endfunction

    function automatic string counter_name(input bit skip);
        return skip ? "skips" : "samples";
    endfunction

    // Written between edges with the gates shut, so the value stands until the next counted slot.
    task automatic preload(input bit skip, input logic [31:0] value);
        @(negedge clk);
        if (skip)
            dut.u_work_counters.skips = value;
        else
            dut.u_work_counters.samples = value;
        @(negedge clk);
        if (counter(skip) != value)
            fail($sformatf("%s preloaded with 0x%08h holds 0x%08h", counter_name(skip), value, counter(skip)));
    endtask

    // One clk edge with the given lanes counting, then the value is compared.
    task automatic count(input bit skip, input logic [1:0] lanes, input logic [31:0] expected);
        logic [31:0] start;
        int step;

        @(negedge clk);
        start = counter(skip);
        step = int'(lanes[0]) + int'(lanes[1]);
        if (skip)
            skip_flags = lanes;
        else
            sample_flags = lanes;
        @(negedge clk);
        skip_flags = 2'b00;
        sample_flags = 2'b00;
        checks++;
        if (counter(skip) != expected)
            fail($sformatf("%s +%0d from 0x%08h gave 0x%08h, expected 0x%08h",
                           counter_name(skip), step, start, counter(skip), expected));
    endtask

    task automatic expect_counter(input bit skip, input logic [31:0] expected, input string when);
        checks++;
        if (counter(skip) != expected)
            fail($sformatf("%s holds 0x%08h %s, expected 0x%08h", counter_name(skip), counter(skip), when, expected));
    endtask

    task automatic expect_read(input bit skip, input logic [31:0] expected, input string when);
        logic [31:0] data;

        axi.read_reg(skip ? ADDR_SKIPS : ADDR_SAMPLES, data);
        checks++;
        if (data != expected)
            fail($sformatf("%s read 0x%08h %s, expected 0x%08h", counter_name(skip), data, when, expected));
    endtask

    task automatic power_on_reset();
        #0.2;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        axi.reset_master();
        repeat (8) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (8) @(posedge clk);
    endtask

    task automatic reset_pulse(input bit core, input bit axi_side);
        @(posedge clk);
        #0.1;
        if (core)
            rst_n = 1'b0;
        if (axi_side)
            axi_rst_n = 1'b0;
        axi.reset_master();
        repeat (8) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (8) @(posedge clk);
    endtask

    // +1 from either lane and +2 from both, from two and three below the top and from the top
    task automatic test_saturation(input bit skip);
        preload(skip, 32'hffff_fffd);
        count(skip, 2'b01, 32'hffff_fffe);
        count(skip, 2'b10, TOP);
        count(skip, 2'b01, TOP);
        count(skip, 2'b11, TOP);

        preload(skip, 32'hffff_fffe);
        count(skip, 2'b10, TOP);
        preload(skip, 32'hffff_fffe);
        count(skip, 2'b11, TOP);

        preload(skip, 32'hffff_fffd);
        count(skip, 2'b11, TOP);
        count(skip, 2'b10, TOP);
        count(skip, 2'b11, TOP);
    endtask

    // Carries into every bit: from 2^k - 2 and 2^k - 1, with the bits above k clear and mixed, +1 and +2
    task automatic test_carries(input bit skip);
        logic [31:0] base;

        for (int k = 1; k < 32; k++) begin
            foreach (CARRY_ABOVE[pattern]) begin
                for (int below = 1; below <= 2; below++) begin
                    base = ((32'd1 << k) - 32'(below)) | (CARRY_ABOVE[pattern] & ~((32'd2 << k) - 32'd1));
                    preload(skip, base);
                    count(skip, 2'b01, base + 32'd1);
                    preload(skip, base);
                    count(skip, 2'b11, base + 32'd2);
                end
            end
        end
    endtask

    // Saturated counters counting on both lanes at random for a while
    task automatic test_hold();
        preload(0, TOP);
        preload(1, TOP);
        for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
            @(negedge clk);
            sample_flags = 2'($urandom);
            skip_flags = 2'($urandom);
        end
        @(negedge clk);
        sample_flags = 2'b00;
        skip_flags = 2'b00;
        @(negedge clk);
        expect_counter(0, TOP, $sformatf("after %0d cycles of counting from the top", HOLD_CYCLES));
        expect_counter(1, TOP, $sformatf("after %0d cycles of counting from the top", HOLD_CYCLES));
        expect_read(0, TOP, "when saturated");
        expect_read(1, TOP, "when saturated");
    endtask

    task automatic test_clear();
        @(negedge clk);
        axi.write_reg(ADDR_CTRL, CLEAR_COUNTS);
        repeat (4) @(negedge clk);
        expect_counter(0, 32'd0, "after CLEAR_COUNTS from saturation");
        expect_counter(1, 32'd0, "after CLEAR_COUNTS from saturation");
        expect_read(0, 32'd0, "after CLEAR_COUNTS from saturation");
        expect_read(1, 32'd0, "after CLEAR_COUNTS from saturation");

        count(0, 2'b11, 32'd2);
        count(0, 2'b01, 32'd3);
        count(1, 2'b10, 32'd1);
        count(1, 2'b11, 32'd3);
        expect_read(0, 32'd3, "counting after the clear");
        expect_read(1, 32'd3, "counting after the clear");
    endtask

    // axi_rst_n alone leaves saturated counters as they are, rst_n clears them.
    task automatic test_resets();
        preload(0, TOP);
        preload(1, TOP);
        reset_pulse(0, 1);
        expect_counter(0, TOP, "after axi_rst_n alone");
        expect_counter(1, TOP, "after axi_rst_n alone");
        expect_read(0, TOP, "after axi_rst_n alone");
        expect_read(1, TOP, "after axi_rst_n alone");

        reset_pulse(1, 0);
        expect_counter(0, 32'd0, "after rst_n from saturation");
        expect_counter(1, 32'd0, "after rst_n from saturation");
        expect_read(0, 32'd0, "after rst_n from saturation");
        expect_read(1, 32'd0, "after rst_n from saturation");

        count(0, 2'b10, 32'd1);
        count(1, 2'b01, 32'd1);
    endtask

    initial begin
        fork
            begin
                #(200_000 * PERIOD_NS);
                fail("watchdog: run longer than 200,000 cycles");
                $display("COUNTERS FAIL %0d failures", errors + axi.errors);
                $finish;
            end
        join_none

        power_on_reset();
        expect_read(0, 32'd0, "after power-on reset");
        expect_read(1, 32'd0, "after power-on reset");

        test_carries(0);
        test_carries(1);
        test_saturation(0);
        test_saturation(1);
        test_hold();
        test_clear();
        test_resets();

        $display("counters: %0d checks", checks);
        if (errors + axi.errors == 0)
            $display("COUNTERS PASS");
        else
            $display("COUNTERS FAIL %0d failures", errors + axi.errors);
        $finish;
    end

endmodule
