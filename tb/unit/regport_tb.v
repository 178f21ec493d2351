// Register port test

`timescale 1ns / 1fs

module regport_tb;

    real clk_period = 1.0;
    real reg_period = 5.0;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    reg reg_req = 1'b0;
    reg reg_write = 1'b0;
    reg [15:0] reg_addr = 16'd0;
    reg [31:0] reg_wdata = 32'd0;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire reset;
    wire reg_reset;
    wire serve;
    wire access_valid;
    wire access_write;
    wire [15:0] access_address;
    wire [31:0] access_write_data;
    reg access_done = 1'b0;
    reg [31:0] access_read_data = 32'd0;

    integer errors = 0;
    integer seed = 1;
    integer accesses = 0;
    integer served = 0;
    integer served_this_request = 0;
    integer i;
    integer n;

    tcn_reset_sync u_core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .scan_mode(1'b0),
        .reset(reset)
    );

    tcn_reset_sync u_reg_reset (
        .clk(reg_clk),
        .rst_n(reg_rst_n),
        .scan_mode(1'b0),
        .reset(reg_reset)
    );

    tcn_regport dut (
        .reg_clk(reg_clk),
        .reg_reset(reg_reset),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .serve(serve),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_done(access_done),
        .access_read_data(access_read_data)
    );

    // Generate both clocks
    initial begin
        #0.3;
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #1.7;
        forever begin
            #(reg_period / 2.0);
            reg_clk = ~reg_clk;
        end
    end

    // Core model: a store of 256 words, served after a random number of cycles
    reg [31:0] store [0:255];
    reg [31:0] reference [0:255];
    reg busy = 1'b0;
    integer countdown = 0;
    integer latency_setting = -1;
    integer latency = 0;
    integer clear_cycles = 0;
    integer block_cycles = 0;
    reg blocked = 1'b0;
    reg blocking = 1'b0;
    reg held_write;
    reg [15:0] held_address;
    reg [31:0] held_data;
    reg host_write;
    reg [15:0] host_address;
    reg [31:0] host_data;
    reg previous_write;
    reg [15:0] previous_address;
    reg [31:0] previous_data;
    reg core_checking = 1'b1;

    assign serve = !reset && clear_cycles == 0 && !blocked;

    // Finish the access in its cycle when the latency is zero
    always @(negedge clk) begin
        access_done <= 1'b0;
        if (reset) begin
            busy <= 1'b0;
            clear_cycles <= 256;
        end else begin
            if (clear_cycles > 0) begin
                clear_cycles <= clear_cycles - 1;
            end
            if (block_cycles > 0) begin
                block_cycles <= block_cycles - 1;
            end else if (blocking && ($urandom % 200) == 0) begin
                block_cycles <= $urandom % 20;
            end
            blocked <= block_cycles > 0;
            if (access_valid) begin
                if (busy) begin
                    errors = errors + 1;
                    $display("FAIL access_valid while an access is in progress");
                end
                held_write = access_write;
                held_address = access_address;
                held_data = access_write_data;
                served = served + 1;
                served_this_request = served_this_request + 1;
                if (core_checking && {access_write, access_address, access_write_data} !== {host_write, host_address, host_data} && {access_write, access_address, access_write_data} !== {previous_write, previous_address, previous_data}) begin
                    errors = errors + 1;
                    $display("FAIL access %b %h %h matches no request of the host", access_write, access_address, access_write_data);
                end
                latency = (latency_setting >= 0) ? latency_setting : $urandom % 7;
                countdown = latency;
                busy <= 1'b1;
            end
            if (access_valid || busy) begin
                if ({access_write, access_address, access_write_data} !== {held_write, held_address, held_data}) begin
                    errors = errors + 1;
                    $display("FAIL access fields changed before access_done");
                end
                if (countdown == 0) begin
                    access_done <= 1'b1;
                    access_read_data <= store[held_address[7:0]];
                    if (held_write) begin
                        store[held_address[7:0]] = held_data;
                    end
                    busy <= 1'b0;
                end else begin
                    countdown = countdown - 1;
                    access_read_data <= $urandom;
                end
            end
        end
    end

    // Check the acknowledge against the register reset
    reg last_ack = 1'b0;

    always @(posedge reg_clk) begin
        #0.01;
        if (reg_reset && reg_ack) begin
            errors = errors + 1;
            $display("FAIL reg_ack high while the register reset is asserted");
        end
        if (reg_ack && !last_ack && !reg_req) begin
            errors = errors + 1;
            $display("FAIL reg_ack rose with no request");
        end
        last_ack = reg_ack;
    end

    // Measure edges from the first serve edge to the access
    integer core_edge = 0;
    integer serve_edge = 0;
    integer first_wait = -1;
    reg last_serve = 1'b0;
    reg last_valid = 1'b0;

    always @(posedge clk) begin
        if (reset && access_valid) begin
            errors = errors + 1;
            $display("FAIL access_valid during core reset");
        end
        core_edge = core_edge + 1;
        if (serve && !last_serve) begin
            serve_edge = core_edge;
        end
        if (access_valid && !last_valid) begin
            first_wait = core_edge - serve_edge;
        end
        last_serve = serve;
        last_valid = access_valid;
    end

    // Host: one four-phase access, timed from the edge that samples reg_req
    integer edges;
    integer minimum_edges [0:7];
    integer maximum_edges [0:7];
    integer timeout;

    task host_access(input write, input [15:0] address, input [31:0] data, output [31:0] read_data);
        begin
            @(posedge reg_clk);
            #(reg_period / 2.0);
            previous_write = host_write;
            previous_address = host_address;
            previous_data = host_data;
            host_write = write;
            host_address = address;
            host_data = data;
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            reg_req = 1'b1;
            served_this_request = 0;
            edges = 0;
            timeout = 0;
            @(posedge reg_clk);
            #0.01;
            while (reg_ack !== 1'b1 && timeout < 2000) begin
                @(posedge reg_clk);
                #0.01;
                edges = edges + 1;
                timeout = timeout + 1;
            end
            if (timeout >= 2000) begin
                errors = errors + 1;
                $display("FAIL no acknowledge for %b %h %h", write, address, data);
            end
            read_data = reg_rdata;
            #(reg_period / 2.0);
            reg_req = 1'b0;
            reg_write = $urandom;
            reg_addr = $urandom;
            reg_wdata = $urandom;
            timeout = 0;
            while (reg_ack !== 1'b0 && timeout < 2000) begin
                @(posedge reg_clk);
                #0.01;
                timeout = timeout + 1;
            end
            accesses = accesses + 1;
        end
    endtask

    // Write or read a random word and check it against the reference
    reg [31:0] value;
    reg [31:0] word;
    reg [7:0] address;

    task random_access;
        begin
            address = $urandom % 32;
            if ($urandom % 2) begin
                word = $urandom;
                host_access(1'b1, {8'h40, address}, word, value);
                reference[address] = word;
            end else begin
                host_access(1'b0, {8'h40, address}, 32'd0, value);
                if (value !== reference[address]) begin
                    errors = errors + 1;
                    $display("FAIL read of %h returned %h, expected %h", address, value, reference[address]);
                end
            end
        end
    endtask

    // Pulse one reset port for a number of cycles of its clock
    task pulse_reg_reset(input integer cycles);
        begin
            reg_rst_n = 1'b0;
            repeat (cycles) @(posedge reg_clk);
            #(reg_period / 3.0);
            reg_rst_n = 1'b1;
        end
    endtask

    task pulse_core_reset(input integer cycles);
        begin
            rst_n = 1'b0;
            repeat (cycles) @(posedge clk);
            #(clk_period / 3.0);
            rst_n = 1'b1;
        end
    endtask

    integer delay;
    integer repeats;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if ($value$plusargs("reg_period=%f", reg_period)) begin
            $display("regport_tb: reg_clk period %f ns", reg_period);
        end
        if ($value$plusargs("clk_period=%f", clk_period)) begin
            $display("regport_tb: clk period %f ns", clk_period);
        end
        i = $urandom(seed);
        for (i = 0; i < 256; i = i + 1) begin
            store[i] = i * 32'h01010101;
            reference[i] = i * 32'h01010101;
        end
        for (i = 0; i < 8; i = i + 1) begin
            minimum_edges[i] = 1000;
            maximum_edges[i] = 0;
        end
        host_write = 1'b0;
        host_address = 16'd0;
        host_data = 32'd0;
        #40;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        #400;

        $display("regport_tb: handshake timing for each core latency");
        for (n = 0; n < 8; n = n + 1) begin
            latency_setting = n;
            for (i = 0; i < 40; i = i + 1) begin
                random_access;
                if (served_this_request != 1) begin
                    errors = errors + 1;
                    $display("FAIL request served %0d times", served_this_request);
                end
                if (edges < minimum_edges[n]) begin
                    minimum_edges[n] = edges;
                end
                if (edges > maximum_edges[n]) begin
                    maximum_edges[n] = edges;
                end
            end
        end
        for (n = 0; n < 8; n = n + 1) begin
            $display("regport_tb: access of %0d clk cycles, reg_ack rises %0d to %0d reg_clk edges after the edge that samples reg_req", n + 1, minimum_edges[n], maximum_edges[n]);
        end
        latency_setting = -1;
        blocking = 1'b1;

        $display("regport_tb: 300 random accesses with random serve gaps");
        for (i = 0; i < 300; i = i + 1) begin
            random_access;
            if (served_this_request != 1) begin
                errors = errors + 1;
                $display("FAIL request served %0d times", served_this_request);
            end
        end
        $display("regport_tb: %0d accesses, %0d served, %0d errors", accesses, served, errors);

        $display("regport_tb: register reset in the middle of a held request");
        for (n = 0; n < 60; n = n + 1) begin
            delay = $urandom % 60;
            fork
                random_access;
                begin
                    #(delay * 0.5);
                    pulse_reg_reset(4 + $urandom % 3);
                end
            join
            if (served_this_request < 1 || served_this_request > 2) begin
                errors = errors + 1;
                $display("FAIL held request served %0d times across a register reset", served_this_request);
            end
        end
        $display("regport_tb: %0d accesses, %0d served, %0d errors", accesses, served, errors);

        $display("regport_tb: register reset that withdraws a write, then an access in the first cycle after it");
        for (n = 0; n < 40; n = n + 1) begin
            address = $urandom % 32;
            word = $urandom;
            @(posedge reg_clk);
            #(reg_period / 2.0);
            previous_write = host_write;
            previous_address = host_address;
            previous_data = host_data;
            host_write = 1'b1;
            host_address = {8'h40, address};
            host_data = word;
            reg_write = 1'b1;
            reg_addr = {8'h40, address};
            reg_wdata = word;
            reg_req = 1'b1;
            repeat ($urandom % 8) @(posedge reg_clk);
            #0.2;
            reg_rst_n = 1'b0;
            wait (reg_reset === 1'b1);
            #(reg_period * 0.5);
            reg_req = 1'b0;
            repeat (3) @(posedge reg_clk);
            #(reg_period / 3.0);
            reg_rst_n = 1'b1;
            host_access(1'b0, {8'h40, address}, 32'd0, value);
            if (value !== word && value !== reference[address]) begin
                errors = errors + 1;
                $display("FAIL withdrawn write left %h, neither %h nor %h", value, word, reference[address]);
            end
            reference[address] = value;
        end
        $display("regport_tb: %0d accesses, %0d served, %0d errors", accesses, served, errors);

        $display("regport_tb: core reset in the middle of a request");
        repeats = 0;
        for (n = 0; n < 60; n = n + 1) begin
            delay = $urandom % 40;
            fork
                random_access;
                begin
                    #(delay * 0.5);
                    pulse_core_reset(4 + $urandom % 4);
                end
            join
            if (served_this_request > 1) begin
                repeats = repeats + 1;
            end
        end
        $display("regport_tb: %0d accesses, %0d served, %0d served again after a core reset, %0d errors", accesses, served, repeats, errors);

        $display("regport_tb: access in the first cycle after a core reset and its clear");
        for (n = 0; n < 10; n = n + 1) begin
            fork
                pulse_core_reset(4);
                random_access;
            join
            if (first_wait != 1) begin
                errors = errors + 1;
                $display("FAIL access_valid %0d edges after the first serve edge, expected 1", first_wait);
            end
        end

        $display("regport_tb: final check of every word");
        for (i = 0; i < 32; i = i + 1) begin
            host_access(1'b0, {8'h40, i[7:0]}, 32'd0, value);
            if (value !== reference[i]) begin
                errors = errors + 1;
                $display("FAIL word %0d is %h, expected %h", i, value, reference[i]);
            end
        end
        $display("regport_tb: %0d accesses, %0d served, %0d errors", accesses, served, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #2000000;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
