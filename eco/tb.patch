diff -ruN a/tb/blustery_tcn_tb.sv b/tb/blustery_tcn_tb.sv
--- a/tb/blustery_tcn_tb.sv
+++ b/tb/blustery_tcn_tb.sv
@@ -10,11 +10,12 @@
   localparam int FULL_HOP_LATENCY = 2 + 1536 * 32 / LANES + 5 + 4 + 2;
   localparam int FULL_HOP_CYCLES = FULL_HOP_LATENCY + 6;
   localparam int CLEAR_CYCLES = 256;
-  localparam int INFO_VALUE = 32'h0000_1000 | LANES;
-  localparam int IN_MAX = 4096;
-  localparam int EXP_MAX = 4096;
+  // INFO with REVISION 1 in bits 23:16
+  localparam int INFO_VALUE = 32'h0001_1000 | LANES;
+  localparam int IN_MAX = 131072;
+  localparam int EXP_MAX = 131072;
   localparam int LOAD_MAX = 16384;
-  localparam int HOP_MAX = 256;
+  localparam int HOP_MAX = 8192;
   localparam int ACCESS_MAX = 65536;
   localparam int WEIGHT_WORDS = 12288;
   localparam int PARAM_WORDS = 384;
@@ -91,6 +92,8 @@
   logic [16:0] pcm2_mem [0:IN_MAX-1];
   logic [16:0] expect_mem [0:EXP_MAX-1];
   logic [16:0] expect2_mem [0:EXP_MAX-1];
+  logic [16:0] clip_file [0:HOP_MAX-1];
+  logic [16:0] clip2_file [0:HOP_MAX-1];
   int load_lines;
   int load2_lines;
   int pcm_count;
@@ -102,6 +105,15 @@
   // Stream memories of the run
   logic [15:0] in_mem [0:IN_MAX-1];
   logic [15:0] exp_mem [0:EXP_MAX-1];
+  logic [15:0] clip_exp [0:HOP_MAX-1];
+
+  // COUNT after each hop of the segment since the last core reset, without the wrap
+  longint clip_total [0:HOP_MAX-1];
+  int     clip_known;
+  longint clip_flush_high;
+  bit     clip_flush_known;
+  int     clip_reads;
+  int     clip_exact;
 
   // Core-domain view
   longint core_cyc;
@@ -135,6 +147,7 @@
   bit     out_holding;
   logic [15:0] out_held;
   int     taken;
+  int     offered_hops;
   int     checked_samples;
 
   // Next segment, applied when a core reset acts
@@ -158,6 +171,7 @@
   longint max_latency;
   int     latency_hops;
   bit     liveness_checks;
+  int     hop_note_every;
   int     window_reads;
   longint last_done_cyc;
 
@@ -206,6 +220,9 @@
   longint cur_drop_reg;
   int     cur_reg_resets;
   longint cur_last_done;
+  int     cur_clip_hops;
+  longint cur_clip_low;
+  bit     cur_clip_known;
 
   // Shadows of the configuration
   logic [31:0] desc_val [0:63];
@@ -256,7 +273,7 @@
   endfunction
 
   function automatic bit is_unmapped(input logic [15:0] address);
-    return address > 16'h0003 && !is_config(address);
+    return address > 16'h0004 && !is_config(address);
   endfunction
 
   // Record a configuration write that the block accepts
@@ -303,6 +320,82 @@
     return 0;
   endfunction
 
