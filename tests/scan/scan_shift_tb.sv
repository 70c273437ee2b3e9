`timescale 1ns/1ps

// Scan shift through every chain of the placed rigaudon_vre netlist
module scan_shift_tb;

    localparam real PERIOD_NS  = 10.0;
    localparam int  CHAINS     = 8;
    localparam int  MAX_CYCLES = 16384;
    localparam int  MARGIN     = 64;

    logic clk = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // shift mode, resets inactive, every other input low
    rigaudon_vre dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .axi_rst_n     (1'b1),
        .load_valid    (1'b0),
        .load_data     (128'd0),
        .setup_valid   (1'b0),
        .setup_data    (64'd0),
        .setup_last    (1'b0),
        .result_ready  (1'b0),
        .s_axi_awvalid (1'b0),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bready  (1'b0),
        .s_axi_arvalid (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_rready  (1'b0),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    int length [CHAINS];
    int inversions [CHAINS];
    bit sent [CHAINS][MAX_CYCLES];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    logic [30:0] lfsr [CHAINS];

    // Chain lengths and inversion counts come from the placed database.
    task automatic read_chains();
        string file_name;
        int file;
        int chain;
        int chain_length;
        int chain_inversions;
        int seen = 0;
        if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "scan shift: no +chains file");
        file = $fopen(file_name, "r");
        if (file == 0) $fatal(1, "scan shift: cannot open %s", file_name);
        while ($fscanf(file, "chain %d length %d inversions %d\n", chain, chain_length, chain_inversions) == 3) begin
            if (chain < 0 || chain >= CHAINS || chain_length < 1) $fatal(1, "scan shift: bad line for chain %0d", chain);
            length[chain] = chain_length;
            inversions[chain] = chain_inversions;
            seen++;
        end
        if (!$feof(file) || seen != CHAINS) $fatal(1, "scan shift: %s holds %0d chains or an unparsed line", file_name, seen);
        $fclose(file);
    endtask

    int pattern;
    int cycles;
    int longest;
    int failed;

    initial begin
        read_chains();
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] > longest) longest = length[chain];
            lfsr[chain] = 31'h1234_5678 + 31'(chain) * 31'h0101_0101;
            mismatches[chain] = 0;
        end

        // a pseudo-random pattern longer than every chain, flushed right through
        pattern = longest + MARGIN;
        cycles = longest + pattern;
        if (cycles > MAX_CYCLES) $fatal(1, "scan shift: %0d cycles exceed %0d", cycles, MAX_CYCLES);

        // Inputs change and outputs are sampled at the falling edge, so bit k goes in at rising
        // edge k and leaves length edges later.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int bit_index;
                bit_index = cycle - length[chain];
                if (bit_index >= 0 && bit_index < pattern
                    && scan_out[chain] !== (sent[chain][bit_index] ^ inversions[chain][0])) begin
                    if (mismatches[chain] == 0) first_mismatch[chain] = bit_index;
                    mismatches[chain]++;
                end
                sent[chain][cycle] = lfsr[chain][30];
                scan_in[chain] = lfsr[chain][30];
                lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0) begin
                $display("scan chain %0d: PASS (%0d bits out after %0d shifts, %0d inversions)", chain, pattern,
                         length[chain], inversions[chain]);
            end else begin
                $display("scan chain %0d: FAIL (%0d of %0d bits wrong for length %0d, first at bit %0d)", chain,
                         mismatches[chain], pattern, length[chain], first_mismatch[chain]);
                failed++;
            end
        end
        if (failed == 0) begin
            $display("scan shift: PASS (%0d chains, %0d cycles at %.1f ns)", CHAINS, cycles, PERIOD_NS);
            $finish;
        end
        $display("scan shift: FAIL (%0d of %0d chains)", failed, CHAINS);
        $fatal(1);
    end

endmodule
