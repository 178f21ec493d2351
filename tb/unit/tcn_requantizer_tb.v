// Requantizer unit test

`timescale 1ns/1ps

module tcn_requantizer_tb;

    localparam VECTORS = 120000;
    localparam LATENCY = 4;

    reg clk = 1'b0;
    reg reset = 1'b1;
    reg valid = 1'b0;
    reg [31:0] accumulator = 32'd0;
    reg [15:0] scale = 16'd0;
    reg [4:0] shift = 5'd0;
    reg relu = 1'b0;
    reg residual = 1'b0;
    reg wide = 1'b0;
    reg [7:0] skip = 8'd0;

    wire result_valid;
    wire [15:0] result;

    tcn_requantizer dut (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .valid(valid),
        .accumulator(accumulator),
        .scale(scale),
        .shift(shift),
        .relu(relu),
        .residual(residual),
        .wide(wide),
        .skip(skip),
        .result_valid(result_valid),
        .result(result)
    );

    always #0.5 clk = ~clk;

    // Draw pseudo-random words
    reg [63:0] random_state = 64'h9e3779b97f4a7c15;

    function [63:0] xorshift;
        input [63:0] state;
        reg [63:0] x;
        begin
            x = state;
            x = x ^ (x << 13);
            x = x ^ (x >> 7);
            x = x ^ (x << 17);
            xorshift = x;
        end
    endfunction

    task draw;
        output [31:0] value;
        begin
            random_state = xorshift(random_state);
            value = random_state[63:32];
        end
    endtask

    // Reference requantization, written from the specification
    function [15:0] reference;
        input [31:0] acc;
        input [15:0] scl;
        input [4:0] sh;
        input rl;
        input rs;
        input wd;
        input [7:0] sk;
        reg signed [63:0] value;
        reg signed [63:0] quotient;
        reg signed [63:0] remainder;
        reg signed [63:0] half;
        reg signed [63:0] t;
        begin
            value = $signed(acc) * $signed(scl);
            quotient = value;
            if (sh != 5'd0) begin
                quotient = value >>> sh;
                remainder = value - (quotient <<< sh);
                half = 64'sd1 <<< (sh - 5'd1);
                if (remainder > half || (remainder == half && quotient[0])) begin
                    quotient = quotient + 64'sd1;
                end
            end
            t = quotient;
            if (wd) begin
                if (t > 64'sd32767) t = 64'sd32767;
                if (t < -64'sd32768) t = -64'sd32768;
            end else begin
                if (t > 64'sd127) t = 64'sd127;
                if (t < -64'sd128) t = -64'sd128;
            end
            if (rl && t < 64'sd0) begin
                t = 64'sd0;
            end
            if (rs) begin
                t = t + $signed(sk);
                if (t > 64'sd127) t = 64'sd127;
                if (t < -64'sd128) t = -64'sd128;
            end
            reference = t[15:0];
        end
    endfunction

    // Pick one vector of a random class
    reg [31:0] r0;
    reg [31:0] r1;
    reg [31:0] r2;
    reg [31:0] r3;
    reg signed [63:0] target;
    reg signed [63:0] offset;
    reg signed [63:0] built;
    integer class_id;
    integer ties;
    integer edges;

    task make_vector;
        begin
            draw(r0);
            draw(r1);
            draw(r2);
            draw(r3);
            class_id = r0[2:0];
            accumulator = r1;
            scale = r2[15:0];
            shift = r2[20:16];
            relu = r3[0];
            residual = r3[1];
            wide = r3[2];
            skip = r3[15:8];
            if (r3[7:5] == 3'd0) begin
                skip = r3[4] ? 8'h7f : 8'h80;
            end

            case (class_id)
                1: begin
                    // small accumulators
                    accumulator = $signed(r1) >>> r0[8:4];
                end
                2: begin
                    // exact ties: remainder is half the step
                    shift = (r0[8:4] == 5'd0) ? 5'd1 : r0[8:4];
                    target = $signed(r1[15:0]) >>> (shift > 5'd15 ? shift - 5'd15 : 5'd0);
                    built = (target <<< shift) + (64'sd1 <<< (shift - 5'd1));
                    if (built > 64'sd2147483647 || built < -64'sd2147483648) begin
                        built = 64'sd1 <<< (shift - 5'd1);
                    end
                    accumulator = built[31:0];
                    scale = r2[16] ? 16'hffff : 16'h0001;
                    ties = ties + 1;
                end
                3: begin
                    // saturation edges with the nearest roundings
                    case (r0[6:3])
                        0: target = 64'sd127;
                        1: target = 64'sd128;
                        2: target = -64'sd128;
                        3: target = -64'sd129;
                        4: target = 64'sd32767;
                        5: target = 64'sd32768;
                        6: target = -64'sd32768;
                        7: target = -64'sd32769;
                        8: target = 64'sd126;
                        9: target = -64'sd127;
                        10: target = 64'sd0;
                        11: target = -64'sd1;
                        12: target = 64'sd32766;
                        13: target = -64'sd32767;
                        default: target = 64'sd255;
                    endcase
                    shift = r0[11:7];
                    if (shift > 5'd15) begin
                        shift = shift - 5'd16;
                    end
                    case (r0[14:12])
                        0: offset = 64'sd0;
                        1: offset = (64'sd1 <<< shift) >>> 1;
                        2: offset = -((64'sd1 <<< shift) >>> 1);
                        3: offset = ((64'sd1 <<< shift) >>> 1) - 64'sd1;
                        4: offset = -((64'sd1 <<< shift) >>> 1) - 64'sd1;
                        5: offset = ((64'sd1 <<< shift) >>> 1) + 64'sd1;
                        6: offset = -((64'sd1 <<< shift) >>> 1) + 64'sd1;
                        default: offset = 64'sd1;
                    endcase
                    built = (target <<< shift) + offset;
                    accumulator = built[31:0];
                    scale = 16'h0001;
                    if (r0[15]) begin
                        built = -built;
                        accumulator = built[31:0];
                        scale = 16'hffff;
                    end
                    edges = edges + 1;
                end
                4: begin
                    // extreme operands
                    case (r0[5:3])
                        0: accumulator = 32'h80000000;
                        1: accumulator = 32'h7fffffff;
                        2: accumulator = 32'h00000000;
                        3: accumulator = 32'h00000001;
                        4: accumulator = 32'hffffffff;
                        default: accumulator = r1;
                    endcase
                    case (r0[8:6])
                        0: scale = 16'h8000;
                        1: scale = 16'h7fff;
                        2: scale = 16'h0000;
                        3: scale = 16'h0001;
                        4: scale = 16'hffff;
                        default: scale = r2[15:0];
                    endcase
                end
                5: begin
                    // shift limits
                    shift = r0[3] ? 5'd31 : 5'd0;
                    accumulator = $signed(r1) >>> r0[8:4];
                end
                6: begin
                    // values near the narrow range
                    accumulator = $signed(r1) >>> (5'd16 + r0[7:4]);
                    scale = $signed(r2[15:0]) >>> r0[11:8];
                    shift = r0[16:12] & 5'd15;
                end
                default: begin
                end
            endcase
        end
    endtask

    // Expected pipeline
    reg expected_valid [0:LATENCY-1];
    reg [15:0] expected_result [0:LATENCY-1];
    reg [15:0] now_result;
    reg now_valid;
    integer stage;
    integer count;
    integer checked;
    integer errors;
    integer cycle;
    reg [31:0] gap;

    task step;
        begin
            @(posedge clk);
            for (stage = LATENCY - 1; stage > 0; stage = stage - 1) begin
                expected_valid[stage] = expected_valid[stage-1];
                expected_result[stage] = expected_result[stage-1];
            end
            expected_valid[0] = now_valid & ~reset;
            expected_result[0] = now_result;
            if (reset) begin
                for (stage = 0; stage < LATENCY; stage = stage + 1) begin
                    expected_valid[stage] = 1'b0;
                end
            end
            #0.1;
            cycle = cycle + 1;
            if (result_valid !== expected_valid[LATENCY-1]) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("requantizer: cycle %0d result_valid %b, expected %b", cycle, result_valid, expected_valid[LATENCY-1]);
                end
            end else if (expected_valid[LATENCY-1]) begin
                checked = checked + 1;
                if (result !== expected_result[LATENCY-1]) begin
                    errors = errors + 1;
                    if (errors <= 10) begin
                        $display("requantizer: cycle %0d result %h, expected %h", cycle, result, expected_result[LATENCY-1]);
                    end
                end
            end
        end
    endtask

    initial begin
        errors = 0;
        checked = 0;
        cycle = 0;
        ties = 0;
        edges = 0;
        now_valid = 1'b0;
        now_result = 16'd0;
        for (stage = 0; stage < LATENCY; stage = stage + 1) begin
            expected_valid[stage] = 1'b0;
            expected_result[stage] = 16'd0;
        end

        // Hold reset for a few cycles
        reset = 1'b1;
        repeat (4) step;
        reset = 1'b0;

        $display("requantizer: %0d random vectors with bubbles", VECTORS);
        count = 0;
        while (count < VECTORS) begin
            draw(gap);
            if (gap[2:0] == 3'd0) begin
                valid = 1'b0;
                draw(r0);
                accumulator = r0;
                now_valid = 1'b0;
            end else begin
                valid = 1'b1;
                make_vector;
                now_valid = 1'b1;
                now_result = reference(accumulator, scale, shift, relu, residual, wide, skip);
                count = count + 1;
            end

            // Reset once in mid-stream
            reset = (count >= VECTORS / 2 && count < VECTORS / 2 + 2);

            step;
            if (count % 20000 == 0 && valid) begin
                $display("requantizer: %0d vectors sent, %0d results checked, %0d errors", count, checked, errors);
            end
        end

        // Drain the pipeline
        valid = 1'b0;
        now_valid = 1'b0;
        repeat (LATENCY + 2) step;

        $display("requantizer: %0d results checked, %0d ties, %0d saturation edges, %0d errors", checked, ties, edges, errors);
        if (errors == 0 && checked > VECTORS - 10) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
