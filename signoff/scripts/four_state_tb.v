// Four-state testbench of the control outputs

`timescale 1ns/1ps

module four_state_tb;

    parameter SETTLE_EDGES = 5;
    parameter LOAD_MAX = 4096;
    parameter PCM_MAX = 4096;
    parameter WAIT_CYCLES = 20000;
    parameter WATCHDOG_NS = 400000;

    // Ports
    reg clk;
    reg rst_n;
    reg reg_clk;
    reg reg_rst_n;
    reg pcm_in_valid;
    wire pcm_in_ready;
    reg [15:0] pcm_in_data;
    wire pcm_out_valid;
    reg pcm_out_ready;
    wire [15:0] pcm_out_data;
    wire hop_start;
    wire hop_done;
    reg reg_req;
    reg reg_write;
    reg [15:0] reg_addr;
    reg [31:0] reg_wdata;
    wire reg_ack;
    wire [31:0] reg_rdata;

    blustery_tcn dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .pcm_in_valid  (pcm_in_valid),
        .pcm_in_ready  (pcm_in_ready),
        .pcm_in_data   (pcm_in_data),
        .pcm_out_valid (pcm_out_valid),
        .pcm_out_ready (pcm_out_ready),
        .pcm_out_data  (pcm_out_data),
        .hop_start     (hop_start),
        .hop_done      (hop_done),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (24'h000000),
        .scan_out      ()
    );

    // Core clock of 1 ns and register clock of 5 ns, out of phase
    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    initial begin
        reg_clk = 1'b0;
        #0.3;
        forever #2.5 reg_clk = ~reg_clk;
    end

    // Case files
    reg [47:0] load [0:LOAD_MAX-1];
    reg [15:0] samples [0:PCM_MAX-1];
    reg [31:0] case_info [0:7];
    reg [8*256-1:0] case_folder;

    // Unknown values seen on each control output
    integer core_edges;
    integer reg_edges;
    integer core_checked;
    integer reg_checked;
    integer unknown_in_ready;
    integer unknown_out_valid;
    integer unknown_hop_start;
    integer unknown_hop_done;
    integer unknown_ack;
    integer unknown_reads;
    integer known_reads;
    real first_in_ready;
    real first_out_valid;
    real first_hop_start;
    real first_hop_done;
    real first_ack;
    reg [8*24-1:0] phase;

    initial begin
        core_edges = 0;
        reg_edges = 0;
        core_checked = 0;
        reg_checked = 0;
        unknown_in_ready = 0;
        unknown_out_valid = 0;
        unknown_hop_start = 0;
        unknown_hop_done = 0;
        unknown_ack = 0;
        unknown_reads = 0;
        known_reads = 0;
    end

    // Check each domain's outputs at its falling edge, from a few edges
    // after the first reset has acted, to the end of the run.
    always @(posedge clk) begin
        core_edges = core_edges + 1;
    end

    always @(posedge reg_clk) begin
        reg_edges = reg_edges + 1;
    end

    always @(negedge clk) begin
        if (core_edges >= SETTLE_EDGES) begin
            core_checked = core_checked + 1;
            if (pcm_in_ready !== 1'b0 && pcm_in_ready !== 1'b1) begin
                if (unknown_in_ready == 0) first_in_ready = $realtime;
                unknown_in_ready = unknown_in_ready + 1;
            end
            if (pcm_out_valid !== 1'b0 && pcm_out_valid !== 1'b1) begin
                if (unknown_out_valid == 0) first_out_valid = $realtime;
                unknown_out_valid = unknown_out_valid + 1;
            end
            if (hop_start !== 1'b0 && hop_start !== 1'b1) begin
                if (unknown_hop_start == 0) first_hop_start = $realtime;
                unknown_hop_start = unknown_hop_start + 1;
            end
            if (hop_done !== 1'b0 && hop_done !== 1'b1) begin
                if (unknown_hop_done == 0) first_hop_done = $realtime;
                unknown_hop_done = unknown_hop_done + 1;
            end
        end
    end

    always @(negedge reg_clk) begin
        if (reg_edges >= SETTLE_EDGES) begin
            reg_checked = reg_checked + 1;
            if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
                if (unknown_ack == 0) first_ack = $realtime;
                unknown_ack = unknown_ack + 1;
            end
        end
    end

    // PCM source and sink
    integer sent;
    integer send_limit;
    integer received;
    integer hops_started;
    integer hops_done;

    initial begin
        sent = 0;
        send_limit = 0;
        received = 0;
        hops_started = 0;
        hops_done = 0;
        pcm_in_valid = 1'b0;
        pcm_in_data = 16'h0000;
        pcm_out_ready = 1'b0;
    end

    always @(posedge clk) begin
        if (pcm_in_valid === 1'b1 && pcm_in_ready === 1'b1) begin
            sent = sent + 1;
        end
        if (pcm_out_valid === 1'b1 && pcm_out_ready === 1'b1) begin
            received = received + 1;
        end
        if (hop_start === 1'b1) begin
            hops_started = hops_started + 1;
        end
        if (hop_done === 1'b1) begin
            hops_done = hops_done + 1;
        end
        pcm_in_valid <= sent < send_limit;
        pcm_in_data <= samples[sent % PCM_MAX];

        // Hold the output off one cycle in three
        pcm_out_ready <= (core_edges % 3) != 0;
    end

    // Four-phase register access
    integer accesses;
    reg [31:0] read_data;
    integer waited;

    task register_access;
        input write;
        input [15:0] address;
        input [31:0] data;
        begin
            @(negedge reg_clk);
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            reg_req = 1'b1;
            waited = 0;
            @(posedge reg_clk);
            while (reg_ack !== 1'b1 && waited < WAIT_CYCLES) begin
                waited = waited + 1;
                @(posedge reg_clk);
            end
            if (reg_ack !== 1'b1) begin
                $display("FAIL traffic: no acknowledge of the access to %h in %0d register cycles", address, WAIT_CYCLES);
                finish_run;
            end
            read_data = reg_rdata;
            @(negedge reg_clk);
            reg_req = 1'b0;
            waited = 0;
            @(posedge reg_clk);
            while (reg_ack !== 1'b0 && waited < WAIT_CYCLES) begin
                waited = waited + 1;
                @(posedge reg_clk);
            end
            if (reg_ack !== 1'b0) begin
                $display("FAIL traffic: acknowledge of %h never fell", address);
                finish_run;
            end
            accesses = accesses + 1;
        end
    endtask

    // Read a register and count the reads whose data has an unknown bit. In
    // release 1.1, 0x0004 is CLIP, whose count a core reset must clear. It is
    // read only before hops, because the samples are unknown here (one weight
    // row is loaded) and make the clip flags unknown.
    task read_known;
        input [15:0] address;
        begin
            register_access(1'b0, address, 32'h0);
            if (^read_data === 1'bx) begin
                $display("FAIL reg_rdata: read of %h in %0s returned %h", address, phase, read_data);
                unknown_reads = unknown_reads + 1;
            end else begin
                known_reads = known_reads + 1;
            end
        end
    endtask

    // Wait for a number of finished hops
    task wait_hops;
        input integer count;
        begin
            waited = 0;
            while (hops_done < count && waited < WAIT_CYCLES) begin
                waited = waited + 1;
                @(posedge clk);
            end
            if (hops_done < count) begin
                $display("FAIL traffic: %0d hops done in %0s, %0d expected", hops_done, phase, count);
                finish_run;
            end
        end
    endtask

    // Report each output and stop
    task report_output;
        input [8*16-1:0] name;
        input integer unknown;
        input integer checked;
        input real first;
        begin
            if (unknown == 0) begin
                $display("PASS %0s: known at all %0d checked edges", name, checked);
            end else begin
                $display("FAIL %0s: unknown at %0d of %0d checked edges, first at %0.1f ns", name, unknown, checked, first);
            end
        end
    endtask

    task finish_run;
        begin
            report_output("pcm_in_ready", unknown_in_ready, core_checked, first_in_ready);
            report_output("pcm_out_valid", unknown_out_valid, core_checked, first_out_valid);
            report_output("hop_start", unknown_hop_start, core_checked, first_hop_start);
            report_output("hop_done", unknown_hop_done, core_checked, first_hop_done);
            report_output("reg_ack", unknown_ack, reg_checked, first_ack);
            if (unknown_reads == 0) begin
                $display("PASS reg_rdata: known in all %0d checked reads", known_reads);
            end
            if (unknown_in_ready + unknown_out_valid + unknown_hop_start + unknown_hop_done + unknown_ack
                    + unknown_reads == 0
                    && phase == "end") begin
                $display("FOUR STATE PASS");
            end else begin
                $display("FOUR STATE FAIL in %0s", phase);
            end
            $finish;
        end
    endtask

    initial begin
        #WATCHDOG_NS;
        $display("FAIL traffic: watchdog at %0d ns in %0s", WATCHDOG_NS, phase);
        finish_run;
    end

    // Traffic
    integer i;
    integer loads;
    integer start_hops;

    initial begin
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 16'h0000;
        reg_wdata = 32'h00000000;
        accesses = 0;
        phase = "initial reset";
        if (!$value$plusargs("case=%s", case_folder)) begin
            $display("FAIL no +case= folder given");
            $finish;
        end
        for (i = 0; i < 8; i = i + 1) begin
            case_info[i] = 32'hxxxxxxxx;
        end
        $readmemh({case_folder, "/info.hex"}, case_info);
        if (^case_info[0] === 1'bx || case_info[0] > LOAD_MAX || case_info[1] > PCM_MAX || case_info[1] < 96) begin
            $display("FAIL case %0s: unreadable info.hex, or too few samples", case_folder);
            $finish;
        end
        $readmemh({case_folder, "/load.hex"}, load, 0, case_info[0] - 1);
        $readmemh({case_folder, "/pcm_in.hex"}, samples, 0, case_info[1] - 1);

        // Release both resets after eight register cycles
        repeat (8) @(posedge reg_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;

        // Load the descriptors, the parameters and one weight row
        phase = "load";
        loads = 0;
        for (i = 0; i < case_info[0]; i = i + 1) begin
            if (load[i][47:40] == 8'h01 || load[i][47:44] == 4'h2
                    || (load[i][47:32] >= 16'h4000 && load[i][47:32] < 16'h4008)) begin
                register_access(1'b1, load[i][47:32], load[i][31:0]);
                loads = loads + 1;
            end
        end
        register_access(1'b0, 16'h0001, 32'h0);
        read_known(16'h0003);
        read_known(16'h0004);
        $display("loaded %0d registers through the port", loads);

        // Enable and stream three hops
        phase = "first hops";
        register_access(1'b1, 16'h0000, 32'h1);
        send_limit = 48;
        wait_hops(2);
        $display("%0d hops started, %0d done, %0d samples out", hops_started, hops_done, received);

        // Reset the core alone in a hop, with a register read in flight
        phase = "core reset";
        start_hops = hops_started;
        while (hops_started == start_hops) @(posedge clk);
        repeat (40) @(posedge clk);
        fork
            register_access(1'b0, 16'h0001, 32'h0);
            begin
                @(negedge clk);
                rst_n = 1'b0;
                repeat (6) @(negedge clk);
                rst_n = 1'b1;
            end
        join
        $display("core reset during hop %0d, the read in flight was served after the clear", hops_started);

        // Enable again and stream two more hops
        phase = "after core reset";
        read_known(16'h0004);
        start_hops = hops_done;
        register_access(1'b1, 16'h0000, 32'h1);
        send_limit = send_limit + 32;
        wait_hops(start_hops + 2);
        $display("%0d hops started, %0d done, %0d samples out", hops_started, hops_done, received);

        // Reset the register port alone during a write, then access it in
        // its first cycle after the reset.
        phase = "register reset";
        start_hops = hops_done;
        send_limit = send_limit + 16;
        fork
            register_access(1'b1, 16'h0000, 32'h1);
            begin
                @(posedge reg_clk);
                @(posedge reg_clk);
                @(negedge reg_clk);
                reg_rst_n = 1'b0;
                repeat (5) @(negedge reg_clk);
                reg_rst_n = 1'b1;
            end
        join
        register_access(1'b0, 16'h0002, 32'h0);
        phase = "after register reset";
        wait_hops(start_hops + 1);
        repeat (50) @(posedge clk);
        $display("%0d hops started, %0d done, %0d samples in, %0d out, %0d register accesses",
                 hops_started, hops_done, sent, received, accesses);
        phase = "end";
        finish_run;
    end

endmodule
