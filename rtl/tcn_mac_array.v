// MAC array

module tcn_mac_array #(
    parameter LANES = 32
) (
    input wire clk,
    input wire reset,
    input wire scan_en,
    input wire valid,
    input wire first,
    input wire last,
    input wire half,
    input wire [7:0] activation,
    input wire [255:0] weight,
    output wire shadow_loaded,
    input wire [3:0] drain_pair,
    output wire [31:0] drain_even,
    output wire [31:0] drain_odd
);

    localparam CHANNELS = 32;
    localparam HALVES = CHANNELS / LANES;

    reg product_valid;
    reg product_first;
    reg product_last;
    reg product_half;
    reg group_done;
    reg shadow_ready;

    wire [16*LANES-1:0] products;
    wire [32*CHANNELS-1:0] accumulators;
    reg [32*CHANNELS-1:0] shadow;

    wire product_clk;
    wire shadow_clk;
    wire [HALVES-1:0] accumulator_clk;

    // Flags of the product and accumulator stages
    always @(posedge clk) begin
        if (reset) begin
            product_valid <= 1'b0;
            group_done <= 1'b0;
            shadow_ready <= 1'b0;
        end else begin
            product_valid <= valid;
            group_done <= product_valid & product_last & (product_half | (HALVES == 1));
            shadow_ready <= group_done;
        end
    end

    assign shadow_loaded = shadow_ready;

    // Stage 4: products
    tcn_clock_gate u_product_gate (
        .clk(clk),
        .enable(valid),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    always @(posedge product_clk) begin
        product_first <= first;
        product_last <= last;
        product_half <= half;
    end

    genvar lane;
    genvar part;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_product
            wire signed [7:0] lane_activation = activation;
            wire signed [7:0] lane_weight;
            wire signed [15:0] lane_product;

            // Pick the weight byte of this lane's channel
            if (HALVES == 1) begin : g_full
                assign lane_weight = weight[8*lane+7:8*lane];
            end else begin : g_split
                assign lane_weight = half ? weight[8*(lane+LANES)+7:8*(lane+LANES)] : weight[8*lane+7:8*lane];
            end

            assign lane_product = lane_weight * lane_activation;

            reg [15:0] product;

            always @(posedge product_clk) begin
                product <= lane_product;
            end

            assign products[16*lane+15:16*lane] = product;
        end
    endgenerate

    // Stage 5: accumulators, one bank per half row
    generate
        for (part = 0; part < HALVES; part = part + 1) begin : g_bank
            wire bank_enable;

            if (HALVES == 1) begin : g_full
                assign bank_enable = product_valid;
            end else begin : g_split
                assign bank_enable = product_valid & (product_half == part);
            end

            tcn_clock_gate u_accumulator_gate (
                .clk(clk),
                .enable(bank_enable),
                .test_enable(scan_en),
                .gated_clk(accumulator_clk[part])
            );
        end
    endgenerate

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_accumulate
            wire [15:0] lane_product = products[16*lane+15:16*lane];
            wire [31:0] lane_extended = {{16{lane_product[15]}}, lane_product};
            wire [31:0] lane_total;

            // Select the running sum of this lane's channel
            if (HALVES == 1) begin : g_full
                assign lane_total = accumulators[32*lane+31:32*lane];
            end else begin : g_split
                assign lane_total = product_half ? accumulators[32*(lane+LANES)+31:32*(lane+LANES)] : accumulators[32*lane+31:32*lane];
            end

            // Restart the sum on the first tap of a group. The select sits after the
            // adder so that the fanout tree of the first flag runs beside the carry chain.
            wire [31:0] lane_add = lane_total + lane_extended;
            wire [31:0] lane_sum = product_first ? lane_extended : lane_add;

            for (part = 0; part < HALVES; part = part + 1) begin : g_part
                reg [31:0] total;

                always @(posedge accumulator_clk[part]) begin
                    total <= lane_sum;
                end

                assign accumulators[32*(lane+LANES*part)+31:32*(lane+LANES*part)] = total;
            end
        end
    endgenerate

    // Stage 6: shadow copy of a finished group
    tcn_clock_gate u_shadow_gate (
        .clk(clk),
        .enable(group_done),
        .test_enable(scan_en),
        .gated_clk(shadow_clk)
    );

    always @(posedge shadow_clk) begin
        shadow <= accumulators;
    end

    // Drain two channels
    assign drain_even = shadow[64*drain_pair+31 -: 32];
    assign drain_odd = shadow[64*drain_pair+63 -: 32];

endmodule
