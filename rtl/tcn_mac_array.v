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

    reg [HALVES-1:0] half_valid;
    reg product_last;
    reg group_done;
    reg shadow_ready;

    wire [16*LANES-1:0] products;
    wire [LANES-1:0] product_first;
    wire [32*CHANNELS-1:0] accumulators;
    reg [32*CHANNELS-1:0] shadow;

    wire product_clk;
    wire shadow_clk;
    wire [HALVES-1:0] accumulator_clk;

    genvar lane;
    genvar part;

    // Register the accumulator enable of each half
    generate
        for (part = 0; part < HALVES; part = part + 1) begin : g_enable
            wire part_valid;

            if (HALVES == 1) begin : g_full
                assign part_valid = valid;
            end else begin : g_split
                assign part_valid = valid & (half == part);
            end

            always @(posedge clk) begin
                if (reset) begin
                    half_valid[part] <= 1'b0;
                end else begin
                    half_valid[part] <= part_valid;
                end
            end
        end
    endgenerate

    // Flag the finished group
    always @(posedge clk) begin
        if (reset) begin
            group_done <= 1'b0;
            shadow_ready <= 1'b0;
        end else begin
            group_done <= half_valid[HALVES-1] & product_last;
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
        product_last <= last;
    end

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
            reg first_copy;

            always @(posedge product_clk) begin
                product <= lane_product;
            end

            // Keep one first flag per lane. Synthesis would merge the copies into a
            // single flop that drives every accumulator select of the array.
            (* keep *)
            always @(posedge product_clk) begin
                first_copy <= first;
            end

            assign products[16*lane+15:16*lane] = product;
            assign product_first[lane] = first_copy;
        end
    endgenerate

    // Stage 5: accumulators, one bank per half row
    generate
        for (part = 0; part < HALVES; part = part + 1) begin : g_bank
            tcn_clock_gate u_accumulator_gate (
                .clk(clk),
                .enable(half_valid[part]),
                .test_enable(scan_en),
                .gated_clk(accumulator_clk[part])
            );
        end
    endgenerate

    // Each half adds every product and loads only in its own cycle, so no half
    // select sits in the loop.
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_accumulate
            wire [15:0] lane_product = products[16*lane+15:16*lane];
            wire [31:0] lane_extended = {{16{lane_product[15]}}, lane_product};

            for (part = 0; part < HALVES; part = part + 1) begin : g_part
                reg [31:0] total;
                wire [31:0] total_add;
                wire [31:0] total_next;

                // Add the product
                tcn_prefix_adder #(
                    .WIDTH(32)
                ) u_adder (
                    .a(total),
                    .b(lane_extended),
                    .sum(total_add)
                );

                // Restart the sum on the first tap of a group
                assign total_next = product_first[lane] ? lane_extended : total_add;

                always @(posedge accumulator_clk[part]) begin
                    total <= total_next;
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
