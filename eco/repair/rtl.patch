diff -ru a/rtl/tse_cfg.sv b/rtl/tse_cfg.sv
--- a/rtl/tse_cfg.sv	2026-12-27 00:52:17.191519015 +0000
+++ b/rtl/tse_cfg.sv	2026-12-27 00:52:17.442638808 +0000
@@ -168,7 +168,9 @@
     if (bus_start) begin
       cfg_write <= start_write;
       cfg_addr <= ring_start ? ring_address : bist_address;
-      cfg_wdata <= ring_start ? ring_data : 16'd1;
+      // A ring write to a partition's CONTROL register is performed and changes nothing: its
+      // bit 0 is cleared here, since only the BIST sequencer starts a partition's march.
+      cfg_wdata <= ring_start ? {ring_data[15:1], ring_data[0] && ring_address != REG_CONTROL} : 16'd1;
       select <= start_target == TARGET_BROADCAST ? 2'd0 : start_target[1:0];
     end
   end
diff -ru a/rtl/tse_dispatch.sv b/rtl/tse_dispatch.sv
--- a/rtl/tse_dispatch.sv	2026-12-27 00:52:17.190139233 +0000
+++ b/rtl/tse_dispatch.sv	2026-12-27 00:52:17.442850284 +0000
@@ -50,9 +50,12 @@
   assign valid0 = in_data[31];
   assign valid1 = in_data[63];
   assign time_beat = !valid0 && !valid1;
-  assign entry_time = (valid1 && !valid0) ? in_data[61:47] : in_data[29:15];
+  assign entry_time = time_beat ? in_data[29:15] : event_word[29:15];
 
-  // a time entry goes ahead of the beat's events
+  // A time entry goes ahead of a beat without events, ahead of the first event after a reset or
+  // a clear, and ahead of every event, in either lane, whose timestamp differs in bits 14:10 from
+  // the last time entry's. It carries that event's timestamp, so every partition's time stays
+  // within 1,023 us of every entry that it takes.
   assign need_time = time_beat || !time_sent || entry_time[14:10] != last_time_high;
 
   // event in lane order
diff -ru a/rtl/tse_pkg.sv b/rtl/tse_pkg.sv
--- a/rtl/tse_pkg.sv	2026-12-27 00:52:17.190459623 +0000
+++ b/rtl/tse_pkg.sv	2026-12-27 00:52:17.442115529 +0000
@@ -42,7 +42,7 @@
   localparam logic [7:0] TOP_MASK3 = 8'h0b;
 
   // release of the top's register map
-  localparam logic [15:0] REVISION = 16'h0003;
+  localparam logic [15:0] REVISION = 16'h0004;
 
   // hot-pixel mask entries
   localparam int MASK_ENTRIES = 4;
diff -ru a/rtl/tse_reset.sv b/rtl/tse_reset.sv
--- a/rtl/tse_reset.sv	2026-12-27 00:52:17.190872225 +0000
+++ b/rtl/tse_reset.sv	2026-12-27 02:07:12.285931991 +0000
@@ -27,11 +27,14 @@
     .q(ring_synced)
   );
 
-  // the ring side takes no frame while the core is held in reset
+  // The ring side takes no frame while the core is held in reset. It sees rst_n, its assertion
+  // as well as its release, only through this synchronizer on ring_clk, which no reset clears,
+  // so that every flip-flop of a frame's accept sees one value at each ring_clk edge, and a
+  // ring reset alone leaves core_active as it is.
   tse_sync u_core_active_sync (
     .clk(ring_clk),
-    .rst_n(rst_n),
-    .d(1'b1),
+    .rst_n(1'b1),
+    .d(rst_n),
     .q(core_active)
   );
 
diff -ru a/rtl/tse_ring.sv b/rtl/tse_ring.sv
--- a/rtl/tse_ring.sv	2026-12-27 00:52:17.190919123 +0000
+++ b/rtl/tse_ring.sv	2026-12-27 00:52:17.444410715 +0000
@@ -64,9 +64,13 @@
       performed <= 1'b0;
       dropped <= 1'b0;
     end else begin
+      // Only the access of the last frame is reported performed: once a later frame has ended
+      // and set dropped, the acknowledge of the access that waited sets nothing.
       if (request && acknowledge_synced) begin
         request <= 1'b0;
-        performed <= 1'b1;
+        if (!dropped) begin
+          performed <= 1'b1;
+        end
       end
       if (accept) begin
         request <= 1'b1;
@@ -79,14 +83,17 @@
     end
   end
 
-  // response word, most significant bit first from the first cycle of the next frame
+  // response word, most significant bit first from the first cycle of the next frame; it
+  // shifts only while ring_sel is high, and ring_dout is 0 from the edge that samples it low
   always_ff @(posedge ring_clk or negedge rst_n) begin
     if (!rst_n) begin
       response <= 18'd0;
     end else if (frame_start) begin
       response <= {performed, dropped, performed ? read_data : 16'd0};
-    end else begin
+    end else if (ring_sel) begin
       response <= {response[16:0], 1'b0};
+    end else begin
+      response <= 18'd0;
     end
   end
 
@@ -98,7 +105,7 @@
     if (accept) begin
       frame <= shift;
     end
-    if (request && acknowledge_synced) begin
+    if (request && acknowledge_synced && !dropped) begin
       read_data <= core_read_data;
     end
   end
