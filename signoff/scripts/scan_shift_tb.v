// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    parameter CHAINS = 24;
    parameter MAX_CYCLES = 4096;
    parameter MIN_COMPARED = 10;

    reg scan_clk;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    blustery_tcn dut (
        .clk           (scan_clk),
        .rst_n         (1'b1),
        .reg_clk       (scan_clk),
        .reg_rst_n     (1'b1),
        .pcm_in_valid  (1'b0),
        .pcm_in_ready  (),
        .pcm_in_data   (16'h0000),
        .pcm_out_valid (),
        .pcm_out_ready (1'b0),
        .pcm_out_data  (),
        .hop_start     (),
        .hop_done      (),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      (16'h0000),
        .reg_wdata     (32'h00000000),
        .reg_ack       (),
        .reg_rdata     (),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Chain lengths and inversions, bit 16 set for an inverting chain
    reg [31:0] chain_info [0:CHAINS-1];
    reg [8*256-1:0] chain_file;

    // Patterns in and captures out, one bit per chain and cycle
    reg pattern [0:CHAINS*MAX_CYCLES-1];
    reg [1:0] capture [0:CHAINS*MAX_CYCLES-1];

    integer k;
    integer c;
    integer d;
    integer p;
    integer length;
    integer invert;
    integer longest;
    integer cycles;
    integer seed;
    integer compared;
    integer mismatches;
    integer unknown;
    integer found;
    integer failed;
    reg bit_out;

    initial begin
        scan_clk = 1'b0;
        scan_in = {CHAINS{1'b0}};
        failed = 0;
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("FAIL no +chains= file given");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        for (k = 0; k < CHAINS; k = k + 1) begin
            chain_info[k] = 32'hxxxxxxxx;
        end
        $readmemh(chain_file, chain_info);

        // Find the longest chain and draw the patterns
        longest = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (^chain_info[k] === 1'bx) begin
                $display("FAIL chain %0d has no length in %0s", k, chain_file);
                $finish;
            end
            if (chain_info[k][15:0] > longest) begin
                longest = chain_info[k][15:0];
            end
        end
        cycles = longest + MIN_COMPARED;
        if (cycles > MAX_CYCLES) begin
            $display("FAIL longest chain of %0d flops exceeds the testbench's %0d cycles", longest, MAX_CYCLES);
            $finish;
        end
        for (c = 0; c < CHAINS * MAX_CYCLES; c = c + 1) begin
            pattern[c] = $random(seed);
        end
        $display("shifting %0d cycles through %0d chains, scan_mode and scan_en at 1, both clocks from the scan clock", cycles, CHAINS);

        // Drive each bit while the clock is low, and sample the outputs
        // just before the rising edge.
        for (c = 0; c < cycles; c = c + 1) begin
            #1;
            for (k = 0; k < CHAINS; k = k + 1) begin
                scan_in[k] = pattern[k * MAX_CYCLES + c];
            end
            #3;
            for (k = 0; k < CHAINS; k = k + 1) begin
                capture[k * MAX_CYCLES + c] = {1'b0, scan_out[k]};
                if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1) begin
                    capture[k * MAX_CYCLES + c] = 2'b10;
                end
            end
            #1 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
        end

        // Compare each output with its input, delayed by the chain length
        for (k = 0; k < CHAINS; k = k + 1) begin
            length = chain_info[k][15:0];
            invert = chain_info[k][16];
            compared = 0;
            mismatches = 0;
            unknown = 0;
            for (c = length; c < cycles; c = c + 1) begin
                compared = compared + 1;
                bit_out = pattern[k * MAX_CYCLES + c - length] ^ invert[0];
                if (capture[k * MAX_CYCLES + c][1]) begin
                    unknown = unknown + 1;
                end else if (capture[k * MAX_CYCLES + c][0] !== bit_out) begin
                    mismatches = mismatches + 1;
                end
            end
            if (mismatches == 0 && unknown == 0) begin
                $display("PASS chain %2d  %4d flops  scan_out = %0s scan_in after %0d cycles, %0d bits compared",
                         k, length, invert ? "inverted" : "true", length, compared);
            end else begin
                failed = failed + 1;

                // Measure the delay and polarity that the chain does show
                found = -1;
                for (d = 0; d <= cycles - MIN_COMPARED && found < 0; d = d + 1) begin
                    for (p = 0; p < 2 && found < 0; p = p + 1) begin
                        mismatches = 0;
                        for (c = d; c < cycles; c = c + 1) begin
                            if (capture[k * MAX_CYCLES + c] !== {1'b0, pattern[k * MAX_CYCLES + c - d] ^ p[0]}) begin
                                mismatches = mismatches + 1;
                            end
                        end
                        if (mismatches == 0) begin
                            found = 2 * d + p;
                        end
                    end
                end
                if (found >= 0) begin
                    $display("FAIL chain %2d  %4d flops  expected %0s after %0d cycles, shows %0s after %0d",
                             k, length, invert ? "inverted" : "true", length,
                             found % 2 ? "inverted" : "true", found / 2);
                end else begin
                    $display("FAIL chain %2d  %4d flops  expected %0s after %0d cycles, %0d unknown bits, no delay matches",
                             k, length, invert ? "inverted" : "true", length, unknown);
                end
            end
        end
        if (failed == 0) begin
            $display("SCAN SHIFT PASS %0d chains", CHAINS);
        end else begin
            $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
        end
        $finish;
    end

endmodule
