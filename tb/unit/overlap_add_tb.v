// Output overlap-add test

`timescale 1ns / 1ps

module overlap_add_tb;

    reg clk = 1'b0;
    reg reset = 1'b1;
    reg result_valid = 1'b0;
    reg [15:0] result_even = 16'd0;
    reg [15:0] result_odd = 16'd0;
    reg pcm_out_ready = 1'b0;
    wire pcm_out_valid;
    wire [15:0] pcm_out_data;
    wire buffer_empty;
    wire frame_written;

    integer overlap [0:15];
    integer frame [0:31];
    integer expected [0:4095];
    integer head = 0;
    integer tail = 0;
    integer errors = 0;
    integer samples_taken = 0;
    integer frames = 0;
    integer pulses = 0;
    integer ready_percent = 100;
    integer seed = 1;
    integer saturated = 0;
    integer i;
    integer k;
    integer f;
    integer pair7_cycle;
    integer cycle = 0;
    integer stall_data;
    reg stalled = 1'b0;
    reg first_pair = 1'b0;
    integer result_edge = 0;
    integer latency = 0;
    reg checking = 1'b1;

    always #0.5 clk = ~clk;

    tcn_overlap_add dut (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .result_valid(result_valid),
        .result_even(result_even),
        .result_odd(result_odd),
        .pcm_out_valid(pcm_out_valid),
        .pcm_out_ready(pcm_out_ready),
        .pcm_out_data(pcm_out_data),
        .buffer_empty(buffer_empty),
        .frame_written(frame_written)
    );

    function integer sat16(input integer value);
        begin
            if (value > 32767) begin
                sat16 = 32767;
            end else if (value < -32768) begin
                sat16 = -32768;
            end else begin
                sat16 = value;
            end
        end
    endfunction

    // Draw an OUT value, with full-scale values now and then
    function integer draw_value(input integer unused);
        integer choice;
        begin
            choice = $urandom % 6;
            if (choice == 0) begin
                draw_value = 32767 - ($urandom % 4);
            end else if (choice == 1) begin
                draw_value = -32768 + ($urandom % 4);
            end else begin
                draw_value = ($urandom % 65536) - 32768;
            end
        end
    endfunction

    // Take samples at random and check order, values and holding
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (checking) begin
            if (stalled && (pcm_out_valid !== 1'b1 || $signed(pcm_out_data) !== stall_data) && !reset) begin
                errors = errors + 1;
                $display("FAIL sample not held while the mixer stalls at cycle %0d", cycle);
            end
            if (pcm_out_valid === 1'b1 && pcm_out_ready) begin
                if (head == tail) begin
                    errors = errors + 1;
                    $display("FAIL unexpected sample %0d at cycle %0d", $signed(pcm_out_data), cycle);
                end else begin
                    if ($signed(pcm_out_data) !== expected[head % 4096]) begin
                        errors = errors + 1;
                        if (errors < 10) begin
                            $display("FAIL sample %0d is %0d, expected %0d", head, $signed(pcm_out_data), expected[head % 4096]);
                        end
                    end
                    head = head + 1;
                end
                samples_taken = samples_taken + 1;
            end
            if (first_pair && result_valid) begin
                result_edge = cycle;
            end
            if (pcm_out_valid === 1'b1 && pcm_out_ready && head % 16 == 1) begin
                latency = cycle - result_edge;
            end
            stalled = (pcm_out_valid === 1'b1) && !pcm_out_ready;
            stall_data = $signed(pcm_out_data);
            if (frame_written) begin
                pulses = pulses + 1;
                if (cycle != pair7_cycle + 1) begin
                    errors = errors + 1;
                    $display("FAIL frame_written at cycle %0d, pair 7 was written at %0d", cycle, pair7_cycle);
                end
            end
            if (buffer_empty && head != tail) begin
                errors = errors + 1;
                $display("FAIL buffer_empty with %0d samples outstanding", tail - head);
            end
        end
    end

    // Draw the mixer's ready
    always @(negedge clk) begin
        pcm_out_ready <= ($urandom % 100) < ready_percent;
    end

    // Deliver one frame as the drain does, two channels a cycle
    task send_frame(input integer gaps);
        begin
            while (!buffer_empty) begin
                @(negedge clk);
            end
            repeat ($urandom % 5) @(negedge clk);
            for (k = 0; k < 32; k = k + 1) begin
                frame[k] = draw_value(0);
            end
            for (k = 0; k < 16; k = k + 1) begin
                expected[(tail + k) % 4096] = sat16(frame[k] + overlap[k]);
                if (frame[k] + overlap[k] > 32767 || frame[k] + overlap[k] < -32768) begin
                    saturated = saturated + 1;
                end
            end
            for (k = 0; k < 16; k = k + 1) begin
                @(negedge clk);
                result_valid = 1'b1;
                result_even = frame[2*k];
                result_odd = frame[2*k+1];
                first_pair = (k == 0);
                if (k == 7) begin
                    pair7_cycle = cycle;
                end
                if (k == 0) begin
                    @(posedge clk);
                    #0.1;
                    tail = tail + 16;
                end
                if (gaps && ($urandom % 3) == 0) begin
                    @(negedge clk);
                    result_valid = 1'b0;
                end
            end
            @(negedge clk);
            result_valid = 1'b0;
            result_even = $urandom;
            result_odd = $urandom;
            for (k = 0; k < 16; k = k + 1) begin
                overlap[k] = frame[16+k];
            end
            frames = frames + 1;
        end
    endtask

    // Check the first-sample latency with the mixer ready
    task check_latency;
        begin
            ready_percent = 100;
            send_frame(0);
            while (!buffer_empty) begin
                @(negedge clk);
            end
            if (latency != 2) begin
                errors = errors + 1;
                $display("FAIL first sample taken %0d edges after its result edge, expected 2", latency);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        i = $urandom(seed);
        for (i = 0; i < 16; i = i + 1) begin
            overlap[i] = 0;
        end
        repeat (3) @(negedge clk);
        reset = 1'b0;
        if (buffer_empty !== 1'b1 || pcm_out_valid !== 1'b0) begin
            errors = errors + 1;
            $display("FAIL buffer not empty after reset");
        end

        $display("overlap_add_tb: first-sample latency");
        check_latency;

        $display("overlap_add_tb: 60 frames with random pcm_out_ready");
        for (f = 0; f < 60; f = f + 1) begin
            ready_percent = (f % 3 == 0) ? 100 : (f % 3 == 1) ? 50 : 10;
            send_frame(f % 4 == 3);
            if (f % 20 == 19) begin
                $display("overlap_add_tb: %0d frames, %0d samples taken, %0d saturated, %0d errors", frames, samples_taken, saturated, errors);
            end
        end

        $display("overlap_add_tb: reset in the middle of a frame");
        ready_percent = 30;
        while (!buffer_empty) begin
            @(negedge clk);
        end
        checking = 1'b0;
        @(negedge clk);
        result_valid = 1'b1;
        for (k = 0; k < 5; k = k + 1) begin
            result_even = draw_value(0);
            result_odd = draw_value(0);
            @(negedge clk);
        end
        reset = 1'b1;
        #0.1;
        if (pcm_out_valid !== 1'b0) begin
            errors = errors + 1;
            $display("FAIL pcm_out_valid high while reset is asserted");
        end
        @(negedge clk);
        result_valid = 1'b0;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        head = tail;
        stalled = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            overlap[i] = 0;
        end
        #0.1;
        if (buffer_empty !== 1'b1 || pcm_out_valid !== 1'b0) begin
            errors = errors + 1;
            $display("FAIL buffer not empty after the second reset");
        end
        checking = 1'b1;
        for (f = 0; f < 10; f = f + 1) begin
            send_frame(0);
        end
        ready_percent = 100;
        while (!buffer_empty) begin
            @(negedge clk);
        end
        repeat (3) @(negedge clk);

        if (head != tail || pulses != frames) begin
            errors = errors + 1;
            $display("FAIL %0d samples never sent, %0d frame pulses for %0d whole frames", tail - head, pulses, frames);
        end
        $display("overlap_add_tb: %0d frames, %0d samples taken, %0d saturated, %0d errors", frames, samples_taken, saturated, errors);
        if (errors == 0 && saturated > 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #500000;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
