--- a/tb/lltx_tb.sv
+++ b/tb/lltx_tb.sv
@@ -141,6 +141,15 @@
     return flit[8*position_offset(position) +: 128];
   endfunction
 
+  // The split slot occupies beat 1 bytes 50-57 and beat 2 bytes 0-3
+  function automatic bit split_clear(input int beat, input beat_t data);
+    if (beat == 1)
+      return data[8*50 +: 64] == 64'h0;
+    if (beat == 2)
+      return data[31:0] == 32'h0;
+    return 1'b1;
+  endfunction
+
   // Beat byte 8j+l travels on lane l in byte slot j
   function automatic logic [511:0] stripe(input beat_t beat);
     logic [511:0] lanes;
@@ -187,6 +196,7 @@
   localparam int GEN_RANDOM = 2;
   localparam int GEN_ALL12 = 3;
   localparam int GEN_SINGLE = 4;
+  localparam int GEN_PATTERN = 5;
 
   localparam int PR_HIGH = 0;
   localparam int PR_PATTERN = 1;
@@ -376,10 +386,16 @@
     logic [127:0] data;
   } slot_t;
 
-  slot_t waiting [$];
+  // Icarus has no queue of structs, so waiting slots are kept as packed words
+  logic [$bits(slot_t)-1:0] waiting [$];
   int single_left = 0;
   int single_phase = -1;
   int single_percent = 0;
+  int single_size = 1;
+  bit single_twelve = 1'b0;
+  bit single_go = 1'b0;
+  int twelve_every = 4;
+  longint pattern_slots = 0;
   bit offer_single = 1'b0;
   int offer_phase = 0;
   int offer_free = 0;
@@ -480,6 +496,11 @@
   int last_disturb = 0;
   int free_low_seen = DEPTH;
 
+  // Split slot: flits checked, slots that reached position 7 by kind, 12-byte slots by position
+  int split_flits = 0;
+  int split_reached [2];
+  int twelve_at [15];
+
   // Slots counted from the lanes
   flit_t lane_flit = '0;
   bit lane_count_on = 1'b0;
@@ -496,7 +517,7 @@
   realtime meas_end_time = 0;
 
   // Ack and Nak commands from the tests
