// Buffer memory ports

`default_nettype none

module tcn_buffer_ports (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // cache clear
    input  wire         clear_active,
    input  wire [7:0]   clear_address,

    // drain
    input  wire         drain_read,
    input  wire [7:0]   drain_read_address,
    output wire [63:0]  drain_read_data,
    input  wire         drain_write,
    input  wire [1:0]   drain_write_memory,
    input  wire [7:0]   drain_write_address,
    input  wire [63:0]  drain_write_data,
    input  wire         drain_skip_write,
    input  wire [7:0]   drain_skip_address,

    // tap fetch
    input  wire         fetch_request,
    input  wire [1:0]   fetch_memory,
    input  wire [7:0]   fetch_address,
    output wire         fetch_grant,
    output wire         fetch_data_valid,
    output wire [63:0]  fetch_data,

    // register port on S
    input  wire         param_valid,
    input  wire         param_write,
    input  wire [7:0]   param_word,
    input  wire         param_high,
    input  wire [31:0]  param_write_data,
    output wire         param_done,
    output wire [31:0]  param_read_data,

    // macros C0, C1, C2 and S
    output wire [3:0]   memory_enable,
    output wire [3:0]   memory_write,
    output wire [31:0]  memory_address,
    output wire [255:0] memory_write_data,
    input  wire [255:0] memory_read_data
);

    localparam TAG_NONE  = 2'd0;
    localparam TAG_FETCH = 2'd1;
    localparam TAG_DRAIN = 2'd2;
    localparam TAG_PARAM = 2'd3;

    localparam PARAM_IDLE  = 2'd0;
    localparam PARAM_READ  = 2'd1;
    localparam PARAM_WAIT  = 2'd2;
    localparam PARAM_WRITE = 2'd3;

    // Register port state
    reg  [1:0]  param_state;
    reg         param_done_q;
    reg  [63:0] staging;

    wire param_read_request = param_state == PARAM_READ;
    wire param_write_request = param_state == PARAM_WRITE;

    // Requests per macro
    wire [3:0] drain_hit;
    wire [3:0] clear_hit;
    wire [3:0] fetch_hit;
    wire [3:0] param_hit;
    wire [3:0] fetch_served;
    wire [3:0] fetch_returns;
    wire [1:0] s_tag_return;

    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_memory
            reg         enable_q;
            reg         write_q;
            reg  [1:0]  tag_q;
            reg  [1:0]  tag_return;
            reg  [7:0]  address_q;
            reg  [63:0] data_q;
            wire        drain_write_here;
            wire        skip_write_here;
            wire        drain_read_here;
            wire        access;
            wire        write;
            wire [1:0]  tag;
            wire [7:0]  address;
            wire [63:0] data;
            wire        address_clock;
            wire        data_clock;

            // Decode the requesters of this macro
            assign drain_write_here = drain_write & (drain_write_memory == m);
            assign skip_write_here = drain_skip_write & (m == 3);
            assign drain_read_here = drain_read & (m == 3);
            assign drain_hit[m] = drain_write_here | skip_write_here | drain_read_here;
            assign clear_hit[m] = clear_active & ((m != 3) | (clear_address[7:6] == 2'b11));
            assign fetch_hit[m] = fetch_request & (fetch_memory == m);
            assign param_hit[m] = (m == 3) & (param_read_request | param_write_request);
            assign fetch_served[m] = fetch_hit[m] & ~drain_hit[m] & ~clear_hit[m];

            // Choose the access: drain, clear, tap fetch, register port
            assign access = drain_hit[m] | clear_hit[m] | fetch_hit[m] | param_hit[m];
            assign write = drain_hit[m] ? (drain_write_here | skip_write_here) :
                           clear_hit[m] ? 1'b1 :
                           fetch_hit[m] ? 1'b0 : param_write_request;
            assign tag = drain_hit[m] ? (drain_read_here ? TAG_DRAIN : TAG_NONE) :
                         clear_hit[m] ? TAG_NONE :
                         fetch_hit[m] ? TAG_FETCH :
                         param_read_request ? TAG_PARAM : TAG_NONE;
            assign address = drain_write_here ? drain_write_address :
                             skip_write_here ? drain_skip_address :
                             drain_read_here ? drain_read_address :
                             clear_hit[m] ? clear_address :
                             fetch_hit[m] ? fetch_address : param_word;
            assign data = drain_write_here ? drain_write_data :
                          skip_write_here ? drain_write_data :
                          clear_hit[m] ? 64'd0 : staging;

            // Register the access in front of the macro
            always @(posedge clk) begin
                if (reset) begin
                    enable_q <= 1'b0;
                    write_q <= 1'b0;
                    tag_q <= TAG_NONE;
                    tag_return <= TAG_NONE;
                end else begin
                    enable_q <= access;
                    write_q <= access & write;
                    tag_q <= access ? tag : TAG_NONE;
                    tag_return <= tag_q;
                end
            end

            tcn_clock_gate u_address_gate (
                .clk         (clk),
                .enable      (access),
                .test_enable (scan_en),
                .gated_clk   (address_clock)
            );

            tcn_clock_gate u_data_gate (
                .clk         (clk),
                .enable      (access & write),
                .test_enable (scan_en),
                .gated_clk   (data_clock)
            );

            always @(posedge address_clock) begin
                address_q <= address;
            end

            always @(posedge data_clock) begin
                data_q <= data;
            end

            assign memory_enable[m] = enable_q;
            assign memory_write[m] = write_q;
            assign memory_address[8*m +: 8] = address_q;
            assign memory_write_data[64*m +: 64] = data_q;
            assign fetch_returns[m] = tag_return == TAG_FETCH;

            if (m == 3) begin : g_s_return
                assign s_tag_return = tag_return;
            end

            // Check that the drain never meets another access on this macro
            always @(posedge clk) begin
                if (!reset) begin
                    assert (!(drain_hit[m] && clear_hit[m]));
                    assert (!(drain_write_here && skip_write_here));
                    assert (!((drain_write_here || skip_write_here) && drain_read_here));
                end
            end
        end
    endgenerate

    // Return read data to the requester that issued the read
    wire [63:0] fetch_word = ({64{fetch_returns[0]}} & memory_read_data[63:0]) |
                             ({64{fetch_returns[1]}} & memory_read_data[127:64]) |
                             ({64{fetch_returns[2]}} & memory_read_data[191:128]) |
                             ({64{fetch_returns[3]}} & memory_read_data[255:192]);

    assign fetch_grant = |fetch_served;
    assign fetch_data_valid = |fetch_returns;
    assign fetch_data = fetch_word;
    assign drain_read_data = memory_read_data[255:192];

    // Read, merge and write back one S word for the register port
    wire [63:0] s_read_data = memory_read_data[255:192];
    wire [63:0] merged_low = {s_read_data[63:32], param_write_data};
    wire [63:0] merged_high = {param_write_data, s_read_data[31:0]};
    wire [63:0] merged = ~param_write ? s_read_data : (param_high ? merged_high : merged_low);
    wire        param_capture = s_tag_return == TAG_PARAM;
    wire        param_served = param_hit[3] & ~drain_hit[3] & ~clear_hit[3] & ~fetch_hit[3];
    wire        staging_clock;

    always @(posedge clk) begin
        if (reset) begin
            param_state <= PARAM_IDLE;
            param_done_q <= 1'b0;
        end else begin
            param_done_q <= 1'b0;
            case (param_state)
                PARAM_IDLE: begin
                    if (param_valid) begin
                        param_state <= PARAM_READ;
                    end
                end
                PARAM_READ: begin
                    if (param_served) begin
                        param_state <= PARAM_WAIT;
                    end
                end
                PARAM_WAIT: begin
                    if (param_capture & param_write) begin
                        param_state <= PARAM_WRITE;
                    end else if (param_capture) begin
                        param_state <= PARAM_IDLE;
                        param_done_q <= 1'b1;
                    end
                end
                default: begin
                    if (param_served) begin
                        param_state <= PARAM_IDLE;
                        param_done_q <= 1'b1;
                    end
                end
            endcase
        end
    end

    tcn_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (param_capture),
        .test_enable (scan_en),
        .gated_clk   (staging_clock)
    );

    always @(posedge staging_clock) begin
        staging <= merged;
    end

    assign param_done = param_done_q;
    assign param_read_data = param_high ? staging[63:32] : staging[31:0];

endmodule

`default_nettype wire
