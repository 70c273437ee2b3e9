`timescale 1ns/1ps

// Four-state reset check: no control output of rigaudon_vre is unknown after reset
module fourstate_tb;

    localparam real PERIOD_NS    = 0.938;
    localparam int  RESET_CYCLES = 4;
    localparam int  CHECK_CYCLES = 200;

    // +no_reset leaves both resets high from power-up, which must fail
    bit no_reset;

    logic         clk = 1'b0;
    logic         rst_n;
    logic         axi_rst_n;
    logic         axi_clock_enable;
    logic         load_ready;
    logic [63:0]  result_data;
    logic         setup_ready;
    logic         result_valid;
    logic         result_last;
    logic         s_axi_awready;
    logic         s_axi_wready;
    logic         s_axi_bvalid;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arready;
    logic         s_axi_rvalid;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic [7:0]   scan_out;

    always #(PERIOD_NS / 2.0) clk = ~clk;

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
        .result_ready     (1'b0),
        .result_data      (result_data),
        .result_last      (result_last),
        .s_axi_awvalid    (1'b0),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (12'd0),
        .s_axi_wvalid     (1'b0),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (32'd0),
        .s_axi_wstrb      (4'd0),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (1'b0),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (1'b0),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (12'd0),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (1'b0),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (8'd0),
        .scan_out         (scan_out)
    );

    // control outputs
    localparam int CONTROLS = 18;
    localparam int HANDSHAKES = 8;
    logic [CONTROLS-1:0] control;

    assign control = {scan_out, axi_clock_enable, result_last,
                      s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
                      result_valid, setup_ready, load_ready};

    function automatic string control_name(input int index);
        case (index)
            0: return "load_ready";
            1: return "setup_ready";
            2: return "result_valid";
            3: return "s_axi_awready";
            4: return "s_axi_wready";
            5: return "s_axi_bvalid";
            6: return "s_axi_arready";
            7: return "s_axi_rvalid";
            8: return "result_last";
            9: return "axi_clock_enable";
            default: return $sformatf("scan_out[%0d]", index - 10);
        endcase
    endfunction

    int errors = 0;
    int enable_cycles = 0;
    int samples = 0;
    int bad_count [CONTROLS];
    int first_cycle [CONTROLS];
    logic first_value [CONTROLS];
    bit first_in_reset [CONTROLS];

    // Every value is sampled mid-cycle, at the falling edge of clk.
    task automatic sample(input bit in_reset, input int cycle, input int count);
        for (int index = 0; index < count; index++) begin
            if (in_reset ? control[index] !== 1'b0 : $isunknown(control[index])) begin
                errors++;
                bad_count[index]++;
                if (bad_count[index] == 1) begin
                    first_in_reset[index] = in_reset;
                    first_cycle[index] = cycle;
                    first_value[index] = control[index];
                end
            end
        end
        samples++;
    endtask

    initial begin
        no_reset = $test$plusargs("no_reset");
        rst_n = no_reset;
        axi_rst_n = no_reset;

        // in reset, from the first rising edge on
        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            @(posedge clk);
            @(negedge clk);
            if (!no_reset) sample(1, cycle, HANDSHAKES);
        end

        // release a quarter period after a falling edge, away from both clock edges
        #(PERIOD_NS / 4.0);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;

        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge clk);
            sample(0, cycle, CONTROLS);
            enable_cycles += axi_clock_enable === 1'b1;
        end

        // The divider must run after reset, or the AXI4-Lite side was never clocked.
        if (enable_cycles < CHECK_CYCLES / 2 - 2) begin
            $display("fourstate: axi_clock_enable high in only %0d of %0d cycles", enable_cycles, CHECK_CYCLES);
            errors++;
        end

        for (int index = 0; index < CONTROLS; index++) begin
            if (bad_count[index] != 0) begin
                $display("fourstate: %s wrong in %0d cycles, first %b in %s cycle %0d", control_name(index),
                         bad_count[index], first_value[index], first_in_reset[index] ? "reset" : "after reset",
                         first_cycle[index]);
            end
        end
        if (errors == 0 && samples == RESET_CYCLES * !no_reset + CHECK_CYCLES) begin
            $display("fourstate: PASS (%0d reset and %0d later cycles, %0d control outputs known)",
                     no_reset ? 0 : RESET_CYCLES, CHECK_CYCLES, CONTROLS);
            $finish;
        end
        $display("fourstate: FAIL (%0d unknown or non-zero values in %0d sampled cycles)", errors, samples);
        $fatal(1);
    end

endmodule
