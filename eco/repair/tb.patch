diff -ruN a/tb/tse_dispatch_check.sv b/tb/tse_dispatch_check.sv
--- a/tb/tse_dispatch_check.sv	2026-12-27 00:58:05.242404689 +0000
+++ b/tb/tse_dispatch_check.sv	2026-12-27 01:00:27.224691287 +0000
@@ -38,14 +38,15 @@
   bit time_sent;
   logic [4:0] last_time_high;
 
-  // steps of the beat at the dispatcher's input: a time entry, then each valid event
+  // steps of the beat at the dispatcher's input: each valid event in lane order, each with the
+  // time entry that the rule puts ahead of it
   bit beat_open;
   logic [63:0] beat;
   int step_count;
   int step;
-  bit step_time [3];
-  logic [31:0] step_word [3];
-  bit step_last [3];
+  bit step_time [4];
+  logic [31:0] step_word [4];
+  bit step_last [4];
   longint earliest;
   longint masked_since;
   longint masked_done_by;
@@ -194,7 +195,9 @@
   endtask
 
   task automatic open_beat(input longint now);
-    logic [31:0] first;
+    logic [31:0] word;
+    bit sent;
+    logic [4:0] high;
     beat = seen_data;
     beat_open = 1'b1;
     step_count = 0;
@@ -210,23 +213,27 @@
       step_count = 1;
       return;
     end
-    first = beat[31] ? beat[31:0] : beat[63:32];
-    if (!time_sent || first[29:25] != last_time_high) begin
-      step_time[0] = 1'b1;
-      step_word[0] = first;
-      step_last[0] = 1'b0;
-      step_count = 1;
-    end
-    if (beat[31]) begin
-      step_time[step_count] = 1'b0;
-      step_word[step_count] = beat[31:0];
-      step_last[step_count] = !beat[63];
-      step_count++;
-    end
-    if (beat[63]) begin
+
+    // a time entry ahead of the first event after a clear and of every event whose timestamp
+    // differs in bits 14:10 from the last time entry's, in either lane
+    sent = time_sent;
+    high = last_time_high;
+    for (int lane = 0; lane < 2; lane++) begin
+      word = lane == 0 ? beat[31:0] : beat[63:32];
+      if (!word[31]) begin
+        continue;
+      end
+      if (!sent || word[29:25] != high) begin
+        step_time[step_count] = 1'b1;
+        step_word[step_count] = word;
+        step_last[step_count] = 1'b0;
+        step_count++;
+        sent = 1'b1;
+        high = word[29:25];
+      end
       step_time[step_count] = 1'b0;
-      step_word[step_count] = beat[63:32];
-      step_last[step_count] = 1'b1;
+      step_word[step_count] = word;
+      step_last[step_count] = lane == 1 || !beat[63];
       step_count++;
     end
   endtask
diff -ruN a/tb/tse_top_tb.sv b/tb/tse_top_tb.sv
--- a/tb/tse_top_tb.sv	2026-12-27 00:58:05.242184537 +0000
+++ b/tb/tse_top_tb.sv	2026-12-27 01:38:05.580298179 +0000
@@ -41,7 +41,8 @@
   localparam logic [7:0] TOP_ID = 8'h04;
   localparam logic [7:0] TOP_REVISION = 8'h05;
   localparam logic [7:0] TOP_INPUT_STALL = 8'h06;
-  localparam logic [15:0] REVISION = 16'h0003;
+  localparam logic [7:0] TOP_MASK_FIRST = 8'h08;
+  localparam logic [15:0] REVISION = 16'h0004;
   localparam logic [7:0] WEIGHT_FIRST = 8'h00;
   localparam logic [7:0] DECAY = 8'h80;
   localparam logic [7:0] THRESHOLD = 8'h83;
@@ -103,6 +104,9 @@
   localparam int CROSSING_CLK_CYCLES = 56;
   localparam int CROSSING_RING_CYCLES = 10;
 
+  // delays of the core reset after the end of a frame whose request then waits across it
+  localparam real WAITING_DELAYS_NS [3] = '{0.5, 20.0, 39.5};
+
   logic        clk;
   logic        rst_n;
   logic        ring_clk;
@@ -305,6 +309,7 @@
   int frame_length;
   logic [27:0] frame_bits;
   logic [17:0] frame_response;
+  bit ring_sel_low;
   longint frame_end_edge;
   event frame_ended;
   bit previous_flag_read;
@@ -684,9 +689,18 @@
       else begin
         fail("ring_dout high during ring_rst_n");
       end
