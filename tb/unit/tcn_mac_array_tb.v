// MAC array unit test

`timescale 1ns/1ps

module tcn_mac_array_tb;

    parameter LANES = 32;

    localparam GROUPS = 400;
    localparam DEPTH = 8;
    localparam HALVES = 32 / LANES;

    reg clk = 1'b0;
    reg reset = 1'b1;
    reg valid = 1'b0;
    reg first = 1'b0;
    reg last = 1'b0;
    reg half = 1'b0;
    reg [7:0] activation = 8'd0;
    reg [255:0] weight = 256'd0;
    reg [3:0] drain_pair = 4'd0;

    wire shadow_loaded;
    wire [31:0] drain_even;
    wire [31:0] drain_odd;

    tcn_mac_array #(
        .LANES(LANES)
    ) dut (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .valid(valid),
        .first(first),
        .last(last),
        .half(half),
        .activation(activation),
        .weight(weight),
        .shadow_loaded(shadow_loaded),
        .drain_pair(drain_pair),
        .drain_even(drain_even),
        .drain_odd(drain_odd)
    );

    always #0.5 clk = ~clk;

    // Count cycles
    integer cycle = 0;

    always @(posedge clk) begin
        #0.01;
        cycle = cycle + 1;
    end

    // Draw pseudo-random words
    reg [63:0] random_state = 64'h2545f4914f6cdd1d;

    task draw;
        output [31:0] value;
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 7);
            random_state = random_state ^ (random_state << 17);
            value = random_state[63:32];
        end
    endtask

    // Expected groups
    reg [31:0] expected_sum [0:32*DEPTH-1];
    integer expected_cycle [0:DEPTH-1];
    integer write_pointer = 0;
    integer read_pointer = 0;
    integer errors = 0;
    integer groups_checked = 0;

    // Drive one group
    integer sums [0:31];
    integer taps;
    integer tap;
    integer lane;
    integer part;
    integer group;
    integer style;
    reg [31:0] r0;
    reg [31:0] r1;
    reg [255:0] row;
    reg [7:0] byte_value;
    reg abandon;

    task idle_cycle;
        begin
            draw(r0);
            valid = 1'b0;
            first = r0[0];
            last = r0[1];
            half = r0[2];
            activation = r0[15:8];
            weight = {8{r0}};
            @(posedge clk);
            #0.1;
        end
    endtask

    task send_group;
        begin
            draw(r0);
            taps = 17 + (r0[7:0] % 112);
            style = r0[10:8];
            abandon = (group == GROUPS / 2);
            if (style == 0) begin
                taps = 128;
            end
            for (lane = 0; lane < 32; lane = lane + 1) begin
                sums[lane] = 0;
            end

            for (tap = 0; tap < taps; tap = tap + 1) begin
                // Pick the activation and the row
                draw(r0);
                activation = r0[7:0];
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    draw(r1);
                    row[32*lane+:32] = r1;
                end
                if (style == 0) begin
                    activation = r0[8] ? 8'h80 : 8'h7f;
                    row = r0[9] ? {32{8'h80}} : {32{8'h7f}};
                end
                for (lane = 0; lane < 32; lane = lane + 1) begin
                    byte_value = row[8*lane+:8];
                    sums[lane] = sums[lane] + $signed(byte_value) * $signed(activation);
                end

                // Present the row for one cycle per half
                for (part = 0; part < HALVES; part = part + 1) begin
                    valid = 1'b1;
                    first = (tap == 0);
                    last = (tap == taps - 1);
                    half = (part == 1);
                    weight = row;
                    if (abandon && tap == taps / 2 && part == 0) begin
                        reset = 1'b1;
                    end
                    @(posedge clk);
                    #0.1;
                    reset = 1'b0;
                end

                // Drop the rest of a group hit by reset
                if (abandon && tap == taps / 2) begin
                    tap = taps;
                end

                // Insert an occasional bubble
                draw(r0);
                if (r0[3:0] == 4'd0 && tap != taps - 1) begin
                    idle_cycle;
                end
            end

            if (!abandon) begin
                for (lane = 0; lane < 32; lane = lane + 1) begin
                    expected_sum[32*(write_pointer%DEPTH)+lane] = sums[lane];
                end
                expected_cycle[write_pointer%DEPTH] = cycle - 1 + 3;
                write_pointer = write_pointer + 1;
            end

            // Follow with a gap, or start the next group at once
            draw(r0);
            if (r0[1:0] == 2'd0) begin
                repeat (r0[6:2]) idle_cycle;
            end
        end
    endtask

    // Check each shadow load and its drain
    integer drain_step = 16;
    integer drain_slot = 0;
    reg [31:0] want_even;
    reg [31:0] want_odd;

    always @(posedge clk) begin
        #0.2;
        if (shadow_loaded) begin
            if (read_pointer == write_pointer) begin
                errors = errors + 1;
                $display("mac_array: cycle %0d unexpected shadow_loaded", cycle);
            end else begin
                if (expected_cycle[read_pointer%DEPTH] != cycle) begin
                    errors = errors + 1;
                    $display("mac_array: cycle %0d shadow_loaded, expected in cycle %0d", cycle, expected_cycle[read_pointer%DEPTH]);
                end
                if (drain_step < 16) begin
                    errors = errors + 1;
                    $display("mac_array: cycle %0d shadow reloaded during a drain", cycle);
                end
                drain_slot = read_pointer % DEPTH;
                read_pointer = read_pointer + 1;
                drain_step = 0;
            end
        end
        if (drain_step < 16) begin
            drain_pair = drain_step;
            #0.1;
            want_even = expected_sum[32*drain_slot+2*drain_step];
            want_odd = expected_sum[32*drain_slot+2*drain_step+1];
            if (drain_even !== want_even || drain_odd !== want_odd) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("mac_array: cycle %0d pair %0d got %h %h, expected %h %h", cycle, drain_step, drain_even, drain_odd, want_even, want_odd);
                end
            end
            drain_step = drain_step + 1;
            if (drain_step == 16) begin
                groups_checked = groups_checked + 1;
            end
        end
    end

    initial begin
        $display("mac_array: LANES %0d, %0d groups", LANES, GROUPS);
        reset = 1'b1;
        repeat (4) @(posedge clk);
        #0.1;
        reset = 1'b0;

        for (group = 0; group < GROUPS; group = group + 1) begin
            send_group;
            if ((group + 1) % 100 == 0) begin
                $display("mac_array: %0d groups sent, %0d checked, %0d errors", group + 1, groups_checked, errors);
            end
        end

        repeat (30) idle_cycle;

        $display("mac_array: LANES %0d, %0d groups checked, %0d errors", LANES, groups_checked, errors);
        if (errors == 0 && groups_checked == GROUPS - 1 && read_pointer == write_pointer) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
