// Control and status registers

`default_nettype none

module tcn_control #(
    parameter LANES = 32
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // access from the register port
    input  wire         access_valid,
    input  wire         access_write,
    input  wire [15:0]  access_address,
    input  wire [31:0]  access_write_data,
    output wire         access_done,
    output wire [31:0]  access_read_data,
    output wire         serve,

    // engine state
    output wire         enable_next,
    input  wire         clearing,
    input  wire         running,
    input  wire [31:0]  hop_count,

    // descriptor table
    output wire         desc_write,
    output wire [3:0]   desc_entry,
    output wire [1:0]   desc_word,
    output wire [31:0]  desc_write_data,
    input  wire [31:0]  desc_read_data,

    // parameter words of S
    output wire         param_valid,
    output wire         param_write,
    output wire [7:0]   param_word,
    output wire         param_high,
    output wire [31:0]  param_write_data,
    input  wire         param_done,
    input  wire [31:0]  param_read_data,

    // weight store
    output wire         weight_valid,
    output wire         weight_write,
    output wire [13:0]  weight_word,
    output wire [31:0]  weight_write_data,
    input  wire         weight_done,
    input  wire [31:0]  weight_read_data,

    // saturated output samples
    input  wire         clip_even,
    input  wire         clip_odd
);

    // Register state
    reg         enable_q;
    reg         refused_q;
    reg         done_q;
    reg  [31:0] read_data_q;
    reg  [15:0] clip_count;

    // Decode the address
    wire select_ctrl = access_address == 16'h0000;
    wire select_status = access_address == 16'h0001;
    wire select_hop_count = access_address == 16'h0002;
    wire select_info = access_address == 16'h0003;
    wire select_clip = access_address == 16'h0004;
    wire select_desc = access_address[15:6] == 10'h004;
    wire select_param = (access_address >= 16'h2000) & (access_address <= 16'h217F);
    wire select_weight = (access_address >= 16'h4000) & (access_address <= 16'h6FFF);

    // Serve configuration only while idle
    wire idle = ~enable_q & ~running & ~clearing;
    wire unit_access = access_valid & (select_param | select_weight) & idle;
    wire refuse = access_valid & ~idle & (select_param | select_weight | (select_desc & access_write));
    wire local_access = access_valid & ~unit_access;

    // Read the local registers
    wire [31:0] status_word = {28'd0, running, 1'b0, refused_q, idle};
    wire [31:0] info_word = {8'd0, 8'd1, 8'd16, LANES[7:0]};
    wire [31:0] local_read_data = refuse ? 32'd0 :
                                  select_ctrl ? {31'd0, enable_q} :
                                  select_status ? status_word :
                                  select_hop_count ? hop_count :
                                  select_info ? info_word :
                                  select_clip ? {16'd0, clip_count} :
                                  select_desc ? desc_read_data : 32'd0;

    // Write CTRL and STATUS
    wire ctrl_write = access_valid & access_write & select_ctrl;
    wire refused_clear = access_valid & access_write & select_status & access_write_data[1];

    assign enable_next = ctrl_write ? access_write_data[0] : enable_q;

    always @(posedge clk) begin
        if (reset) begin
            enable_q <= 1'b0;
            refused_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            enable_q <= enable_next;
            if (refuse) begin
                refused_q <= 1'b1;
            end else if (refused_clear) begin
                refused_q <= 1'b0;
            end
            done_q <= local_access | param_done | weight_done;
        end
    end

    // Count saturated output samples. The core reset enables the gate too,
    // so that the clear is clocked while no sample is written.
    wire clip_clock;

    tcn_clock_gate u_clip_gate (
        .clk         (clk),
        .enable      (clip_even | clip_odd | reset),
        .test_enable (scan_en),
        .gated_clk   (clip_clock)
    );

    always @(posedge clip_clock) begin
        if (reset) begin
            clip_count <= 16'd0;
        end else begin
            clip_count <= clip_count + {15'd0, clip_even} + {15'd0, clip_odd};
        end
    end

    // Hold the read data of the finished access
    wire read_data_clock;

    tcn_clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (local_access | param_done | weight_done),
        .test_enable (scan_en),
        .gated_clk   (read_data_clock)
    );

    always @(posedge read_data_clock) begin
        if (param_done) begin
            read_data_q <= param_read_data;
        end else if (weight_done) begin
            read_data_q <= weight_read_data;
        end else begin
            read_data_q <= local_read_data;
        end
    end

    assign access_done = done_q;
    assign access_read_data = read_data_q;
    assign serve = ~clearing;

    // Descriptor writes
    assign desc_write = access_valid & access_write & select_desc & idle;
    assign desc_entry = access_address[5:2];
    assign desc_word = access_address[1:0];
    assign desc_write_data = access_write_data;

    // Parameter accesses
    assign param_valid = unit_access & select_param;
    assign param_write = access_write;
    assign param_word = access_address[8:1];
    assign param_high = access_address[0];
    assign param_write_data = access_write_data;

    // Weight accesses, row and word below the base of 0x4000
    assign weight_valid = unit_access & select_weight;
    assign weight_write = access_write;
    assign weight_word = access_address[13:0];
    assign weight_write_data = access_write_data;

endmodule

`default_nettype wire
