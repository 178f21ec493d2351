// Blustery-TCN top level

`default_nettype none

module blustery_tcn #(
    parameter LANES = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    // PCM input
    input  wire         pcm_in_valid,
    output wire         pcm_in_ready,
    input  wire [15:0]  pcm_in_data,

    // PCM output
    output wire         pcm_out_valid,
    input  wire         pcm_out_ready,
    output wire [15:0]  pcm_out_data,

    // hop marks
    output wire         hop_start,
    output wire         hop_done,

    // register port
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    // scan
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [23:0]  scan_in,
    output wire [23:0]  scan_out
);

    // Resets
    wire reset;
    wire reg_reset;

    tcn_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .reset     (reset)
    );

    tcn_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n     (reg_rst_n),
        .scan_mode (scan_mode),
        .reset     (reg_reset)
    );

    // Register port
    wire        serve;
    wire        access_valid;
    wire        access_write;
    wire [15:0] access_address;
    wire [31:0] access_write_data;
    wire        access_done;
    wire [31:0] access_read_data;

    tcn_regport u_regport (
        .reg_clk           (reg_clk),
        .reg_reset         (reg_reset),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .serve             (serve),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_read_data  (access_read_data)
    );

    // Control and status registers
    wire        enable_next;
    wire        clearing;
    wire        running;
    wire [31:0] hop_count;
    wire        desc_write;
    wire [3:0]  desc_entry;
    wire [1:0]  desc_word;
    wire [31:0] desc_write_data;
    wire [31:0] desc_read_data;
    wire        param_valid;
    wire        param_write;
    wire [7:0]  param_word;
    wire        param_high;
    wire [31:0] param_write_data;
    wire        param_done;
    wire [31:0] param_read_data;
    wire        weight_valid;
    wire        weight_write;
    wire [13:0] weight_word;
    wire [31:0] weight_write_data;
    wire        weight_done;
    wire [31:0] weight_read_data;
    wire        clip_even;
    wire        clip_odd;

    tcn_control #(
        .LANES (LANES)
    ) u_control (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_read_data  (access_read_data),
        .serve             (serve),
        .enable_next       (enable_next),
        .clearing          (clearing),
        .running           (running),
        .hop_count         (hop_count),
        .desc_write        (desc_write),
        .desc_entry        (desc_entry),
        .desc_word         (desc_word),
        .desc_write_data   (desc_write_data),
        .desc_read_data    (desc_read_data),
        .param_valid       (param_valid),
        .param_write       (param_write),
        .param_word        (param_word),
        .param_high        (param_high),
        .param_write_data  (param_write_data),
        .param_done        (param_done),
        .param_read_data   (param_read_data),
        .weight_valid      (weight_valid),
        .weight_write      (weight_write),
        .weight_word       (weight_word),
        .weight_write_data (weight_write_data),
        .weight_done       (weight_done),
        .weight_read_data  (weight_read_data),
        .clip_even         (clip_even),
        .clip_odd          (clip_odd)
    );

    // Sequencer
    wire        hop_parity;
    wire        buffer_empty;
    wire        frame_written;
    wire [7:0]  clear_address;
    wire        walk_reset;
    wire [7:0]  hop_index;
    wire        current_valid;
    wire [3:0]  current_entry;
    wire [81:0] current_layer;
    wire        next_valid;
    wire [3:0]  next_entry;
    wire [81:0] next_layer;
    wire        layer_advance;
    wire [1:0]  advance_memory;
    wire [7:0]  advance_base;
    wire [4:0]  advance_count;
    wire        advance_skip;
    wire [7:0]  advance_skip_base;
    wire        tracker_ready;
    wire        tap_fire;
    wire [8:0]  tap_index;
    wire        tap_final;
    wire        tap_window;
    wire        tap_capture;
    wire        tap_ready;
    wire [7:0]  tap_activation;
    wire        read_valid;
    wire [10:0] read_row;
    wire        mac_valid;
    wire        mac_first;
    wire        mac_last;
    wire        mac_half;
    wire [7:0]  mac_activation;
    wire        group_end;
    wire [3:0]  group_param;
    wire        group_relu;
    wire        group_residual;
    wire        group_wide;
    wire [1:0]  group_memory;
    wire [7:0]  group_word;
    wire        group_skip;
    wire [7:0]  group_skip_word;
    wire        drain_busy;

    tcn_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .enable_next       (enable_next),
        .clearing          (clearing),
        .running           (running),
        .hop_count         (hop_count),
        .desc_write        (desc_write),
        .desc_entry        (desc_entry),
        .desc_word         (desc_word),
        .desc_write_data   (desc_write_data),
        .desc_read_data    (desc_read_data),
        .pcm_in_valid      (pcm_in_valid),
        .pcm_in_ready      (pcm_in_ready),
        .hop_start         (hop_start),
        .hop_done          (hop_done),
        .hop_parity        (hop_parity),
        .buffer_empty      (buffer_empty),
        .frame_written     (frame_written),
        .clear_address     (clear_address),
        .walk_reset        (walk_reset),
        .hop_index         (hop_index),
        .current_valid     (current_valid),
        .current_entry     (current_entry),
        .current_layer     (current_layer),
        .next_valid        (next_valid),
        .next_entry        (next_entry),
        .next_layer        (next_layer),
        .layer_advance     (layer_advance),
        .advance_memory    (advance_memory),
        .advance_base      (advance_base),
        .advance_count     (advance_count),
        .advance_skip      (advance_skip),
        .advance_skip_base (advance_skip_base),
        .tracker_ready     (tracker_ready),
        .tap_fire          (tap_fire),
        .tap_index         (tap_index),
        .tap_final         (tap_final),
        .tap_window        (tap_window),
        .tap_capture       (tap_capture),
        .tap_ready         (tap_ready),
        .tap_activation    (tap_activation),
        .read_valid        (read_valid),
        .read_row          (read_row),
        .mac_valid         (mac_valid),
        .mac_first         (mac_first),
        .mac_last          (mac_last),
        .mac_half          (mac_half),
        .mac_activation    (mac_activation),
        .group_end         (group_end),
        .group_param       (group_param),
        .group_relu        (group_relu),
        .group_residual    (group_residual),
        .group_wide        (group_wide),
        .group_memory      (group_memory),
        .group_word        (group_word),
        .group_skip        (group_skip),
        .group_skip_word   (group_skip_word),
        .drain_busy        (drain_busy)
    );

    // PCM window
    wire       take = pcm_in_valid & pcm_in_ready;
    wire [4:0] window_tap;
    wire [7:0] window_activation;

    tcn_window u_window (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .take        (take),
        .pcm_in_data (pcm_in_data),
        .hop_parity  (hop_parity),
        .tap         (window_tap),
        .activation  (window_activation)
    );

    // Tap gather
    wire [255:0] residual;
    wire         fetch_request;
    wire [1:0]   fetch_memory;
    wire [7:0]   fetch_address;
    wire         fetch_grant;
    wire         fetch_data_valid;
    wire [63:0]  fetch_data;
    wire         drain_write;

    tcn_tap_gather u_tap_gather (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .walk_reset        (walk_reset),
        .hop_index         (hop_index),
        .current_valid     (current_valid),
        .current_entry     (current_entry),
        .current_layer     (current_layer),
        .next_valid        (next_valid),
        .next_entry        (next_entry),
        .next_layer        (next_layer),
        .layer_advance     (layer_advance),
        .advance_memory    (advance_memory),
        .advance_base      (advance_base),
        .advance_count     (advance_count),
        .advance_skip      (advance_skip),
        .advance_skip_base (advance_skip_base),
        .tracker_ready     (tracker_ready),
        .drain_write       (drain_write),
        .tap_fire          (tap_fire),
        .tap_index         (tap_index),
        .tap_final         (tap_final),
        .tap_window        (tap_window),
        .tap_capture       (tap_capture),
        .tap_ready         (tap_ready),
        .tap_activation    (tap_activation),
        .window_tap        (window_tap),
        .window_activation (window_activation),
        .residual          (residual),
        .fetch_request     (fetch_request),
        .fetch_memory      (fetch_memory),
        .fetch_address     (fetch_address),
        .fetch_grant       (fetch_grant),
        .fetch_data_valid  (fetch_data_valid),
        .fetch_data        (fetch_data)
    );

    // Weight store
    wire [255:0] weight;

    tcn_weight_store #(
        .LANES (LANES)
    ) u_weight_store (
        .clk               (clk),
        .reset             (reset),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .read_valid        (read_valid),
        .read_row          (read_row),
        .weight            (weight),
        .access_valid      (weight_valid),
        .access_write      (weight_write),
        .access_word       (weight_word),
        .access_write_data (weight_write_data),
        .access_done       (weight_done),
        .access_read_data  (weight_read_data)
    );

    // MAC array
    wire        shadow_loaded;
    wire [3:0]  drain_pair;
    wire [31:0] drain_even;
    wire [31:0] drain_odd;

    tcn_mac_array #(
        .LANES (LANES)
    ) u_mac_array (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .valid         (mac_valid),
        .first         (mac_first),
        .last          (mac_last),
        .half          (mac_half),
        .activation    (mac_activation),
        .weight        (weight),
        .shadow_loaded (shadow_loaded),
        .drain_pair    (drain_pair),
        .drain_even    (drain_even),
        .drain_odd     (drain_odd)
    );

    // Drain and requantizers
    wire        drain_read;
    wire [7:0]  drain_read_address;
    wire [63:0] drain_read_data;
    wire [1:0]  drain_write_memory;
    wire [7:0]  drain_write_address;
    wire [63:0] drain_write_data;
    wire        drain_skip_write;
    wire [7:0]  drain_skip_address;
    wire        result_valid;
    wire [15:0] result_even;
    wire [15:0] result_odd;

    tcn_drain u_drain (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .group_end       (group_end),
        .group_param     (group_param),
        .group_relu      (group_relu),
        .group_residual  (group_residual),
        .group_wide      (group_wide),
        .group_memory    (group_memory),
        .group_word      (group_word),
        .group_skip      (group_skip),
        .group_skip_word (group_skip_word),
        .residual        (residual),
        .shadow_loaded   (shadow_loaded),
        .drain_pair      (drain_pair),
        .drain_even      (drain_even),
        .drain_odd       (drain_odd),
        .param_read      (drain_read),
        .param_address   (drain_read_address),
        .param_data      (drain_read_data),
        .buffer_write    (drain_write),
        .buffer_memory   (drain_write_memory),
        .buffer_address  (drain_write_address),
        .buffer_data     (drain_write_data),
        .skip_write      (drain_skip_write),
        .skip_address    (drain_skip_address),
        .result_valid    (result_valid),
        .result_even     (result_even),
        .result_odd      (result_odd),
        .busy            (drain_busy)
    );

    // Buffer memory ports
    wire [3:0]   memory_enable;
    wire [3:0]   memory_write;
    wire [31:0]  memory_address;
    wire [255:0] memory_write_data;
    wire [255:0] memory_read_data;

    tcn_buffer_ports u_buffer_ports (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .clear_active        (clearing),
        .clear_address       (clear_address),
        .drain_read          (drain_read),
        .drain_read_address  (drain_read_address),
        .drain_read_data     (drain_read_data),
        .drain_write         (drain_write),
        .drain_write_memory  (drain_write_memory),
        .drain_write_address (drain_write_address),
        .drain_write_data    (drain_write_data),
        .drain_skip_write    (drain_skip_write),
        .drain_skip_address  (drain_skip_address),
        .fetch_request       (fetch_request),
        .fetch_memory        (fetch_memory),
        .fetch_address       (fetch_address),
        .fetch_grant         (fetch_grant),
        .fetch_data_valid    (fetch_data_valid),
        .fetch_data          (fetch_data),
        .param_valid         (param_valid),
        .param_write         (param_write),
        .param_word          (param_word),
        .param_high          (param_high),
        .param_write_data    (param_write_data),
        .param_done          (param_done),
        .param_read_data     (param_read_data),
        .memory_enable       (memory_enable),
        .memory_write        (memory_write),
        .memory_address      (memory_address),
        .memory_write_data   (memory_write_data),
        .memory_read_data    (memory_read_data)
    );

    // State caches and skip memory
    tcn_sram_256x64 u_mem_c0 (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (memory_enable[0]),
        .write      (memory_write[0]),
        .address    (memory_address[7:0]),
        .write_data (memory_write_data[63:0]),
        .read_data  (memory_read_data[63:0])
    );

    tcn_sram_256x64 u_mem_c1 (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (memory_enable[1]),
        .write      (memory_write[1]),
        .address    (memory_address[15:8]),
        .write_data (memory_write_data[127:64]),
        .read_data  (memory_read_data[127:64])
    );

    tcn_sram_256x64 u_mem_c2 (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (memory_enable[2]),
        .write      (memory_write[2]),
        .address    (memory_address[23:16]),
        .write_data (memory_write_data[191:128]),
        .read_data  (memory_read_data[191:128])
    );

    tcn_sram_256x64 u_mem_s (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (memory_enable[3]),
        .write      (memory_write[3]),
        .address    (memory_address[31:24]),
        .write_data (memory_write_data[255:192]),
        .read_data  (memory_read_data[255:192])
    );

    // Overlap-add and PCM output
    tcn_overlap_add u_overlap_add (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .result_valid  (result_valid),
        .result_even   (result_even),
        .result_odd    (result_odd),
        .pcm_out_valid (pcm_out_valid),
        .pcm_out_ready (pcm_out_ready),
        .pcm_out_data  (pcm_out_data),
        .buffer_empty  (buffer_empty),
        .frame_written (frame_written),
        .clip_even     (clip_even),
        .clip_odd      (clip_odd)
    );

    // Scan chains are stitched by the flow
    assign scan_out = 24'd0;

endmodule

`default_nettype wire
