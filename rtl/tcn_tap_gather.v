// Tap gather

`default_nettype none

module tcn_tap_gather (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // layers from the sequencer
    input  wire         walk_reset,
    input  wire [7:0]   hop_index,
    input  wire         current_valid,
    input  wire [3:0]   current_entry,
    input  wire [81:0]  current_layer,
    input  wire         next_valid,
    input  wire [3:0]   next_entry,
    input  wire [81:0]  next_layer,

    // output words of the layers in flight
    input  wire         layer_advance,
    input  wire [1:0]   advance_memory,
    input  wire [7:0]   advance_base,
    input  wire [4:0]   advance_count,
    input  wire         advance_skip,
    input  wire [7:0]   advance_skip_base,
    output wire         tracker_ready,
    input  wire         drain_write,

    // taps to the issue stage
    input  wire         tap_fire,
    input  wire [8:0]   tap_index,
    input  wire         tap_final,
    input  wire         tap_window,
    input  wire         tap_capture,
    output wire         tap_ready,
    output wire [7:0]   tap_activation,

    // window taps
    output wire [4:0]   window_tap,
    input  wire [7:0]   window_activation,

    // residual input of the last group
    output wire [255:0] residual,

    // buffer reads
    output wire         fetch_request,
    output wire [1:0]   fetch_memory,
    output wire [7:0]   fetch_address,
    input  wire         fetch_grant,
    input  wire         fetch_data_valid,
    input  wire [63:0]  fetch_data
);

    localparam MEMORY_S = 2'd3;

    // Bits that toggle when a value counts up by one
    function [7:0] up_mask;
        input [7:0] value;
        integer b;
        begin
            up_mask[0] = 1'b1;
            for (b = 1; b < 8; b = b + 1) begin
                up_mask[b] = up_mask[b-1] & value[b-1];
            end
        end
    endfunction

    // Bits that toggle when a value counts down by one
    function [7:0] down_mask;
        input [7:0] value;
        integer b;
        begin
            down_mask[0] = 1'b1;
            for (b = 1; b < 8; b = b + 1) begin
                down_mask[b] = down_mask[b-1] & ~value[b-1];
            end
        end
    endfunction

    // Walker state
    reg         walk_any;
    reg  [3:0]  walk_entry;
    reg         walk_busy;

    // Walker layer fields
    reg  [1:0]  field_groups;
    reg         field_skip_in;
    reg  [7:0]  field_skip_base;
    reg  [1:0]  field_memory;
    reg  [7:0]  field_base;
    reg         field_step;
    reg  [4:0]  field_slots;
    reg  [1:0]  field_kernel;
    reg  [1:0]  field_dilation;
    reg  [4:0]  field_slot0;

    // Walker position
    reg  [1:0]  walk_group;
    reg         walk_in_skip;
    reg  [1:0]  walk_step;
    reg  [2:0]  walk_word;
    reg  [4:0]  walk_slot;
    reg  [7:0]  walk_address;
    reg  [1:0]  walk_memory;

    // Choose the layer to enter
    wire current_ahead = current_valid & (~walk_any | (current_entry > walk_entry));
    wire next_ahead = next_valid & (~walk_any | (next_entry > walk_entry));
    wire enter_current = ~walk_busy & current_ahead;
    wire enter_next = ~walk_busy & ~current_ahead & next_ahead;
    wire enter = enter_current | enter_next;
    wire [81:0] source_layer = enter_current ? current_layer : next_layer;
    wire [3:0]  source_entry = enter_current ? current_entry : next_entry;

    // Fields of the entered layer
    wire        source_window = source_layer[20];
    wire [1:0]  source_groups = source_layer[4:3];
    wire [24:0] source_main = source_layer[45:21];
    wire [10:0] source_skip = source_layer[56:46];
    wire [1:0]  source_memory = source_main[1:0];
    wire [7:0]  source_base = source_main[9:2];
    wire        source_step = source_main[10];
    wire [4:0]  source_slots = source_main[15:11];
    wire [1:0]  source_rate = source_main[17:16];
    wire [2:0]  source_lag = source_main[20:18];
    wire [1:0]  source_kernel = source_main[22:21];
    wire [1:0]  source_dilation = source_main[24:23];
    wire        source_skip_in = source_skip[0];
    wire [5:0]  source_skip_offset = source_skip[6:1];
    wire        source_skip_slots = source_skip[7];
    wire [1:0]  source_skip_rate = source_skip[9:8];
    wire        source_skip_lag = source_skip[10];

    // Find the oldest main slot and the skip slot
    wire [7:0] main_hop = hop_index >> source_rate;
    wire [4:0] kernel_span = {3'd0, source_kernel} << source_dilation;
    wire [4:0] source_slot0 = (main_hop[4:0] - {2'd0, source_lag} - kernel_span) & source_slots;
    wire [7:0] skip_hop = hop_index >> source_skip_rate;
    wire       skip_slot = (skip_hop[0] ^ source_skip_lag) & source_skip_slots;
    wire [7:0] source_skip_base = 8'd192 + {2'd0, source_skip_offset} + {5'd0, skip_slot, 2'd0};

    // Start a group from the entered or held fields
    wire        start_skip_in = enter ? source_skip_in : field_skip_in;
    wire [7:0]  start_skip_base = enter ? source_skip_base : field_skip_base;
    wire [1:0]  start_memory = enter ? source_memory : field_memory;
    wire [7:0]  start_base = enter ? source_base : field_base;
    wire        start_step = enter ? source_step : field_step;
    wire [4:0]  start_slot = enter ? source_slot0 : field_slot0;
    wire [7:0]  start_offset = start_step ? {start_slot, 3'd0} : {1'b0, start_slot, 2'd0};
    wire [7:0]  start_main_address = start_base + start_offset;

    // Step to the next slot of the main input
    wire [4:0]  slot_plus = (walk_slot + (5'd1 << field_dilation)) & field_slots;
    wire [7:0]  slot_offset = field_step ? {slot_plus, 3'd0} : {1'b0, slot_plus, 2'd0};
    wire [4:0]  first_slot = field_slot0;
    wire [7:0]  first_offset = field_step ? {first_slot, 3'd0} : {1'b0, first_slot, 2'd0};
    wire [2:0]  last_word = (walk_in_skip | ~field_step) ? 3'd3 : 3'd7;
    wire        word_end = walk_word == last_word;
    wire        step_end = walk_step == field_kernel;
    wire        group_end = walk_group == field_groups;

    // Walk skip words, main steps and groups
    always @(posedge clk) begin
        if (reset) begin
            walk_any <= 1'b0;
            walk_entry <= 4'd0;
            walk_busy <= 1'b0;
        end else if (walk_reset) begin
            walk_any <= 1'b0;
            walk_busy <= 1'b0;
        end else if (enter) begin
            walk_any <= 1'b1;
            walk_entry <= source_entry;
            walk_busy <= ~source_window;
        end else if (fetch_grant & word_end & ~walk_in_skip & step_end & group_end) begin
            walk_busy <= 1'b0;
        end
    end

    wire field_clock;

    tcn_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (enter),
        .test_enable (scan_en),
        .gated_clk   (field_clock)
    );

    always @(posedge field_clock) begin
        field_groups <= source_groups;
        field_skip_in <= source_skip_in;
        field_skip_base <= source_skip_base;
        field_memory <= source_memory;
        field_base <= source_base;
        field_step <= source_step;
        field_slots <= source_slots;
        field_kernel <= source_kernel;
        field_dilation <= source_dilation;
        field_slot0 <= source_slot0;
    end

    wire position_clock;
    wire restart = enter | (fetch_grant & word_end & ~walk_in_skip & step_end);

    tcn_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (enter | fetch_grant),
        .test_enable (scan_en),
        .gated_clk   (position_clock)
    );

    always @(posedge position_clock) begin
        if (restart) begin
            walk_group <= enter ? 2'd0 : walk_group + 2'd1;
            walk_in_skip <= start_skip_in;
            walk_step <= 2'd0;
            walk_word <= 3'd0;
            walk_slot <= start_slot;
            walk_address <= start_skip_in ? start_skip_base : start_main_address;
            walk_memory <= start_skip_in ? MEMORY_S : start_memory;
        end else if (~word_end) begin
            walk_word <= walk_word + 3'd1;
            walk_address <= walk_address + 8'd1;
        end else if (walk_in_skip) begin
            walk_in_skip <= 1'b0;
            walk_step <= 2'd0;
            walk_word <= 3'd0;
            walk_slot <= first_slot;
            walk_address <= field_base + first_offset;
            walk_memory <= field_memory;
        end else begin
            walk_step <= walk_step + 2'd1;
            walk_word <= 3'd0;
            walk_slot <= slot_plus;
            walk_address <= field_base + slot_offset;
        end
    end

    // Pending output words of the previous and current layers
    reg  [3:0] older_entry;
    reg  [1:0] older_memory;
    reg  [7:0] older_base;
    reg  [4:0] older_count;
    reg        older_skip;
    reg  [7:0] older_skip_base;
    reg  [3:0] newer_entry;
    reg  [1:0] newer_memory;
    reg  [7:0] newer_base;
    reg  [4:0] newer_count;
    reg        newer_skip;
    reg  [7:0] newer_skip_base;
    reg        older_empty;

    wire       older_pending = ~older_empty;
    wire       newer_pending = newer_count != 5'd0;
    wire       older_written = drain_write & older_pending;
    wire       newer_written = drain_write & ~older_pending;

    // Step the bases and counts by toggle masks from the flops
    // The late drain write only gates the masks, so it stays two gates from the flops.
    wire [7:0] older_count_mask = down_mask({3'd0, older_count});
    wire [7:0] newer_count_mask = down_mask({3'd0, newer_count});
    wire [7:0] older_base_next = older_base ^ (up_mask(older_base) & {8{older_written}});
    wire [7:0] older_skip_next = older_skip_base ^ (up_mask(older_skip_base) & {8{older_written}});
    wire [4:0] older_count_next = older_count ^ (older_count_mask[4:0] & {5{older_written}});
    wire [7:0] newer_base_next = newer_base ^ (up_mask(newer_base) & {8{newer_written}});
    wire [7:0] newer_skip_next = newer_skip_base ^ (up_mask(newer_skip_base) & {8{newer_written}});
    wire [4:0] newer_count_next = newer_count ^ (newer_count_mask[4:0] & {5{newer_written}});

    // Flag an empty older count ahead, since it gates the layer advance
    wire       newer_empty_next = newer_written ? (newer_count == 5'd1) : (newer_count == 5'd0);
    wire       older_empty_next = older_empty | ((older_count == 5'd1) & drain_write);

    always @(posedge clk) begin
        if (reset | walk_reset) begin
            older_count <= 5'd0;
            newer_count <= 5'd0;
            older_empty <= 1'b1;
        end else if (layer_advance) begin
            older_count <= newer_count_next;
            newer_count <= advance_count;
            older_empty <= newer_empty_next;
        end else begin
            older_count <= older_count_next;
            newer_count <= newer_count_next;
            older_empty <= older_empty_next;
        end
    end

    wire tracker_clock;

    tcn_clock_gate u_tracker_gate (
        .clk         (clk),
        .enable      (layer_advance | drain_write),
        .test_enable (scan_en),
        .gated_clk   (tracker_clock)
    );

    always @(posedge tracker_clock) begin
        if (layer_advance) begin
            older_entry <= newer_entry;
            older_memory <= newer_memory;
            older_base <= newer_base_next;
            older_skip <= newer_skip;
            older_skip_base <= newer_skip_next;
            newer_entry <= next_entry;
            newer_memory <= advance_memory;
            newer_base <= advance_base;
            newer_skip <= advance_skip;
            newer_skip_base <= advance_skip_base;
        end else begin
            older_base <= older_base_next;
            older_skip_base <= older_skip_next;
            newer_base <= newer_base_next;
            newer_skip_base <= newer_skip_next;
        end
    end

    // Hold a fetch that would read a word before its drain has written it
    wire [7:0] older_distance = walk_address - older_base;
    wire [7:0] older_skip_distance = walk_address - older_skip_base;
    wire [7:0] newer_distance = walk_address - newer_base;
    wire [7:0] newer_skip_distance = walk_address - newer_skip_base;
    wire older_hit = (walk_memory == older_memory) & (older_distance < {3'd0, older_count});
    wire older_skip_hit = older_skip & (walk_memory == MEMORY_S) & (older_skip_distance < {3'd0, older_count});
    wire newer_hit = (walk_memory == newer_memory) & (newer_distance < {3'd0, newer_count});
    wire newer_skip_hit = newer_skip & (walk_memory == MEMORY_S) & (newer_skip_distance < {3'd0, newer_count});
    wire older_conflict = older_pending & (older_entry < walk_entry) & (older_hit | older_skip_hit);
    wire newer_conflict = newer_pending & (newer_entry < walk_entry) & (newer_hit | newer_skip_hit);

    // Two-word fetch buffer
    reg  [63:0] buffer_word0;
    reg  [63:0] buffer_word1;
    reg         write_pointer;
    reg         read_pointer;
    reg  [1:0]  buffer_count;
    reg  [1:0]  reserved;

    wire pop = tap_fire & ~tap_window & tap_final & (tap_index[2:0] == 3'd7);

    assign fetch_request = walk_busy & (reserved != 2'd2) & ~older_conflict & ~newer_conflict;
    assign fetch_memory = walk_memory;
    assign fetch_address = walk_address;

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            buffer_count <= 2'd0;
            reserved <= 2'd0;
        end else begin
            write_pointer <= write_pointer ^ fetch_data_valid;
            read_pointer <= read_pointer ^ pop;
            buffer_count <= buffer_count + {1'b0, fetch_data_valid} - {1'b0, pop};
            reserved <= reserved + {1'b0, fetch_grant} - {1'b0, pop};
        end
    end

    wire word0_clock;
    wire word1_clock;

    tcn_clock_gate u_word0_gate (
        .clk         (clk),
        .enable      (fetch_data_valid & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (word0_clock)
    );

    tcn_clock_gate u_word1_gate (
        .clk         (clk),
        .enable      (fetch_data_valid & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (word1_clock)
    );

    always @(posedge word0_clock) begin
        buffer_word0 <= fetch_data;
    end

    always @(posedge word1_clock) begin
        buffer_word1 <= fetch_data;
    end

    // Unpack the byte of the current tap
    wire [63:0] head_word = read_pointer ? buffer_word1 : buffer_word0;
    wire [7:0]  head_byte = head_word[8*tap_index[2:0] +: 8];

    assign tap_ready = tap_window | (buffer_count != 2'd0);
    assign tap_activation = tap_window ? window_activation : head_byte;
    assign window_tap = tap_index[4:0];

    // Shift in the newest 32 taps of a residual layer
    reg  [255:0] residual_bytes;
    wire         residual_clock;

    tcn_clock_gate u_residual_gate (
        .clk         (clk),
        .enable      (tap_capture),
        .test_enable (scan_en),
        .gated_clk   (residual_clock)
    );

    always @(posedge residual_clock) begin
        residual_bytes <= {tap_activation, residual_bytes[255:8]};
    end

    assign residual = residual_bytes;

    assign tracker_ready = older_empty;

    // Check the fetch buffer bookkeeping and the empty flag
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(pop && buffer_count == 2'd0));
            assert (!(fetch_data_valid && buffer_count == 2'd2));
            assert (older_empty == (older_count == 5'd0));
        end
    end

endmodule

`default_nettype wire
