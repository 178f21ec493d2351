// Weight store unit test

`timescale 1ns/1ps

module tcn_weight_store_tb;

    localparam ROWS = 1536;
    localparam WORDS = ROWS * 8;
    localparam MAC_CYCLES = 30000;
    localparam ACCESS_LIMIT = 6;

    reg clk = 1'b0;
    reg reset = 1'b1;
    reg read_valid = 1'b0;
    reg [10:0] read_row = 11'd0;
    reg access_valid = 1'b0;
    reg access_write = 1'b0;
    reg [13:0] access_word = 14'd0;
    reg [31:0] access_write_data = 32'd0;

    wire [255:0] weight;
    wire access_done;
    wire [31:0] access_read_data;

    tcn_weight_store #(
        .LANES(32)
    ) dut (
        .clk(clk),
        .reset(reset),
        .scan_mode(1'b0),
        .scan_en(1'b0),
        .read_valid(read_valid),
        .read_row(read_row),
        .weight(weight),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_word(access_word),
        .access_write_data(access_write_data),
        .access_done(access_done),
        .access_read_data(access_read_data)
    );

    always #0.5 clk = ~clk;

    // Draw pseudo-random words
    reg [63:0] random_state = 64'hd1b54a32d192ed03;

    task draw;
        output [31:0] value;
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 7);
            random_state = random_state ^ (random_state << 17);
            value = random_state[63:32];
        end
    endtask

    reg [31:0] memory [0:WORDS-1];
    integer order [0:WORDS-1];
    integer errors = 0;
    integer accesses = 0;
    integer index;
    integer other;
    integer swap;
    integer waited;
    reg [31:0] r0;
    reg [31:0] r1;
    reg [31:0] result;

    // Shuffle the word order
    task shuffle;
        begin
            for (index = 0; index < WORDS; index = index + 1) begin
                order[index] = index;
            end
            for (index = WORDS - 1; index > 0; index = index - 1) begin
                draw(r0);
                other = r0 % (index + 1);
                swap = order[index];
                order[index] = order[other];
                order[other] = swap;
            end
        end
    endtask

    // Run one register access
    task access;
        input write;
        input [13:0] word;
        input [31:0] data;
        output [31:0] read_data;
        begin
            access_valid = 1'b1;
            access_write = write;
            access_word = word;
            access_write_data = data;
            @(posedge clk);
            #0.1;
            access_valid = 1'b0;
            waited = 1;
            while (!access_done && waited <= ACCESS_LIMIT) begin
                @(posedge clk);
                #0.1;
                waited = waited + 1;
            end
            if (!access_done) begin
                errors = errors + 1;
                $display("weight_store: access to word %0d not done after %0d cycles", word, ACCESS_LIMIT);
            end
            read_data = access_read_data;
            @(posedge clk);
            #0.1;
            if (access_done) begin
                errors = errors + 1;
                $display("weight_store: access_done longer than one cycle");
            end

            // Scramble the held fields once the access is done
            draw(r1);
            access_write = r1[0];
            access_word = r1[14:1];
            access_write_data = r1;
            accesses = accesses + 1;
            if (r1[31:30] == 2'd0) begin
                @(posedge clk);
                #0.1;
            end
        end
    endtask

    task check_word;
        input integer word;
        begin
            access(1'b0, word, 32'd0, result);
            if (result !== memory[word]) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("weight_store: word %0d read %h, expected %h", word, result, memory[word]);
                end
            end
        end
    endtask

    // Model the two-edge read pipeline
    reg issue_valid;
    reg [10:0] issue_row;
    reg stage_valid;
    reg [10:0] stage_row;
    reg [255:0] expected_weight;
    reg expected_known;
    integer cycle;
    integer word_index;
    integer reads = 0;

    task mac_cycle;
        begin
            read_valid = issue_valid;
            read_row = issue_row;
            @(posedge clk);
            if (stage_valid) begin
                for (word_index = 0; word_index < 8; word_index = word_index + 1) begin
                    if (stage_row < ROWS) begin
                        expected_weight[32*word_index+:32] = memory[8*stage_row+word_index];
                    end else begin
                        expected_weight[32*word_index+:32] = 32'd0;
                    end
                end
                expected_known = 1'b1;
                reads = reads + 1;
            end
            stage_valid = issue_valid;
            stage_row = issue_row;
            #0.1;
            if (expected_known && weight !== expected_weight) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("weight_store: cycle %0d weight of row %0d wrong", cycle, stage_row);
                end
            end
        end
    endtask

    integer trial;
    integer row;

    initial begin
        reset = 1'b1;
        repeat (4) @(posedge clk);
        #0.1;
        reset = 1'b0;

        // Write every word once, in random order
        $display("weight_store: writing %0d words in random order", WORDS);
        shuffle;
        for (index = 0; index < WORDS; index = index + 1) begin
            draw(r0);
            memory[order[index]] = r0;
            access(1'b1, order[index], r0, result);
            draw(r0);
            if (r0[3:0] == 4'd0) begin
                check_word(order[r0[31:4] % (index + 1)]);
            end else if (r0[3:0] == 4'd1) begin
                other = order[r0[31:4] % (index + 1)];
                draw(r0);
                memory[other] = r0;
                access(1'b1, other, r0, result);
            end
            if ((index + 1) % 4096 == 0) begin
                $display("weight_store: %0d words written, %0d errors", index + 1, errors);
            end
        end

        // Read every word back, in another order
        $display("weight_store: reading %0d words back", WORDS);
        shuffle;
        for (index = 0; index < WORDS; index = index + 1) begin
            check_word(order[index]);
        end
        $display("weight_store: %0d register accesses, %0d errors", accesses, errors);

        // Cut writes short with a reset, then repeat them whole
        $display("weight_store: reset during a write");
        for (trial = 0; trial < 8; trial = trial + 1) begin
            draw(r0);
            other = r0 % WORDS;
            draw(r1);
            access_valid = 1'b1;
            access_write = 1'b1;
            access_word = other;
            access_write_data = r1;
            repeat (trial % 4) begin
                @(posedge clk);
                #0.1;
                access_valid = 1'b0;
            end
            reset = 1'b1;
            @(posedge clk);
            #0.1;
            access_valid = 1'b0;
            @(posedge clk);
            #0.1;
            reset = 1'b0;
            @(posedge clk);
            #0.1;
            if (access_done) begin
                errors = errors + 1;
                $display("weight_store: access_done after reset");
            end
            memory[other] = r1;
            access(1'b1, other, r1, result);
            row = other / 8;
            for (word_index = 0; word_index < 8; word_index = word_index + 1) begin
                check_word(8 * row + word_index);
            end
        end

        // Stream MAC reads across all banks
        $display("weight_store: %0d MAC cycles", MAC_CYCLES);
        issue_valid = 1'b0;
        issue_row = 11'd0;
        stage_valid = 1'b0;
        stage_row = 11'd0;
        expected_known = 1'b0;
        for (cycle = 0; cycle < MAC_CYCLES; cycle = cycle + 1) begin
            draw(r0);
            issue_valid = (r0[2:0] != 3'd0);
            if (r0[7:3] == 5'd0) begin
                issue_row = r0[18:8];
            end else if (r0[7:3] == 5'd1) begin
                issue_row = 11'd1536 + r0[16:8];
            end else if (issue_valid) begin
                issue_row = (issue_row + 11'd1) % ROWS;
            end
            mac_cycle;
            if ((cycle + 1) % 10000 == 0) begin
                $display("weight_store: %0d MAC cycles, %0d rows read, %0d errors", cycle + 1, reads, errors);
            end
        end
        issue_valid = 1'b0;
        repeat (3) mac_cycle;

        $display("weight_store: %0d accesses, %0d MAC reads, %0d errors", accesses, reads, errors);
        if (errors == 0 && reads > MAC_CYCLES / 2) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
