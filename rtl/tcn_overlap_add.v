// Output overlap-add

module tcn_overlap_add (
    input wire clk,
    input wire reset,
    input wire scan_en,
    input wire result_valid,
    input wire [15:0] result_even,
    input wire [15:0] result_odd,
    output wire pcm_out_valid,
    input wire pcm_out_ready,
    output wire [15:0] pcm_out_data,
    output wire buffer_empty,
    output wire frame_written,
    output wire clip_even,
    output wire clip_odd
);

    reg [3:0] result_index;
    reg overlap_valid;
    reg [4:0] written;
    reg [4:0] read_index;
    reg frame_pending;
    reg written_pulse;
    reg out_valid;
    reg [15:0] out_data;

    wire write_pair;
    wire frame_start;
    wire load;
    wire taken;

    // Pairs 0 to 7 of a frame are output samples, pairs 8 to 15 the next overlap
    assign write_pair = result_valid & ~result_index[3];
    assign frame_start = write_pair & (result_index == 4'd0);

    always @(posedge clk) begin
        if (reset) begin
            result_index <= 4'd0;
            overlap_valid <= 1'b0;
            written_pulse <= 1'b0;
        end else begin
            written_pulse <= write_pair & (result_index == 4'd7);
            if (result_valid) begin
                result_index <= result_index + 4'd1;
                if (result_index == 4'd15) begin
                    overlap_valid <= 1'b1;
                end
            end
        end
    end

    // Shift the overlap through eight pairs, so that the head holds v[2k] and v[2k+1] in cycle k
    wire overlap_clock;
    reg [31:0] overlap [0:7];
    integer s;

    tcn_clock_gate u_overlap_gate (
        .clk(clk),
        .enable(result_valid),
        .test_enable(scan_en),
        .gated_clk(overlap_clock)
    );

    always @(posedge overlap_clock) begin
        overlap[0] <= {result_odd, result_even};
        for (s = 1; s < 8; s = s + 1) begin
            overlap[s] <= overlap[s-1];
        end
    end

    // Add the overlap and saturate to INT16
    wire [15:0] overlap_even;
    wire [15:0] overlap_odd;
    wire [16:0] sum_even;
    wire [16:0] sum_odd;
    wire [15:0] sample_even;
    wire [15:0] sample_odd;

    assign overlap_even = overlap_valid ? overlap[7][15:0] : 16'd0;
    assign overlap_odd = overlap_valid ? overlap[7][31:16] : 16'd0;
    assign sum_even = {result_even[15], result_even} + {overlap_even[15], overlap_even};
    assign sum_odd = {result_odd[15], result_odd} + {overlap_odd[15], overlap_odd};
    assign sample_even = (sum_even[16] == sum_even[15]) ? sum_even[15:0] : {sum_even[16], {15{~sum_even[16]}}};
    assign sample_odd = (sum_odd[16] == sum_odd[15]) ? sum_odd[15:0] : {sum_odd[16], {15{~sum_odd[16]}}};

    // Flag the output samples that saturate as their pair is written
    assign clip_even = write_pair & (sum_even[16] != sum_even[15]);
    assign clip_odd = write_pair & (sum_odd[16] != sum_odd[15]);

    // Write output samples a pair at a time
    wire [255:0] buffer;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : pair
            reg [31:0] samples;
            wire pair_clock;

            tcn_clock_gate u_pair_gate (
                .clk(clk),
                .enable(write_pair && result_index[2:0] == p),
                .test_enable(scan_en),
                .gated_clk(pair_clock)
            );

            always @(posedge pair_clock) begin
                samples <= {sample_odd, sample_even};
            end

            assign buffer[32*p+31:32*p] = samples;
        end
    endgenerate

    // Send the samples in order as soon as they are written
    assign load = (read_index < written) & (~out_valid | pcm_out_ready);
    assign taken = out_valid & pcm_out_ready;

    always @(posedge clk) begin
        if (reset) begin
            written <= 5'd0;
            read_index <= 5'd0;
            out_valid <= 1'b0;
            frame_pending <= 1'b0;
        end else begin
            if (write_pair) begin
                written <= {result_index[2:0], 1'b0} + 5'd2;
            end
            if (frame_start) begin
                read_index <= 5'd0;
            end else if (load) begin
                read_index <= read_index + 5'd1;
            end
            if (load) begin
                out_valid <= 1'b1;
            end else if (pcm_out_ready) begin
                out_valid <= 1'b0;
            end
            if (frame_start) begin
                frame_pending <= 1'b1;
            end else if (taken && read_index == 5'd16) begin
                frame_pending <= 1'b0;
            end
        end
    end

    wire out_clock;

    tcn_clock_gate u_out_gate (
        .clk(clk),
        .enable(load | reset),
        .test_enable(scan_en),
        .gated_clk(out_clock)
    );

    always @(posedge out_clock) begin
        if (reset) begin
            out_data <= 16'd0;
        end else begin
            out_data <= buffer[16*read_index[3:0] +: 16];
        end
    end

    // Drop the valid as soon as reset is asserted
    assign pcm_out_valid = out_valid & ~reset;
    assign pcm_out_data = out_data;
    assign buffer_empty = ~frame_pending;
    assign frame_written = written_pulse;

endmodule
