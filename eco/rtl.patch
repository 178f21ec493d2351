diff -ruN a/rtl/blustery_tcn.v b/rtl/blustery_tcn.v
--- a/rtl/blustery_tcn.v
+++ b/rtl/blustery_tcn.v
@@ -110,6 +110,8 @@
     wire [31:0] weight_write_data;
     wire        weight_done;
     wire [31:0] weight_read_data;
+    wire        clip_even;
+    wire        clip_odd;
 
     tcn_control #(
         .LANES (LANES)
@@ -145,7 +147,9 @@
         .weight_word       (weight_word),
         .weight_write_data (weight_write_data),
         .weight_done       (weight_done),
-        .weight_read_data  (weight_read_data)
+        .weight_read_data  (weight_read_data),
+        .clip_even         (clip_even),
+        .clip_odd          (clip_odd)
     );
 
     // Sequencer
@@ -507,7 +511,9 @@
         .pcm_out_ready (pcm_out_ready),
         .pcm_out_data  (pcm_out_data),
         .buffer_empty  (buffer_empty),
-        .frame_written (frame_written)
+        .frame_written (frame_written),
+        .clip_even     (clip_even),
+        .clip_odd      (clip_odd)
     );
 
     // Scan chains are stitched by the flow
diff -ruN a/rtl/tcn_control.v b/rtl/tcn_control.v
--- a/rtl/tcn_control.v
+++ b/rtl/tcn_control.v
@@ -46,7 +46,11 @@
     output wire [13:0]  weight_word,
     output wire [31:0]  weight_write_data,
     input  wire         weight_done,
-    input  wire [31:0]  weight_read_data
+    input  wire [31:0]  weight_read_data,
+
+    // saturated output samples
+    input  wire         clip_even,
+    input  wire         clip_odd
 );
 
     // Register state
@@ -54,12 +58,14 @@
     reg         refused_q;
     reg         done_q;
     reg  [31:0] read_data_q;
+    reg  [15:0] clip_count;
 
     // Decode the address
     wire select_ctrl = access_address == 16'h0000;
     wire select_status = access_address == 16'h0001;
     wire select_hop_count = access_address == 16'h0002;
     wire select_info = access_address == 16'h0003;
+    wire select_clip = access_address == 16'h0004;
     wire select_desc = access_address[15:6] == 10'h004;
     wire select_param = (access_address >= 16'h2000) & (access_address <= 16'h217F);
     wire select_weight = (access_address >= 16'h4000) & (access_address <= 16'h6FFF);
@@ -72,12 +78,13 @@
 
     // Read the local registers
     wire [31:0] status_word = {28'd0, running, 1'b0, refused_q, idle};
-    wire [31:0] info_word = {16'd0, 8'd16, LANES[7:0]};
+    wire [31:0] info_word = {8'd0, 8'd1, 8'd16, LANES[7:0]};
     wire [31:0] local_read_data = refuse ? 32'd0 :
                                   select_ctrl ? {31'd0, enable_q} :
                                   select_status ? status_word :
                                   select_hop_count ? hop_count :
                                   select_info ? info_word :
+                                  select_clip ? {16'd0, clip_count} :
                                   select_desc ? desc_read_data : 32'd0;
 
     // Write CTRL and STATUS
@@ -102,6 +109,25 @@
         end
     end
 
+    // Count saturated output samples. The core reset enables the gate too,
+    // so that the clear is clocked while no sample is written.
+    wire clip_clock;
+
+    tcn_clock_gate u_clip_gate (
+        .clk         (clk),
+        .enable      (clip_even | clip_odd | reset),
+        .test_enable (scan_en),
+        .gated_clk   (clip_clock)
+    );
+
+    always @(posedge clip_clock) begin
+        if (reset) begin
+            clip_count <= 16'd0;
+        end else begin
+            clip_count <= clip_count + {15'd0, clip_even} + {15'd0, clip_odd};
+        end
+    end
+
     // Hold the read data of the finished access
     wire read_data_clock;
 
diff -ruN a/rtl/tcn_overlap_add.v b/rtl/tcn_overlap_add.v
--- a/rtl/tcn_overlap_add.v
+++ b/rtl/tcn_overlap_add.v
@@ -11,7 +11,9 @@
     input wire pcm_out_ready,
     output wire [15:0] pcm_out_data,
     output wire buffer_empty,
-    output wire frame_written
+    output wire frame_written,
+    output wire clip_even,
+    output wire clip_odd
 );
 
     reg [3:0] result_index;
@@ -82,6 +84,10 @@
     assign sample_even = (sum_even[16] == sum_even[15]) ? sum_even[15:0] : {sum_even[16], {15{~sum_even[16]}}};
     assign sample_odd = (sum_odd[16] == sum_odd[15]) ? sum_odd[15:0] : {sum_odd[16], {15{~sum_odd[16]}}};
 
+    // Flag the output samples that saturate as their pair is written
+    assign clip_even = write_pair & (sum_even[16] != sum_even[15]);
+    assign clip_odd = write_pair & (sum_odd[16] != sum_odd[15]);
+
     // Write output samples a pair at a time
     wire [255:0] buffer;
 
