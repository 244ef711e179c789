diff -ruN a/rtl/flit_packer.sv b/rtl/flit_packer.sv
--- a/rtl/flit_packer.sv
+++ b/rtl/flit_packer.sv
@@ -44,16 +44,16 @@
   assign number_flit = advance & beat_is[0] & flit_numbered;
 
   // Fill positions in order
-  // Position 3 of beat 1 is the split slot, which only a 12-byte slot may take. Beat 3 has three positions.
+  // Position 3 of beat 1 is the split slot, which always carries idle, so beats 1 and 3 have three positions.
   assign position_kept[2:0] = {3{numbered}};
-  assign position_kept[3] = numbered & ~beat_is[3] & (oldest_short[3] | ~beat_is[1]);
+  assign position_kept[3] = numbered & ~beat_is[3] & ~beat_is[1];
   assign position_used = oldest_valid & position_kept;
 
   // Report the slots taken
   assign oldest_taken = position_used & {4{advance}};
 
   // Clear idle positions and the tail of 12-byte slots
-  // A position with no waiting slot already reads as zero, so only the flit and split conditions are applied.
+  // A position with no waiting slot already reads as zero, so only the flit and beat conditions are applied.
   for (genvar position = 0; position < 4; position++) begin : position_mask
     assign position_data[position][95:0] = oldest_data[128*position +: 96] & {96{position_kept[position]}};
     assign position_data[position][127:96] = oldest_data[128*position + 96 +: 32]
