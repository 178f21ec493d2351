// PCM input window test

`timescale 1ns / 1ps

module window_tb;

    reg clk = 1'b0;
    reg reset = 1'b1;
    reg take = 1'b0;
    reg [15:0] pcm_in_data = 16'd0;
    reg hop_parity = 1'b0;
    reg [4:0] tap = 5'd0;
    wire [7:0] activation;

    integer coefficient [0:31];
    integer samples [0:1][0:15];
    integer hop_samples [0:15];
    integer fill_count;
    integer fill_set;
    integer hops;
    integer errors = 0;
    integer checks = 0;
    integer seed = 1;
    integer i;
    integer j;
    integer k;
    integer value;

    always #0.5 clk = ~clk;

    tcn_window dut (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .take(take),
        .pcm_in_data(pcm_in_data),
        .hop_parity(hop_parity),
        .tap(tap),
        .activation(activation)
    );

    // Round half to even, then saturate to INT8
    function integer convert(input integer x, input integer w);
        reg signed [63:0] product;
        reg signed [63:0] quotient;
        reg signed [63:0] remainder;
        begin
            product = x * w;
            quotient = product >>> 23;
            remainder = product - quotient * 64'sd8388608;
            if (remainder > 64'sd4194304 || (remainder == 64'sd4194304 && quotient[0])) begin
                quotient = quotient + 1;
            end
            if (quotient > 127) begin
                quotient = 127;
            end
            if (quotient < -128) begin
                quotient = -128;
            end
            convert = quotient;
        end
    endfunction

    // Read one activation through the combinational port
    task read_tap(input parity, input integer index, output integer value);
        begin
            hop_parity = parity;
            tap = index;
            #0.01;
            value = $signed(activation);
        end
    endtask

    // Compare the whole window of the hop with the given parity
    task check_window(input integer parity, input [8*24-1:0] what);
        integer value;
        integer expected;
        begin
            for (j = 0; j < 32; j = j + 1) begin
                read_tap(parity, j, value);
                if (j < 16) begin
                    expected = convert(samples[1-parity][j], coefficient[j]);
                end else begin
                    expected = convert(samples[parity][j-16], coefficient[j]);
                end
                checks = checks + 1;
                if (value !== expected) begin
                    errors = errors + 1;
                    if (errors < 10) begin
                        $display("FAIL %0s: parity %0d tap %0d read %0d, expected %0d", what, parity, j, value, expected);
                    end
                end
            end
        end
    endtask

    // Draw a sample, with full-scale values now and then
    function integer draw_sample(input integer unused);
        integer choice;
        begin
            choice = $urandom % 8;
            if (choice == 0) begin
                draw_sample = 32767;
            end else if (choice == 1) begin
                draw_sample = -32768;
            end else if (choice == 2) begin
                draw_sample = ($urandom % 512) - 256;
            end else begin
                draw_sample = ($urandom % 65536) - 32768;
            end
        end
    endfunction

    // Offer one hop of samples with random gaps and check the conversion latency
    task fill_hop;
        integer gap;
        integer value;
        begin
            for (k = 0; k < 16; k = k + 1) begin
                hop_samples[k] = draw_sample(0);
            end
            for (k = 0; k < 16; k = k + 1) begin
                gap = $urandom % 4;
                while (gap > 0) begin
                    @(negedge clk);
                    gap = gap - 1;
                end
                @(negedge clk);
                take = 1'b1;
                pcm_in_data = hop_samples[k];
                @(negedge clk);
                take = 1'b0;
                pcm_in_data = $urandom;
                samples[fill_set][k] = hop_samples[k];
            end
            repeat (3) @(negedge clk);
            read_tap(fill_set, 31, value);
            if (value !== convert(hop_samples[15], coefficient[31])) begin
                errors = errors + 1;
                $display("FAIL latency: newer byte of sample 15 not ready 4 cycles after take");
            end
            read_tap(1 - fill_set, 15, value);
            if (value !== convert(hop_samples[15], coefficient[15])) begin
                errors = errors + 1;
                $display("FAIL latency: older byte of sample 15 not ready 4 cycles after take");
            end
            fill_set = 1 - fill_set;
            hops = hops + 1;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        i = $urandom(seed);
        for (i = 0; i < 32; i = i + 1) begin
            coefficient[i] = $rtoi(32767.0 * $sin(3.14159265358979 * (i + 0.5) / 32.0) + 0.5);
        end
        for (i = 0; i < 16; i = i + 1) begin
            samples[0][i] = 0;
            samples[1][i] = 0;
        end
        fill_set = 0;
        hops = 0;
        repeat (3) @(negedge clk);
        reset = 1'b0;

        $display("window_tb: zero window after reset");
        check_window(0, "after reset");
        check_window(1, "after reset");

        $display("window_tb: 40 hops of random samples");
        for (i = 0; i < 40; i = i + 1) begin
            fill_hop;
            check_window(1 - fill_set, "full hop");
            if (i % 10 == 9) begin
                $display("window_tb: %0d hops, %0d checks, %0d errors", hops, checks, errors);
            end
        end

        $display("window_tb: newer half stays while the next hop fills");
        for (k = 0; k < 16; k = k + 1) begin
            @(negedge clk);
            take = 1'b1;
            pcm_in_data = draw_sample(0);
            samples[fill_set][k] = $signed(pcm_in_data);
            @(negedge clk);
            take = 1'b0;
            repeat (3) @(negedge clk);
            for (j = 16; j < 32; j = j + 1) begin
                read_tap(1 - fill_set, j, value);
                if (value !== convert(samples[1 - fill_set][j-16], coefficient[j])) begin
                    errors = errors + 1;
                    $display("FAIL newer half of the running hop changed at sample %0d", k);
                end
            end
        end
        fill_set = 1 - fill_set;
        check_window(1 - fill_set, "after overlap");

        $display("window_tb: reset in the middle of a hop");
        for (k = 0; k < 7; k = k + 1) begin
            @(negedge clk);
            take = 1'b1;
            pcm_in_data = draw_sample(0);
        end
        reset = 1'b1;
        @(negedge clk);
        take = 1'b0;
        repeat (4) @(negedge clk);
        reset = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            samples[0][i] = 0;
            samples[1][i] = 0;
        end
        fill_set = 0;
        check_window(0, "after second reset");
        check_window(1, "after second reset");
        for (i = 0; i < 6; i = i + 1) begin
            fill_hop;
            check_window(1 - fill_set, "hop after reset");
        end

        $display("window_tb: %0d hops, %0d checks, %0d errors", hops, checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #200000;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