+  // COUNT after the first hops of the segment
+  function automatic longint clip_at(input int hops);
+    return hops == 0 ? 0 : clip_total[hops - 1];
+  endfunction
+
+  // Unwrap the model's COUNT file for the segment that starts at exp_start
+  task automatic clip_segment();
+    int base;
+    logic [15:0] previous;
+    logic [15:0] step;
+    longint total;
+    base = exp_start / 16;
+    clip_known = exp_len / 16;
+    if (base + clip_known > HOP_MAX)
+      clip_known = HOP_MAX - base;
+    previous = 0;
+    total = 0;
+    /* verilator unroll_disable */
+    for (int h = 0; h < clip_known; h++) begin
+      step = clip_exp[base + h] - previous;
+      if (step > 16)
+        fail($sformatf("COUNT file adds %0d in hop %0d of the segment, more than 16", step, h));
+      total += longint'(step);
+      clip_total[h] = total;
+      previous = clip_exp[base + h];
+    end
+  endtask
+
+  // Check a CLIP read against COUNT between the hops done at the request and the hops begun at the acknowledge
+  task automatic check_clip(input logic [31:0] data, input bit reset_between);
+    int low_hops;
+    int high_hops;
+    longint low;
+    longint high;
+    logic [15:0] offset;
+    if (data[31:16] != 0)
+      fail($sformatf("CLIP reserved bits set: %08h", data));
+
+    // An access that a core reset interrupts is served before the reset or again after the clear
+    if (reset_between) begin
+      offset = data[15:0] - cur_clip_low[15:0];
+      if (data[15:0] != 0 && !(cur_clip_known && clip_flush_known && longint'(offset) <= clip_flush_high - cur_clip_low))
+        fail($sformatf("CLIP read across a core reset returned %0d, expected 0 or %0d to %0d",
+                       data[15:0], cur_clip_low[15:0], clip_flush_high[15:0]));
+      clip_reads++;
+      return;
+    end
+    low_hops = cur_clip_hops;
+    high_hops = hops_accepted;
+    if (!cur_clip_known || high_hops > clip_known) begin
+      fail($sformatf("CLIP read over hops %0d to %0d, but the model gives COUNT for %0d hops",
+                     low_hops, high_hops, clip_known));
+      return;
+    end
+    low = cur_clip_low;
+    high = clip_at(high_hops);
+
+    // A pair is offered within two cycles of its write, and the acknowledge follows the serving edge by two
+    // reg_clk edges, so a read acknowledged before the only running hop offered a sample saw none of its count
+    if (high_hops == low_hops + 1 && offered_hops <= low_hops)
+      high = low;
+    offset = data[15:0] - low[15:0];
+    clip_reads++;
+    if (low == high) begin
+      clip_exact++;
+      if (offset != 0) begin
+        if (low_hops == 0)
+          fail($sformatf("CLIP before the first hop read %0d, expected %0d", data[15:0], low[15:0]));
+        else
+          fail($sformatf("CLIP after hop %0d read %0d, expected %0d", low_hops - 1, data[15:0], low[15:0]));
+      end
+    end else if (high - low >= 65536 || longint'(offset) > high - low)
+      fail($sformatf("CLIP read while hops %0d to %0d ran returned %0d, expected %0d to %0d",
+                     low_hops, high_hops - 1, data[15:0], low[15:0], high[15:0]));
+  endtask
+
   // Clocks
   initial begin
     clk = 0;
@@ -336,12 +429,15 @@
 
   // Restart the stream records when a core reset acts
   task automatic flush_stream();
+    clip_flush_known = hops_accepted <= clip_known;
+    clip_flush_high = clip_flush_known ? clip_at(hops_accepted) : 0;
     accepted = 0;
     hops_accepted = 0;
     hops_started = 0;
     hops_done = 0;
     hop_done_prev = 0;
     taken = 0;
+    offered_hops = 0;
     out_holding = 0;
     hop16_pending = -1;
     in_offer = 0;
@@ -352,7 +448,9 @@
       exp_len = seg_next_exp_len;
       exp_strict = 1;
       seg_next_set = 0;
-    end
+      clip_segment();
+    end else
+      clip_known = 0;
     enable_off = 1;
     enable_off_from = core_cyc;
     enable_known_on = 0;
@@ -414,6 +512,10 @@
         && core_cyc > last_take_edge[hops_done] + 1)
       fail($sformatf("no hop_done for hop %0d, whose last sample was taken at cycle %0d", hops_done, last_take_edge[hops_done]));
 
+    // Note the hops whose frame has begun to show on pcm_out
+    if (pcm_out_valid && taken / 16 + 1 > offered_hops)
+      offered_hops = taken / 16 + 1;
+
     // Check the output hold rule and that a sample is due
     if (out_holding && !(pcm_out_valid && pcm_out_data == out_held))
       fail($sformatf("pcm_out sample %0d withdrawn or changed before it was taken", taken));
@@ -574,6 +676,9 @@
     cur_raise_reg = reg_cyc;
     cur_reg_resets = reg_resets;
     cur_last_done = last_done_cyc;
+    cur_clip_hops = hops_done;
+    cur_clip_known = hops_done <= clip_known;
+    cur_clip_low = cur_clip_known ? clip_at(hops_done) : 0;
     if (acc_write[cur] && acc_addr[cur] == 16'h0000) begin
       if (acc_wdata[cur][0])
         enable_off = 0;
@@ -636,8 +741,10 @@
       end
       16'h0003: begin
         if (data !== INFO_VALUE)
-          fail($sformatf("INFO %08h, expected %08h", data, INFO_VALUE));
+          fail($sformatf("INFO %08h, expected %08h (REVISION %0d, expected %0d)",
+                         data, INFO_VALUE, data[23:16], INFO_VALUE[23:16]));
       end
+      16'h0004: check_clip(data, !unchanged);
       default: ;
     endcase
   endtask
@@ -812,6 +919,10 @@
       expect_mem[i] = 17'h1_0000;
       expect2_mem[i] = 17'h1_0000;
     end
+    for (int i = 0; i < HOP_MAX; i++) begin
+      clip_file[i] = 17'h1_0000;
+      clip2_file[i] = 17'h1_0000;
+    end
     $readmemh({dir, "/info.hex"}, case_info);
     for (int i = 0; i < 8; i++)
       if (case_info[i][32]) begin
@@ -827,18 +938,21 @@
     event_hop = case_info[6];
     if (load_lines < 1 || load_lines > LOAD_MAX || load2_lines > LOAD_MAX
         || pcm_count < 16 || pcm_count % 16 != 0 || pcm_count + pcm2_count + 64 > IN_MAX
-        || expect_count != pcm_count || expect2_count != pcm2_count || pcm2_count % 16 != 0) begin
+        || expect_count != pcm_count || expect2_count != pcm2_count || pcm2_count % 16 != 0
+        || (pcm_count + pcm2_count) / 16 >= HOP_MAX) begin
       fail($sformatf("%s/info.hex gives unusable counts", dir));
       finish_run();
     end
     $readmemh({dir, "/load.hex"}, load_mem);
     $readmemh({dir, "/pcm_in.hex"}, pcm_mem);
     $readmemh({dir, "/expect.hex"}, expect_mem);
+    $readmemh({dir, "/clip.hex"}, clip_file);
     if (load2_lines > 0)
       $readmemh({dir, "/load2.hex"}, load2_mem);
     if (pcm2_count > 0) begin
       $readmemh({dir, "/pcm_in2.hex"}, pcm2_mem);
       $readmemh({dir, "/expect2.hex"}, expect2_mem);
+      $readmemh({dir, "/clip2.hex"}, clip2_file);
     end
 
     // Check that every file has exactly its stated length
@@ -851,6 +965,10 @@
     if (pcm2_count > 0 && (pcm2_mem[pcm2_count - 1][16] || !pcm2_mem[pcm2_count][16]
         || expect2_mem[expect2_count - 1][16] || !expect2_mem[expect2_count][16]))
       fail($sformatf("%s: a phase-two stream file does not match the counts in info.hex", dir));
+    if (clip_file[pcm_count / 16 - 1][16] || !clip_file[pcm_count / 16][16])
+      fail($sformatf("%s/clip.hex does not give COUNT for each of the %0d hops", dir, pcm_count / 16));
+    if (pcm2_count > 0 && (clip2_file[pcm2_count / 16 - 1][16] || !clip2_file[pcm2_count / 16][16]))
+      fail($sformatf("%s/clip2.hex does not give COUNT for each of the %0d hops", dir, pcm2_count / 16));
     if (errors > 0)
       finish_run();
     note($sformatf("case %s: %0d writes, %0d samples, %0d writes and %0d samples in phase two, event hop %0d",
@@ -867,6 +985,10 @@
       exp_mem[i] = expect_mem[i][15:0];
     for (int i = 0; i < expect2_count; i++)
       exp_mem[expect_count + i] = expect2_mem[i][15:0];
+    for (int h = 0; h < pcm_count / 16; h++)
+      clip_exp[h] = clip_file[h][15:0];
+    for (int h = 0; h < pcm2_count / 16; h++)
+      clip_exp[pcm_count / 16 + h] = clip2_file[h][15:0];
   endtask
 
   // Start streaming a range of the stream memories
@@ -877,6 +999,7 @@
     exp_start = exp_first;
     exp_len = exp_count_now;
     in_end = in_last;
+    clip_segment();
   endtask
 
   // Bring up both domains and wait for the first clear
@@ -910,7 +1033,8 @@
       if (taken != 16 * hops_started && exp_strict)
         fail($sformatf("end of run with %0d samples sent for %0d hops", taken, hops_started));
     end
-    $display("%s: %0d samples compared, %0d errors", test_name, checked_samples, errors);
+    $display("%s: %0d samples compared, %0d CLIP reads checked (%0d against one value), %0d errors",
+             test_name, checked_samples, clip_reads, clip_exact, errors);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -949,6 +1073,10 @@
       end
       "arith": reg_phase = 1.73;
       "spread": reg_phase = 0.89;
+      "clip": begin
+        reg_phase = 2.39;
+        watchdog_ns = 1500000.0;
+      end
       default: ;
     endcase
   endtask
@@ -966,8 +1094,9 @@
                        h, hop_limit_ns, taken, hops_done));
         finish_run();
       end
-      note($sformatf("hop %0d: %0d cycles from hop_start to hop_done, first sample after %0d cycles",
-                     h, done_neg[h] - accept16_edge[h], first_take_edge[h] - accept16_edge[h]));
+      if ((h + 1) % hop_note_every == 0 || h == first + count - 1)
+        note($sformatf("hop %0d: %0d cycles from hop_start to hop_done, first sample after %0d cycles",
+                       h, done_neg[h] - accept16_edge[h], first_take_edge[h] - accept16_edge[h]));
     end
   endtask
 
@@ -984,6 +1113,26 @@
     end
   endtask
 
+  // Read CLIP after every hop_done, while the next hop runs
+  task automatic follow_clip(input int hops);
+    /* verilator unroll_disable */
+    for (int h = 0; h < hops; h++) begin
+      while (hops_done <= h)
+        @(negedge clk);
+      post(0, 16'h0004, 0, 0, 0);
+      drain();
+    end
+  endtask
+
+  // Read COUNT with no hop running and hold it to the model's value after the last hop
+  task automatic expect_clip_total(input int hops, input int reads);
+    reg_expect(16'h0004, 32'(clip_exp[exp_start / 16 + hops - 1]));
+    if (clip_reads < reads)
+      fail($sformatf("%0d CLIP reads checked over %0d hops, fewer than %0d", clip_reads, hops, reads));
+    note($sformatf("COUNT %0d after hop %0d, %0d CLIP reads checked against the model",
+                   clip_exp[exp_start / 16 + hops - 1], hops - 1, clip_reads));
+  endtask
+
   // Sustained back-to-back workload
   task automatic run_workload();
     int hops;
@@ -996,9 +1145,13 @@
     liveness_checks = 1;
     stream(0, pcm_count, 0, expect_count);
     reg_wr(16'h0000, 32'h1);
-    wait_hops(0, hops, 20000.0);
+    fork
+      wait_hops(0, hops, 20000.0);
+      follow_clip(hops);
+    join
     reg_expect(16'h0002, hops);
     reg_expect(16'h0001, 32'h0);
+    expect_clip_total(hops, hops + 1);
     if (latency_hops != hops)
       fail($sformatf("latency measured on %0d of %0d hops", latency_hops, hops));
     $display("FIGURE hop_cycles %0d", max_hop_cycles);
@@ -1031,8 +1184,12 @@
     liveness_checks = 1;
     stream(0, pcm_count, 0, expect_count);
     reg_wr(16'h0000, 32'h1);
-    wait_hops(0, hops, 20000.0);
+    fork
+      wait_hops(0, hops, 20000.0);
+      follow_clip(hops);
+    join
     reg_expect(16'h0002, hops);
+    expect_clip_total(hops, hops + 1);
     if (latency_hops != hops)
       fail($sformatf("latency measured on %0d of %0d hops", latency_hops, hops));
   endtask
@@ -1060,11 +1217,12 @@
       end
       begin
         while (!finished) begin
-          reads += 5;
+          reads += 6;
           reg_expect(16'h0000, 32'h1);
           post(0, 16'h0001, 0, 0, 0);
           post(0, 16'h0002, 0, 0, 0);
           post(0, 16'h0003, 0, 0, 0);
+          post(0, 16'h0004, 0, 0, 0);
           address = 16'h0100 + 16'($urandom % 64);
           if (desc_known[address - 16'h0100])
             post_readback(address);
@@ -1074,6 +1232,7 @@
     join
     note($sformatf("%0d register reads made while the stream ran", reads));
     reg_expect(16'h0002, hops);
+    expect_clip_total(hops, reads / 6 + 1);
   endtask
 
   // Long pcm_out_ready stalls, then a core reset while a frame waits
@@ -1155,7 +1314,11 @@
     load_table(1);
     stream(0, pcm_count, 0, expect_count);
     reg_wr(16'h0000, 32'h1);
-    wait_hops(0, hops, 20000.0);
+    fork
+      wait_hops(0, hops, 20000.0);
+      follow_clip(hops);
+    join
+    expect_clip_total(hops, hops + 1);
 
     // Start a hop whose frame the case does not give
     exp_strict = 0;
@@ -1189,6 +1352,7 @@
     rst_n = 0;
     index = acc_tail & (ACCESS_MAX - 1);
     post(0, 16'h0001, 0, 1, 32'h1);
+    post(0, 16'h0004, 0, 1, 32'h0);
     repeat (5) @(posedge clk);
     #(0.3 * clk_period);
     rst_n = 1;
@@ -1204,8 +1368,12 @@
     reg_expect(16'h0000, 32'h0);
     note("phase two from hop 0 with no reload");
     reg_wr(16'h0000, 32'h1);
-    wait_hops(0, hops2, 20000.0);
+    fork
+      wait_hops(0, hops2, 20000.0);
+      follow_clip(hops2);
+    join
     reg_expect(16'h0002, hops2);
+    expect_clip_total(hops2, hops + hops2 + 3);
   endtask
 
   // Layers spread over the table, a reset in scan capture, then phase two with no reload
@@ -1340,6 +1508,17 @@
         post_readback(address);
         drain();
 
+        // Reset during CLIP reads
+        /* verilator unroll_disable */
+        for (int d = 0; d < 6; d++) begin
+          index = acc_tail;
+          post(0, 16'h0004, 0, 0, 0);
+          wait_started(index);
+          repeat (d) @(posedge reg_clk);
+          reg_reset_pulse(4 + d % 3);
+          drain();
+        end
+
         // Raise the first access in the first cycles after a reset
         /* verilator unroll_disable */
         for (int k = 0; k < 4; k++) begin
@@ -1348,12 +1527,20 @@
           reg_expect(16'h0003, INFO_VALUE);
           reg_expect(16'h0000, 32'h1);
         end
+        /* verilator unroll_disable */
+        for (int k = 0; k < 4; k++) begin
+          reg_reset_pulse(4);
+          repeat (k) @(negedge reg_clk);
+          post(0, 16'h0004, 0, 0, 0);
+          drain();
+        end
         note($sformatf("register resets finished with %0d of %0d hops done", hops_done, hops));
         if (hops_done >= hops)
           fail("the stream ended before the register resets, so they were not mid-traffic");
       end
     join
     reg_expect(16'h0002, hops);
+    expect_clip_total(hops, 11);
   endtask
 
   // Core resets in the middle of weight and parameter loads
@@ -1463,7 +1650,7 @@
     start_up();
 
     // Unmapped addresses read zero and ignore writes
-    unmapped = '{16'h0004, 16'h0005, 16'h00FF, 16'h0140, 16'h01FF, 16'h1000, 16'h1FFF, 16'h2180,
+    unmapped = '{16'h0006, 16'h0005, 16'h00FF, 16'h0140, 16'h01FF, 16'h1000, 16'h1FFF, 16'h2180,
                  16'h21FF, 16'h2200, 16'h3FFF, 16'h7000, 16'h7FFF, 16'h8000, 16'hC123, 16'hFFFF};
     /* verilator unroll_disable */
     for (int i = 0; i < 16; i++) begin
@@ -1491,6 +1678,15 @@
     reg_wr(16'h0003, $urandom);
     reg_expect(16'h0003, INFO_VALUE);
 
+    // CLIP is read-only
+    reg_expect(16'h0004, 32'h0);
+    reg_wr(16'h0004, 32'hFFFF_FFFF);
+    reg_expect(16'h0004, 32'h0);
+    reg_wr(16'h0004, $urandom);
+    reg_expect(16'h0004, 32'h0);
+    reg_expect(16'h0001, 32'h1);
+    note("INFO.REVISION 1, and CLIP reads zero with writes ignored");
+
     // Descriptor words with their reserved bits
     /* verilator unroll_disable */
     for (int i = 0; i < 64; i++)
@@ -1607,7 +1803,10 @@
       post(0, unmapped[i], 0, 1, 32'h0);
     end
     reg_expect(16'h0001, 32'h0);
-    note("configuration refused while enabled, unmapped accesses not refused");
+    post(1, 16'h0004, $urandom, 0, 0);
+    post(0, 16'h0004, 0, 1, 32'h0);
+    reg_expect(16'h0001, 32'h0);
+    note("configuration refused while enabled, unmapped and CLIP accesses not refused");
 
     // Back to idle, where the refused writes left the old values
     reg_wr(16'h0000, 32'h0);
@@ -1767,6 +1966,187 @@
     reg_expect(16'h0002, hops);
   endtask
 
+  // Run hop h alone, reading CLIP while it runs and again before the next hop can start
+  task automatic clip_hop(input int h);
+    int exact;
+    in_end = 16 * h + 16;
+    while (hops_accepted <= h)
+      @(negedge clk);
+    in_end = 16 * h + 31;
+    post(0, 16'h0004, 0, 0, 0);
+    wait_hops(h, 1, 20000.0);
+    drain();
+    exact = clip_exact;
+    post(0, 16'h0004, 0, 0, 0);
+    drain();
+    if (clip_exact != exact + 1)
+      fail($sformatf("CLIP after hop %0d not read against one value", h));
+  endtask
+
+  // Cut a CLIP read with a register-port reset, then read CLIP first after another one
+  task automatic clip_reg_resets(input int delay);
+    int index;
+    index = acc_tail;
+    post(0, 16'h0004, 0, 0, 0);
+    wait_started(index);
+    repeat (delay) @(posedge reg_clk);
+    reg_reset_pulse(4 + delay % 3);
+    drain();
+    reg_reset_pulse(4);
+    repeat (delay % 3) @(negedge reg_clk);
+    post(0, 16'h0004, 0, 0, 0);
+    drain();
+  endtask
+
+  // Run hops back to back while CLIP is read all along, with register-port resets when asked
+  task automatic clip_stream(input int first, input int count, input int reg_resets);
+    bit finished;
+    int reads;
+    int cuts;
+    in_end = 16 * (first + count);
+    finished = 0;
+    reads = 0;
+    cuts = 0;
+    fork
+      begin
+        wait_hops(first, count, 20000.0);
+        finished = 1;
+      end
+      begin
+        while (!finished) begin
+          if (cuts < reg_resets && reads >= 64 * (cuts + 1)) begin
+            clip_reg_resets(cuts);
+            cuts++;
+          end else begin
+            post(0, 16'h0004, 0, 0, 0);
+            drain();
+          end
+          reads++;
+        end
+      end
+    join
+    if (cuts < reg_resets)
+      fail($sformatf("only %0d of %0d register resets made while hops %0d to %0d ran",
+                     cuts, reg_resets, first, first + count - 1));
+    note($sformatf("hops %0d to %0d back to back with %0d CLIP reads and %0d register resets",
+                   first, first + count - 1, reads, cuts));
+  endtask
+
+  // Stop a hop with a core reset once a few samples of its frame are out, and replay phase one after it
+  task automatic clip_core_reset(input int h, input int cycles, input bit read_inside);
+    int index;
+    in_end = 16 * h + 16;
+    for (int i = 0; i < 20000 && taken < 16 * h + 3; i++)
+      @(negedge clk);
+    if (taken < 16 * h + 3 || taken >= 16 * h + 16)
+      fail($sformatf("core reset not inside the frame of hop %0d (%0d samples taken)", h, taken));
+    seg_next_in_start = 0;
+    seg_next_in_end = 0;
+    seg_next_exp_start = 0;
+    seg_next_exp_len = expect_count;
+    seg_next_set = 1;
+    @(posedge clk);
+    #(0.3 * clk_period);
+    rst_n = 0;
+    index = acc_tail & (ACCESS_MAX - 1);
+    if (read_inside)
+      post(0, 16'h0004, 0, 1, 32'h0);
+    repeat (cycles) @(posedge clk);
+    #(0.3 * clk_period);
+    rst_n = 1;
+    if (!read_inside)
+      post(0, 16'h0004, 0, 1, 32'h0);
+    drain();
+    if (acc_ack_cyc[index] < core_release_cyc + CLEAR_CYCLES)
+      fail($sformatf("CLIP read served %0d cycles after the reset, before the clear could end",
+                     acc_ack_cyc[index] - core_release_cyc));
+    if (read_inside)
+      note($sformatf("%0d-cycle core reset in the frame of hop %0d, CLIP read raised inside it served %0d cycles after release",
+                     cycles, h, acc_ack_cyc[index] - core_release_cyc));
+    else
+      note($sformatf("%0d-cycle core reset in the frame of hop %0d, CLIP read raised right after it served %0d cycles after release",
+                     cycles, h, acc_ack_cyc[index] - core_release_cyc));
+    reg_expect(16'h0001, 32'h1);
+    reg_expect(16'h0002, 32'h0);
+    reg_expect(16'h0004, 32'h0);
+    reg_wr(16'h0000, 32'h1);
+  endtask
+
+  // Clipping counter against the model: hop by hop, back to back across its wrap, and through resets
+  task automatic run_clip();
+    int hops;
+    int total_hops;
+    int wrap_hop;
+    logic [31:0] status;
+    read_case("clip");
+    hops = pcm_count / 16;
+    total_hops = hops + pcm2_count / 16;
+    start_up();
+    load_table(1);
+    stream(0, 0, 0, expect_count + expect2_count);
+
+    // Find the hop in which COUNT wraps
+    wrap_hop = -1;
+    for (int h = hops; h < clip_known && wrap_hop < 0; h++)
+      if (clip_total[h] >= 65536 && clip_total[h - 1] < 65536)
+        wrap_hop = h;
+    if (hops < 40 || wrap_hop < hops + 8 || wrap_hop + 16 > total_hops) begin
+      fail($sformatf("clip case has no wrap of COUNT within phase two (wrap hop %0d of %0d)", wrap_hop, total_hops));
+      finish_run();
+    end
+    note($sformatf("COUNT wraps in hop %0d of %0d, reaching %0d", wrap_hop, total_hops, clip_total[total_hops - 1]));
+    reg_expect(16'h0004, 32'h0);
+    reg_wr(16'h0000, 32'h1);
+
+    // Phase one hop by hop, with writes to CLIP and register-port resets between hops
+    /* verilator unroll_disable */
+    for (int h = 0; h < hops; h++) begin
+      clip_hop(h);
+      if (h % 12 == 5) begin
+        post(1, 16'h0004, 32'h0, 0, 0);
+        post(0, 16'h0004, 0, 0, 0);
+        post(1, 16'h0004, 32'hFFFF_FFFF, 0, 0);
+        post(1, 16'h0004, $urandom, 0, 0);
+        post(0, 16'h0004, 0, 0, 0);
+
+        // Unmapped neighbours of CLIP read zero while COUNT is not
+        for (int bit_index = 0; bit_index < 16; bit_index++)
+          if (is_unmapped(16'h0004 ^ (16'h1 << bit_index)))
+            post(0, 16'h0004 ^ (16'h1 << bit_index), 0, 1, 32'h0);
+        post(0, 16'h0007, 0, 1, 32'h0);
+        drain();
+        reg_rd(16'h0001, status);
+        if (status[1])
+          fail("STATUS.REFUSED set by an access to CLIP");
+      end
+      if (h % 12 == 8)
+        clip_reg_resets(h / 12);
+    end
+    note($sformatf("phase one hop by hop: COUNT %0d after hop %0d, %0d reads against one value",
+                   clip_exp[hops - 1], hops - 1, clip_exact));
+
+    // Phase two back to back, hop by hop around the wrap
+    hop_note_every = 512;
+    clip_stream(hops, wrap_hop - 2 - hops, 4);
+    hop_note_every = 1;
+    /* verilator unroll_disable */
+    for (int h = wrap_hop - 2; h < wrap_hop + 3; h++)
+      clip_hop(h);
+    note($sformatf("COUNT read %0d after hop %0d and %0d after hop %0d", clip_exp[wrap_hop - 1], wrap_hop - 1,
+                   clip_exp[wrap_hop], wrap_hop));
+    hop_note_every = 512;
+    clip_stream(wrap_hop + 3, total_hops - wrap_hop - 7, 0);
+    hop_note_every = 1;
+
+    // Core resets in the middle of frames, then phase one again from hop 0
+    clip_core_reset(total_hops - 4, 4, 0);
+    clip_stream(0, hops / 2, 0);
+    clip_core_reset(hops / 2, 6, 1);
+    clip_stream(0, hops, 0);
+    reg_expect(16'h0002, hops);
+    expect_clip_total(hops, 4 * hops);
+  endtask
+
   // Main
   initial begin
     errors = 0;
@@ -1811,6 +2191,7 @@
     out_holding = 0;
     out_held = 0;
     taken = 0;
+    offered_hops = 0;
     checked_samples = 0;
     seg_next_set = 0;
     seg_next_in_start = 0;
@@ -1846,6 +2227,15 @@
     reg_state = 0;
     reg_wait = 0;
     cur = 0;
+    cur_clip_hops = 0;
+    cur_clip_low = 0;
+    cur_clip_known = 1;
+    clip_known = 0;
+    clip_flush_high = 0;
+    clip_flush_known = 0;
+    clip_reads = 0;
+    clip_exact = 0;
+    hop_note_every = 1;
     for (int i = 0; i < HOP_MAX; i++) begin
       accept16_edge[i] = 0;
       first_accept_edge[i] = 0;
@@ -1871,7 +2261,7 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("cases=%s", case_root))
-      case_root = "tests/cases";
+      case_root = "build/eco/src/tests/cases";
     if (!$value$plusargs("period_ns=%f", clk_period))
       clk_period = 1.0;
     reg_period = 5.0;
@@ -1893,7 +2283,7 @@
     join_none
 
     if (!(test_name inside {"workload", "backpressure", "stall", "core_reset", "reg_reset",
-                            "load_reset", "registers", "reload", "disable", "arith", "spread"})) begin
+                            "load_reset", "registers", "reload", "disable", "arith", "spread", "clip"})) begin
       fail({"unknown test ", test_name});
       finish_run();
     end
@@ -1988,5 +2378,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (run_chosen);
+    if (test_name == "clip") begin
+      run_clip();
+      finish_run();
+    end
+  end
 
 endmodule
