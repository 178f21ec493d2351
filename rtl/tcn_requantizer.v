// Requantizer

module tcn_requantizer (
    input wire clk,
    input wire reset,
    input wire scan_en,
    input wire valid,
    input wire [31:0] accumulator,
    input wire signed [15:0] scale,
    input wire [4:0] shift,
    input wire relu,
    input wire residual,
    input wire wide,
    input wire [7:0] skip,
    output wire result_valid,
    output wire [15:0] result
);

    reg valid_1;
    reg valid_2;
    reg valid_3;
    reg valid_4;

    reg [31:0] accumulator_1;
    reg signed [15:0] scale_1;
    reg [4:0] shift_1;
    reg [2:0] flags_1;
    reg [7:0] skip_1;

    reg signed [31:0] high_product_2;
    reg signed [31:0] low_product_2;
    reg [4:0] shift_2;
    reg [2:0] flags_2;
    reg [7:0] skip_2;

    reg [47:0] product_3;
    reg [4:0] shift_3;
    reg [2:0] flags_3;
    reg [7:0] skip_3;

    reg [15:0] result_4;

    wire clk_1;
    wire clk_2;
    wire clk_3;
    wire clk_4;

    // Gate each stage on the valid before it
    tcn_clock_gate u_gate_1 (
        .clk(clk),
        .enable(valid),
        .test_enable(scan_en),
        .gated_clk(clk_1)
    );

    tcn_clock_gate u_gate_2 (
        .clk(clk),
        .enable(valid_1),
        .test_enable(scan_en),
        .gated_clk(clk_2)
    );

    tcn_clock_gate u_gate_3 (
        .clk(clk),
        .enable(valid_2),
        .test_enable(scan_en),
        .gated_clk(clk_3)
    );

    tcn_clock_gate u_gate_4 (
        .clk(clk),
        .enable(valid_3),
        .test_enable(scan_en),
        .gated_clk(clk_4)
    );

    // Valid pipeline
    always @(posedge clk) begin
        if (reset) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
        end else begin
            valid_1 <= valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
        end
    end

    assign result_valid = valid_4;

    // Stage 1: register the channel and its parameters
    always @(posedge clk_1) begin
        accumulator_1 <= accumulator;
        scale_1 <= scale;
        shift_1 <= shift;
        flags_1 <= {wide, residual, relu};
        skip_1 <= skip;
    end

    // Stage 2: multiply the accumulator halves by the scale
    wire signed [15:0] accumulator_high = accumulator_1[31:16];
    wire signed [16:0] accumulator_low = {1'b0, accumulator_1[15:0]};
    wire signed [31:0] high_product = accumulator_high * scale_1;
    wire signed [31:0] low_product = accumulator_low * scale_1;

    always @(posedge clk_2) begin
        high_product_2 <= high_product;
        low_product_2 <= low_product;
        shift_2 <= shift_1;
        flags_2 <= flags_1;
        skip_2 <= skip_1;
    end

    // Stage 3: add the partial products and half a step
    wire [47:0] high_term = {high_product_2, 16'd0};
    wire [47:0] low_term = {{16{low_product_2[31]}}, low_product_2};
    wire [47:0] half_step = (48'd1 << shift_2) >> 1;

    always @(posedge clk_3) begin
        product_3 <= high_term + low_term + half_step;
        shift_3 <= shift_2;
        flags_3 <= flags_2;
        skip_3 <= skip_2;
    end

    // Stage 4: round half to even
    // Stage 3 rounded half up, so an exact tie only needs its low bit cleared.
    wire signed [47:0] product_signed = product_3;
    wire [47:0] quotient = product_signed >>> shift_3;
    wire [31:0] fraction_mask = (32'd1 << shift_3) - 32'd1;
    wire tie = (shift_3 != 5'd0) & ~(|(product_3[31:0] & fraction_mask));
    wire [47:0] rounded = {quotient[47:1], quotient[0] & ~tie};

    // Saturate to INT8 or INT16
    wire fits_narrow = (&rounded[47:7]) | ~(|rounded[47:7]);
    wire fits_wide = (&rounded[47:15]) | ~(|rounded[47:15]);
    wire [7:0] narrow_limit = rounded[47] ? 8'h80 : 8'h7f;
    wire [15:0] wide_limit = rounded[47] ? 16'h8000 : 16'h7fff;
    wire [7:0] narrow = fits_narrow ? rounded[7:0] : narrow_limit;
    wire [15:0] wide_value = fits_wide ? rounded[15:0] : wide_limit;
    wire wide_3 = flags_3[2];
    wire [15:0] clamped = wide_3 ? wide_value : {{8{narrow[7]}}, narrow};

    // Apply ReLU
    wire relu_3 = flags_3[0];
    wire [15:0] rectified = (relu_3 & clamped[15]) ? 16'd0 : clamped;

    // Add the residual input and saturate to INT8
    wire residual_3 = flags_3[1];
    wire [16:0] residual_sum = {rectified[15], rectified} + {{9{skip_3[7]}}, skip_3};
    wire fits_residual = (&residual_sum[16:7]) | ~(|residual_sum[16:7]);
    wire [7:0] residual_limit = residual_sum[16] ? 8'h80 : 8'h7f;
    wire [7:0] residual_value = fits_residual ? residual_sum[7:0] : residual_limit;
    wire [15:0] final_value = residual_3 ? {{8{residual_value[7]}}, residual_value} : rectified;

    always @(posedge clk_4) begin
        result_4 <= final_value;
    end

    assign result = result_4;

endmodule
