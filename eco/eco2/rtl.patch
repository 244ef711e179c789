diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -101,7 +101,7 @@
     read_value = 32'd0;
     case (access_addr)
       ADDR_ID:           read_value = ID_VALUE;
-      ADDR_MODE:         read_value = {31'd0, slot_enable};
+      ADDR_MODE:         read_value = {24'd0, headroom, 3'd0, slot_enable};
       ADDR_SKP_INTERVAL: read_value = {16'd0, skp_interval};
       ADDR_STATUS:       read_value = {13'd0, next_seq, replay_active, 1'b0, free_entries};
       ADDR_EVENTS:       read_value = {8'd0, replay_count, nak_bad_count, ack_bad_count};
@@ -130,18 +130,18 @@
   always_ff @(posedge clk) begin
     if (core_rst) begin
       slot_enable  <= 1'b1;
+      headroom     <= 4'd0;
       skp_interval <= 16'd0;
     end else if (register_write) begin
-      if (access_addr == ADDR_MODE)
+      if (access_addr == ADDR_MODE) begin
         slot_enable <= access_wdata[0];
+        headroom    <= access_wdata[7:4];
+      end
       if (access_addr == ADDR_SKP_INTERVAL)
         skp_interval <= access_wdata[15:0];
     end
   end
 
-  // The headroom field is reserved in this revision
-  assign headroom = 4'd0;
-
   // Event counters
   // A write clears them, and an event in the clearing cycle is counted after the clear.
   always_ff @(posedge clk) begin
diff -ruN a/rtl/flit_packer.sv b/rtl/flit_packer.sv
--- a/rtl/flit_packer.sv
+++ b/rtl/flit_packer.sv
@@ -8,6 +8,7 @@
   input  logic [6:0]   free_entries,
   input  logic [9:0]   next_seq,
   input  logic [3:0]   headroom,
+  input  logic         slot_ready,
   input  logic [3:0]   oldest_valid,
   input  logic [3:0]   oldest_short,
   input  logic [511:0] oldest_data,
@@ -21,6 +22,7 @@
 
   logic [3:0]   beat_is;
   logic [1:0]   build_beat;
+  logic         headroom_free;
   logic         flit_numbered;
   logic         numbered;
   logic [3:0]   position_kept;
@@ -36,10 +38,13 @@
   logic         carry_clk;
 
   // Decide numbering at beat 0
-  // An empty flit is numbered only while more than headroom + 1 entries are free,
-  // so that idle traffic cannot keep the replay buffer full.
+  // An empty flit is numbered only while the larger of 2 and headroom entries are free, the same
+  // threshold as slot_ready, so that idle traffic cannot keep the replay buffer full. It is also
+  // numbered while slot_ready is high, because a group accepted at this edge was judged against the
+  // headroom of the cycle before.
+  assign headroom_free = (free_entries >= 7'd2) & (free_entries >= {3'b0, headroom});
   assign flit_numbered = (free_entries != 7'd0)
-                       & (oldest_valid[0] | (free_entries > {3'b0, headroom} + 7'd1));
+                       & (oldest_valid[0] | slot_ready | headroom_free);
   assign numbered = beat_is[0] ? flit_numbered : pack_numbered;
   assign number_flit = advance & beat_is[0] & flit_numbered;
 
diff -ruN a/rtl/lltx.sv b/rtl/lltx.sv
--- a/rtl/lltx.sv
+++ b/rtl/lltx.sv
@@ -115,6 +115,7 @@
     .free_entries  (free_entries),
     .next_seq      (next_seq),
     .headroom      (headroom),
+    .slot_ready    (slot_ready),
     .oldest_valid  (oldest_valid),
     .oldest_short  (oldest_short),
     .oldest_data   (oldest_data),
