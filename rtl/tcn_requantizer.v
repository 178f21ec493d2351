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
    reg [15:0] scale_1;
    reg [4:0] shift_1;
    reg [2:0] flags_1;
    reg [7:0] skip_1;

    reg [47:0] sum_row_2;
    reg [47:0] carry_row_2;
    reg [4:0] shift_2;
    reg [2:0] flags_2;
    reg [7:0] skip_2;

    reg [47:0] product_3;
    reg tie_3;
    reg [3:0] coarse_3;
    reg [7:0] fine_3;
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

    // Stage 2: radix-4 Booth partial products of accumulator times scale
    wire [16:0] scale_bits = {scale_1, 1'b0};
    wire [32:0] multiplicand = {accumulator_1[31], accumulator_1};
    wire [32:0] multiplicand_double = {accumulator_1, 1'b0};
    wire [7:0] negative;
    wire [47:0] partial [0:8];

    genvar digit;

    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : g_digit
            wire [2:0] window = scale_bits[2*digit+2:2*digit];
            wire select_single = window[1] ^ window[0];
            wire select_double = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
            wire [32:0] selected = ({33{select_single}} & multiplicand) | ({33{select_double}} & multiplicand_double);
            wire [32:0] product_bits = selected ^ {33{window[2]}};

            // Invert the sign bit so that every row is positive
            wire [47:0] row = {15'd0, ~product_bits[32], product_bits[31:0]};

            assign negative[digit] = window[2];
            assign partial[digit] = row << (2 * digit);
        end
    endgenerate

    // Add half a step for the rounding
    wire [31:0] half_step = (32'd1 << shift_1) >> 1;

    // Add one for each negated digit, and subtract the 2**32 taken from each sign
    // Half a step at an even weight 2*k meets the one of digit k, so the pair becomes bits 2*k+1 and 2*k without a carry.
    wire [15:0] low_corrections;

    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : g_correction
            assign low_corrections[2*digit] = negative[digit] ^ half_step[2*digit];
            assign low_corrections[2*digit+1] = half_step[2*digit+1] | (negative[digit] & half_step[2*digit]);
        end
    endgenerate

    assign partial[8] = {16'haaab, half_step[31:16], low_corrections};

    // Shift the majority of three rows into a carry row
    function [47:0] carries;
        input [47:0] a;
        input [47:0] b;
        input [47:0] c;
        begin
            carries = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // Reduce nine rows to six
    wire [47:0] sum_1a = partial[0] ^ partial[1] ^ partial[2];
    wire [47:0] carry_1a = carries(partial[0], partial[1], partial[2]);
    wire [47:0] sum_1b = partial[3] ^ partial[4] ^ partial[5];
    wire [47:0] carry_1b = carries(partial[3], partial[4], partial[5]);
    wire [47:0] sum_1c = partial[6] ^ partial[7] ^ partial[8];
    wire [47:0] carry_1c = carries(partial[6], partial[7], partial[8]);

    // Reduce six rows to four
    wire [47:0] sum_2a = sum_1a ^ carry_1a ^ sum_1b;
    wire [47:0] carry_2a = carries(sum_1a, carry_1a, sum_1b);
    wire [47:0] sum_2b = carry_1b ^ sum_1c ^ carry_1c;
    wire [47:0] carry_2b = carries(carry_1b, sum_1c, carry_1c);

    // Reduce four rows to three
    wire [47:0] sum_3 = sum_2a ^ carry_2a ^ sum_2b;
    wire [47:0] carry_3 = carries(sum_2a, carry_2a, sum_2b);

    // Reduce three rows to two
    wire [47:0] sum_4 = sum_3 ^ carry_3 ^ carry_2b;
    wire [47:0] carry_4 = carries(sum_3, carry_3, carry_2b);

    always @(posedge clk_2) begin
        sum_row_2 <= sum_4;
        carry_row_2 <= carry_4;
        shift_2 <= shift_1;
        flags_2 <= flags_1;
        skip_2 <= skip_1;
    end

    // Stage 3: add the two rows
    wire [47:0] product = sum_row_2 + carry_row_2;

    // Detect an exact tie, where the low shift bits of the sum are all zero
    // The two rows add to zero below bit k exactly when each bit's sum matches the carry OR of the bit below, so no carry chain is needed.
    wire [30:0] fraction_mask = ~({31{1'b1}} << shift_2);
    wire [30:0] bit_sums = sum_row_2[30:0] ^ carry_row_2[30:0];
    wire [30:0] lower_carries = {sum_row_2[29:0] | carry_row_2[29:0], 1'b0};
    wire tie = (shift_2 != 5'd0) & ~(|((bit_sums ^ lower_carries) & fraction_mask));

    // Decode the shift into one-hot selects of eight and of one
    wire [3:0] coarse_select = 4'd1 << shift_2[4:3];
    wire [7:0] fine_select = 8'd1 << shift_2[2:0];

    always @(posedge clk_3) begin
        product_3 <= product;
        tie_3 <= tie;
        coarse_3 <= coarse_select;
        fine_3 <= fine_select;
        shift_3 <= shift_2;
        flags_3 <= flags_2;
        skip_3 <= skip_2;
    end

    // Stage 4: shift right by the fine and then the coarse step
    wire negative_3 = product_3[47];
    wire [39:0] fine_shifted;
    wire [15:0] quotient;

    genvar position;

    generate
        for (position = 0; position < 40; position = position + 1) begin : g_fine
            assign fine_shifted[position] = |(fine_3 & product_3[position+7:position]);
        end

        for (position = 0; position < 16; position = position + 1) begin : g_coarse
            wire [3:0] candidates = {fine_shifted[position+24], fine_shifted[position+16], fine_shifted[position+8], fine_shifted[position]};

            assign quotient[position] = |(coarse_3 & candidates);
        end
    endgenerate

    // Round half to even
    // Stage 2 rounded half up, so an exact tie only needs its low bit cleared.
    wire [15:0] value = {quotient[15:1], quotient[0] & ~tie_3};

    // Check the range on the unshifted product
    // Bits from shift + 7 (or shift + 15) upwards must all equal the sign.
    wire [46:7] differs = product_3[46:7] ^ {40{negative_3}};
    wire [39:0] upper_mask = {40{1'b1}} << shift_3;
    wire fits_narrow = ~(|(differs[46:7] & upper_mask));
    wire fits_wide = ~(|(differs[46:15] & upper_mask[31:0]));
    wire wide_3 = flags_3[2];
    wire in_range = wide_3 ? fits_wide : fits_narrow;

    // Saturate to INT8 or INT16 and apply ReLU
    wire relu_3 = flags_3[0];
    wire zero = relu_3 & negative_3;
    wire [15:0] narrow_limit = negative_3 ? 16'hff80 : 16'h007f;
    wire [15:0] wide_limit = negative_3 ? 16'h8000 : 16'h7fff;
    wire [15:0] limit = wide_3 ? wide_limit : narrow_limit;
    wire [15:0] rectified = zero ? 16'd0 : (in_range ? value : limit);

    // Add the residual input and saturate to INT8
    // A saturated or zeroed value gives a result that depends on the skip input alone.
    wire [16:0] residual_sum = {value[15], value} + {{9{skip_3[7]}}, skip_3};
    wire fits_residual = (&residual_sum[16:7]) | ~(|residual_sum[16:7]);
    wire [7:0] residual_limit = residual_sum[16] ? 8'h80 : 8'h7f;
    wire [7:0] residual_value = fits_residual ? residual_sum[7:0] : residual_limit;
    wire [7:0] skip_low = skip_3 + 8'h80;
    wire [7:0] skip_high = skip_3 + 8'h7f;
    wire [7:0] narrow_low = skip_3[7] ? 8'h80 : skip_low;
    wire [7:0] narrow_high = skip_3[7] ? skip_high : 8'h7f;
    wire [7:0] low_result = wide_3 ? 8'h80 : narrow_low;
    wire [7:0] high_result = wide_3 ? 8'h7f : narrow_high;
    wire [7:0] limit_result = negative_3 ? low_result : high_result;
    wire [7:0] residual_result = zero ? skip_3 : (in_range ? residual_value : limit_result);
    wire residual_3 = flags_3[1];
    wire [15:0] final_value = residual_3 ? {{8{residual_result[7]}}, residual_result} : rectified;

    always @(posedge clk_4) begin
        result_4 <= final_value;
    end

    assign result = result_4;

endmodule
