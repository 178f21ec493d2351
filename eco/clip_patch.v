// Clipping counter patch

// The logic that release 1.1 adds to the release 1.0 database. Each input
// is a net of that database, and the names ending in _n are flop QN outputs,
// so they carry the register's value inverted.
module clip_patch (
    input  wire        clock_leaf,
    input  wire        scan_enable,
    input  wire        reset,
    input  wire [15:0] result_even_n,
    input  wire [15:0] result_odd_n,
    input  wire [31:0] overlap_tail_n,
    input  wire        overlap_valid_n,
    input  wire        result_index_top_n,
    input  wire        result_valid_n,
    input  wire        group_wide_n,
    input  wire [15:0] address_n,
    input  wire        param_done_n,
    input  wire        weight_done_n,
    input  wire [16:0] read_data_old,
    output wire [16:0] read_data_new,
    input  wire [15:0] scan_in,
    output wire [15:0] count_n
);

    // Sum each lane with its overlap
    wire [15:0] result_even = ~result_even_n;
    wire [15:0] result_odd = ~result_odd_n;
    wire        overlap_valid = ~overlap_valid_n;
    wire [15:0] overlap_even = overlap_valid ? ~overlap_tail_n[15:0] : 16'd0;
    wire [15:0] overlap_odd = overlap_valid ? ~overlap_tail_n[31:16] : 16'd0;
    wire [16:0] sum_even = {result_even[15], result_even} + {overlap_even[15], overlap_even};
    wire [16:0] sum_odd = {result_odd[15], result_odd} + {overlap_odd[15], overlap_odd};

    // Flag the samples of pairs 0 to 7 that saturate
    wire write_pair = ~result_valid_n & ~group_wide_n & result_index_top_n;
    wire clip_even = write_pair & (sum_even[16] ^ sum_even[15]);
    wire clip_odd = write_pair & (sum_odd[16] ^ sum_odd[15]);

    // Buffer the reset and the scan enable, so that each tree sees one load
    wire reset_local;
    wire scan_enable_local;

    BUFx2_ASAP7_75t_R reset_buffer (
        .A (reset),
        .Y (reset_local)
    );

    BUFx2_ASAP7_75t_R scan_enable_buffer (
        .A (scan_enable),
        .Y (scan_enable_local)
    );

    // Count them, and clear on the core reset
    wire [15:0] count = ~count_n;
    wire [15:0] count_next = reset_local ? 16'd0 : count + {15'd0, clip_even} + {15'd0, clip_odd};
    wire        count_clock;

    ICGx3_ASAP7_75t_R clip_gate (
        .CLK  (clock_leaf),
        .ENA  (clip_even | clip_odd | reset_local),
        .SE   (scan_enable_local),
        .GCLK (count_clock)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : count_bit
            SDFHx1_ASAP7_75t_R flop (
                .CLK (count_clock),
                .D   (count_next[bit_index]),
                .SE  (scan_enable_local),
                .SI  (scan_in[bit_index]),
                .QN  (count_n[bit_index])
            );
        end
    endgenerate

    // Return COUNT at 0x0004 and REVISION 1 at 0x0003 on local reads
    wire [15:0] address = ~address_n;
    wire        low_page = address[15:3] == 13'd0;
    wire        local_read = param_done_n & weight_done_n;
    wire        select_clip = low_page & (address[2:0] == 3'd4) & local_read;
    wire        select_info = low_page & (address[2:0] == 3'd3) & local_read;

    // End each read data path in one fast gate, since these D pins are the
    // release's worst setup endpoints
    wire [16:0] read_data_added = {select_info, {16{select_clip}} & count};

    generate
        for (bit_index = 0; bit_index < 17; bit_index = bit_index + 1) begin : read_bit
            OR2x2_ASAP7_75t_SL merge (
                .A (read_data_old[bit_index]),
                .B (read_data_added[bit_index]),
                .Y (read_data_new[bit_index])
            );
        end
    endgenerate

endmodule