+      ring_quiet_outside_frame: assert (!ring_sel_low || ring_dout === 1'b0)
+      else begin
+        fail("ring_dout high after a rising edge of ring_clk that sampled ring_sel low");
+      end
     end
   end
 
+  // ring_dout is 0 from the rising edge that samples ring_sel low until the next frame
+  always @(posedge ring_clk) begin
+    ring_sel_low = ring_sel !== 1'b1;
+  end
+
   // ev_ready is low until every partition has cleared its memories
   always @(posedge clk) begin
     if (rst_n !== 1'b1) begin
@@ -2127,6 +2141,111 @@
     @(negedge clk);
   endtask
 
+  // Frame A ends, and rst_n falls within 40 ns of the rising edge E that first samples ring_sel
+  // low after it, so that A's request waits across the reset. B is shifted entirely within the
+  // reset and dropped. rst_n rises ten ring_clk cycles after B, and C, a read of ID 20 cycles
+  // after that, must report B alone, dropped, although A's access has been performed
+  // meanwhile. The read after C reports C.
+  task automatic waiting_request_trial(input logic [27:0] first, input real delay_ns);
+    string what;
+    what = $sformatf("%s, rst_n low %0.1f ns after its end", frame_name(first), delay_ns);
+    fork
+      ring_shift(first);
+      begin
+        @(negedge ring_sel);
+        @(posedge ring_clk);
+        #(delay_ns);
+        rst_n = 1'b0;
+      end
+    join
+    ring_shift(frame_of(1'b0, TARGET_TOP, TOP_ID, 16'h0));
+    if (last_response !== 18'h00000) begin
+      fail($sformatf("%s: response word %05h during the frame within the reset, expected 00000 while that access waits",
+                     what, last_response));
+    end
+    rst_n = 1'b1;
+    repeat (20) @(negedge ring_clk);
+    ring_shift(frame_of(1'b0, TARGET_TOP, TOP_ID, 16'h0));
+    if (last_response !== 18'h10000) begin
+      fail($sformatf("%s: response word %05h after the release, expected 10000 for the frame within the reset",
+                     what, last_response));
+    end
+    ring_shift(frame_of(1'b0, TARGET_TOP, TOP_ID, 16'h0));
+    if (last_response !== {2'b10, 12'h7E5, 4'(kernels)}) begin
+      fail($sformatf("%s: response word %05h for the read of ID after the release, expected %05h",
+                     what, last_response, {2'b10, 12'h7E5, 4'(kernels)}));
+    end
+    wait_ready(1'b1);
+  endtask
+
+  task automatic reset_response_sequence();
+    logic [15:0] value;
+    features_checked = 1'b0;
+    repeat (6) @(negedge ring_clk);
+    ring_read(TARGET_TOP, TOP_ID, value);
+    kernels = int'(value[3:0]);
+    foreach (WAITING_DELAYS_NS[index]) begin
+      waiting_request_trial(frame_of(1'b1, TARGET_TOP, TOP_MASK_FIRST, 16'hB264), WAITING_DELAYS_NS[index]);
+      waiting_request_trial(frame_of(1'b0, TARGET_TOP, TOP_ID, 16'h0), WAITING_DELAYS_NS[index]);
+      waiting_request_trial(frame_of(1'b1, 3'd1, DECAY, 16'h0007), WAITING_DELAYS_NS[index]);
+      waiting_request_trial(frame_of(1'b0, 3'd2, THRESHOLD, 16'h0), WAITING_DELAYS_NS[index]);
+    end
+    previous_known = 1'b0;
+    #(2.9);
+    pulse_reset(RESET_CORE | RESET_RING, RESET_NS);
+    @(negedge clk);
+  endtask
+
+  // Frames of 1 to 17 bits, each after a read whose response word has every data bit set, so
+  // that a word left shifting would show. Each is dropped, and ring_dout is 0 from the rising
+  // edge that samples ring_sel low after it.
+  task automatic short_frames_sequence();
+    logic [17:0] word;
+    logic [17:0] seen;
+    logic [17:0] mask;
+    bit quiet;
+    features_checked = 1'b0;
+    repeat (6) @(negedge ring_clk);
+    ring_write(3'd1, WEIGHT_FIRST, 16'hFFFF);
+    ring_flush();
+    previous_known = 1'b0;
+    word = {2'b10, 16'hFFFF};
+    for (int length = 1; length <= 17; length++) begin
+      ring_shift(frame_of(1'b0, 3'd1, WEIGHT_FIRST, 16'h0));
+      seen = '0;
+      quiet = 1'b1;
+      @(negedge ring_clk);
+      ring_sel = 1'b1;
+      ring_din = 1'(next_random(traffic_random));
+      for (int position = 1; position <= length + RING_GAP; position++) begin
+        @(negedge ring_clk);
+        if (position <= length) begin
+          seen[18 - position] = ring_dout;
+        end else if (ring_dout !== 1'b0 && quiet) begin
+          quiet = 1'b0;
+          fail($sformatf("%0d-bit frame: ring_dout high after rising edge %0d of the frame, ring_sel sampled low from edge %0d",
+                         length, position, length + 1));
+        end
+        ring_din = position < length ? 1'(next_random(traffic_random)) : 1'b0;
+        ring_sel = position < length;
+      end
+      progress++;
+      mask = ~(18'h3FFFF >> length);
+      if ((seen & mask) !== (word & mask)) begin
+        fail($sformatf("%0d-bit frame: response bits %05h, expected %05h", length, seen & mask,
+                       word & mask));
+      end
+      ring_shift(frame_of(1'b0, TARGET_TOP, TOP_ID, 16'h0));
+      if (last_response !== 18'h10000) begin
+        fail($sformatf("%0d-bit frame: response word %05h, expected 10000 (dropped)", length,
+                       last_response));
+      end
+    end
+    #(2.9);
+    pulse_reset(RESET_CORE | RESET_RING, RESET_NS);
+    @(negedge clk);
+  endtask
+
   // input-stall flag sequences
 
   task automatic wait_ready(input logic level);
@@ -2477,6 +2596,12 @@
       if (test_name == "stall_window") begin
         stall_window_sequence();
       end
+      if (test_name == "ring_reset_response") begin
+        reset_response_sequence();
+      end
+      if (test_name == "ring_short_frames") begin
+        short_frames_sequence();
+      end
       if (mid_record_reset) begin
         mid_record_sequence();
       end
