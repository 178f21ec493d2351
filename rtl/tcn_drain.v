// Group drain

`default_nettype none

module tcn_drain (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // group fields
    input  wire         group_end,
    input  wire [3:0]   group_param,
    input  wire         group_relu,
    input  wire         group_residual,
    input  wire         group_wide,
    input  wire [1:0]   group_memory,
    input  wire [7:0]   group_word,
    input  wire         group_skip,
    input  wire [7:0]   group_skip_word,
    input  wire [255:0] residual,

    // shadow bank
    input  wire         shadow_loaded,
    output wire [3:0]   drain_pair,
    input  wire [31:0]  drain_even,
    input  wire [31:0]  drain_odd,

    // parameter reads and buffer writes
    output wire         param_read,
    output wire [7:0]   param_address,
    input  wire [63:0]  param_data,
    output wire         buffer_write,
    output wire [1:0]   buffer_memory,
    output wire [7:0]   buffer_address,
    output wire [63:0]  buffer_data,
    output wire         skip_write,
    output wire [7:0]   skip_address,

    // results of the wide layer
    output wire         result_valid,
    output wire [15:0]  result_even,
    output wire [15:0]  result_odd,

    output wire         busy
);

    localparam READ_NONE  = 2'd0;
    localparam READ_SCALE_LOW = 2'd1;
    localparam READ_SHIFT = 2'd2;
    localparam READ_SCALE_HIGH = 2'd3;

    // Drain state
    reg        busy_q;
    reg        early_active;
    reg  [1:0] early_count;
    reg        drain_active;
    reg  [4:0] drain_count;
    reg  [1:0] read_type_d1;
    reg  [1:0] read_type_d2;

    // Count drain cycles from the shadow load
    wire       active = shadow_loaded | drain_active;
    wire [4:0] cycle = shadow_loaded ? 5'd0 : drain_count;
    wire       finish = active & (cycle == 5'd19);

    always @(posedge clk) begin
        if (reset) begin
            busy_q <= 1'b0;
            early_active <= 1'b0;
            early_count <= 2'd0;
            drain_active <= 1'b0;
            drain_count <= 5'd0;
        end else begin
            if (group_end) begin
                busy_q <= 1'b1;
            end else if (finish) begin
                busy_q <= 1'b0;
            end
            if (group_end) begin
                early_active <= 1'b1;
            end else if (early_count == 2'd2) begin
                early_active <= 1'b0;
            end
            early_count <= early_active ? early_count + 2'd1 : 2'd0;
            drain_active <= active & ~finish;
            drain_count <= active ? cycle + 5'd1 : 5'd0;
        end
    end

    // Read the parameters of frame 0 before the shadow load, and of frames 1 to 3 in cycles 0 to 10
    wire       main_read = active & (cycle < 5'd11) & (cycle[1:0] != 2'd3);
    wire [1:0] read_frame = early_active ? 2'd0 : cycle[3:2] + 2'd1;
    wire [1:0] read_slot = early_active ? early_count : cycle[1:0];
    wire       read_now = early_active | main_read;
    wire [1:0] read_type = ~read_now ? READ_NONE :
                           (read_slot == 2'd0) ? READ_SCALE_LOW :
                           (read_slot == 2'd1) ? READ_SHIFT : READ_SCALE_HIGH;

    assign param_read = read_now;
    assign param_address = (read_type == READ_SHIFT) ? {2'b10, group_param, read_frame} :
                           {1'b0, group_param, read_frame, read_type == READ_SCALE_HIGH};

    // Capture the parameter words as they return from S
    always @(posedge clk) begin
        if (reset) begin
            read_type_d1 <= READ_NONE;
            read_type_d2 <= READ_NONE;
        end else begin
            read_type_d1 <= read_type;
            read_type_d2 <= read_type_d1;
        end
    end

    reg  [63:0] scale_low;
    reg  [63:0] scale_high;
    reg  [39:0] shifts;
    wire        scale_low_clock;
    wire        scale_high_clock;
    wire        shift_clock;

    tcn_clock_gate u_scale_low_gate (
        .clk         (clk),
        .enable      (read_type_d2 == READ_SCALE_LOW),
        .test_enable (scan_en),
        .gated_clk   (scale_low_clock)
    );

    tcn_clock_gate u_scale_high_gate (
        .clk         (clk),
        .enable      (read_type_d2 == READ_SCALE_HIGH),
        .test_enable (scan_en),
        .gated_clk   (scale_high_clock)
    );

    tcn_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (read_type_d2 == READ_SHIFT),
        .test_enable (scan_en),
        .gated_clk   (shift_clock)
    );

    always @(posedge scale_low_clock) begin
        scale_low <= param_data;
    end

    always @(posedge scale_high_clock) begin
        scale_high <= param_data;
    end

    integer i;

    always @(posedge shift_clock) begin
        for (i = 0; i < 8; i = i + 1) begin
            shifts[5*i +: 5] <= param_data[8*i +: 5];
        end
    end

    // Hold the residual bytes of the group from its end, since the tap gather
    // shifts in the next residual layer's taps while this group drains
    reg  [255:0] residual_hold;
    wire         residual_clock;

    tcn_clock_gate u_residual_gate (
        .clk         (clk),
        .enable      (group_end & group_residual),
        .test_enable (scan_en),
        .gated_clk   (residual_clock)
    );

    always @(posedge residual_clock) begin
        residual_hold <= residual;
    end

    // Select the parameters and residual bytes of pair k
    wire        drain_valid = active & (cycle < 5'd16);
    wire [1:0]  pair_slot = cycle[1:0];
    wire [63:0] scale_word = pair_slot[1] ? scale_high : scale_low;
    wire [31:0] scale_pair = pair_slot[0] ? scale_word[63:32] : scale_word[31:0];
    wire [9:0]  shift_pair = shifts[10*pair_slot +: 10];
    wire [15:0] residual_pair = residual_hold[16*cycle[3:0] +: 16];

    assign drain_pair = cycle[3:0];

    // Requantize channels 2k and 2k+1
    wire        even_valid;
    wire        odd_valid;
    wire [15:0] even_result;
    wire [15:0] odd_result;

    tcn_requantizer u_requant_even (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .valid        (drain_valid),
        .accumulator  (drain_even),
        .scale        (scale_pair[15:0]),
        .shift        (shift_pair[4:0]),
        .relu         (group_relu),
        .residual     (group_residual),
        .wide         (group_wide),
        .skip         (residual_pair[7:0]),
        .result_valid (even_valid),
        .result       (even_result)
    );

    tcn_requantizer u_requant_odd (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .valid        (drain_valid),
        .accumulator  (drain_odd),
        .scale        (scale_pair[31:16]),
        .shift        (shift_pair[9:5]),
        .relu         (group_relu),
        .residual     (group_residual),
        .wide         (group_wide),
        .skip         (residual_pair[15:8]),
        .result_valid (odd_valid),
        .result       (odd_result)
    );

    // Pack three pairs, and write the word with the fourth in cycles 7, 11, 15 and 19
    reg  [47:0] pack;
    wire        pack_clock;
    wire        result_cycle = active & (cycle >= 5'd4);
    wire        pack_store = result_cycle & (cycle[1:0] != 2'd3) & ~group_wide;
    wire        word_ready = result_cycle & (cycle[1:0] == 2'd3);
    wire [1:0]  word_index = cycle[3:2] - 2'd1;

    tcn_clock_gate u_pack_gate (
        .clk         (clk),
        .enable      (pack_store),
        .test_enable (scan_en),
        .gated_clk   (pack_clock)
    );

    // Store each pair in its own slot, since a variable part-select on the
    // left side reads back wrongly once Yosys has rewritten it.
    always @(posedge pack_clock) begin
        case (cycle[1:0])
            2'd0: pack[15:0] <= {odd_result[7:0], even_result[7:0]};
            2'd1: pack[31:16] <= {odd_result[7:0], even_result[7:0]};
            default: pack[47:32] <= {odd_result[7:0], even_result[7:0]};
        endcase
    end

    assign buffer_write = word_ready & ~group_wide;
    assign buffer_memory = group_memory;
    assign buffer_address = group_word + {6'd0, word_index};
    assign buffer_data = {odd_result[7:0], even_result[7:0], pack};
    assign skip_write = word_ready & ~group_wide & group_skip;
    assign skip_address = group_skip_word + {6'd0, word_index};

    assign result_valid = even_valid & group_wide;
    assign result_even = even_result;
    assign result_odd = odd_result;

    assign busy = busy_q;

    // Check the shadow timing and the requantizer depth
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(shadow_loaded && drain_active));
            assert (!(shadow_loaded && !busy_q));
            assert (!(shadow_loaded && early_active));
            assert (!(group_end && busy_q));
            assert (even_valid == result_cycle);
            assert (odd_valid == even_valid);
        end
    end

endmodule

`default_nettype wire
