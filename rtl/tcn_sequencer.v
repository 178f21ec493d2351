// Layer sequencer

`default_nettype none

module tcn_sequencer #(
    parameter LANES = 32
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // control and status
    input  wire         enable_next,
    output wire         clearing,
    output wire         running,
    output wire [31:0]  hop_count,

    // descriptor access
    input  wire         desc_write,
    input  wire [3:0]   desc_entry,
    input  wire [1:0]   desc_word,
    input  wire [31:0]  desc_write_data,
    output reg  [31:0]  desc_read_data,

    // PCM input and hop marks
    input  wire         pcm_in_valid,
    output wire         pcm_in_ready,
    output wire         hop_start,
    output wire         hop_done,
    output wire         hop_parity,
    input  wire         buffer_empty,
    input  wire         frame_written,

    // cache clear
    output wire [7:0]   clear_address,

    // layers for the tap gather
    output wire         walk_reset,
    output wire [7:0]   hop_index,
    output wire         current_valid,
    output wire [3:0]   current_entry,
    output wire [81:0]  current_layer,
    output wire         next_valid,
    output wire [3:0]   next_entry,
    output wire [81:0]  next_layer,
    output wire         layer_advance,
    output wire [1:0]   advance_memory,
    output wire [7:0]   advance_base,
    output wire [4:0]   advance_count,
    output wire         advance_skip,
    output wire [7:0]   advance_skip_base,
    input  wire         tracker_ready,

    // taps
    output wire         tap_fire,
    output wire [8:0]   tap_index,
    output wire         tap_final,
    output wire         tap_window,
    output wire         tap_capture,
    input  wire         tap_ready,
    input  wire [7:0]   tap_activation,

    // issue stage to the weight store
    output wire         read_valid,
    output wire [10:0]  read_row,

    // stage 3 to the MAC array
    output wire         mac_valid,
    output wire         mac_first,
    output wire         mac_last,
    output wire         mac_half,
    output wire [7:0]   mac_activation,

    // group fields for the drain
    output wire         group_end,
    output wire [3:0]   group_param,
    output wire         group_relu,
    output wire         group_residual,
    output wire         group_wide,
    output wire [1:0]   group_memory,
    output wire [7:0]   group_word,
    output wire         group_skip,
    output wire [7:0]   group_skip_word,
    input  wire         drain_busy
);

    genvar entry;
    integer i;

    // Descriptor table, one clock gate per word and no reset
    wire [82*16-1:0] table_bits;

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            wire        layer_clock;
            wire        main_clock;
            wire        skip_clock;
            wire        output_clock;
            wire        selected;
            reg  [20:0] layer_word;
            reg  [24:0] main_word;
            reg  [10:0] skip_word;
            reg  [24:0] output_word;

            assign selected = desc_write & (desc_entry == entry);

            tcn_clock_gate u_layer_gate (
                .clk         (clk),
                .enable      (selected & (desc_word == 2'd0)),
                .test_enable (scan_en),
                .gated_clk   (layer_clock)
            );

            tcn_clock_gate u_main_gate (
                .clk         (clk),
                .enable      (selected & (desc_word == 2'd1)),
                .test_enable (scan_en),
                .gated_clk   (main_clock)
            );

            tcn_clock_gate u_skip_gate (
                .clk         (clk),
                .enable      (selected & (desc_word == 2'd2)),
                .test_enable (scan_en),
                .gated_clk   (skip_clock)
            );

            tcn_clock_gate u_output_gate (
                .clk         (clk),
                .enable      (selected & (desc_word == 2'd3)),
                .test_enable (scan_en),
                .gated_clk   (output_clock)
            );

            always @(posedge layer_clock) begin
                layer_word <= desc_write_data[20:0];
            end

            always @(posedge main_clock) begin
                main_word <= desc_write_data[24:0];
            end

            always @(posedge skip_clock) begin
                skip_word <= desc_write_data[10:0];
            end

            always @(posedge output_clock) begin
                output_word <= desc_write_data[24:0];
            end

            assign table_bits[82*entry +: 82] = {output_word, skip_word, main_word, layer_word};
        end
    endgenerate

    // Read one descriptor word
    wire [81:0] read_entry_bits = table_bits[82*desc_entry +: 82];

    always @(*) begin
        case (desc_word)
            2'd0:    desc_read_data = {11'd0, read_entry_bits[20:0]};
            2'd1:    desc_read_data = {7'd0, read_entry_bits[45:21]};
            2'd2:    desc_read_data = {21'd0, read_entry_bits[56:46]};
            default: desc_read_data = {7'd0, read_entry_bits[81:57]};
        endcase
    end

    // Hop state registers
    reg         clearing_q;
    reg  [7:0]  clear_count;
    reg         running_q;
    reg  [3:0]  fill_count;
    reg         released_q;
    reg         ready_q;
    reg         hop_start_q;
    reg         hop_done_q;
    reg         frame_pending;
    reg  [31:0] hop_count_q;
    reg  [7:0]  hop_index_q;

    // Layer registers
    reg         next_valid_q;
    reg  [3:0]  next_entry_q;
    reg  [81:0] next_layer_q;
    reg  [15:0] remaining;
    reg         search_stale;
    reg         current_valid_q;
    reg  [3:0]  current_entry_q;
    reg  [81:0] current_layer_q;
    // A layer's taps come in whole blocks of 32, so its last tap always ends in
    // 5'b11111 and only the block of the last tap is held
    reg  [3:0]  current_last_block;
    wire [8:0]  current_last_tap = {current_last_block, 5'b11111};
    reg  [7:0]  current_out_base;
    reg  [7:0]  current_skip_base;

    // Tap walk registers
    reg  [8:0]  walk_tap;
    reg  [1:0]  walk_group;
    reg         walk_half;
    reg  [10:0] walk_row;
    reg         tap_first_q;
    reg         tap_last_q;
    reg         group_last_q;

    // Issue and delay registers
    reg         issue_valid;
    reg         issue_first;
    reg         issue_last;
    reg         issue_half;
    reg  [10:0] issue_row;
    reg  [7:0]  issue_activation;
    reg         delay_valid;
    reg         delay_first;
    reg         delay_last;
    reg         delay_half;
    reg  [7:0]  delay_activation;
    reg         stage3_valid;
    reg         stage3_first;
    reg         stage3_last;
    reg         stage3_half;
    reg  [7:0]  stage3_activation;

    // Group registers
    reg         group_end_q;
    reg  [3:0]  group_param_q;
    reg         group_relu_q;
    reg         group_residual_q;
    reg         group_wide_q;
    reg  [1:0]  group_memory_q;
    reg  [7:0]  group_word_q;
    reg         group_skip_q;
    reg  [7:0]  group_skip_word_q;

    // Fields of the current layer
    wire [20:0] current_layer_word = current_layer_q[20:0];
    wire [24:0] current_output_word = current_layer_q[81:57];
    wire [1:0]  current_groups = current_layer_word[4:3];
    wire [3:0]  current_param_base = current_layer_word[14:11];
    wire [1:0]  current_param_mask = current_layer_word[16:15];
    wire        current_relu = current_layer_word[17];
    wire        current_residual = current_layer_word[18];
    wire        current_wide = current_layer_word[19];
    wire        current_window = current_layer_word[20];

    // Fields of the next layer
    wire [20:0] next_layer_word = next_layer_q[20:0];
    wire [24:0] next_main_word = next_layer_q[45:21];
    wire [10:0] next_skip_word = next_layer_q[56:46];
    wire [24:0] next_output_word = next_layer_q[81:57];
    wire [1:0]  next_period = next_layer_word[2:1];
    wire [1:0]  next_groups = next_layer_word[4:3];
    wire [5:0]  next_row_base = next_layer_word[10:5];
    wire        next_wide = next_layer_word[19];
    wire        next_window = next_layer_word[20];
    wire        next_main_step = next_main_word[10];
    wire [1:0]  next_kernel = next_main_word[22:21];
    wire        next_skip_in = next_skip_word[0];
    wire [1:0]  next_out_memory = next_output_word[1:0];
    wire [7:0]  next_out_buffer = next_output_word[9:2];
    wire [1:0]  next_out_step = next_output_word[11:10];
    wire [4:0]  next_out_slots = next_output_word[16:12];
    wire        next_skip_out = next_output_word[17];
    wire [5:0]  next_skip_base = next_output_word[23:18];
    wire        next_skip_slots = next_output_word[24];

    // Derive the taps per group of the next layer
    wire [8:0] next_main_taps = {6'd0, next_kernel + 3'd1} << (3'd5 + {2'd0, next_main_step});
    wire [8:0] next_taps = next_window ? 9'd32 : next_main_taps + {3'd0, next_skip_in, 5'd0};

    // Count the output words of the next layer
    wire [4:0] next_group_count = {3'd0, next_groups} + 5'd1;

    // Derive the output slots of the next layer
    wire [7:0] period_hop = hop_index_q >> next_period;
    wire [4:0] out_slot = period_hop[4:0] & next_out_slots;
    wire [7:0] out_offset = {3'd0, out_slot} << (3'd2 + {1'b0, next_out_step});
    wire [7:0] next_out_base = next_out_buffer + out_offset;
    wire       skip_slot = period_hop[0] & next_skip_slots;
    wire [7:0] next_skip_base_word = 8'd192 + {2'd0, next_skip_base} + {5'd0, skip_slot, 2'd0};

    // Find the layers that run in the hop about to start
    reg [15:0] run_mask;
    reg [1:0]  entry_period;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            entry_period = table_bits[82*i+1 +: 2];
            case (entry_period)
                2'd0:    run_mask[i] = table_bits[82*i];
                2'd1:    run_mask[i] = table_bits[82*i] & hop_count_q[0];
                2'd2:    run_mask[i] = table_bits[82*i] & (&hop_count_q[1:0]);
                default: run_mask[i] = table_bits[82*i] & (&hop_count_q[2:0]);
            endcase
        end
    end

    // Hop start and sample handshake
    // Take leaves out the reset gate of the port, because every flop that it reaches is reset at the same edge.
    wire take = pcm_in_valid & ready_q;
    wire start = take & (fill_count == 4'd15);

    // Pick the lowest remaining entry
    wire [15:0] search_mask = running_q ? remaining : run_mask;
    wire [15:0] search_onehot = search_mask & (~search_mask + 16'd1);
    reg  [3:0]  search_entry;
    reg  [81:0] search_bits;

    always @(*) begin
        search_entry = 4'd0;
        search_bits = 82'd0;
        for (i = 0; i < 16; i = i + 1) begin
            if (search_onehot[i]) begin
                search_entry = i[3:0];
            end
            search_bits = search_bits | ({82{search_onehot[i]}} & table_bits[82*i +: 82]);
        end
    end

    // Tap walk decisions
    // The end flags are registered one tap ahead, so that the layer advance is a few gates from flops.
    wire final_half = (LANES == 32) | walk_half;
    wire finish_armed = final_half & tap_last_q & group_last_q;
    wire fire = current_valid_q & tap_ready;
    wire group_fire = fire & final_half & tap_last_q;
    wire layer_finish = fire & finish_armed;
    wire advance = next_valid_q & tracker_ready & (~current_valid_q | layer_finish);
    wire next_refill = running_q & (~next_valid_q | advance);

    // Preload the first layer of a hop while idle
    // The search is loaded once after every hop and descriptor write, so that pcm_in_valid reaches only next_valid_q.
    wire preload = ~running_q & search_stale;
    wire next_load = preload | next_refill;
    wire walk_done = ~current_valid_q & ~next_valid_q & ~(|remaining);

    // Hop end and next-state values for the ready flop
    // A hop ends with its frame while the wide group still drains its overlap half, which reads and writes no memory.
    wire drain_writing = drain_busy & ~group_wide_q;
    wire hop_end = running_q & walk_done & ~issue_valid & ~drain_writing & (~frame_pending | frame_written);
    wire running_next = start | (running_q & ~hop_end);
    wire e0_read = fire & final_half & current_window & group_last_q & (walk_tap == 9'd15);
    wire released_next = ~start & (released_q | e0_read);
    wire [3:0] fill_next = fill_count + {3'd0, take};
    wire clearing_next = clearing_q & (clear_count != 8'd255);
    wire last_sample_ready = ~running_next & buffer_empty;
    wire early_sample_ready = ~running_next | released_next;
    wire sample_ready = (fill_next == 4'd15) ? last_sample_ready : early_sample_ready;
    wire ready_next = ~clearing_next & enable_next & sample_ready;

    // Run the clear, the hop state and the sample count
    always @(posedge clk) begin
        if (reset) begin
            clearing_q <= 1'b1;
            clear_count <= 8'd0;
            running_q <= 1'b0;
            fill_count <= 4'd0;
            released_q <= 1'b0;
            ready_q <= 1'b0;
            hop_start_q <= 1'b0;
            hop_done_q <= 1'b0;
            frame_pending <= 1'b0;
        end else begin
            clearing_q <= clearing_next;
            clear_count <= clear_count + {7'd0, clearing_q};
            running_q <= running_next;
            fill_count <= fill_next;
            released_q <= released_next;
            ready_q <= ready_next;
            hop_start_q <= start;
            hop_done_q <= hop_end;
            if (group_fire & current_wide) begin
                frame_pending <= 1'b1;
            end else if (frame_written) begin
                frame_pending <= 1'b0;
            end
        end
    end

    // Count hops
    wire hop_clock;

    tcn_clock_gate u_hop_gate (
        .clk         (clk),
        .enable      (start | reset),
        .test_enable (scan_en),
        .gated_clk   (hop_clock)
    );

    always @(posedge hop_clock) begin
        if (reset) begin
            hop_count_q <= 32'd0;
            hop_index_q <= 8'd0;
        end else begin
            hop_count_q <= hop_count_q + 32'd1;
            hop_index_q <= hop_count_q[7:0];
        end
    end

    // Mark the preloaded search stale when the run mask may change
    always @(posedge clk) begin
        if (reset | desc_write | running_q) begin
            search_stale <= 1'b1;
        end else if (preload) begin
            search_stale <= 1'b0;
        end
    end

    // Look ahead to the next layer
    always @(posedge clk) begin
        if (reset) begin
            next_valid_q <= 1'b0;
            remaining <= 16'd0;
        end else begin
            if (next_load) begin
                remaining <= search_mask & ~search_onehot;
            end
            if (start | next_refill) begin
                next_valid_q <= |search_mask;
            end else if (advance) begin
                next_valid_q <= 1'b0;
            end
        end
    end

    wire next_clock;

    tcn_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (next_load & (|search_mask)),
        .test_enable (scan_en),
        .gated_clk   (next_clock)
    );

    always @(posedge next_clock) begin
        next_entry_q <= search_entry;
        next_layer_q <= search_bits;
    end

    // Take the next layer as the current one
    always @(posedge clk) begin
        if (reset) begin
            current_valid_q <= 1'b0;
        end else if (advance) begin
            current_valid_q <= 1'b1;
        end else if (layer_finish) begin
            current_valid_q <= 1'b0;
        end
    end

    wire current_clock;

    tcn_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (current_clock)
    );

    always @(posedge current_clock) begin
        current_entry_q <= next_entry_q;
        current_layer_q <= next_layer_q;
        current_last_block <= next_taps[8:5] - 4'd1;
        current_out_base <= next_out_base;
        current_skip_base <= next_skip_base_word;
    end

    // Compare the following tap and group with the registered limits
    wire [8:0] tap_following = walk_tap + 9'd1;
    wire [1:0] group_following = walk_group + 2'd1;
    wire       tap_following_last = tap_following == current_last_tap;
    wire       group_following_last = group_following == current_groups;
    wire       next_single_group = next_groups == 2'd0;

    // Walk the taps, halves and groups of the current layer
    // A layer has at least 32 taps, so the first tap of a group is never its last.
    always @(posedge clk) begin
        if (reset) begin
            walk_tap <= 9'd0;
            walk_group <= 2'd0;
            walk_half <= 1'b0;
            walk_row <= 11'd0;
            tap_first_q <= 1'b0;
            tap_last_q <= 1'b0;
            group_last_q <= 1'b0;
        end else if (advance) begin
            walk_tap <= 9'd0;
            walk_group <= 2'd0;
            walk_half <= 1'b0;
            walk_row <= {next_row_base, 5'd0};
            tap_first_q <= 1'b1;
            tap_last_q <= 1'b0;
            group_last_q <= next_single_group;
        end else if (fire & ~final_half) begin
            walk_half <= 1'b1;
        end else if (fire) begin
            walk_half <= 1'b0;
            walk_row <= walk_row + 11'd1;
            if (tap_last_q) begin
                walk_tap <= 9'd0;
                walk_group <= group_following;
                tap_first_q <= 1'b1;
                tap_last_q <= 1'b0;
                group_last_q <= group_following_last;
            end else begin
                walk_tap <= tap_following;
                tap_first_q <= 1'b0;
                tap_last_q <= tap_following_last;
            end
        end
    end

    // Issue stage flags
    always @(posedge clk) begin
        if (reset) begin
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            issue_half <= 1'b0;
            group_end_q <= 1'b0;
        end else begin
            issue_valid <= fire;
            issue_first <= fire & tap_first_q;
            issue_last <= fire & tap_last_q;
            issue_half <= fire & walk_half;
            group_end_q <= group_fire;
        end
    end

    // Issue stage row and activation
    wire issue_clock;

    tcn_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (fire),
        .test_enable (scan_en),
        .gated_clk   (issue_clock)
    );

    always @(posedge issue_clock) begin
        issue_row <= walk_row;
        issue_activation <= tap_activation;
    end

    // Delay the activation and flags to the weight register
    always @(posedge clk) begin
        if (reset) begin
            delay_valid <= 1'b0;
            delay_first <= 1'b0;
            delay_last <= 1'b0;
            delay_half <= 1'b0;
            stage3_valid <= 1'b0;
            stage3_first <= 1'b0;
            stage3_last <= 1'b0;
            stage3_half <= 1'b0;
        end else begin
            delay_valid <= issue_valid;
            delay_first <= issue_first;
            delay_last <= issue_last;
            delay_half <= issue_half;
            stage3_valid <= delay_valid;
            stage3_first <= delay_first;
            stage3_last <= delay_last;
            stage3_half <= delay_half;
        end
    end

    wire delay_clock;
    wire stage3_clock;

    tcn_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (delay_clock)
    );

    tcn_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (delay_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clock)
    );

    always @(posedge delay_clock) begin
        delay_activation <= issue_activation;
    end

    always @(posedge stage3_clock) begin
        stage3_activation <= delay_activation;
    end

    // Latch the drain fields with the last tap of a group
    wire group_clock;

    tcn_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_fire),
        .test_enable (scan_en),
        .gated_clk   (group_clock)
    );

    always @(posedge group_clock) begin
        group_param_q <= current_param_base + {2'd0, walk_group & current_param_mask};
        group_relu_q <= current_relu;
        group_residual_q <= current_residual;
        group_wide_q <= current_wide;
        group_memory_q <= current_output_word[1:0];
        group_word_q <= current_out_base + {4'd0, walk_group, 2'd0};
        group_skip_q <= current_output_word[17];
        group_skip_word_q <= current_skip_base + {4'd0, walk_group, 2'd0};
    end

    // Status and hop outputs
    assign clearing = clearing_q;
    assign running = running_q;
    assign hop_count = hop_count_q;
    assign pcm_in_ready = ready_q & ~reset;
    assign hop_start = hop_start_q & ~reset;
    assign hop_done = hop_done_q & ~reset;
    assign hop_parity = hop_index_q[0];
    assign clear_address = clear_count;

    // Layers to the tap gather
    assign walk_reset = start;
    assign hop_index = hop_index_q;
    assign current_valid = current_valid_q;
    assign current_entry = current_entry_q;
    assign current_layer = current_layer_q;
    assign next_valid = next_valid_q;
    assign next_entry = next_entry_q;
    assign next_layer = next_layer_q;
    assign layer_advance = advance;
    assign advance_memory = next_out_memory;
    assign advance_base = next_out_base;
    assign advance_count = next_wide ? 5'd0 : next_group_count << 2;
    assign advance_skip = next_skip_out & ~next_wide;
    assign advance_skip_base = next_skip_base_word;

    // Taps
    assign tap_fire = fire;
    assign tap_index = walk_tap;
    assign tap_final = final_half;
    assign tap_window = current_window;
    assign tap_capture = fire & current_residual & ~walk_half & (walk_tap[8:5] == current_last_tap[8:5]);

    // Issue and stage 3
    assign read_valid = issue_valid;
    assign read_row = issue_row;
    assign mac_valid = stage3_valid;
    assign mac_first = stage3_first;
    assign mac_last = stage3_last;
    assign mac_half = stage3_half;
    assign mac_activation = stage3_activation;

    // Group fields
    assign group_end = group_end_q;
    assign group_param = group_param_q;
    assign group_relu = group_relu_q;
    assign group_residual = group_residual_q;
    assign group_wide = group_wide_q;
    assign group_memory = group_memory_q;
    assign group_word = group_word_q;
    assign group_skip = group_skip_q;
    assign group_skip_word = group_skip_word_q;

    // Check that no sample lands in the older window half before its last read
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(take && running_q && !released_q));
        end
    end

    // Check that a hop starts from the preloaded search
    always @(posedge clk) begin
        if (!reset && start && !preload) begin
            assert (remaining == (search_mask & ~search_onehot));
            assert (!(|search_mask) || (next_entry_q == search_entry && next_layer_q == search_bits));
        end
    end

    // Check the registered end flags against the walk position
    always @(posedge clk) begin
        if (!reset && current_valid_q) begin
            assert (tap_first_q == (walk_tap == 9'd0));
            assert (tap_last_q == (walk_tap == current_last_tap));
            assert (group_last_q == (walk_group == current_groups));
        end
    end

endmodule

`default_nettype wire