-  typedef struct {
+  typedef struct packed {
     bit ack;
     int ack_sel;
     int ack_arg;
@@ -506,6 +527,19 @@
   } command_t;
 
   command_t command;
+
+  function automatic command_t make_command(input bit ack, input int ack_sel, input int ack_arg, input bit nak,
+                                            input int nak_sel, input int nak_arg);
+    command_t c;
+    c.ack = ack;
+    c.ack_sel = ack_sel;
+    c.ack_arg = ack_arg;
+    c.nak = nak;
+    c.nak_sel = nak_sel;
+    c.nak_arg = nak_arg;
+    return c;
+  endfunction
+
   bit command_pending = 1'b0;
 
   // Management host
@@ -680,6 +714,15 @@
     adv = 1'b1;
   endtask
 
+  // No flit carries slot data in the split slot
+  task automatic check_split(input int beat, input beat_t seen, input string source);
+    if (!split_clear(beat, seen))
+      fail($sformatf("slot data in the split slot of a %s flit, beat %0d: %h", source, beat,
+                     beat == 1 ? seen[8*50 +: 64] : {32'h0, seen[31:0]}));
+    if (beat == 2)
+      split_flits++;
+  endtask
+
   task automatic live_load(input int n);
     beat_t expected;
     beat_t seen;
@@ -691,6 +734,7 @@
       fail($sformatf("empty lane word where live beat %0d of %s flit %0d was due", beat,
                      mf_numbered[fi] ? "payload" : "idle", mf_seq[fi]));
     seen = unstripe(lane_data);
+    check_split(beat, seen, "live");
     expected = mf_bytes[fi][512*beat +: 512];
     if (seen !== expected)
       fail($sformatf("live beat %0d of %s flit %0d differs:%s", beat, mf_numbered[fi] ? "payload" : "idle",
@@ -708,6 +752,7 @@
   // Count the slots of a flit as read from the lanes, and check their order by tag
   task automatic lane_flit_done(input int n);
     logic [31:0] tag;
+    logic [127:0] position_bytes;
     int count;
     if (!lane_count_on)
       return;
@@ -717,7 +762,8 @@
     end
     count = 0;
     for (int p = 0; p <= 14; p++) begin
-      tag = read_position(lane_flit, p)[31:0];
+      position_bytes = read_position(lane_flit, p);
+      tag = position_bytes[31:0];
       if (tag == 32'h0)
         continue;
       if (lane_tag_next != 32'h0 && tag != lane_tag_next)
@@ -878,6 +924,7 @@
     end
     if (!lane_valid)
       fail($sformatf("empty lane word inside the replay, at flit %0d beat %0d", rp_seq, rp_beat));
+    check_split(rp_beat, seen, "replayed");
     if (seen !== stored[rp_seq][512*rp_beat +: 512])
       fail($sformatf("replayed beat %0d of flit %0d differs from the original:%s", rp_beat, rp_seq,
                      beat_diff(rp_beat, stored[rp_seq][512*rp_beat +: 512], seen)));
@@ -935,9 +982,19 @@
           mf_full[fi] = 1'b0;
         continue;
       end
-      if (p == 7 && waiting[0].kind != 2'b01)
+      slot = waiting[0];
+
+      // Step over the split position, whatever the kind of the next slot
+      if (p == 7) begin
+        if (slot.kind == 2'b01)
+          split_reached[1]++;
+        else
+          split_reached[0]++;
         continue;
-      slot = waiting.pop_front();
+      end
+      void'(waiting.pop_front());
+      if (slot.kind == 2'b01)
+        twelve_at[p]++;
       mf_bytes[fi] = place_slot(mf_bytes[fi], p, slot_as_sent(slot.kind, slot.data));
       if (mf_slots[fi] == 0)
         mf_first_accept[fi] = int'(slot.accept_edge);
@@ -1068,9 +1125,16 @@
           kind = 2'b01;
         end
         GEN_SINGLE: begin
-          offer_valid[i] = i == 0 && ((single_left > 0 && (single_phase < 0 || build_beat == single_phase)) ||
-                                      ($urandom % 100) < single_percent);
-          kind = 2'b00;
+          if (i == 0)
+            single_go = (single_left > 0 && (single_phase < 0 || build_beat == single_phase)) ||
+                        ($urandom % 100) < single_percent;
+          offer_valid[i] = single_go && i < single_size;
+          kind = single_twelve && i == single_size - 1 ? 2'b01 : 2'b00;
+        end
+        GEN_PATTERN: begin
+          offer_valid[i] = 1'b1;
+          kind = pattern_slots % twelve_every == twelve_every - 1 ? 2'b01 : 2'b00;
+          pattern_slots++;
         end
         GEN_RANDOM: begin
           offer_valid[i] = ($urandom % 100) < gen_percent;
@@ -1252,7 +1316,7 @@
       for (int back = 0; back < 2; back++) begin
         target = written_next - 1'b1 - 10'(back);
         if (seq_gap(acked_next, target) < DEPTH && in_window(target) && n - stored_edge[target] >= ack_delay) begin
-          command = '{ack: 1'b1, ack_sel: SEL_NEWEST, ack_arg: back, nak: 1'b0, nak_sel: SEL_RAW, nak_arg: 0};
+          command = make_command(1'b1, SEL_NEWEST, back, 1'b0, SEL_RAW, 0);
           command_pending = 1'b1;
           break;
         end
@@ -1265,7 +1329,7 @@
       target = oldest;
       while (in_window(target + 1'b1) && n - stored_edge[target + 1'b1] >= ack_delay)
         target = target + 1'b1;
-      command = '{ack: 1'b1, ack_sel: SEL_RAW, ack_arg: int'(target), nak: 1'b0, nak_sel: SEL_RAW, nak_arg: 0};
+      command = make_command(1'b1, SEL_RAW, int'(target), 1'b0, SEL_RAW, 0);
       command_pending = 1'b1;
     end
     if (!command_pending)
@@ -1358,7 +1422,7 @@
     n = cyc;
     model_edge = n;
     if (n >= 4) begin
-      if ($isunknown({slot_ready, lane_valid, lane_skp}))
+      if ($isunknown(slot_ready) || $isunknown(lane_valid) || $isunknown(lane_skp))
         fail("slot_ready, lane_valid or lane_skp unknown after reset");
       if (reset_edge(n)) begin
         if (slot_ready !== 1'b0 || lane_valid !== 1'b0 || lane_skp !== 1'b0)
@@ -1627,12 +1691,17 @@
       @(posedge clk);
   endtask
 
+  task automatic send_pair(input bit ack, input int ack_sel, input int ack_arg, input bit nak, input int nak_sel,
+                           input int nak_arg);
+    send(make_command(ack, ack_sel, ack_arg, nak, nak_sel, nak_arg));
+  endtask
+
   task automatic send_ack(input int sel, input int arg);
-    send('{ack: 1'b1, ack_sel: sel, ack_arg: arg, nak: 1'b0, nak_sel: SEL_RAW, nak_arg: 0});
+    send_pair(1'b1, sel, arg, 1'b0, SEL_RAW, 0);
   endtask
 
   task automatic send_nak(input int sel, input int arg);
-    send('{ack: 1'b0, ack_sel: SEL_RAW, ack_arg: 0, nak: 1'b1, nak_sel: sel, nak_arg: arg});
+    send_pair(1'b0, SEL_RAW, 0, 1'b1, sel, arg);
   endtask
 
   task automatic wait_replay_done();
@@ -1731,9 +1800,9 @@
     end
     for (int i = 0; i < 256; i++)
       vector_lanes[i] = '1;
-    $readmemh("tests/cases/flit_vectors.hex", vector_flits);
-    $readmemh("tests/cases/check_vectors.hex", vector_checks);
-    $readmemh("tests/cases/lane_vectors.hex", vector_lanes);
+    $readmemh("eco/eco1/cases/flit_vectors.hex", vector_flits);
+    $readmemh("eco/eco1/cases/check_vectors.hex", vector_checks);
+    $readmemh("eco/eco1/cases/lane_vectors.hex", vector_lanes);
     flits = 0;
     while (flits < 64 && vector_flits[flits] !== {2048{1'b1}})
       flits++;
@@ -1743,6 +1812,8 @@
     if (flits < 20 || checks < 20)
       fail($sformatf("reference vectors missing: %0d flits, %0d check flits", flits, checks));
     for (int i = 0; i < flits; i++) begin
+      if (!split_clear(1, vector_flits[i][1023:512]) || !split_clear(2, vector_flits[i][1535:1024]))
+        fail($sformatf("reference flit %0d carries data in the split slot", i));
       if (insert_checks(vector_flits[i]) !== vector_flits[i])
         fail($sformatf("CRC or FEC differs from reference flit %0d", i));
       for (int k = 0; k < 4; k++)
@@ -1887,7 +1958,7 @@
     note("half load, half 12-byte");
     gen_percent = 50;
     cycles(400);
-    note("12-byte slots only, the split position filled");
+    note("12-byte slots only, the split position skipped");
     gen_mode = GEN_ALL12;
     cycles(200);
     note("full load, mostly 16-byte, the split position skipped");
@@ -1901,6 +1972,65 @@
     cycles(200);
   endtask
 
+  // 12-byte slots at every slot position, with the split position always idle
+  task automatic test_split();
+    note("groups of three 16-byte slots and a 12-byte slot at full rate");
+    gen_mode = GEN_PATTERN;
+    twelve_every = 4;
+    cycles(300);
+
+    note("a 12-byte slot in every third slot, phy_ready drops of one and two cycles at each beat phase");
+    twelve_every = 3;
+    for (int phase = 0; phase < 4; phase++)
+      for (int length = 1; length <= 2; length++) begin
+        wait_live_beat(phase);
+        pr_low_left = length;
+        cycles(9);
+      end
+
+    note("a 12-byte slot in every fifth slot, SKP every 3 flits, random phy_ready drops");
+    twelve_every = 5;
+    reg_write(4'd2, 32'd3);
+    pr_mode = PR_RANDOM;
+    pr_percent = 8;
+    pr_burst = 2;
+    cycles(500);
+
+    note("12-byte slots only, SKP every 2 flits");
+    gen_mode = GEN_ALL12;
+    reg_write(4'd2, 32'd2);
+    cycles(300);
+    pr_mode = PR_HIGH;
+    reg_write(4'd2, 32'd0);
+
+    note("one group at a time, ending in a 12-byte slot, offered at every beat phase");
+    gen_mode = GEN_SINGLE;
+    single_twelve = 1'b1;
+    for (int size = 1; size <= 4; size++)
+      for (int phase = 0; phase < 4; phase++) begin
+        single_size = size;
+        single_phase = phase;
+        single_left = 1;
+        cycles(11);
+      end
+    single_twelve = 1'b0;
+    single_size = 1;
+    single_phase = -1;
+    gen_mode = GEN_OFF;
+
+    note($sformatf("12-byte slots at positions 0 to 14: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
+                   twelve_at[0], twelve_at[1], twelve_at[2], twelve_at[3], twelve_at[4], twelve_at[5], twelve_at[6],
+                   twelve_at[7], twelve_at[8], twelve_at[9], twelve_at[10], twelve_at[11], twelve_at[12],
+                   twelve_at[13], twelve_at[14]));
+    note($sformatf("slots that reached the split position: %0d 16-byte, %0d 12-byte; %0d flits checked idle there",
+                   split_reached[0], split_reached[1], split_flits));
+    for (int p = 0; p < 15; p++)
+      if (p != 7 && twelve_at[p] == 0)
+        fail($sformatf("no 12-byte slot reached position %0d", p));
+    if (split_reached[1] == 0)
+      fail("no 12-byte slot reached the split position");
+  endtask
+
   // Acks and Naks outside the window, and the EVENTS counters
   task automatic test_acknak();
     gen_mode = GEN_RANDOM;
@@ -1939,8 +2069,8 @@
     send_nak(SEL_FUTURE, 300);
     note("Ack and Nak in one cycle");
     wait_window(6);
-    send('{ack: 1'b1, ack_sel: SEL_OLDEST, ack_arg: 1, nak: 1'b1, nak_sel: SEL_OLDEST, nak_arg: 1});
-    send('{ack: 1'b1, ack_sel: SEL_OLDEST, ack_arg: 0, nak: 1'b1, nak_sel: SEL_OLDEST, nak_arg: 1});
+    send_pair(1'b1, SEL_OLDEST, 1, 1'b1, SEL_OLDEST, 1);
+    send_pair(1'b1, SEL_OLDEST, 0, 1'b1, SEL_OLDEST, 1);
     wait_replay_done();
     reg_expect(4'd4, 32'h0001_0506);
     reg_write(4'd4, 32'h0);
@@ -2203,7 +2333,7 @@
     wait_idle_flits(4);
     wait_settled();
     next = written_next;
-    send('{ack: 1'b1, ack_sel: SEL_NEWEST, ack_arg: 0, nak: 1'b1, nak_sel: SEL_NEXT, nak_arg: 0});
+    send_pair(1'b1, SEL_NEWEST, 0, 1'b1, SEL_NEXT, 0);
     wait_ready(12, "an Ack of the newest and a Nak of the next flit");
     expect_window_from(next, free);
     reg_expect(4'd4, 32'h0000_0100);
@@ -2585,24 +2715,40 @@
     reg_expect(4'd4, 32'h0);
   endtask
 
+  // Icarus mismatches a case on strings, so the test is chosen by comparison
   task automatic run_test(input string name);
-    case (name)
-      "workload": test_workload();
-      "phy_drop": test_phy_drop();
-      "stall": test_stall();
-      "skp": test_skp();
-      "sparse": test_sparse();
-      "acknak": test_acknak();
-      "replay": test_replay();
-      "full": test_full();
-      "reset": test_reset();
-      "reset_sweep": test_reset_sweep();
-      "regs": test_regs();
-      "nak_next": test_nak_next();
-      "few_free": test_few_free();
-      "full_load": test_full_load();
-      default: fail($sformatf("unknown test %s", name));
-    endcase
+    if (name == "workload")
+      test_workload();
+    else if (name == "phy_drop")
+      test_phy_drop();
+    else if (name == "stall")
+      test_stall();
+    else if (name == "skp")
+      test_skp();
+    else if (name == "sparse")
+      test_sparse();
+    else if (name == "acknak")
+      test_acknak();
+    else if (name == "replay")
+      test_replay();
+    else if (name == "full")
+      test_full();
+    else if (name == "reset")
+      test_reset();
+    else if (name == "reset_sweep")
+      test_reset_sweep();
+    else if (name == "regs")
+      test_regs();
+    else if (name == "nak_next")
+      test_nak_next();
+    else if (name == "few_free")
+      test_few_free();
+    else if (name == "full_load")
+      test_full_load();
+    else if (name == "split")
+      test_split();
+    else
+      fail($sformatf("unknown test %s", name));
   endtask
 
   // Run the tests of a comma-separated list, draining and resetting the core between them
@@ -2673,6 +2819,7 @@
     finished = 1'b1;
     note($sformatf("%0d flits, %0d replayed in %0d replays, %0d idle, %0d SKP, %0d slots, largest latency %0d",
                    live_flits, replayed_flits, replays_seen, idle_flits, skp_words, delivered_slots, max_latency));
+    note($sformatf("split slot idle in all %0d flits on the lanes", split_flits));
     $display("FIGURE cycles %0d", cyc);
     $display("BENCH PASS");
     $finish;
