diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -48,6 +48,8 @@
   logic [7:0]  ack_bad_count;
   logic [7:0]  nak_bad_count;
   logic [7:0]  replay_count;
+  logic        headroom_short;
+  logic        headroom_seen;
 
   // Synchronize the management request
   sync_2ff req_sync (
@@ -103,7 +105,7 @@
       ADDR_ID:           read_value = ID_VALUE;
       ADDR_MODE:         read_value = {24'd0, headroom, 3'd0, slot_enable};
       ADDR_SKP_INTERVAL: read_value = {16'd0, skp_interval};
-      ADDR_STATUS:       read_value = {13'd0, next_seq, replay_active, 1'b0, free_entries};
+      ADDR_STATUS:       read_value = {13'd0, next_seq, replay_active, headroom_seen, free_entries};
       ADDR_EVENTS:       read_value = {8'd0, replay_count, nak_bad_count, ack_bad_count};
       default:           read_value = 32'd0;
     endcase
@@ -163,4 +165,19 @@
     end
   end
 
+  // Headroom flag
+  // Fewer than R entries free, with R the larger of 2 and N. An EVENTS write
+  // clears the flag like the counters, so a short cycle in the clearing
+  // cycle still sets it.
+  assign headroom_short = (free_entries < 7'd2) | (free_entries < {3'd0, headroom});
+
+  always_ff @(posedge clk) begin
+    if (core_rst)
+      headroom_seen <= 1'b0;
+    else if (events_clear)
+      headroom_seen <= headroom_short;
+    else if (headroom_short)
+      headroom_seen <= 1'b1;
+  end
+
 endmodule
