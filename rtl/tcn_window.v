// PCM input window

module tcn_window (
    input wire clk,
    input wire reset,
    input wire scan_en,
    input wire take,
    input wire [15:0] pcm_in_data,
    input wire hop_parity,
    input wire [4:0] tap,
    output wire [7:0] activation
);

    // Window coefficients w[0] to w[15], mirrored for w[16] to w[31]
    function [14:0] coefficient;
        input [3:0] index;
        begin
            case (index)
                4'd0: coefficient = 15'd1608;
                4'd1: coefficient = 15'd4808;
                4'd2: coefficient = 15'd7962;
                4'd3: coefficient = 15'd11039;
                4'd4: coefficient = 15'd14010;
                4'd5: coefficient = 15'd16846;
                4'd6: coefficient = 15'd19519;
                4'd7: coefficient = 15'd22005;
                4'd8: coefficient = 15'd24279;
                4'd9: coefficient = 15'd26319;
                4'd10: coefficient = 15'd28105;
                4'd11: coefficient = 15'd29621;
                4'd12: coefficient = 15'd30852;
                4'd13: coefficient = 15'd31785;
                4'd14: coefficient = 15'd32412;
                default: coefficient = 15'd32728;
            endcase
        end
    endfunction

    reg [3:0] fill_position;
    reg fill_set;

    reg [15:0] sample;
    reg [14:0] older_coefficient;
    reg [14:0] newer_coefficient;
    reg [4:0] sample_slot;
    reg sample_valid;

    reg signed [20:0] older_low;
    reg signed [20:0] older_middle;
    reg signed [20:0] older_high;
    reg signed [20:0] newer_low;
    reg signed [20:0] newer_middle;
    reg signed [20:0] newer_high;
    reg [4:0] product_slot;
    reg product_valid;

    reg [7:0] older_quotient;
    reg older_round;
    reg [7:0] newer_quotient;
    reg newer_round;
    reg [4:0] round_slot;
    reg round_valid;

    wire sample_clock;
    wire product_clock;
    wire round_clock;

    // Count samples within the hop being filled
    always @(posedge clk) begin
        if (reset) begin
            fill_position <= 4'd0;
            fill_set <= 1'b0;
        end else if (take) begin
            fill_position <= fill_position + 4'd1;
            if (fill_position == 4'd15) begin
                fill_set <= ~fill_set;
            end
        end
    end

    // Track the conversion pipeline
    always @(posedge clk) begin
        if (reset) begin
            sample_valid <= 1'b0;
            product_valid <= 1'b0;
            round_valid <= 1'b0;
        end else begin
            sample_valid <= take;
            product_valid <= sample_valid;
            round_valid <= product_valid;
        end
    end

    // Register the sample straight from the port
    tcn_clock_gate u_sample_gate (
        .clk(clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(sample_clock)
    );

    always @(posedge sample_clock) begin
        sample <= pcm_in_data;
        older_coefficient <= coefficient(fill_position);
        newer_coefficient <= coefficient(~fill_position);
        sample_slot <= {fill_set, fill_position};
    end

    // Multiply by five-bit slices of both coefficients
    wire signed [15:0] sample_signed;
    wire signed [5:0] older_low_factor;
    wire signed [5:0] older_middle_factor;
    wire signed [5:0] older_high_factor;
    wire signed [5:0] newer_low_factor;
    wire signed [5:0] newer_middle_factor;
    wire signed [5:0] newer_high_factor;

    assign sample_signed = sample;
    assign older_low_factor = {1'b0, older_coefficient[4:0]};
    assign older_middle_factor = {1'b0, older_coefficient[9:5]};
    assign older_high_factor = {1'b0, older_coefficient[14:10]};
    assign newer_low_factor = {1'b0, newer_coefficient[4:0]};
    assign newer_middle_factor = {1'b0, newer_coefficient[9:5]};
    assign newer_high_factor = {1'b0, newer_coefficient[14:10]};

    tcn_clock_gate u_product_gate (
        .clk(clk),
        .enable(sample_valid),
        .test_enable(scan_en),
        .gated_clk(product_clock)
    );

    always @(posedge product_clock) begin
        older_low <= sample_signed * older_low_factor;
        older_middle <= sample_signed * older_middle_factor;
        older_high <= sample_signed * older_high_factor;
        newer_low <= sample_signed * newer_low_factor;
        newer_middle <= sample_signed * newer_middle_factor;
        newer_high <= sample_signed * newer_high_factor;
        product_slot <= sample_slot;
    end

    // Sum the slices and find the rounding direction
    wire [30:0] older_sum;
    wire [30:0] newer_sum;

    assign older_sum = {older_high, 10'd0} + {{5{older_middle[20]}}, older_middle, 5'd0} + {{10{older_low[20]}}, older_low};
    assign newer_sum = {newer_high, 10'd0} + {{5{newer_middle[20]}}, newer_middle, 5'd0} + {{10{newer_low[20]}}, newer_low};

    tcn_clock_gate u_round_gate (
        .clk(clk),
        .enable(product_valid),
        .test_enable(scan_en),
        .gated_clk(round_clock)
    );

    // Round half to even on bit 23
    always @(posedge round_clock) begin
        older_quotient <= older_sum[30:23];
        older_round <= older_sum[22] & ((|older_sum[21:0]) | older_sum[23]);
        newer_quotient <= newer_sum[30:23];
        newer_round <= newer_sum[22] & ((|newer_sum[21:0]) | newer_sum[23]);
        round_slot <= product_slot;
    end

    // Saturate the rounded bytes
    wire [7:0] older_result;
    wire [7:0] newer_result;

    assign older_result = (older_quotient == 8'd127 && older_round) ? 8'd127 : older_quotient + {7'd0, older_round};
    assign newer_result = (newer_quotient == 8'd127 && newer_round) ? 8'd127 : newer_quotient + {7'd0, newer_round};

    // Store both bytes of each sample, with a written flag that reset clears
    wire [255:0] older_bytes;
    wire [255:0] newer_bytes;
    wire [31:0] filled;

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : entry
            reg [7:0] older;
            reg [7:0] newer;
            reg written;
            wire entry_clock;

            tcn_clock_gate u_entry_gate (
                .clk(clk),
                .enable(reset | (round_valid && round_slot == e)),
                .test_enable(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                older <= older_result;
                newer <= newer_result;
                written <= ~reset;
            end

            assign older_bytes[8*e+7:8*e] = older;
            assign newer_bytes[8*e+7:8*e] = newer;
            assign filled[e] = written;
        end
    endgenerate

    // Read the older half from the other set and the newer half from this one
    wire [4:0] read_slot;
    wire [7:0] read_byte;

    assign read_slot = {~(tap[4] ^ hop_parity), tap[3:0]};
    assign read_byte = tap[4] ? newer_bytes[8*read_slot +: 8] : older_bytes[8*read_slot +: 8];
    assign activation = filled[read_slot] ? read_byte : 8'd0;

endmodule
