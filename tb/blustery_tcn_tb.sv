// Blustery-TCN top-level testbench

module blustery_tcn_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 16;
  localparam int LATENCY_BOUND = 1536 * 32 / LANES + 400;
  // Hop start, MAC cycles without a wait, MAC pipeline, requantizer, overlap-add
  localparam int FULL_HOP_LATENCY = 2 + 1536 * 32 / LANES + 5 + 4 + 2;
  localparam int FULL_HOP_CYCLES = FULL_HOP_LATENCY + 6;
  localparam int CLEAR_CYCLES = 256;
  // An access that the core serves before the edge at which a core reset acts completes as without reset
  localparam int KEPT_FROM_OFFSET = 1;
  localparam int NO_OFFSET = -1000;
  // INFO with REVISION 1 in bits 23:16
  localparam int INFO_VALUE = 32'h0001_1000 | LANES;
  localparam int IN_MAX = 131072;
  localparam int EXP_MAX = 131072;
  localparam int LOAD_MAX = 16384;
  localparam int HOP_MAX = 8192;
  localparam int ACCESS_MAX = 65536;
  localparam int WEIGHT_WORDS = 12288;
  localparam int PARAM_WORDS = 384;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        pcm_in_valid;
  wire         pcm_in_ready;
  logic [15:0] pcm_in_data;
  wire         pcm_out_valid;
  logic        pcm_out_ready;
  wire  [15:0] pcm_out_data;
  wire         hop_start;
  wire         hop_done;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  wire  [23:0] scan_out;

  blustery_tcn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pcm_in_valid  (pcm_in_valid),
    .pcm_in_ready  (pcm_in_ready),
    .pcm_in_data   (pcm_in_data),
    .pcm_out_valid (pcm_out_valid),
    .pcm_out_ready (pcm_out_ready),
    .pcm_out_data  (pcm_out_data),
    .hop_start     (hop_start),
    .hop_done      (hop_done),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name;
  string case_root;
  real   clk_period;
  real   reg_period;
  real   reg_phase;
  real   watchdog_ns;
  bit    clocks_on;
  int    errors;
  event  run_end;
  bit    run_chosen;
  event  never_event;
  event  access_started;
  event  access_finished;

  // Case files
  logic [32:0] case_info [0:7];
  logic [48:0] load_mem [0:LOAD_MAX-1];
  logic [48:0] load2_mem [0:LOAD_MAX-1];
  logic [16:0] pcm_mem [0:IN_MAX-1];
  logic [16:0] pcm2_mem [0:IN_MAX-1];
  logic [16:0] expect_mem [0:EXP_MAX-1];
  logic [16:0] expect2_mem [0:EXP_MAX-1];
  logic [16:0] clip_file [0:HOP_MAX-1];
  logic [16:0] clip2_file [0:HOP_MAX-1];
  int load_lines;
  int load2_lines;
  int pcm_count;
  int pcm2_count;
  int expect_count;
  int expect2_count;
  int event_hop;

  // Stream memories of the run
  logic [15:0] in_mem [0:IN_MAX-1];
  logic [15:0] exp_mem [0:EXP_MAX-1];
  logic [15:0] clip_exp [0:HOP_MAX-1];

  // COUNT after each hop of the segment since the last core reset, without the wrap
  longint clip_total [0:HOP_MAX-1];
  int     clip_known;
  longint clip_flush_high;
  bit     clip_flush_known;
  int     clip_reads;
  int     clip_exact;

  // Core-domain view
  longint core_cyc;
  bit     rst_hist0;
  bit     rst_hist1;
  bit     rst_hist2;
  bit     core_window;
  bit     core_window_prev;
  bit     core_live;
  int     core_resets;
  longint core_release_cyc;

  // Input stream
  int     in_next;
  int     in_end;
  int     in_gap_pct;
  bit     in_offer;
  bit     in_transfer;
  logic [15:0] in_offer_data;
  int     accepted;
  int     hops_accepted;
  longint hop16_pending;

  // Output stream
  int     exp_start;
  int     exp_len;
  bit     exp_strict;
  int     out_ready_pct;
  bit     out_force_low;
  int     out_low_epoch;
  bit     out_holding;
  logic [15:0] out_held;
  int     taken;
  int     offered_hops;
  int     checked_samples;

  // Next segment, applied when a core reset acts
  bit     seg_next_set;
  int     seg_next_in_start;
  int     seg_next_in_end;
  int     seg_next_exp_start;
  int     seg_next_exp_len;

  // Hop records
  int     hops_started;
  int     hops_done;
  bit     hop_done_prev;
  longint accept16_edge [0:HOP_MAX-1];
  longint first_accept_edge [0:HOP_MAX-1];
  longint done_neg [0:HOP_MAX-1];
  longint last_take_edge [0:HOP_MAX-1];
  longint first_take_edge [0:HOP_MAX-1];
  int     hop_epoch [0:HOP_MAX-1];
  longint max_hop_cycles;
  longint max_latency;
  int     latency_hops;
  bit     liveness_checks;
  int     hop_note_every;
  int     window_reads;
  longint last_done_cyc;

  // Enable as the host knows it
  bit     enable_off;
  longint enable_off_from;
  bit     enable_known_on;

  // Dual-transfer marker for the reset run
  longint dual_transfer_edge;

  // Register-domain view
  longint reg_cyc;
  bit     reg_hist0;
  bit     reg_hist1;
  bit     reg_hist2;
  bit     reg_window;
  bit     reg_window_prev;
  bit     reg_live;
  int     reg_resets;
  bit     ack_timing;
  bit     reg_ack_prev;
  logic [31:0] reg_rdata_prev;

  // Register access queue
  bit          acc_write [0:ACCESS_MAX-1];
  logic [15:0] acc_addr [0:ACCESS_MAX-1];
  logic [31:0] acc_wdata [0:ACCESS_MAX-1];
  bit          acc_check [0:ACCESS_MAX-1];
  logic [31:0] acc_expect [0:ACCESS_MAX-1];
  logic [31:0] acc_rdata [0:ACCESS_MAX-1];
  longint      acc_ack_cyc [0:ACCESS_MAX-1];
  longint      acc_ack_reg [0:ACCESS_MAX-1];
  longint      acc_end_cyc [0:ACCESS_MAX-1];
  longint      acc_raise_cyc [0:ACCESS_MAX-1];
  int     acc_tail;
  int     acc_head;
  int     acc_done;
  int     reg_state;
  int     reg_wait;
  int     cur;
  int     cur_hops_lo;
  int     cur_resets;
  int     cur_events;
  bit     cur_active;
  bit     cur_enable_on;
  longint cur_raise_cyc;
  longint cur_raise_reg;
  longint cur_drop_reg;
  int     cur_reg_resets;
  longint cur_last_done;
  int     cur_clip_hops;
  longint cur_clip_low;
  bit     cur_clip_known;

  // reg_clk alignment and pcm_in_ready watch of the reset sweep
  real    reg_align_ns;
  event   reg_aligned;
  longint align_cyc;
  longint ready_mark;
  longint ready_reset_edge;
  longint ready_before;
  longint ready_after;
  int     sweep_flip;

  // Shadows of the configuration
  logic [31:0] desc_val [0:63];
  bit          desc_known [0:63];
  logic [31:0] param_val [0:PARAM_WORDS-1];
  bit          param_known [0:PARAM_WORDS-1];
  logic [31:0] weight_val [0:WEIGHT_WORDS-1];
  bit          weight_known [0:WEIGHT_WORDS-1];

  // Failure reporting
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%0.1f ns] %s", $realtime, message);
    if (errors == 8) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      -> run_end;
    end
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endtask

  // Address decode
  function automatic int desc_index(input logic [15:0] address);
    return (address >= 16'h0100 && address <= 16'h013F) ? int'(address - 16'h0100) : -1;
  endfunction

  function automatic int param_index(input logic [15:0] address);
    return (address >= 16'h2000 && address <= 16'h217F) ? int'(address - 16'h2000) : -1;
  endfunction

  function automatic int weight_index(input logic [15:0] address);
    return (address >= 16'h4000 && address <= 16'h6FFF) ? int'(address - 16'h4000) : -1;
  endfunction

  function automatic logic [31:0] desc_mask(input int word);
    case (word)
      0: return 32'h001F_FFFF;
      1: return 32'h01FF_FFFF;
      2: return 32'h0000_07FF;
      default: return 32'h01FF_FFFF;
    endcase
  endfunction

  function automatic bit is_config(input logic [15:0] address);
    return desc_index(address) >= 0 || param_index(address) >= 0 || weight_index(address) >= 0;
  endfunction

  function automatic bit is_unmapped(input logic [15:0] address);
    return address > 16'h0004 && !is_config(address);
  endfunction

  // Record a configuration write that the block accepts
  task automatic shadow_store(input logic [15:0] address, input logic [31:0] data);
    int i;
    i = desc_index(address);
    if (i >= 0) begin
      desc_val[i] = data & desc_mask(i % 4);
      desc_known[i] = 1;
    end
    i = param_index(address);
    if (i >= 0) begin
      param_val[i] = data;
      param_known[i] = 1;
    end
    i = weight_index(address);
    if (i >= 0) begin
      weight_val[i] = data;
      weight_known[i] = 1;
    end
  endtask

  // Give the read-back value that an idle block returns
  function automatic bit shadow_read(input logic [15:0] address, output logic [31:0] value);
    int i;
    value = 0;
    if (is_unmapped(address))
      return 1;
    i = desc_index(address);
    if (i >= 0) begin
      value = desc_val[i];
      return desc_known[i];
    end
    i = param_index(address);
    if (i >= 0) begin
      value = param_val[i];
      return param_known[i];
    end
    i = weight_index(address);
    if (i >= 0) begin
      value = weight_val[i];
      return weight_known[i];
    end
    return 0;
  endfunction

  // COUNT after the first hops of the segment
  function automatic longint clip_at(input int hops);
    return hops == 0 ? 0 : clip_total[hops - 1];
  endfunction

  // Unwrap the model's COUNT file for the segment that starts at exp_start
  task automatic clip_segment();
    int base;
    logic [15:0] previous;
    logic [15:0] step;
    longint total;
    base = exp_start / 16;
    clip_known = exp_len / 16;
    if (base + clip_known > HOP_MAX)
      clip_known = HOP_MAX - base;
    previous = 0;
    total = 0;
    /* verilator unroll_disable */
    for (int h = 0; h < clip_known; h++) begin
      step = clip_exp[base + h] - previous;
      if (step > 16)
        fail($sformatf("COUNT file adds %0d in hop %0d of the segment, more than 16", step, h));
      total += longint'(step);
      clip_total[h] = total;
      previous = clip_exp[base + h];
    end
  endtask

  // Check a CLIP read against COUNT between the hops done at the request and the hops begun at the acknowledge
  task automatic check_clip(input logic [31:0] data, input bit reset_between);
    int low_hops;
    int high_hops;
    longint low;
    longint high;
    logic [15:0] offset;
    if (data[31:16] != 0)
      fail($sformatf("CLIP reserved bits set: %08h", data));

    // An access that a core reset interrupts is served before the reset or again after the clear
    if (reset_between) begin
      offset = data[15:0] - cur_clip_low[15:0];
      if (data[15:0] != 0 && !(cur_clip_known && clip_flush_known && longint'(offset) <= clip_flush_high - cur_clip_low))
        fail($sformatf("CLIP read across a core reset returned %0d, expected 0 or %0d to %0d",
                       data[15:0], cur_clip_low[15:0], clip_flush_high[15:0]));
      clip_reads++;
      return;
    end
    low_hops = cur_clip_hops;
    high_hops = hops_accepted;
    if (!cur_clip_known || high_hops > clip_known) begin
      fail($sformatf("CLIP read over hops %0d to %0d, but the model gives COUNT for %0d hops",
                     low_hops, high_hops, clip_known));
      return;
    end
    low = cur_clip_low;
    high = clip_at(high_hops);

    // A pair is offered within two cycles of its write, and the acknowledge follows the serving edge by two
    // reg_clk edges, so a read acknowledged before the only running hop offered a sample saw none of its count
    if (high_hops == low_hops + 1 && offered_hops <= low_hops)
      high = low;
    offset = data[15:0] - low[15:0];
    clip_reads++;
    if (low == high) begin
      clip_exact++;
      if (offset != 0) begin
        if (low_hops == 0)
          fail($sformatf("CLIP before the first hop read %0d, expected %0d", data[15:0], low[15:0]));
        else
          fail($sformatf("CLIP after hop %0d read %0d, expected %0d", low_hops - 1, data[15:0], low[15:0]));
      end
    end else if (high - low >= 65536 || longint'(offset) > high - low)
      fail($sformatf("CLIP read while hops %0d to %0d ran returned %0d, expected %0d to %0d",
                     low_hops, high_hops - 1, data[15:0], low[15:0], high[15:0]));
  endtask

  // Clocks
  initial begin
    clk = 0;
    wait (clocks_on);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    wait (clocks_on);
    #(reg_phase);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;

      // Stretch a low phase when asked, so that the next rising edge comes reg_align_ns after a clk edge
      if (!reg_clk && reg_align_ns > 0.0) begin
        #(reg_period / 2.0);
        @(posedge clk);
        #(reg_align_ns);
        reg_align_ns = 0.0;
        align_cyc = core_cyc;
        reg_clk = 1;
        -> reg_aligned;
      end
    end
  end

  // Sample the reset ports at the rising edges
  always @(posedge clk) begin
    core_cyc = core_cyc + 1;
    if (rst_n && !rst_hist0)
      core_release_cyc = core_cyc;
    rst_hist2 = rst_hist1;
    rst_hist1 = rst_hist0;
    rst_hist0 = rst_n;
  end

  always @(posedge reg_clk) begin
    reg_cyc = reg_cyc + 1;
    reg_hist2 = reg_hist1;
    reg_hist1 = reg_hist0;
    reg_hist0 = reg_rst_n;
  end

  // Note the first cycles with pcm_in_ready high before and after the reset edge of a sweep access
  always @(negedge clk) begin
    if (pcm_in_ready && core_cyc > ready_mark) begin
      if (core_cyc < ready_reset_edge) begin
        if (ready_before < 0)
          ready_before = core_cyc;
      end else if (ready_after < 0)
        ready_after = core_cyc;
    end
  end

  // Restart the stream records when a core reset acts
  task automatic flush_stream();
    clip_flush_known = hops_accepted <= clip_known;
    clip_flush_high = clip_flush_known ? clip_at(hops_accepted) : 0;
    accepted = 0;
    hops_accepted = 0;
    hops_started = 0;
    hops_done = 0;
    hop_done_prev = 0;
    taken = 0;
    offered_hops = 0;
    out_holding = 0;
    hop16_pending = -1;
    in_offer = 0;
    if (seg_next_set) begin
      in_next = seg_next_in_start;
      in_end = seg_next_in_end;
      exp_start = seg_next_exp_start;
      exp_len = seg_next_exp_len;
      exp_strict = 1;
      seg_next_set = 0;
      clip_segment();
    end else
      clip_known = 0;

    // Leave ENABLE unknown while a CTRL write of 1 is in flight, since it may be served after the clear
    enable_off = !(reg_state == 1 && acc_write[cur] && acc_addr[cur] == 16'h0000 && acc_wdata[cur][0]);
    enable_off_from = core_cyc;
    enable_known_on = 0;
    core_resets++;
  endtask

  // Monitor and drive the core ports at the falling edge, where every value holds until the next rising edge
  always @(negedge clk) begin
    // A reset acts from the second edge after rst_n is sampled low, and its outputs stay low one edge longer
    core_window = !rst_hist1 || !rst_hist2;
    if (core_window) begin
      if (!core_window_prev)
        flush_stream();
      core_live = 1;
      if (pcm_in_ready || pcm_out_valid || hop_start || hop_done)
        fail($sformatf("core outputs not low in reset (ready %b valid %b start %b done %b)",
                       pcm_in_ready, pcm_out_valid, hop_start, hop_done));
    end
    core_window_prev = core_window;
    if (core_live && !core_window)
      check_core_outputs();
    drive_pcm_in();
    drive_pcm_out();
  end

  task automatic check_core_outputs();
    int h;
    bit start_expected;

    // Check hop_start against the sixteenth sample
    start_expected = hop16_pending == core_cyc;
    if (hop_start !== start_expected)
      fail($sformatf("hop_start %b, expected %b (16th sample of hop %0d taken at cycle %0d)",
                     hop_start, start_expected, hops_accepted - 1, hop16_pending));
    if (hop_start && start_expected)
      hops_started++;

    // Check hop_done
    if (hop_done) begin
      if (hop_done_prev)
        fail("hop_done high for more than one cycle");
      else if (hops_done >= hops_started)
        fail("hop_done with no hop running");
      else begin
        h = hops_done;
        done_neg[h] = core_cyc;
        last_done_cyc = core_cyc;
        if (taken >= 16 * (h + 1) && core_cyc > last_take_edge[h] + 1)
          fail($sformatf("hop_done of hop %0d %0d cycles after its last sample was taken", h, core_cyc - last_take_edge[h]));
        if (core_cyc - accept16_edge[h] > max_hop_cycles)
          max_hop_cycles = core_cyc - accept16_edge[h];
        if (core_cyc - accept16_edge[h] > LATENCY_BOUND)
          fail($sformatf("hop %0d took %0d cycles from hop_start to hop_done", h, core_cyc - accept16_edge[h]));
        hops_done++;
      end
    end
    hop_done_prev = hop_done;
    if (!hop_done && hops_done < hops_started && taken >= 16 * (hops_done + 1)
        && core_cyc > last_take_edge[hops_done] + 1)
      fail($sformatf("no hop_done for hop %0d, whose last sample was taken at cycle %0d", hops_done, last_take_edge[hops_done]));

    // Note the hops whose frame has begun to show on pcm_out
    if (pcm_out_valid && taken / 16 + 1 > offered_hops)
      offered_hops = taken / 16 + 1;

    // Check the output hold rule and that a sample is due
    if (out_holding && !(pcm_out_valid && pcm_out_data == out_held))
      fail($sformatf("pcm_out sample %0d withdrawn or changed before it was taken", taken));
    if (pcm_out_valid && taken >= 16 * hops_started)
      fail($sformatf("pcm_out_valid with no sample due (%0d taken, %0d hops started)", taken, hops_started));

    // Check that a frame leaves in one burst, since the drain outruns the port
    if (liveness_checks && !pcm_out_valid && taken % 16 != 0)
      fail($sformatf("gap in the frame of hop %0d after sample %0d", taken / 16, taken % 16 - 1));

    // Check when pcm_in_ready may be high
    if (pcm_in_ready) begin
      if (enable_off && core_cyc >= enable_off_from)
        fail("pcm_in_ready high while ENABLE is clear");
      if (accepted % 16 == 15) begin
        if (hops_done + 1 < hops_accepted)
          fail($sformatf("pcm_in_ready for a 16th sample while hop %0d runs", hops_done));
        else if (taken != 16 * hops_accepted)
          fail($sformatf("pcm_in_ready for a 16th sample before the output buffer is empty (%0d of %0d taken)",
                         taken, 16 * hops_accepted));
      end else if (hops_accepted > hops_done) begin
        h = hops_accepted - 1;
        if (core_cyc + 1 < accept16_edge[h] + window_reads)
          fail($sformatf("pcm_in_ready for the next hop %0d cycles into hop %0d", core_cyc - accept16_edge[h], h));
      end
    end
  endtask

  task automatic drive_pcm_in();
    int h;
    if (!core_live) begin
      pcm_in_valid = 0;
      pcm_in_data = 0;
      in_transfer = 0;
      return;
    end

    // Offer the next sample, holding one that is not yet taken
    if (!in_offer && in_next < in_end && ($urandom % 100) >= in_gap_pct) begin
      in_offer = 1;
      in_offer_data = in_mem[in_next];
    end
    pcm_in_valid = in_offer;
    pcm_in_data = in_offer ? in_offer_data : 16'($urandom);

    // Account a transfer at the next edge
    in_transfer = in_offer && pcm_in_ready && !core_window;
    if (in_transfer) begin
      if (accepted % 16 == 0)
        first_accept_edge[hops_accepted] = core_cyc + 1;
      if (liveness_checks && accepted % 16 == 0 && hops_accepted > 0
          && core_cyc + 1 > accept16_edge[hops_accepted - 1] + window_reads + 4)
        fail($sformatf("first sample of hop %0d taken %0d cycles after hop %0d started",
                       hops_accepted, core_cyc + 1 - accept16_edge[hops_accepted - 1], hops_accepted - 1));
      accepted++;
      in_next++;
      in_offer = 0;
      if (accepted % 16 == 0) begin
        h = hops_accepted;
        if (h >= HOP_MAX)
          fail("too many hops for the hop records");
        else begin
          accept16_edge[h] = core_cyc + 1;
          hop_epoch[h] = out_low_epoch;
          if (liveness_checks && h > 0 && core_cyc + 1 > last_take_edge[h - 1] + 3
              && core_cyc + 1 > done_neg[h - 1] + 16)
            fail($sformatf("16th sample of hop %0d taken %0d cycles after the previous frame was sent",
                           h, core_cyc + 1 - last_take_edge[h - 1]));
        end
        hop16_pending = core_cyc + 1;
        hops_accepted++;
      end
    end
  endtask

  task automatic drive_pcm_out();
    int h;
    int index;
    bit ready;
    ready = !out_force_low && ($urandom % 100) < out_ready_pct;
    if (!ready)
      out_low_epoch++;
    pcm_out_ready = core_live ? ready : 1'b0;
    if (!core_live || core_window)
      return;
    if (pcm_out_valid && ready) begin
      index = taken;
      h = index / 16;

      // Compare the taken sample
      if (index < exp_len) begin
        if (pcm_out_data !== exp_mem[exp_start + index])
          fail($sformatf("hop %0d sample %0d: got %04h, expected %04h",
                         h, index % 16, pcm_out_data, exp_mem[exp_start + index]));
        checked_samples++;
      end else if (exp_strict)
        fail($sformatf("output sample %0d beyond the %0d expected", index, exp_len));

      // Measure the latency on the first sample of a frame
      if (index % 16 == 0 && h < hops_accepted && hop_epoch[h] == out_low_epoch) begin
        latency_hops++;
        if (core_cyc + 1 - accept16_edge[h] > max_latency)
          max_latency = core_cyc + 1 - accept16_edge[h];
        if (core_cyc + 1 - accept16_edge[h] > LATENCY_BOUND)
          fail($sformatf("hop %0d latency %0d cycles", h, core_cyc + 1 - accept16_edge[h]));
      end
      if (index % 16 == 0 && h < HOP_MAX)
        first_take_edge[h] = core_cyc + 1;
      if (index % 16 == 15 && h < HOP_MAX)
        last_take_edge[h] = core_cyc + 1;
      if (in_transfer)
        dual_transfer_edge = core_cyc + 1;
      taken++;
      out_holding = 0;
    end else begin
      out_holding = pcm_out_valid;
      out_held = pcm_out_data;
    end
  endtask

  // Register-domain monitor and host
  always @(negedge reg_clk) begin
    reg_window = !reg_hist1 || !reg_hist2;
    if (reg_window && !reg_window_prev)
      reg_resets++;
    reg_window_prev = reg_window;
    if (reg_window) begin
      reg_live = 1;
      if (reg_ack)
        fail("reg_ack high while the register port is in reset");
    end else if (reg_live) begin
      if (reg_ack && !reg_ack_prev && !reg_req)
        fail("reg_ack rose with no request");
      if (reg_ack && reg_ack_prev && reg_rdata !== reg_rdata_prev)
        fail("reg_rdata changed while reg_ack was high");
    end
    reg_ack_prev = reg_ack && !reg_window;
    reg_rdata_prev = reg_rdata;
    run_register_host();
  end

  task automatic start_access();
    cur = acc_head & (ACCESS_MAX - 1);
    acc_head++;
    reg_write = acc_write[cur];
    reg_addr = acc_addr[cur];
    reg_wdata = acc_write[cur] ? acc_wdata[cur] : $urandom;
    reg_req = 1;
    reg_state = 1;
    -> access_started;
    reg_wait = 0;
    cur_hops_lo = hops_started;
    cur_resets = core_resets;
    cur_events = hops_accepted + hops_done;
    cur_active = hops_accepted > hops_done;
    cur_enable_on = enable_known_on;
    cur_raise_cyc = core_cyc;
    cur_raise_reg = reg_cyc;
    acc_raise_cyc[cur] = core_cyc;
    cur_reg_resets = reg_resets;
    cur_last_done = last_done_cyc;
    cur_clip_hops = hops_done;
    cur_clip_known = hops_done <= clip_known;
    cur_clip_low = cur_clip_known ? clip_at(hops_done) : 0;
    if (acc_write[cur] && acc_addr[cur] == 16'h0000) begin
      if (acc_wdata[cur][0])
        enable_off = 0;
      else
        enable_known_on = 0;
    end
  endtask

  // Tell whether the acknowledge timing of the access is specified
  function automatic bit ack_timed();
    return ack_timing && core_resets == cur_resets && reg_resets == cur_reg_resets
           && cur_raise_cyc > core_release_cyc + CLEAR_CYCLES + 16;
  endfunction

  task automatic finish_capture();
    logic [31:0] data;
    bit unchanged;
    if (ack_timed() && (reg_cyc - cur_raise_reg - 1 < 4 || reg_cyc - cur_raise_reg - 1 > 6))
      fail($sformatf("reg_ack rose %0d edges after reg_req was sampled high", reg_cyc - cur_raise_reg - 1));
    cur_drop_reg = reg_cyc;
    data = reg_rdata;
    acc_rdata[cur] = data;
    acc_ack_cyc[cur] = core_cyc;
    acc_ack_reg[cur] = reg_cyc;
    unchanged = core_resets == cur_resets;
    if (acc_write[cur]) begin
      if (acc_addr[cur] == 16'h0000) begin
        if (acc_wdata[cur][0])
          enable_known_on = unchanged;
        else begin
          enable_off = 1;
          enable_off_from = core_cyc + 3;
        end
      end
      return;
    end
    if (acc_check[cur] && data !== acc_expect[cur])
      fail($sformatf("read of %04h returned %08h, expected %08h", acc_addr[cur], data, acc_expect[cur]));

    // Check STATUS, HOP_COUNT and INFO on every read
    case (acc_addr[cur])
      16'h0001: begin
        if (data[31:4] != 0)
          fail($sformatf("STATUS reserved bits set: %08h", data));
        if (data[2])
          fail("STATUS.CLEARING read as 1, but no access is served during the clear");
        if (data[0] && data[3])
          fail("STATUS shows IDLE and RUNNING together");
        if (unchanged && cur_events == hops_accepted + hops_done) begin
          if (cur_active && !data[3])
            fail($sformatf("STATUS.RUNNING 0 inside hop %0d", hops_done));
          if (!cur_active && data[3] && cur_raise_cyc > cur_last_done + 64)
            fail("STATUS.RUNNING 1 with no hop running");
        end
        if (unchanged && cur_enable_on && enable_known_on && data[0])
          fail("STATUS.IDLE 1 while ENABLE is set");
      end
      16'h0002: begin
        if (unchanged && (data < cur_hops_lo || data > hops_started))
          fail($sformatf("HOP_COUNT %0d outside the %0d to %0d hops seen", data, cur_hops_lo, hops_started));
      end
      16'h0003: begin
        if (data !== INFO_VALUE)
          fail($sformatf("INFO %08h, expected %08h (REVISION %0d, expected %0d)",
                         data, INFO_VALUE, data[23:16], INFO_VALUE[23:16]));
      end
      16'h0004: check_clip(data, !unchanged);
      default: ;
    endcase
  endtask

  task automatic run_register_host();
    case (reg_state)
      0: begin
        if (acc_head != acc_tail)
          start_access();
      end
      1: begin
        reg_wait++;
        if (reg_ack && reg_live && !reg_window) begin
          finish_capture();
          reg_req = 0;
          reg_write = $urandom;
          reg_addr = $urandom;
          reg_wdata = $urandom;
          reg_state = 2;
          reg_wait = 0;
        end else if (reg_wait > 2000) begin
          fail($sformatf("no reg_ack for the access to %04h", acc_addr[cur]));
          -> run_end;
        end
      end
      default: begin
        reg_wait++;
        if (ack_timed() && reg_ack != (reg_cyc < cur_drop_reg + 2))
          fail($sformatf("reg_ack %b %0d edges after reg_req was sampled low", reg_ack, reg_cyc - cur_drop_reg - 1));
        if (!reg_ack) begin
          acc_end_cyc[cur] = core_cyc;
          acc_done++;
          -> access_finished;
          reg_state = 0;
          if (acc_head != acc_tail)
            start_access();
        end else if (reg_wait > 2000) begin
          fail($sformatf("reg_ack stays high after the access to %04h", acc_addr[cur]));
          -> run_end;
        end
      end
    endcase
  endtask

  // Queue one register access
  task automatic post(input bit write, input logic [15:0] address, input logic [31:0] data,
                      input bit check, input logic [31:0] expect_value);
    int i;
    if (acc_tail - acc_done >= ACCESS_MAX) begin
      fail("register queue overflow");
      finish_run();
    end
    i = acc_tail & (ACCESS_MAX - 1);
    acc_write[i] = write;
    acc_addr[i] = address;
    acc_wdata[i] = data;
    acc_check[i] = check;
    acc_expect[i] = expect_value;
    acc_tail++;
  endtask

  task automatic wait_started(input int index);
    while (acc_head <= index)
      @(access_started);
  endtask

  task automatic drain();
    int target;
    target = acc_tail;
    while (acc_done < target)
      @(access_finished);
  endtask

  task automatic reg_wr(input logic [15:0] address, input logic [31:0] data);
    post(1, address, data, 0, 0);
    drain();
  endtask

  task automatic reg_rd(input logic [15:0] address, output logic [31:0] data);
    int i;
    i = acc_tail & (ACCESS_MAX - 1);
    post(0, address, 0, 0, 0);
    drain();
    data = acc_rdata[i];
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value);
    post(0, address, 0, 1, value);
    drain();
  endtask

  // Read back a configuration word from the shadow
  task automatic post_readback(input logic [15:0] address);
    logic [31:0] value;
    if (shadow_read(address, value))
      post(0, address, 0, 1, value);
    else
      fail($sformatf("no shadow value for %04h", address));
  endtask

  // Write configuration while idle and remember it
  task automatic post_config(input logic [15:0] address, input logic [31:0] data);
    post(1, address, data, 0, 0);
    shadow_store(address, data);
  endtask

  task automatic load_table(input int which);
    int n;
    logic [48:0] line;
    n = which == 2 ? load2_lines : load_lines;
    note($sformatf("loading %0d register writes of set %0d", n, which));
    for (int i = 0; i < n; i++) begin
      line = which == 2 ? load2_mem[i] : load_mem[i];
      post_config(line[47:32], line[31:0]);
    end
    drain();
    reg_expect(16'h0001, 32'h1);
  endtask

  // Reset pulses, asserted and released away from the clock edges
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    @(posedge reg_clk);
    #(0.3 * reg_period);
    reg_rst_n = 0;
    repeat (cycles) @(posedge reg_clk);
    #(0.3 * reg_period);
    reg_rst_n = 1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Wait for STATUS.IDLE, which the first access after a clear already gives
  task automatic wait_idle(input int max_reads);
    logic [31:0] status;
    // Keep small loops rolled, because unrolled with the inlined tasks inside them they make the bench take minutes to build
    /* verilator unroll_disable */
    for (int i = 0; i < max_reads; i++) begin
      reg_rd(16'h0001, status);
      if (status[0])
        return;
    end
    fail($sformatf("STATUS.IDLE not set after %0d reads", max_reads));
  endtask

  // Read the case files
  task automatic read_case(input string name);
    string dir;
    dir = {case_root, "/", name};

    // Set the extra top bit of every word, so that a line the file does not fill shows
    for (int i = 0; i < 8; i++)
      case_info[i] = 33'h1_0000_0000;
    for (int i = 0; i < LOAD_MAX; i++) begin
      load_mem[i] = 49'h1_0000_0000_0000;
      load2_mem[i] = 49'h1_0000_0000_0000;
    end
    for (int i = 0; i < IN_MAX; i++) begin
      pcm_mem[i] = 17'h1_0000;
      pcm2_mem[i] = 17'h1_0000;
    end
    for (int i = 0; i < EXP_MAX; i++) begin
      expect_mem[i] = 17'h1_0000;
      expect2_mem[i] = 17'h1_0000;
    end
    for (int i = 0; i < HOP_MAX; i++) begin
      clip_file[i] = 17'h1_0000;
      clip2_file[i] = 17'h1_0000;
    end
    $readmemh({dir, "/info.hex"}, case_info);
    for (int i = 0; i < 8; i++)
      if (case_info[i][32]) begin
        fail($sformatf("%s/info.hex has fewer than 8 words", dir));
        finish_run();
      end
    load_lines = case_info[0];
    pcm_count = case_info[1];
    expect_count = case_info[2];
    load2_lines = case_info[3];
    pcm2_count = case_info[4];
    expect2_count = case_info[5];
    event_hop = case_info[6];
    if (load_lines < 1 || load_lines > LOAD_MAX || load2_lines > LOAD_MAX
        || pcm_count < 16 || pcm_count % 16 != 0 || pcm_count + pcm2_count + 64 > IN_MAX
        || expect_count != pcm_count || expect2_count != pcm2_count || pcm2_count % 16 != 0
        || (pcm_count + pcm2_count) / 16 >= HOP_MAX) begin
      fail($sformatf("%s/info.hex gives unusable counts", dir));
      finish_run();
    end
    $readmemh({dir, "/load.hex"}, load_mem);
    $readmemh({dir, "/pcm_in.hex"}, pcm_mem);
    $readmemh({dir, "/expect.hex"}, expect_mem);
    $readmemh({dir, "/clip.hex"}, clip_file);
    if (load2_lines > 0)
      $readmemh({dir, "/load2.hex"}, load2_mem);
    if (pcm2_count > 0) begin
      $readmemh({dir, "/pcm_in2.hex"}, pcm2_mem);
      $readmemh({dir, "/expect2.hex"}, expect2_mem);
      $readmemh({dir, "/clip2.hex"}, clip2_file);
    end

    // Check that every file has exactly its stated length
    if (load_mem[load_lines - 1][48] || (load_lines < LOAD_MAX && !load_mem[load_lines][48])
        || pcm_mem[pcm_count - 1][16] || !pcm_mem[pcm_count][16]
        || expect_mem[expect_count - 1][16] || !expect_mem[expect_count][16])
      fail($sformatf("%s: a file does not match the counts in info.hex", dir));
    if (load2_lines > 0 && (load2_mem[load2_lines - 1][48] || (load2_lines < LOAD_MAX && !load2_mem[load2_lines][48])))
      fail($sformatf("%s/load2.hex does not match the count in info.hex", dir));
    if (pcm2_count > 0 && (pcm2_mem[pcm2_count - 1][16] || !pcm2_mem[pcm2_count][16]
        || expect2_mem[expect2_count - 1][16] || !expect2_mem[expect2_count][16]))
      fail($sformatf("%s: a phase-two stream file does not match the counts in info.hex", dir));
    if (clip_file[pcm_count / 16 - 1][16] || !clip_file[pcm_count / 16][16])
      fail($sformatf("%s/clip.hex does not give COUNT for each of the %0d hops", dir, pcm_count / 16));
    if (pcm2_count > 0 && (clip2_file[pcm2_count / 16 - 1][16] || !clip2_file[pcm2_count / 16][16]))
      fail($sformatf("%s/clip2.hex does not give COUNT for each of the %0d hops", dir, pcm2_count / 16));
    if (errors > 0)
      finish_run();
    note($sformatf("case %s: %0d writes, %0d samples, %0d writes and %0d samples in phase two, event hop %0d",
                   name, load_lines, pcm_count, load2_lines, pcm2_count, event_hop));

    // Lay out the stream: phase one, phase two, then spare samples
    for (int i = 0; i < pcm_count; i++)
      in_mem[i] = pcm_mem[i][15:0];
    for (int i = 0; i < pcm2_count; i++)
      in_mem[pcm_count + i] = pcm2_mem[i][15:0];
    for (int i = pcm_count + pcm2_count; i < IN_MAX; i++)
      in_mem[i] = 16'($urandom);
    for (int i = 0; i < expect_count; i++)
      exp_mem[i] = expect_mem[i][15:0];
    for (int i = 0; i < expect2_count; i++)
      exp_mem[expect_count + i] = expect2_mem[i][15:0];
    for (int h = 0; h < pcm_count / 16; h++)
      clip_exp[h] = clip_file[h][15:0];
    for (int h = 0; h < pcm2_count / 16; h++)
      clip_exp[pcm_count / 16 + h] = clip2_file[h][15:0];
  endtask

  // Start streaming a range of the stream memories
  task automatic stream(input int in_first, input int in_last, input int exp_first, input int exp_count_now);
    // Find the MAC cycle of the last read of the older window half, when entry 0 is the window layer
    window_reads = desc_known[0] && desc_val[0][20] ? (32 * int'(desc_val[0][4:3]) + 16) * (32 / LANES) : 0;
    in_next = in_first;
    exp_start = exp_first;
    exp_len = exp_count_now;
    in_end = in_last;
    clip_segment();
  endtask

  // Bring up both domains and wait for the first clear
  task automatic start_up();
    rst_n = 0;
    reg_rst_n = 0;
    clocks_on = 1;
    repeat (6) @(posedge reg_clk);
    #(0.3 * reg_period);
    rst_n = 1;
    reg_rst_n = 1;
    note("resets released");
    reg_expect(16'h0001, 32'h1);
    reg_expect(16'h0000, 32'h0);
    reg_expect(16'h0002, 32'h0);
    if (acc_ack_cyc[(acc_tail - 3) & (ACCESS_MAX - 1)] < core_release_cyc + CLEAR_CYCLES)
      fail("first register access served before the cache clear could end");
  endtask

  // End the run from any process
  task automatic finish_run();
    -> run_end;
    @(never_event);
  endtask

  initial begin
    @(run_end);
    if (core_live && !core_window) begin
      if (hops_done != hops_started || hops_started != hops_accepted)
        fail($sformatf("end of run with %0d hops taken, %0d started, %0d done", hops_accepted, hops_started, hops_done));
      if (taken != 16 * hops_started && exp_strict)
        fail($sformatf("end of run with %0d samples sent for %0d hops", taken, hops_started));
    end
    $display("%s: %0d samples compared, %0d CLIP reads checked (%0d against one value), %0d errors",
             test_name, checked_samples, clip_reads, clip_exact, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

  // Clock periods and time limits of each run
  task automatic configure_run();
    case (test_name)
      "workload": begin
        reg_phase = 0.37;
        watchdog_ns = 1500000.0;
      end
      "backpressure": begin
        reg_period = 4.3;
        reg_phase = 1.91;
      end
      "stall": begin
        reg_period = 5.3;
        reg_phase = 0.71;
      end
      "core_reset": begin
        reg_phase = 2.11;
        watchdog_ns = 800000.0;
      end
      "reg_reset": reg_phase = 3.07;
      "load_reset": begin
        reg_period = 5.9;
        reg_phase = 0.53;
      end
      "reload": begin
        reg_period = 3.3;
        watchdog_ns = 2500000.0;
      end
      "disable": begin
        reg_period = 4.7;
        reg_phase = 2.63;
      end
      "arith": reg_phase = 1.73;
      "spread": reg_phase = 0.89;
      "clip": begin
        reg_phase = 2.39;
        watchdog_ns = 1500000.0;
      end
      default: ;
    endcase
  endtask

  // Wait for hops in turn and report each one
  task automatic wait_hops(input int first, input int count, input real hop_limit_ns);
    real deadline;
    /* verilator unroll_disable */
    for (int h = first; h < first + count; h++) begin
      deadline = $realtime + hop_limit_ns;
      while (!(hops_done > h && taken >= 16 * (h + 1)) && $realtime < deadline)
        @(negedge clk);
      if (!(hops_done > h && taken >= 16 * (h + 1))) begin
        fail($sformatf("hop %0d not complete after %0.0f ns (%0d samples taken, %0d hops done)",
                       h, hop_limit_ns, taken, hops_done));
        finish_run();
      end
      if ((h + 1) % hop_note_every == 0 || h == first + count - 1)
        note($sformatf("hop %0d: %0d cycles from hop_start to hop_done, first sample after %0d cycles",
                       h, done_neg[h] - accept16_edge[h], first_take_edge[h] - accept16_edge[h]));
    end
  endtask

  // Shuffle a list of indexes
  task automatic shuffle(inout int list [0:PARAM_WORDS-1], input int count);
    int j;
    int t;
    /* verilator unroll_disable */
    for (int i = count - 1; i > 0; i--) begin
      j = $urandom % (i + 1);
      t = list[i];
      list[i] = list[j];
      list[j] = t;
    end
  endtask

  // Read CLIP after every hop_done, while the next hop runs
  task automatic follow_clip(input int hops);
    /* verilator unroll_disable */
    for (int h = 0; h < hops; h++) begin
      while (hops_done <= h)
        @(negedge clk);
      post(0, 16'h0004, 0, 0, 0);
      drain();
    end
  endtask

  // Read COUNT with no hop running and hold it to the model's value after the last hop
  task automatic expect_clip_total(input int hops, input int reads);
    reg_expect(16'h0004, 32'(clip_exp[exp_start / 16 + hops - 1]));
    if (clip_reads < reads)
      fail($sformatf("%0d CLIP reads checked over %0d hops, fewer than %0d", clip_reads, hops, reads));
    note($sformatf("COUNT %0d after hop %0d, %0d CLIP reads checked against the model",
                   clip_exp[exp_start / 16 + hops - 1], hops - 1, clip_reads));
  endtask

  // Sustained back-to-back workload
  task automatic run_workload();
    int hops;
    read_case("workload");
    hops = pcm_count / 16;
    start_up();
    load_table(1);
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    note("streaming back to back with pcm_out_ready high");
    liveness_checks = 1;
    stream(0, pcm_count, 0, expect_count);
    reg_wr(16'h0000, 32'h1);
    fork
      wait_hops(0, hops, 20000.0);
      follow_clip(hops);
    join
    reg_expect(16'h0002, hops);
    reg_expect(16'h0001, 32'h0);
    expect_clip_total(hops, hops + 1);
    if (latency_hops != hops)
      fail($sformatf("latency measured on %0d of %0d hops", latency_hops, hops));
    $display("FIGURE hop_cycles %0d", max_hop_cycles);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_hop_cycles > LATENCY_BOUND || max_latency > LATENCY_BOUND)
      fail($sformatf("hop %0d or latency %0d cycles above %0d", max_hop_cycles, max_latency, LATENCY_BOUND));

    // Hold every full hop to the latency of a hop that never waits
    /* verilator unroll_disable */
    for (int h = 3; h < hops; h += 4) begin
      if (first_take_edge[h] - accept16_edge[h] > FULL_HOP_LATENCY)
        fail($sformatf("full hop %0d gave its first sample after %0d cycles, more than %0d",
                       h, first_take_edge[h] - accept16_edge[h], FULL_HOP_LATENCY));
      if (done_neg[h] - accept16_edge[h] > FULL_HOP_CYCLES)
        fail($sformatf("full hop %0d took %0d cycles to hop_done, more than %0d",
                       h, done_neg[h] - accept16_edge[h], FULL_HOP_CYCLES));
    end
    note($sformatf("%0d full hops within %0d cycles to the first sample and %0d to hop_done",
                   hops / 4, FULL_HOP_LATENCY, FULL_HOP_CYCLES));
  endtask

  // Arithmetic corner case, back to back
  task automatic run_arith();
    int hops;
    read_case("arith");
    hops = pcm_count / 16;
    start_up();
    load_table(1);
    note("streaming back to back with pcm_out_ready high");
    liveness_checks = 1;
    stream(0, pcm_count, 0, expect_count);
    reg_wr(16'h0000, 32'h1);
    fork
      wait_hops(0, hops, 20000.0);
      follow_clip(hops);
    join
    reg_expect(16'h0002, hops);
    expect_clip_total(hops, hops + 1);
    if (latency_hops != hops)
      fail($sformatf("latency measured on %0d of %0d hops", latency_hops, hops));
    run_residual(hops + 1);
  endtask

  // Residual layers back to back, each after a core reset and a full load
  task automatic run_residual(input int reads_before);
    int hops;
    int hops2;
    read_case("residual");
    hops = pcm_count / 16;
    hops2 = pcm2_count / 16;
    if (hops2 < 1 || load2_lines < 1)
      fail("residual case has no second table");

    // Two residual layers on the two window groups
    core_reset_pulse(5);
    load_table(1);
    note("streaming two residual layers back to back from hop 0");
    stream(0, pcm_count, 0, expect_count);
    reg_wr(16'h0000, 32'h1);
    fork
      wait_hops(0, hops, 20000.0);
      follow_clip(hops);
    join
    reg_expect(16'h0002, hops);
    expect_clip_total(hops, reads_before + hops + 1);

    // Six residual layers in two chains that alternate
    core_reset_pulse(5);
    load_table(2);
    note("streaming six residual layers in two alternating chains from hop 0");
    stream(pcm_count, pcm_count + pcm2_count, expect_count, expect2_count);
    reg_wr(16'h0000, 32'h1);
    fork
      wait_hops(0, hops2, 20000.0);
      follow_clip(hops2);
    join
    reg_expect(16'h0002, hops2);
    expect_clip_total(hops2, reads_before + hops + hops2 + 2);
  endtask

  // Random gaps on both streams, with register reads alongside
  task automatic run_backpressure();
    int hops;
    bit finished;
    int reads;
    logic [15:0] address;
    read_case("short");
    hops = pcm_count / 16;
    reads = 0;
    start_up();
    load_table(1);
    in_gap_pct = 40;
    out_ready_pct = 50;
    stream(0, pcm_count, 0, expect_count);
    reg_wr(16'h0000, 32'h1);
    finished = 0;
    fork
      begin
        wait_hops(0, hops, 40000.0);
        finished = 1;
      end
      begin
        while (!finished) begin
          reads += 6;
          reg_expect(16'h0000, 32'h1);
          post(0, 16'h0001, 0, 0, 0);
          post(0, 16'h0002, 0, 0, 0);
          post(0, 16'h0003, 0, 0, 0);
          post(0, 16'h0004, 0, 0, 0);
          address = 16'h0100 + 16'($urandom % 64);
          if (desc_known[address - 16'h0100])
            post_readback(address);
          drain();
        end
      end
    join
    note($sformatf("%0d register reads made while the stream ran", reads));
    reg_expect(16'h0002, hops);
    expect_clip_total(hops, reads / 6 + 1);
  endtask

  // Long pcm_out_ready stalls, then a core reset while a frame waits
  task automatic run_stall();
    int hops;
    bit stop;
    int length;
    read_case("short");
    hops = pcm_count / 16;
    start_up();
    load_table(1);
    stream(0, pcm_count, 0, expect_count);
    reg_wr(16'h0000, 32'h1);
    stop = 0;
    fork
      begin
        wait_hops(0, hops / 2, 40000.0);
        stop = 1;
      end
      begin
        while (!stop) begin
          out_force_low = 1;
          length = 1200 + $urandom % 800;
          for (int i = 0; i < length && !stop; i++)
            @(negedge clk);
          out_force_low = 0;
          length = 1 + $urandom % 24;
          for (int i = 0; i < length && !stop; i++)
            @(negedge clk);
        end
      end
    join

    // Reset while a partly sent frame waits in the output buffer
    out_force_low = 1;
    for (int i = 0; i < 6000 && !pcm_out_valid; i++)
      @(negedge clk);
    out_force_low = 0;
    for (int i = 0; i < 100 && taken % 16 < 5; i++) begin
      @(negedge clk);
      #(0.1 * clk_period);
      out_force_low = taken % 16 >= 4;
    end
    out_force_low = 1;
    wait_cycles(2);
    if (!pcm_out_valid || taken % 16 == 0)
      fail("no partly sent frame waiting for the core reset");
    note($sformatf("core reset with sample %0d of hop %0d waiting", taken % 16, taken / 16));
    wait_cycles(20);
    seg_next_in_start = 0;
    seg_next_in_end = pcm_count;
    seg_next_exp_start = 0;
    seg_next_exp_len = expect_count;
    seg_next_set = 1;
    core_reset_pulse(6);
    out_force_low = 0;
    reg_expect(16'h0001, 32'h1);
    reg_expect(16'h0002, 32'h0);
    note("replaying the case from hop 0 with pcm_out_ready high");
    reg_wr(16'h0000, 32'h1);
    wait_hops(0, hops, 20000.0);
    reg_expect(16'h0002, hops);
  endtask

  // Core reset mid-traffic, then phase two with no reload
  task automatic run_core_reset();
    int hops;
    int hops2;
    int junk;
    int index;
    bit found;
    read_case("reset");
    hops = pcm_count / 16;
    hops2 = pcm2_count / 16;
    junk = pcm_count + pcm2_count;
    if (hops2 < 1)
      fail("reset case has no phase two");
    start_up();
    load_table(1);
    stream(0, pcm_count, 0, expect_count);
    reg_wr(16'h0000, 32'h1);
    fork
      wait_hops(0, hops, 20000.0);
      follow_clip(hops);
    join
    expect_clip_total(hops, hops + 1);

    // Start a hop whose frame the case does not give
    exp_strict = 0;
    in_next = junk;
    in_end = junk + 16;
    while (hops_started <= hops)
      @(negedge clk);
    for (int i = 0; i < 20000 && !pcm_out_valid; i++)
      @(negedge clk);
    in_end = junk + 31;
    dual_transfer_edge = 0;
    found = 0;
    for (int i = 0; i < 300 && !found; i++) begin
      @(negedge clk);
      #(0.1 * clk_period);
      found = dual_transfer_edge == core_cyc + 1 && taken >= 16 * hops + 4;
    end
    if (found)
      note("core reset 0.3 cycles after an edge that moves a sample on both streams");
    else
      note("core reset without a transfer on both streams at the edge before it");

    // Assert the reset with a register read raised inside it
    seg_next_in_start = pcm_count;
    seg_next_in_end = pcm_count + pcm2_count;
    seg_next_exp_start = expect_count;
    seg_next_exp_len = expect2_count;
    seg_next_set = 1;
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 0;
    index = acc_tail & (ACCESS_MAX - 1);
    post(0, 16'h0001, 0, 1, 32'h1);
    post(0, 16'h0004, 0, 1, 32'h0);
    repeat (5) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1;
    drain();
    if (acc_ack_cyc[index] < core_release_cyc + CLEAR_CYCLES)
      fail($sformatf("STATUS read served %0d cycles after the reset, before the clear could end",
                     acc_ack_cyc[index] - core_release_cyc));
    note($sformatf("register read raised in reset served %0d cycles after release",
                   acc_ack_cyc[index] - core_release_cyc));
    if (accepted != 0)
      fail("samples accepted before ENABLE was set again");
    reg_expect(16'h0002, 32'h0);
    reg_expect(16'h0000, 32'h0);
    note("phase two from hop 0 with no reload");
    reg_wr(16'h0000, 32'h1);
    fork
      wait_hops(0, hops2, 20000.0);
      follow_clip(hops2);
    join
    reg_expect(16'h0002, hops2);
    expect_clip_total(hops2, hops + hops2 + 3);

    // Core resets at every clk cycle of a CTRL write and of a CLIP read
    reg_wr(16'h0000, 32'h0);
    wait_idle(8);
    read_case("clip");
    load_table(1);
    note("clip table loaded for the reset sweep");
    sweep_segment();
    core_reset_pulse(5);
    reg_expect(16'h0001, 32'h1);

    // Ratio 5 in two phases, then other ratios, since the serve edge falls P - 4 to P - 3 ns before a reg_clk edge
    reset_sweep(5.0, 0.15);
    reset_sweep(5.0, 0.85);
    reset_sweep(5.3, 0.25);
    reset_sweep(5.3, 0.65);
    reset_sweep(4.7, 0.35);
    reset_sweep(4.7, 0.75);
    reset_sweep(3.3, 0.45);
    reset_sweep(7.4, 0.55);
    reg_period = 5.0;
    ack_timing = clk_period == 1.0;
    reg_expect(16'h0001, 32'h1);
    if (sweep_flip != KEPT_FROM_OFFSET)
      fail($sformatf("accesses complete unchanged only when the core reset acts %0d or more edges after the serve edge, expected %0d: an access served before the reset acts is served again after the clear",
                     sweep_flip, KEPT_FROM_OFFSET));
  endtask

  // Restart the stream at hop 0 of the case after the next core reset, with no sample offered yet
  task automatic sweep_segment();
    seg_next_in_start = 0;
    seg_next_in_end = 0;
    seg_next_exp_start = 0;
    seg_next_exp_len = 32;
    seg_next_set = 1;
  endtask

  // Raise one access right after a rising edge of reg_clk placed phase ns behind a clk edge
  // With reset_edge above zero, the core reset acts at clk edge reset_edge after that clk edge.
  task automatic aligned_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input real phase, input int reset_edge,
                                output int index, output longint c0, output longint r0);
    reg_align_ns = phase;
    @(reg_aligned);

    // Read the counters once the aligned edge has been counted
    #(0.01);
    c0 = align_cyc;
    r0 = reg_cyc;
    ready_mark = c0;
    ready_reset_edge = reset_edge > 0 ? c0 + reset_edge : 64'h7FFF_FFFF_FFFF;
    ready_before = -1;
    ready_after = -1;
    index = acc_tail & (ACCESS_MAX - 1);
    post(write, address, data, 0, 0);
    fork
      drain();
      begin
        if (reset_edge > 0) begin
          // Assert rst_n so that it is first sampled low two edges before the reset acts
          if (core_cyc > c0 + reset_edge - 3)
            fail($sformatf("reset edge %0d of the sweep already passed", reset_edge));
          while (core_cyc < c0 + reset_edge - 3)
            @(negedge clk);
          #(0.2 * clk_period);
          rst_n = 0;
          repeat (5) @(negedge clk);
          #(0.2 * clk_period);
          rst_n = 1;
        end
      end
    join
  endtask

  // Run hops 0 and 1 of the clip case, so that COUNT is not zero
  task automatic sweep_count();
    in_end = 32;
    reg_wr(16'h0000, 32'h1);
    for (int i = 0; i < 20000 && !(hops_done >= 2 && taken >= 32); i++)
      @(negedge clk);
    if (!(hops_done >= 2 && taken >= 32)) begin
      fail("hops 0 and 1 of the clip case did not finish");
      finish_run();
    end
  endtask

  // Find the reset offset from which an access completes unchanged, and check that it holds for every later one
  function automatic int flip_offset(input bit kept [0:63], input int first, input int last);
    int flip;
    flip = last + 1;
    for (int d = first; d <= last && flip > last; d++)
      if (kept[d - first])
        flip = d;
    for (int d = first; d <= last; d++)
      if (kept[d - first] != (d >= flip))
        return NO_OFFSET;
    return flip;
  endfunction

  // Sweep the core reset over a CTRL write and a CLIP read at one reg_clk period and phase
  task automatic reset_sweep(input real period, input real phase);
    int index;
    longint c0;
    longint r0;
    int serve;
    int write_ack;
    int read_ack;
    int first;
    int last;
    int flip_write;
    int flip_read;
    real lead;
    bit kept [0:63];
    logic [31:0] value;
    logic [15:0] count;
    string place;
    reg_period = period;
    ack_timing = period == 5.0 && clk_period == 1.0;
    place = $sformatf("reg_clk %0.1f ns rising %0.2f ns after clk", period, phase);
    reg_expect(16'h0001, 32'h1);

    // Find the serve edge of a CTRL write of 1 with no reset
    // ENABLE acts from the cycle after the edge that serves the write, so with no hop running pcm_in_ready is
    // first high in the cycle that follows the serve edge.
    aligned_access(1, 16'h0000, 32'h1, phase, 0, index, c0, r0);
    if (ready_before < 0) begin
      fail($sformatf("%s: no pcm_in_ready after the CTRL write", place));
      finish_run();
    end
    serve = int'(ready_before - c0);
    write_ack = int'(acc_ack_reg[index] - r0);
    first = int'(acc_raise_cyc[index] - c0) + 3 - serve;
    last = int'(acc_end_cyc[index] - c0) + 2 - serve;
    if (last - first >= 64) begin
      fail($sformatf("%s: access of %0d cycles too long for the sweep", place, last - first));
      finish_run();
    end
    reg_wr(16'h0000, 32'h0);

    // Reset the core at every cycle of the write, from the first edge after reg_req rises to the fall of reg_ack
    /* verilator unroll_disable */
    for (int d = first; d <= last; d++) begin
      sweep_segment();
      aligned_access(1, 16'h0000, 32'h1, phase, serve + d, index, c0, r0);
      reg_rd(16'h0000, value);
      kept[d - first] = acc_ack_reg[index] - r0 == write_ack;
      if (kept[d - first]) begin
        if (value[0])
          fail($sformatf("%s, reset at serve edge %0d: CTRL write acknowledged as without reset, then served again after the clear",
                         place, d));
        if (ready_after >= 0)
          fail($sformatf("%s, reset at serve edge %0d: CTRL write completed before the reset, but pcm_in_ready rose after it",
                         place, d));
        if (ready_before >= 0 && ready_before != c0 + serve)
          fail($sformatf("%s, reset at serve edge %0d: pcm_in_ready rose %0d cycles from the serve edge",
                         place, d, ready_before - c0 - serve));
        enable_off = 1;
        enable_off_from = core_cyc;
      end else if (acc_ack_cyc[index] >= core_release_cyc + CLEAR_CYCLES) begin
        if (!value[0])
          fail($sformatf("%s, reset at serve edge %0d: CTRL write acknowledged after the clear, but ENABLE 0",
                         place, d));
        if (ready_after < core_release_cyc + CLEAR_CYCLES)
          fail($sformatf("%s, reset at serve edge %0d: CTRL write acknowledged after the clear, but pcm_in_ready not after it",
                         place, d));
        reg_wr(16'h0000, 32'h0);
      end else
        fail($sformatf("%s, reset at serve edge %0d: CTRL write acknowledged at reg_clk edge %0d, neither at %0d as without reset nor after the clear (%0d cycles after release)",
                       place, d, acc_ack_reg[index] - r0, write_ack, acc_ack_cyc[index] - core_release_cyc));
    end
    flip_write = flip_offset(kept, first, last);
    lead = phase - serve * clk_period;
    while (lead <= 0.0)
      lead += period;
    note($sformatf("%s: CTRL write served at clk edge %0d, %0.2f ns before a reg_clk edge, acknowledged at reg_clk edge %0d; resets at serve edge %0d to %0d, unchanged from %0d",
                   place, serve, lead, write_ack, first, last, flip_write));

    // Read CLIP with no reset after two clipping hops
    sweep_count();
    count = 16'(clip_at(2));
    if (count == 0)
      fail("clip case gives COUNT 0 after hop 1");
    aligned_access(0, 16'h0004, 0, phase, 0, index, c0, r0);
    read_ack = int'(acc_ack_reg[index] - r0);
    if (acc_rdata[index] != 32'(count))
      fail($sformatf("%s: CLIP read %0d, expected %0d", place, acc_rdata[index], count));

    // Reset the core at every cycle of the read, with the same geometry as the write
    /* verilator unroll_disable */
    for (int d = first; d <= last; d++) begin
      if (d > first)
        sweep_count();
      sweep_segment();
      aligned_access(0, 16'h0004, 0, phase, serve + d, index, c0, r0);
      value = acc_rdata[index];
      kept[d - first] = acc_ack_reg[index] - r0 == read_ack;
      if (kept[d - first]) begin
        if (value != 32'(count))
          fail($sformatf("%s, reset at serve edge %0d: CLIP read acknowledged as without reset returned %0d, expected %0d",
                         place, d, value, count));
      end else if (acc_ack_cyc[index] >= core_release_cyc + CLEAR_CYCLES) begin
        if (value != 0)
          fail($sformatf("%s, reset at serve edge %0d: CLIP read acknowledged after the clear returned %0d, expected 0",
                         place, d, value));
      end else
        fail($sformatf("%s, reset at serve edge %0d: CLIP read acknowledged at reg_clk edge %0d with %0d, neither at %0d as without reset nor after the clear (%0d cycles after release)",
                       place, d, acc_ack_reg[index] - r0, value, read_ack, acc_ack_cyc[index] - core_release_cyc));
    end
    flip_read = flip_offset(kept, first, last);
    note($sformatf("%s: CLIP read of %0d acknowledged at reg_clk edge %0d; resets at serve edge %0d to %0d, unchanged from %0d",
                   place, count, read_ack, first, last, flip_read));

    // The outcome may depend only on where the reset acts against the serve edge
    if (flip_write == NO_OFFSET || flip_read == NO_OFFSET)
      fail($sformatf("%s: outcome not decided by one reset offset (write %0d, read %0d)", place, flip_write, flip_read));
    else if (flip_write != flip_read)
      fail($sformatf("%s: CTRL write completes unchanged from reset offset %0d, CLIP read from %0d",
                     place, flip_write, flip_read));
    else if (sweep_flip == NO_OFFSET)
      sweep_flip = flip_write;
    else if (flip_write != sweep_flip)
      fail($sformatf("%s: accesses complete unchanged from reset offset %0d, at the first phase from %0d",
                     place, flip_write, sweep_flip));
  endtask

  // Layers spread over the table, a reset in scan capture, then phase two with no reload
  task automatic run_spread();
    int hops;
    int hops2;
    int junk;
    read_case("spread");
    hops = pcm_count / 16;
    hops2 = pcm2_count / 16;
    junk = pcm_count + pcm2_count;
    if (hops2 < 1)
      fail("spread case has no phase two");
    start_up();
    load_table(1);
    note("streaming layers at entries 0, 7 and 15 with a skip path through S");
    stream(0, pcm_count, 0, expect_count);
    reg_wr(16'h0000, 32'h1);
    wait_hops(0, hops, 20000.0);

    // Start a hop whose frame the case does not give, and wait for its first sample
    exp_strict = 0;
    in_next = junk;
    in_end = junk + 16;
    while (hops_started <= hops)
      @(negedge clk);
    for (int i = 0; i < 20000 && !pcm_out_valid; i++)
      @(negedge clk);
    if (!pcm_out_valid)
      fail("no output sample of the extra hop");

    // Reset with scan_mode high and scan_en low while the output layer drains
    // The synchronizer is then bypassed and the reset acts at once. It lasts exactly four cycles, the
    // shortest allowed, because in a longer one the requantizer stages would empty without their reset.
    scan_mode = 1;
    core_reset_pulse(4);
    wait_cycles(40);
    scan_mode = 0;
    note("four-cycle reset in scan capture as the extra frame left the output layer's drain");

    // Reset in functional mode, since the idle macros missed the clear
    seg_next_in_start = pcm_count;
    seg_next_in_end = pcm_count + pcm2_count;
    seg_next_exp_start = expect_count;
    seg_next_exp_len = expect2_count;
    seg_next_set = 1;
    core_reset_pulse(5);
    reg_expect(16'h0001, 32'h1);
    reg_expect(16'h0002, 32'h0);
    reg_expect(16'h0000, 32'h0);
    note("phase two from hop 0 with no reload");
    reg_wr(16'h0000, 32'h1);
    wait_hops(0, hops2, 20000.0);
    reg_expect(16'h0002, hops2);
  endtask

  // Register-port resets in the middle of accesses while the stream runs
  task automatic run_reg_reset();
    int hops;
    int index;
    int known [0:63];
    int known_count;
    bit finished;
    logic [15:0] address;
    logic [31:0] status;
    read_case("short");
    hops = pcm_count / 16;
    start_up();
    load_table(1);
    known_count = 0;
    for (int i = 0; i < 64; i++)
      if (desc_known[i]) begin
        known[known_count] = i;
        known_count++;
      end
    in_gap_pct = 97;
    out_ready_pct = 70;
    stream(0, pcm_count, 0, expect_count);
    reg_wr(16'h0000, 32'h1);
    finished = 0;
    fork
      begin
        wait_hops(0, hops, 40000.0);
        finished = 1;
      end
      begin
        // Reset during descriptor reads
        /* verilator unroll_disable */
        for (int d = 0; d < 12; d++) begin
          address = 16'h0100 + 16'(known[d % known_count]);
          index = acc_tail;
          post_readback(address);
          wait_started(index);
          repeat (d) @(posedge reg_clk);
          reg_reset_pulse(4 + d % 3);
          drain();
        end
        note($sformatf("12 descriptor reads cut by register resets, %0d hops done", hops_done));

        // Reset during CTRL writes
        /* verilator unroll_disable */
        for (int d = 0; d < 8; d++) begin
          index = acc_tail;
          post(1, 16'h0000, 32'h1, 0, 0);
          wait_started(index);
          repeat (d + 1) @(posedge reg_clk);
          reg_reset_pulse(4);
          drain();
          reg_expect(16'h0000, 32'h1);
        end

        // Reset during a refused descriptor write and during its clear
        address = 16'h0100 + 16'(known[0]);
        index = acc_tail;
        post(1, address, ~desc_val[known[0]], 0, 0);
        wait_started(index);
        repeat (3) @(posedge reg_clk);
        reg_reset_pulse(5);
        drain();
        reg_rd(16'h0001, status);
        if (status[1:0] != 2'b10)
          fail($sformatf("STATUS %08h after a refused write, expected REFUSED and not IDLE", status));
        index = acc_tail;
        post(1, 16'h0001, 32'h2, 0, 0);
        wait_started(index);
        repeat (5) @(posedge reg_clk);
        reg_reset_pulse(4);
        drain();
        reg_rd(16'h0001, status);
        if (status[1])
          fail("STATUS.REFUSED still set after its clear was repeated");
        post_readback(address);
        drain();

        // Reset during CLIP reads
        /* verilator unroll_disable */
        for (int d = 0; d < 6; d++) begin
          index = acc_tail;
          post(0, 16'h0004, 0, 0, 0);
          wait_started(index);
          repeat (d) @(posedge reg_clk);
          reg_reset_pulse(4 + d % 3);
          drain();
        end

        // Raise the first access in the first cycles after a reset
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) begin
          reg_reset_pulse(4);
          repeat (k) @(negedge reg_clk);
          reg_expect(16'h0003, INFO_VALUE);
          reg_expect(16'h0000, 32'h1);
        end
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) begin
          reg_reset_pulse(4);
          repeat (k) @(negedge reg_clk);
          post(0, 16'h0004, 0, 0, 0);
          drain();
        end
        note($sformatf("register resets finished with %0d of %0d hops done", hops_done, hops));
        if (hops_done >= hops)
          fail("the stream ended before the register resets, so they were not mid-traffic");
      end
    join
    reg_expect(16'h0002, hops);
    expect_clip_total(hops, 11);
  endtask

  // Core resets in the middle of weight and parameter loads
  task automatic run_load_reset();
    int hops;
    int index;
    int row;
    int rows [0:2];
    int delay;
    int word;
    int base;
    int marks [0:5];
    logic [15:0] address;
    read_case("short");
    hops = pcm_count / 16;
    start_up();
    rows[0] = 1 + $urandom % 1534;
    rows[1] = 1534;
    rows[2] = 767;

    // Write a row with a core reset in every word
    /* verilator unroll_disable */
    for (int r = 0; r < 3; r++) begin
      row = rows[r];
      /* verilator unroll_disable */
      for (int w = 0; w < 8; w++) begin
        post_config(16'h4000 + 16'((row - 1) * 8 + w), $urandom);
        post_config(16'h4000 + 16'((row + 1) * 8 + w), $urandom);
      end
      drain();
      /* verilator unroll_disable */
      for (int w = 0; w < 8; w++) begin
        address = 16'h4000 + 16'(row * 8 + w);
        index = acc_tail;
        post_config(address, $urandom);
        wait_started(index);
        delay = w == 0 ? 0 : 3 * w + r;
        repeat (delay) @(posedge clk);
        core_reset_pulse(4 + w % 3);
        drain();
        if (delay == 0 && acc_ack_cyc[index & (ACCESS_MAX - 1)] < core_release_cyc + CLEAR_CYCLES)
          fail("weight write in flight at a core reset served before the clear could end");
      end
      /* verilator unroll_disable */
      for (int w = -8; w < 16; w++)
        post_readback(16'h4000 + 16'(row * 8 + w));
      drain();
      note($sformatf("row %0d written through 8 core resets and read back", row));
    end

    // Write parameter words with a core reset in the upper half
    /* verilator unroll_disable */
    for (int k = 0; k < 5; k++) begin
      word = k == 0 ? 0 : (k == 1 ? 191 : (k == 2 ? 127 : (k == 3 ? 128 : 1 + $urandom % 189)));
      /* verilator unroll_disable */
      for (int i = -2; i < 4; i++)
        if (2 * word + i >= 0 && 2 * word + i < PARAM_WORDS)
          post_config(16'h2000 + 16'(2 * word + i), $urandom);
      drain();
      post_config(16'h2000 + 16'(2 * word), $urandom);
      index = acc_tail;
      post_config(16'h2000 + 16'(2 * word + 1), $urandom);
      wait_started(index);
      repeat (2 * k) @(posedge clk);
      core_reset_pulse(5);
      drain();
      /* verilator unroll_disable */
      for (int i = -2; i < 4; i++)
        if (2 * word + i >= 0 && 2 * word + i < PARAM_WORDS)
          post_readback(16'h2000 + 16'(2 * word + i));
      drain();
    end
    note("parameter words written through core resets and read back");

    // Load the case with core resets cutting six of its accesses
    for (int m = 0; m < 6; m++)
      marks[m] = (m + 1) * load_lines / 7;
    note($sformatf("loading %0d writes of the case with six core resets", load_lines));
    base = acc_tail;
    for (int i = 0; i < load_lines; i++)
      post_config(load_mem[i][47:32], load_mem[i][31:0]);
    /* verilator unroll_disable */
    for (int m = 0; m < 6; m++) begin
      wait_started(base + marks[m]);
      repeat ($urandom % 24) @(posedge clk);
      core_reset_pulse(4 + m % 2);
    end
    drain();
    reg_expect(16'h0001, 32'h1);
    for (int i = 0; i < load_lines; i += 5)
      post_readback(load_mem[i][47:32]);
    drain();
    note("streaming the case on the interrupted load");
    stream(0, pcm_count, 0, expect_count);
    reg_wr(16'h0000, 32'h1);
    wait_hops(0, hops, 20000.0);
    reg_expect(16'h0002, hops);
  endtask

  // Register map read-back
  task automatic run_registers();
    int order [0:PARAM_WORDS-1];
    int rows [0:17];
    logic [15:0] unmapped [0:15];
    logic [15:0] address;
    logic [31:0] value;
    start_up();

    // Unmapped addresses read zero and ignore writes
    unmapped = '{16'h0006, 16'h0005, 16'h00FF, 16'h0140, 16'h01FF, 16'h1000, 16'h1FFF, 16'h2180,
                 16'h21FF, 16'h2200, 16'h3FFF, 16'h7000, 16'h7FFF, 16'h8000, 16'hC123, 16'hFFFF};
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      post(1, unmapped[i], $urandom, 0, 0);
      post(0, unmapped[i], 0, 1, 32'h0);
    end
    drain();
    reg_expect(16'h0000, 32'h0);
    reg_expect(16'h0001, 32'h1);
    note("unmapped addresses read zero");

    // Control, status and read-only registers
    reg_wr(16'h0000, 32'hFFFF_FFFE);
    reg_expect(16'h0000, 32'h0);
    reg_expect(16'h0001, 32'h1);
    reg_wr(16'h0000, 32'hFFFF_FFFF);
    reg_expect(16'h0000, 32'h1);
    reg_expect(16'h0001, 32'h0);
    reg_wr(16'h0000, 32'h0);
    reg_expect(16'h0001, 32'h1);
    reg_wr(16'h0001, 32'hFFFF_FFFF);
    reg_expect(16'h0001, 32'h1);
    reg_wr(16'h0002, $urandom);
    reg_expect(16'h0002, 32'h0);
    reg_wr(16'h0003, $urandom);
    reg_expect(16'h0003, INFO_VALUE);

    // CLIP is read-only
    reg_expect(16'h0004, 32'h0);
    reg_wr(16'h0004, 32'hFFFF_FFFF);
    reg_expect(16'h0004, 32'h0);
    reg_wr(16'h0004, $urandom);
    reg_expect(16'h0004, 32'h0);
    reg_expect(16'h0001, 32'h1);
    note("INFO.REVISION 1, and CLIP reads zero with writes ignored");

    // Descriptor words with their reserved bits
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++)
      post_config(16'h0100 + 16'(i), 32'hFFFF_FFFF);
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++)
      post_readback(16'h0100 + 16'(i));
    /* verilator unroll_disable */
    for (int i = 63; i >= 0; i--)
      post_config(16'h0100 + 16'(i), $urandom);
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++)
      post_readback(16'h0100 + 16'(i));
    drain();
    note("descriptor table read back with its reserved bits zero");

    // Parameter words in several orders
    for (int i = 0; i < PARAM_WORDS; i++)
      post_config(16'h2000 + 16'(i), $urandom);
    for (int i = 0; i < PARAM_WORDS; i++)
      post_readback(16'h2000 + 16'(i));
    drain();
    for (int i = 1; i < PARAM_WORDS; i += 2)
      post_config(16'h2000 + 16'(i), $urandom);
    for (int i = 0; i < PARAM_WORDS; i += 2)
      post_config(16'h2000 + 16'(i), $urandom);
    for (int i = PARAM_WORDS - 1; i >= 0; i--)
      post_readback(16'h2000 + 16'(i));
    drain();
    for (int j = PARAM_WORDS / 2 - 1; j >= 0; j--) begin
      post_config(16'h2000 + 16'(2 * j + 1), $urandom);
      post_config(16'h2000 + 16'(2 * j), $urandom);
      if (j % 3 == 0)
        post_config(16'h2000 + 16'(2 * j + 1), $urandom);
    end
    for (int i = 0; i < PARAM_WORDS; i++)
      post_readback(16'h2000 + 16'(i));
    drain();
    for (int i = 0; i < PARAM_WORDS; i++)
      order[i] = i;
    shuffle(order, PARAM_WORDS);
    for (int i = 0; i < PARAM_WORDS; i++) begin
      post_config(16'h2000 + 16'(order[i]), $urandom);
      if (i % 5 == 0)
        post_readback(16'h2000 + 16'(order[i] ^ 1));
    end
    shuffle(order, PARAM_WORDS);
    for (int i = 0; i < PARAM_WORDS; i++)
      post_readback(16'h2000 + 16'(order[i]));
    drain();
    note("parameter words read back after four write orders");

    // Weight rows at every bank boundary, interleaved across banks
    rows = '{0, 1, 255, 256, 257, 511, 512, 767, 768, 1023, 1024, 1279, 1280, 1535, 0, 0, 0, 0};
    for (int i = 14; i < 18; i++)
      rows[i] = 2 + $urandom % 1532;
    for (int i = 0; i < 8; i++)
      order[i] = i;
    shuffle(order, 8);
    for (int k = 0; k < 144; k++)
      post_config(16'h4000 + 16'(rows[k % 18] * 8 + order[k / 18]), $urandom);
    for (int k = 0; k < 144; k++)
      post_readback(16'h4000 + 16'(rows[k / 8] * 8 + k % 8));
    drain();
    for (int k = 143; k >= 0; k -= 2)
      post_config(16'h4000 + 16'(rows[k / 8] * 8 + k % 8), $urandom);
    for (int k = 0; k < 144; k++)
      post_readback(16'h4000 + 16'(rows[k / 8] * 8 + k % 8));
    drain();
    note("weight rows read back across all six banks");

    // Unmapped neighbours do not alias mapped words
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++)
      post(1, unmapped[i], $urandom, 0, 0);
    post_readback(16'h0100);
    post_readback(16'h013F);
    post_readback(16'h2000);
    post_readback(16'h2001);
    post_readback(16'h217F);
    post_readback(16'h4000);
    post_readback(16'h6FFF);
    drain();

    // Refusal while enabled
    reg_wr(16'h0000, 32'h1);
    reg_expect(16'h0001, 32'h0);
    post(1, 16'h010C, ~desc_val[12], 0, 0);
    reg_expect(16'h0001, 32'h2);
    post_readback(16'h010C);
    reg_expect(16'h0001, 32'h2);
    reg_wr(16'h0001, 32'h0);
    reg_expect(16'h0001, 32'h2);
    reg_wr(16'h0001, 32'h2);
    reg_expect(16'h0001, 32'h0);
    post(0, 16'h2005, 0, 1, 32'h0);
    reg_expect(16'h0001, 32'h2);
    reg_wr(16'h0001, 32'hFFFF_FFFF);
    reg_expect(16'h0001, 32'h0);
    post(1, 16'h2005, ~param_val[5], 0, 0);
    reg_expect(16'h0001, 32'h2);
    reg_wr(16'h0001, 32'h2);
    address = 16'h4000 + 16'(rows[3] * 8 + 5);
    post(0, address, 0, 1, 32'h0);
    reg_expect(16'h0001, 32'h2);
    reg_wr(16'h0001, 32'h2);
    post(1, address, ~weight_val[rows[3] * 8 + 5], 0, 0);
    reg_expect(16'h0001, 32'h2);
    reg_wr(16'h0001, 32'h2);
    reg_expect(16'h0001, 32'h0);
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      post(1, unmapped[i], $urandom, 0, 0);
      post(0, unmapped[i], 0, 1, 32'h0);
    end
    reg_expect(16'h0001, 32'h0);
    post(1, 16'h0004, $urandom, 0, 0);
    post(0, 16'h0004, 0, 1, 32'h0);
    reg_expect(16'h0001, 32'h0);
    note("configuration refused while enabled, unmapped and CLIP accesses not refused");

    // Back to idle, where the refused writes left the old values
    reg_wr(16'h0000, 32'h0);
    reg_expect(16'h0001, 32'h1);
    post_readback(16'h010C);
    post_readback(16'h2005);
    post_readback(address);
    drain();
    reg_rd(16'h0002, value);
  endtask

  // Disable during a full hop and write at once, then reload
  task automatic run_reload();
    int hops;
    int hops2;
    int early [0:5];
    int early_count;
    int index;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] status;
    read_case("reload");
    hops = pcm_count / 16;
    hops2 = pcm2_count / 16;
    if (event_hop != hops - 1 || event_hop % 4 != 3 || hops2 < 1 || load2_lines < 1)
      fail($sformatf("reload case needs phase one to end with full hop %0d", event_hop));
    start_up();
    load_table(1);

    // Pick early writes that would change what the block holds
    early_count = 0;
    for (int i = 0; i < load2_lines && early_count < 6; i++) begin
      address = load2_mem[i][47:32];
      if (shadow_read(address, value) && is_config(address)) begin
        if (desc_index(address) >= 0 ? ((load2_mem[i][31:0] & desc_mask(desc_index(address) % 4)) != value)
                                     : (load2_mem[i][31:0] != value)) begin
          early[early_count] = i;
          early_count++;
        end
      end
    end
    if (early_count == 0)
      fail("set two changes no word of set one");

    stream(0, pcm_count + pcm2_count, 0, expect_count + expect2_count);
    reg_wr(16'h0000, 32'h1);
    wait_hops(0, event_hop, 20000.0);
    while (hops_started <= event_hop)
      @(negedge clk);
    while (core_cyc < accept16_edge[event_hop] + 100)
      @(negedge clk);

    // Clear ENABLE and write set two at once
    note($sformatf("ENABLE cleared %0d cycles into full hop %0d, %0d writes follow",
                   core_cyc - accept16_edge[event_hop], event_hop, early_count));
    post(1, 16'h0000, 32'h0, 0, 0);
    for (int i = 0; i < early_count; i++)
      post(1, load2_mem[early[i]][47:32], load2_mem[early[i]][31:0], 0, 0);
    index = acc_tail & (ACCESS_MAX - 1);
    post(0, 16'h0001, 0, 0, 0);
    drain();
    status = acc_rdata[index];
    if (hops_done > event_hop)
      fail("hop ended before the early writes were served, so they test nothing");
    if (status != 32'hA)
      fail($sformatf("STATUS %08h during the hop after refused writes, expected RUNNING and REFUSED", status));

    // The running hop ends on the old weights
    wait_hops(event_hop, 1, 20000.0);
    wait_idle(8);
    note($sformatf("idle %0d cycles after hop_done", core_cyc - done_neg[event_hop]));
    for (int i = 0; i < early_count; i++)
      post_readback(load2_mem[early[i]][47:32]);
    drain();
    reg_expect(16'h0001, 32'h3);
    reg_wr(16'h0001, 32'h2);
    reg_expect(16'h0001, 32'h1);

    // Reload and continue the stream
    load_table(2);
    if (hops_accepted != hops)
      fail("a hop started while the engine was disabled");
    reg_wr(16'h0000, 32'h1);
    wait_hops(hops, hops2, 20000.0);
    reg_expect(16'h0002, hops + hops2);
  endtask

  // Disable between hops with samples of the next hop accepted
  task automatic run_disable();
    int hops;
    int h;
    int index;
    bit started;
    logic [31:0] status;
    read_case("short");
    hops = pcm_count / 16;
    if (hops < 12)
      fail("short case needs at least 12 hops");
    start_up();
    load_table(1);
    stream(0, 16 * 6 + 5, 0, expect_count);
    reg_wr(16'h0000, 32'h1);
    wait_hops(0, 6, 20000.0);
    for (int i = 0; i < 4000 && accepted != 16 * 6 + 5; i++)
      @(negedge clk);
    wait_cycles(20);

    // Disable with no hop running
    index = acc_tail & (ACCESS_MAX - 1);
    post(1, 16'h0000, 32'h0, 0, 0);
    post(0, 16'h0001, 0, 0, 0);
    drain();
    status = acc_rdata[(index + 1) & (ACCESS_MAX - 1)];
    if (status != 32'h1)
      fail($sformatf("STATUS %08h right after disabling between hops, expected IDLE", status));
    note($sformatf("IDLE read %0d cycles after the disable was acknowledged",
                   acc_ack_cyc[(index + 1) & (ACCESS_MAX - 1)] - acc_ack_cyc[index]));
    in_end = 16 * 6 + 6;
    post_readback(16'h2000);
    drain();
    wait_cycles(500);
    if (accepted != 16 * 6 + 5)
      fail("sample accepted while disabled");
    reg_expect(16'h0001, 32'h1);
    reg_wr(16'h0000, 32'h1);
    in_end = 16 * 10;
    wait_hops(6, 4, 20000.0);

    // Clear ENABLE around the cycle a sixteenth sample is taken
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 6 && hops_accepted < hops; attempt++) begin
      h = hops_accepted;
      in_end = 16 * h + 15;
      for (int i = 0; i < 20000 && !(accepted == 16 * h + 15 && hops_done == h && taken == 16 * h); i++)
        @(negedge clk);
      wait_cycles(4);
      index = acc_tail;
      post(1, 16'h0000, 32'h0, 0, 0);
      wait_started(index);
      repeat (9 + attempt) @(negedge clk);
      in_end = 16 * h + 16;
      drain();
      wait_cycles(40);
      started = hops_accepted > h;
      if (started) begin
        note($sformatf("hop %0d started as ENABLE was cleared, waiting for its frame", h));
        wait_hops(h, 1, 20000.0);
      end else
        note($sformatf("sixteenth sample of hop %0d held by the disable", h));
      wait_idle(8);
      reg_wr(16'h0000, 32'h1);
      if (!started)
        wait_hops(h, 1, 20000.0);
    end
    in_end = pcm_count;
    wait_hops(hops_accepted, hops - hops_accepted, 20000.0);
    reg_expect(16'h0002, hops);
  endtask

  // Run hop h alone, reading CLIP while it runs and again before the next hop can start
  task automatic clip_hop(input int h);
    int exact;
    in_end = 16 * h + 16;
    while (hops_accepted <= h)
      @(negedge clk);
    in_end = 16 * h + 31;
    post(0, 16'h0004, 0, 0, 0);
    wait_hops(h, 1, 20000.0);
    drain();
    exact = clip_exact;
    post(0, 16'h0004, 0, 0, 0);
    drain();
    if (clip_exact != exact + 1)
      fail($sformatf("CLIP after hop %0d not read against one value", h));
  endtask

  // Cut a CLIP read with a register-port reset, then read CLIP first after another one
  task automatic clip_reg_resets(input int delay);
    int index;
    index = acc_tail;
    post(0, 16'h0004, 0, 0, 0);
    wait_started(index);
    repeat (delay) @(posedge reg_clk);
    reg_reset_pulse(4 + delay % 3);
    drain();
    reg_reset_pulse(4);
    repeat (delay % 3) @(negedge reg_clk);
    post(0, 16'h0004, 0, 0, 0);
    drain();
  endtask

  // Run hops back to back while CLIP is read all along, with register-port resets when asked
  task automatic clip_stream(input int first, input int count, input int reg_resets);
    bit finished;
    int reads;
    int cuts;
    in_end = 16 * (first + count);
    finished = 0;
    reads = 0;
    cuts = 0;
    fork
      begin
        wait_hops(first, count, 20000.0);
        finished = 1;
      end
      begin
        while (!finished) begin
          if (cuts < reg_resets && reads >= 64 * (cuts + 1)) begin
            clip_reg_resets(cuts);
            cuts++;
          end else begin
            post(0, 16'h0004, 0, 0, 0);
            drain();
          end
          reads++;
        end
      end
    join
    if (cuts < reg_resets)
      fail($sformatf("only %0d of %0d register resets made while hops %0d to %0d ran",
                     cuts, reg_resets, first, first + count - 1));
    note($sformatf("hops %0d to %0d back to back with %0d CLIP reads and %0d register resets",
                   first, first + count - 1, reads, cuts));
  endtask

  // Stop a hop with a core reset once a few samples of its frame are out, and replay phase one after it
  task automatic clip_core_reset(input int h, input int cycles, input bit read_inside);
    int index;
    in_end = 16 * h + 16;
    for (int i = 0; i < 20000 && taken < 16 * h + 3; i++)
      @(negedge clk);
    if (taken < 16 * h + 3 || taken >= 16 * h + 16)
      fail($sformatf("core reset not inside the frame of hop %0d (%0d samples taken)", h, taken));
    seg_next_in_start = 0;
    seg_next_in_end = 0;
    seg_next_exp_start = 0;
    seg_next_exp_len = expect_count;
    seg_next_set = 1;
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 0;
    index = acc_tail & (ACCESS_MAX - 1);
    if (read_inside)
      post(0, 16'h0004, 0, 1, 32'h0);
    repeat (cycles) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1;
    if (!read_inside)
      post(0, 16'h0004, 0, 1, 32'h0);
    drain();
    if (acc_ack_cyc[index] < core_release_cyc + CLEAR_CYCLES)
      fail($sformatf("CLIP read served %0d cycles after the reset, before the clear could end",
                     acc_ack_cyc[index] - core_release_cyc));
    if (read_inside)
      note($sformatf("%0d-cycle core reset in the frame of hop %0d, CLIP read raised inside it served %0d cycles after release",
                     cycles, h, acc_ack_cyc[index] - core_release_cyc));
    else
      note($sformatf("%0d-cycle core reset in the frame of hop %0d, CLIP read raised right after it served %0d cycles after release",
                     cycles, h, acc_ack_cyc[index] - core_release_cyc));
    reg_expect(16'h0001, 32'h1);
    reg_expect(16'h0002, 32'h0);
    reg_expect(16'h0004, 32'h0);
    reg_wr(16'h0000, 32'h1);
  endtask

  // Clipping counter against the model: hop by hop, back to back across its wrap, and through resets
  task automatic run_clip();
    int hops;
    int total_hops;
    int wrap_hop;
    logic [31:0] status;
    read_case("clip");
    hops = pcm_count / 16;
    total_hops = hops + pcm2_count / 16;
    start_up();
    load_table(1);
    stream(0, 0, 0, expect_count + expect2_count);

    // Find the hop in which COUNT wraps
    wrap_hop = -1;
    for (int h = hops; h < clip_known && wrap_hop < 0; h++)
      if (clip_total[h] >= 65536 && clip_total[h - 1] < 65536)
        wrap_hop = h;
    if (hops < 40 || wrap_hop < hops + 8 || wrap_hop + 16 > total_hops) begin
      fail($sformatf("clip case has no wrap of COUNT within phase two (wrap hop %0d of %0d)", wrap_hop, total_hops));
      finish_run();
    end
    note($sformatf("COUNT wraps in hop %0d of %0d, reaching %0d", wrap_hop, total_hops, clip_total[total_hops - 1]));
    reg_expect(16'h0004, 32'h0);
    reg_wr(16'h0000, 32'h1);

    // Phase one hop by hop, with writes to CLIP and register-port resets between hops
    /* verilator unroll_disable */
    for (int h = 0; h < hops; h++) begin
      clip_hop(h);
      if (h % 12 == 5) begin
        post(1, 16'h0004, 32'h0, 0, 0);
        post(0, 16'h0004, 0, 0, 0);
        post(1, 16'h0004, 32'hFFFF_FFFF, 0, 0);
        post(1, 16'h0004, $urandom, 0, 0);
        post(0, 16'h0004, 0, 0, 0);

        // Unmapped neighbours of CLIP read zero while COUNT is not
        for (int bit_index = 0; bit_index < 16; bit_index++)
          if (is_unmapped(16'h0004 ^ (16'h1 << bit_index)))
            post(0, 16'h0004 ^ (16'h1 << bit_index), 0, 1, 32'h0);
        post(0, 16'h0007, 0, 1, 32'h0);
        drain();
        reg_rd(16'h0001, status);
        if (status[1])
          fail("STATUS.REFUSED set by an access to CLIP");
      end
      if (h % 12 == 8)
        clip_reg_resets(h / 12);
    end
    note($sformatf("phase one hop by hop: COUNT %0d after hop %0d, %0d reads against one value",
                   clip_exp[hops - 1], hops - 1, clip_exact));

    // Phase two back to back, hop by hop around the wrap
    hop_note_every = 512;
    clip_stream(hops, wrap_hop - 2 - hops, 4);
    hop_note_every = 1;
    /* verilator unroll_disable */
    for (int h = wrap_hop - 2; h < wrap_hop + 3; h++)
      clip_hop(h);
    note($sformatf("COUNT read %0d after hop %0d and %0d after hop %0d", clip_exp[wrap_hop - 1], wrap_hop - 1,
                   clip_exp[wrap_hop], wrap_hop));
    hop_note_every = 512;
    clip_stream(wrap_hop + 3, total_hops - wrap_hop - 7, 0);
    hop_note_every = 1;

    // Core resets in the middle of frames, then phase one again from hop 0
    clip_core_reset(total_hops - 4, 4, 0);
    clip_stream(0, hops / 2, 0);
    clip_core_reset(hops / 2, 6, 1);
    clip_stream(0, hops, 0);
    reg_expect(16'h0002, hops);
    expect_clip_total(hops, 4 * hops);
  endtask

  // Main
  initial begin
    errors = 0;
    run_chosen = 0;
    clocks_on = 0;
    rst_n = 0;
    reg_rst_n = 0;
    pcm_in_valid = 0;
    pcm_in_data = 0;
    pcm_out_ready = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    core_cyc = 0;
    rst_hist0 = 1;
    rst_hist1 = 1;
    rst_hist2 = 1;
    core_window = 0;
    core_window_prev = 0;
    core_live = 0;
    core_resets = 0;
    core_release_cyc = 0;
    in_next = 0;
    in_end = 0;
    in_gap_pct = 0;
    in_offer = 0;
    in_transfer = 0;
    in_offer_data = 0;
    accepted = 0;
    hops_accepted = 0;
    hop16_pending = -1;
    exp_start = 0;
    exp_len = 0;
    exp_strict = 1;
    out_ready_pct = 100;
    out_force_low = 0;
    out_low_epoch = 0;
    out_holding = 0;
    out_held = 0;
    taken = 0;
    offered_hops = 0;
    checked_samples = 0;
    seg_next_set = 0;
    seg_next_in_start = 0;
    seg_next_in_end = 0;
    seg_next_exp_start = 0;
    seg_next_exp_len = 0;
    hops_started = 0;
    hops_done = 0;
    hop_done_prev = 0;
    max_hop_cycles = 0;
    max_latency = 0;
    latency_hops = 0;
    liveness_checks = 0;
    window_reads = 0;
    last_done_cyc = 0;
    enable_off = 1;
    enable_off_from = 0;
    enable_known_on = 0;
    dual_transfer_edge = 0;
    reg_cyc = 0;
    reg_hist0 = 1;
    reg_hist1 = 1;
    reg_hist2 = 1;
    reg_window = 0;
    reg_window_prev = 0;
    reg_live = 0;
    reg_resets = 0;
    reg_ack_prev = 0;
    reg_rdata_prev = 0;
    acc_tail = 0;
    acc_head = 0;
    acc_done = 0;
    reg_state = 0;
    reg_wait = 0;
    cur = 0;
    cur_clip_hops = 0;
    cur_clip_low = 0;
    cur_clip_known = 1;
    reg_align_ns = 0.0;
    align_cyc = 0;
    ready_mark = 0;
    ready_reset_edge = 0;
    ready_before = -1;
    ready_after = -1;
    sweep_flip = NO_OFFSET;
    clip_known = 0;
    clip_flush_high = 0;
    clip_flush_known = 0;
    clip_reads = 0;
    clip_exact = 0;
    hop_note_every = 1;
    for (int i = 0; i < HOP_MAX; i++) begin
      accept16_edge[i] = 0;
      first_accept_edge[i] = 0;
      done_neg[i] = 0;
      last_take_edge[i] = 0;
      first_take_edge[i] = 0;
      hop_epoch[i] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      desc_val[i] = 0;
      desc_known[i] = 0;
    end
    for (int i = 0; i < PARAM_WORDS; i++) begin
      param_val[i] = 0;
      param_known[i] = 0;
    end
    for (int i = 0; i < WEIGHT_WORDS; i++) begin
      weight_val[i] = 0;
      weight_known[i] = 0;
    end

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    reg_period = 5.0;
    reg_phase = 1.37;
    watchdog_ns = 400000.0;
    configure_run();
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    ack_timing = reg_period == 5.0 && clk_period == 1.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    note($sformatf("clk %0.3f ns, reg_clk %0.3f ns, watchdog %0.0f ns", clk_period, reg_period, watchdog_ns));

    // Stop a run that hangs
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    if (!(test_name inside {"workload", "backpressure", "stall", "core_reset", "reg_reset",
                            "load_reset", "registers", "reload", "disable", "arith", "spread", "clip"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    run_chosen = 1;
  end

  // Run the selected test, each in its own process
  initial begin
    wait (run_chosen);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "stall") begin
      run_stall();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "reg_reset") begin
      run_reg_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "load_reset") begin
      run_load_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "reload") begin
      run_reload();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "disable") begin
      run_disable();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "arith") begin
      run_arith();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "spread") begin
      run_spread();
      finish_run();
    end
  end

  initial begin
    wait (run_chosen);
    if (test_name == "clip") begin
      run_clip();
      finish_run();
    end
  end

endmodule
