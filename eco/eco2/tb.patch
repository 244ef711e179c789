--- a/tb/lltx_tb.sv
+++ b/tb/lltx_tb.sv
@@ -141,6 +141,15 @@
     return flit[8*position_offset(position) +: 128];
   endfunction
 
+  // Free entries that ready and empty-flit numbering need, R = max(N, 2)
+  function automatic int needed(input logic [31:0] mode);
+    return mode[7:4] > 4'd2 ? int'(mode[7:4]) : 2;
+  endfunction
+
+  function automatic bit numbering(input int free, input int need, input bit has_slot, input bit ready);
+    return free >= 1 && (has_slot || free >= need || ready);
+  endfunction
+
   // The split slot occupies beat 1 bytes 50-57 and beat 2 bytes 0-3
   function automatic bit split_clear(input int beat, input beat_t data);
     if (beat == 1)
@@ -197,6 +206,7 @@
   localparam int GEN_ALL12 = 3;
   localparam int GEN_SINGLE = 4;
   localparam int GEN_PATTERN = 5;
+  localparam int GEN_WHEN_EMPTY = 6;
 
   localparam int PR_HIGH = 0;
   localparam int PR_PATTERN = 1;
@@ -496,6 +506,25 @@
   int last_disturb = 0;
   int free_low_seen = DEPTH;
 
+  // Headroom, and a numbering decision that waits for slot_ready to show which N the core used
+  int headroom_arg = -1;
+  bit number_open = 1'b0;
+  int number_open_fi = 0;
+  int number_open_edge = 0;
+  int number_open_free = 0;
+  int built_edge = -1;
+  int beat0_edge = -1;
+  int beat0_free = 0;
+  bit beat0_slot = 1'b0;
+  bit beat0_offer = 1'b0;
+  int ready_open_high = -100;
+  bit raise_armed = 1'b0;
+  int raise_edge = -1;
+  int raise_phase [4];
+  int ready_numbered = 0;
+  int ready_numbered_groups = 0;
+  bit offer_when_empty = 1'b0;
+
   // Split slot: flits checked, slots that reached position 7 by kind, 12-byte slots by position
   int split_flits = 0;
   int split_reached [2];
@@ -947,11 +976,15 @@
     int beat;
     int free_hi;
     int free_lo;
+    int need_a;
+    int need_b;
     bit numbered_hi;
     bit numbered_lo;
+    bit numbered_b;
     bit has_slot;
     slot_t slot;
     beat = build_beat;
+    built_edge = n;
     if (beat == 0) begin
       fi = mf_next;
       mf_next = (mf_next + 1) % 16;
@@ -959,10 +992,24 @@
       free_hi = free_entries(oldest_at[(n - 2) & HMASK], next_seq);
       free_lo = free_entries(oldest_at[(n - 4) & HMASK], next_seq);
       has_slot = waiting.size() > 0;
-      numbered_hi = free_hi >= 1 && (has_slot || free_hi >= 2);
-      numbered_lo = free_lo >= 1 && (has_slot || free_lo >= 2);
-      if (numbered_hi != numbered_lo)
+      need_a = needed(mode_a);
+      need_b = needed(mode_b);
+      numbered_hi = numbering(free_hi, need_a, has_slot, ready_seen);
+      numbered_lo = numbering(free_lo, need_a, has_slot, ready_seen);
+      numbered_b = numbering(free_lo, need_b, has_slot, ready_seen);
+      if (numbered_hi != numbered_lo || numbering(free_hi, need_b, has_slot, ready_seen) != numbered_b)
         fail($sformatf("bench: numbering at edge %0d depends on Ack timing (free %0d or %0d)", n, free_lo, free_hi));
+
+      beat0_edge = n;
+      beat0_free = free_lo;
+      beat0_slot = has_slot;
+      beat0_offer = ready_seen && offer_valid != 4'b0000;
+
+      // While a MODE write is open the core may use either N, and slot_ready at this edge tells which
+      number_open = numbered_lo != numbered_b;
+      number_open_fi = fi;
+      number_open_edge = n;
+      number_open_free = free_lo;
       mf_numbered[fi] = numbered_lo;
       mf_seq[fi] = numbered_lo ? next_seq : 10'd0;
       if (numbered_lo)
@@ -1066,21 +1113,75 @@
     int free_max;
     int free_term;
     int enable_term;
+    int need_low;
+    int need_high;
+    int others;
+    int need_used;
 
     // Count free entries in the cycle that the edge ends, before a flit numbered at this edge takes one
     free_min = free_entries(oldest_at[(n - 4) & HMASK], nseq_at[(n - 1) & HMASK]);
     free_max = free_entries(oldest_at[(n - 1) & HMASK], nseq_at[(n - 1) & HMASK]);
-    free_term = free_min >= 2 ? 1 : (free_max <= 1 ? 0 : 2);
+    need_low = needed(mode_a) < needed(mode_b) ? needed(mode_a) : needed(mode_b);
+    need_high = needed(mode_a) > needed(mode_b) ? needed(mode_a) : needed(mode_b);
+    free_term = free_min >= need_high ? 1 : (free_max < need_low ? 0 : 2);
     if (mode_a[0] != mode_b[0])
       enable_term = 2;
     else
       enable_term = mode_a[0] ? 1 : 0;
-    expected = and3(waiting.size() <= 6 ? 1 : 0, free_term);
-    expected = and3(expected, enable_term);
-    expected = and3(expected, replay_term(n));
+    others = and3(waiting.size() <= 6 ? 1 : 0, enable_term);
+    others = and3(others, replay_term(n));
+    expected = and3(others, free_term);
     if (expected != 2 && slot_ready !== expected[0])
-      fail($sformatf("slot_ready %0b, expected %0d (waiting %0d, free %0d..%0d, replay state %0d, slot_enable %0d)",
-                     slot_ready, expected, waiting.size(), free_min, free_max, rp_state, enable_term));
+      fail($sformatf("slot_ready %0b, expected %0d (waiting %0d, free %0d..%0d, R %0d..%0d, replay state %0d, slot_enable %0d)",
+                     slot_ready, expected, waiting.size(), free_min, free_max, need_low, need_high, rp_state,
+                     enable_term));
+
+    // Where N is open, slot_ready shows which R the core used at this edge
+    need_used = 0;
+    if (others == 1 && free_term == 2 && slot_ready === 1'b1 && free_max < need_high)
+      need_used = need_low;
+    if (others == 1 && free_term == 2 && slot_ready === 1'b0 && free_min >= need_low)
+      need_used = need_high;
+    if (number_open && number_open_edge == n) begin
+      if (need_used == 0)
+        fail($sformatf("bench: numbering at edge %0d depends on when the MODE write reaches the core", n));
+      set_numbered(number_open_fi, number_open_free >= need_used);
+      number_open = 1'b0;
+    end
+
+    // Note the edge at which a raised N first holds slot_ready low
+    if (need_used != 0 && need_used == need_low)
+      ready_open_high = n;
+    if (raise_armed && need_used != 0 && need_used == need_high && ready_open_high == n - 1) begin
+      raise_armed = 1'b0;
+      raise_edge = n;
+      if (built_edge == n) begin
+        raise_phase[st_beat[0]]++;
+        note($sformatf("headroom took effect before edge %0d, which built beat %0d", n, st_beat[0]));
+      end
+
+      // A flit started here is numbered only because slot_ready is still high
+      if (beat0_edge == n && !beat0_slot && beat0_free < need_high) begin
+        ready_numbered++;
+        if (beat0_offer)
+          ready_numbered_groups++;
+      end
+    end
+  endtask
+
+  // Settle an open numbering decision on the flit whose beat 0 was just built
+  task automatic set_numbered(input int fi, input bit numbered);
+    if (numbered == mf_numbered[fi])
+      return;
+    if (numbered) begin
+      mf_seq[fi] = next_seq;
+      next_seq = next_seq + 1'b1;
+    end else begin
+      next_seq = next_seq - 1'b1;
+      mf_seq[fi] = 10'd0;
+    end
+    mf_numbered[fi] = numbered;
+    mf_bytes[fi][15:0] = header(numbered, mf_seq[fi]);
   endtask
 
   task automatic record_history(input int n);
@@ -1131,6 +1232,12 @@
           offer_valid[i] = single_go && i < single_size;
           kind = single_twelve && i == single_size - 1 ? 2'b01 : 2'b00;
         end
+        GEN_WHEN_EMPTY: begin
+          if (i == 0)
+            single_go = waiting.size() == 0 && ($urandom % 3) != 0;
+          offer_valid[i] = single_go;
+          kind = 2'b00;
+        end
         GEN_PATTERN: begin
           offer_valid[i] = 1'b1;
           kind = pattern_slots % twelve_every == twelve_every - 1 ? 2'b01 : 2'b00;
@@ -1345,7 +1452,8 @@
               (command.nak && nak_value == written_next && oldest != written_next);
 
     // Stop the pipeline around an Ack that can change a numbering decision
-    if (changes && free_entries(oldest_at[(n - 3) & HMASK], next_seq) < 5) begin
+    if (changes && free_entries(oldest_at[(n - 3) & HMASK], next_seq) < (needed(mode_a) > needed(mode_b) ?
+                                                                          needed(mode_a) : needed(mode_b)) + 3) begin
       // With ack_align the request instead waits for an edge that builds beat 3 or beat 0, so that
       // every numbering decision falls on one side of the Ack latency that the bench allows.
       if (ack_align && steady(n)) begin
@@ -1409,7 +1517,7 @@
         single_refused[offer_phase]++;
       end
     end
-    if (took || offer_valid == 4'b0000 || gen_mode == GEN_SINGLE)
+    if (took || offer_valid == 4'b0000 || gen_mode == GEN_SINGLE || gen_mode == GEN_WHEN_EMPTY)
       new_group();
     slot_valid = offer_valid;
     slot_kind = offer_kind;
@@ -1559,7 +1667,7 @@
   // Model side of register writes
   task automatic write_opened(input logic [3:0] addr, input logic [31:0] wdata);
     case (addr)
-      4'd1: mode_b = {31'h0, wdata[0]};
+      4'd1: mode_b = {24'h0, wdata[7:4], 3'h0, wdata[0]};
       4'd2: begin
         skp_b = {16'h0, wdata[15:0]};
         skp_open = 1'b1;
@@ -1800,9 +1908,9 @@
     end
     for (int i = 0; i < 256; i++)
       vector_lanes[i] = '1;
-    $readmemh("eco/eco1/cases/flit_vectors.hex", vector_flits);
-    $readmemh("eco/eco1/cases/check_vectors.hex", vector_checks);
-    $readmemh("eco/eco1/cases/lane_vectors.hex", vector_lanes);
+    $readmemh("eco/eco2/cases/flit_vectors.hex", vector_flits);
+    $readmemh("eco/eco2/cases/check_vectors.hex", vector_checks);
+    $readmemh("eco/eco2/cases/lane_vectors.hex", vector_lanes);
     flits = 0;
     while (flits < 64 && vector_flits[flits] !== {2048{1'b1}})
       flits++;
@@ -1824,6 +1932,31 @@
       if (insert_checks(vector_checks[i]) !== vector_checks[i])
         fail($sformatf("CRC or FEC differs from reference check vector %0d", i));
     note($sformatf("checks and striping agree with %0d reference flits and %0d check vectors", flits, checks));
+    check_rules();
+  endtask
+
+  // Ready and numbering rules against the reference model's table
+  logic [7:0] vector_rules [512];
+
+  task automatic check_rules();
+    logic [7:0] code;
+    for (int i = 0; i < 512; i++)
+      vector_rules[i] = 8'hFF;
+    $readmemh("eco/eco2/cases/number_rules.hex", vector_rules);
+    for (int headroom = 0; headroom < 16; headroom++)
+      for (int free = 0; free < 32; free++) begin
+        code = vector_rules[32 * headroom + free];
+        if (code === 8'hFF || $isunknown(code))
+          fail($sformatf("numbering rule for headroom %0d and %0d free entries missing", headroom, free));
+        if (code[0] != (free >= needed({24'h0, 4'(headroom), 4'h1})))
+          fail($sformatf("ready rule differs from the model at headroom %0d, %0d free entries", headroom, free));
+        for (int w = 0; w < 2; w++)
+          for (int r = 0; r < 2; r++)
+            if (code[1 + 2 * w + r] != numbering(free, needed({24'h0, 4'(headroom), 4'h1}), w[0], r[0]))
+              fail($sformatf("numbering rule differs from the model at headroom %0d, %0d free, slot %0d, ready %0d",
+                             headroom, free, w, r));
+      end
+    note("ready and numbering rules agree with the model for every headroom and up to 31 free entries");
   endtask
 
   // Sustained throughput and latency with 16-byte slots
@@ -2355,33 +2488,28 @@
     gen_mode = GEN_OFF;
   endtask
 
-  // Few free entries: idle flits go, and every accepted slot keeps the latency bound
-  task automatic test_few_free();
+  // Hold the free count at R - 1, then at R and R + 1 with a group of the given size at every beat phase
+  task automatic few_free_hold(input int group);
     int free;
+    int need;
     int accepted_before;
     int waited;
-    int latency_before;
 
-    note("idle link, Acks withheld until one entry is free");
+    need = needed(mode_a);
+    note($sformatf("idle link, Acks withheld until R - 1 = %0d entries are free", need - 1));
     gen_mode = GEN_OFF;
     ack_mode = ACK_OFF;
     ack_align = 1'b1;
     wait_idle_flits(4);
     expect_window_from(oldest, free);
-    if (free != 1)
-      fail($sformatf("%0d entries free on an idle link with Acks withheld, expected 1", free));
-    free_low_seen = free;
-    latency_before = max_latency;
-    max_latency = 0;
-    for (int i = 0; i < 4; i++) begin
-      single_accepted[i] = 0;
-      single_refused[i] = 0;
-    end
-    for (int i = 0; i < 5; i++)
-      accepted_by_free[i] = 0;
+    if (free != need - 1)
+      fail($sformatf("%0d entries free on an idle link with Acks withheld, expected %0d", free, need - 1));
+    if (free < free_low_seen)
+      free_low_seen = free;
 
-    note("a single slot offered at each beat phase with one entry free");
+    note($sformatf("a group of %0d offered at each beat phase with %0d entries free", group, need - 1));
     gen_mode = GEN_SINGLE;
+    single_size = group;
     accepted_before = accepted_slots;
     for (int phase = 0; phase < 4; phase++) begin
       single_phase = phase;
@@ -2389,18 +2517,18 @@
       cycles(6);
     end
     if (accepted_slots != accepted_before)
-      fail("a slot was accepted with one entry free");
+      fail($sformatf("a slot was accepted with %0d entries free", need - 1));
 
-    note("Acks of one and two entries, each followed by a single slot at every beat phase");
+    note($sformatf("Acks of one and two entries, each followed by a group of %0d at every beat phase", group));
     for (int freed = 1; freed <= 2; freed++)
       for (int phase = 0; phase < 4; phase++)
         for (int lag = 0; lag < 4; lag++) begin
           waited = 0;
-          while (delivered_slots != accepted_slots || free_entries(oldest, next_seq) > 1 || single_left > 0) begin
+          while (delivered_slots != accepted_slots || free_entries(oldest, next_seq) > need - 1 || single_left > 0) begin
             @(posedge clk);
             waited++;
             if (waited > 300)
-              fail("the free count did not return to one");
+              fail($sformatf("the free count did not return to %0d", need - 1));
           end
           send_ack(SEL_OLDEST, freed - 1);
           cycles(lag);
@@ -2408,6 +2536,40 @@
           single_left = 1;
           cycles(6);
         end
+    single_size = 1;
+  endtask
+
+  task automatic clear_offer_counts();
+    for (int i = 0; i < 4; i++) begin
+      single_accepted[i] = 0;
+      single_refused[i] = 0;
+    end
+    for (int i = 0; i < 5; i++)
+      accepted_by_free[i] = 0;
+  endtask
+
+  task automatic offer_counts_check();
+    note($sformatf("offers accepted at beats 0 to 3: %0d %0d %0d %0d, refused: %0d %0d %0d %0d",
+                   single_accepted[0], single_accepted[1], single_accepted[2], single_accepted[3],
+                   single_refused[0], single_refused[1], single_refused[2], single_refused[3]));
+    note($sformatf("accepted with 0, 1, 2, 3, 4 or more entries free: %0d %0d %0d %0d %0d; lowest free count %0d",
+                   accepted_by_free[0], accepted_by_free[1], accepted_by_free[2], accepted_by_free[3],
+                   accepted_by_free[4], free_low_seen));
+    for (int phase = 0; phase < 4; phase++)
+      if (single_accepted[phase] == 0 || single_refused[phase] == 0)
+        fail($sformatf("beat phase %0d has %0d accepted and %0d refused offers, expected some of each", phase,
+                       single_accepted[phase], single_refused[phase]));
+  endtask
+
+  // Few free entries: idle flits go, and every accepted slot keeps the latency bound
+  task automatic test_few_free();
+    int latency_before;
+
+    free_low_seen = DEPTH;
+    latency_before = max_latency;
+    max_latency = 0;
+    clear_offer_counts();
+    few_free_hold(1);
 
     note("Acks 400 cycles (100 flits) after each flit, single slots on random edges");
     ack_mode = ACK_ROUND_TRIP;
@@ -2429,19 +2591,10 @@
 
     gen_mode = GEN_OFF;
     single_percent = 0;
-    note($sformatf("single slots accepted at beats 0 to 3: %0d %0d %0d %0d, refused: %0d %0d %0d %0d",
-                   single_accepted[0], single_accepted[1], single_accepted[2], single_accepted[3],
-                   single_refused[0], single_refused[1], single_refused[2], single_refused[3]));
-    note($sformatf("accepted with 0, 1, 2, 3, 4 or more entries free: %0d %0d %0d %0d %0d; lowest free count %0d",
-                   accepted_by_free[0], accepted_by_free[1], accepted_by_free[2], accepted_by_free[3],
-                   accepted_by_free[4], free_low_seen));
     note($sformatf("largest latency %0d cycles", max_latency));
     if (latency_before > max_latency)
       max_latency = latency_before;
-    for (int phase = 0; phase < 4; phase++)
-      if (single_accepted[phase] == 0 || single_refused[phase] == 0)
-        fail($sformatf("beat phase %0d has %0d accepted and %0d refused single slots, expected some of each", phase,
-                       single_accepted[phase], single_refused[phase]));
+    offer_counts_check();
     ack_mode = ACK_PROMPT;
     ack_delay = 6;
     ack_gap = 4;
@@ -2661,6 +2814,266 @@
     note($sformatf("reads across a core reset: %0d returned the value before it, %0d the reset value", kept_value, reset_value));
   endtask
 
+  // Set MODE to slot_enable with the given headroom
+  task automatic set_headroom(input int headroom);
+    note($sformatf("headroom N = %0d, so R = %0d", headroom, headroom > 2 ? headroom : 2));
+    reg_write(4'd1, {24'h0, 4'(headroom), 4'h1});
+    reg_expect(4'd1, {24'h0, 4'(headroom), 4'h1});
+  endtask
+
+  // With slot_enable 0, slot_ready stays low and the free count alone numbers empty flits
+  task automatic hold_disabled(input int headroom);
+    int free;
+    int need;
+    need = headroom > 2 ? headroom : 2;
+    note($sformatf("slot_enable 0, Acks of one and two entries at every beat phase, expect %0d free after each",
+                   need - 1));
+    reg_write(4'd1, {24'h0, 4'(headroom), 4'h0});
+    ack_mode = ACK_PROMPT;
+    cycles(100);
+    ack_mode = ACK_OFF;
+    ack_align = 1'b1;
+    wait_idle_flits(4);
+    for (int freed = 0; freed <= 2; freed++)
+      for (int phase = 0; phase < 4; phase++) begin
+        if (freed > 0) begin
+          while (build_beat != phase)
+            @(posedge clk);
+          send_ack(SEL_OLDEST, freed - 1);
+        end
+        cycles(12);
+        expect_window_from(oldest, free);
+        if (free != need - 1)
+          fail($sformatf("%0d entries free after empty flits with slot_enable 0, expected %0d", free, need - 1));
+      end
+    reg_write(4'd1, {24'h0, 4'(headroom), 4'h1});
+  endtask
+
+  // Free count held at R and R + 1 with groups at every beat phase, for N = 1 and 4
+  task automatic test_headroom_hold();
+    for (int round = 0; round < 2; round++) begin
+      ack_mode = ACK_PROMPT;
+      gen_mode = GEN_OFF;
+      set_headroom(round == 0 ? 1 : 4);
+      cycles(100);
+      clear_offer_counts();
+      few_free_hold(1);
+      few_free_hold(4);
+      offer_counts_check();
+      hold_disabled(round == 0 ? 1 : 4);
+    end
+    ack_mode = ACK_PROMPT;
+    ack_align = 1'b0;
+  endtask
+
+  // N raised above the free count while slot_ready is high, until every beat phase has been seen
+  task automatic test_headroom_raise();
+    int waited;
+    int rounds;
+    bit covered;
+    note("Acks 68 flits after each flit, groups of four offered while no slot waits");
+    ack_mode = ACK_ROUND_TRIP;
+    ack_delay = 272;
+    ack_gap = 4;
+    ack_align = 1'b1;
+    gen_mode = GEN_WHEN_EMPTY;
+    for (int i = 0; i < 4; i++)
+      raise_phase[i] = 0;
+    cycles(700);
+    rounds = 0;
+    covered = 1'b0;
+    while (!covered) begin
+      if (rounds == 60)
+        fail($sformatf("after 60 raises of N the beat phases seen are %0d %0d %0d %0d, with %0d groups on flits that only slot_ready numbered",
+                       raise_phase[0], raise_phase[1], raise_phase[2], raise_phase[3], ready_numbered_groups));
+      rounds++;
+      reg_write(4'd1, 32'h0000_0001);
+
+      // Wait for slot_ready high with fewer than 14 entries free
+      waited = 0;
+      while (!(slot_ready === 1'b1 && free_entries(oldest, next_seq) < 14)) begin
+        @(posedge clk);
+        waited++;
+        if (waited > 600)
+          fail("slot_ready never high with fewer than 14 entries free");
+      end
+      raise_armed = 1'b1;
+      reg_write(4'd1, 32'h0000_00F1);
+      waited = 0;
+      while (raise_armed && waited < 40) begin
+        @(posedge clk);
+        waited++;
+      end
+      raise_armed = 1'b0;
+      covered = ready_numbered_groups > 0;
+      for (int i = 0; i < 4; i++)
+        if (raise_phase[i] == 0)
+          covered = 1'b0;
+    end
+    note($sformatf("%0d raises of N, seen at beats 0 to 3: %0d %0d %0d %0d; %0d flits numbered by slot_ready alone, %0d with a group accepted",
+                   rounds, raise_phase[0], raise_phase[1], raise_phase[2], raise_phase[3], ready_numbered,
+                   ready_numbered_groups));
+    reg_write(4'd1, 32'h0000_0001);
+    gen_mode = GEN_OFF;
+    ack_mode = ACK_PROMPT;
+    ack_delay = 6;
+    ack_align = 1'b0;
+  endtask
+
+  // Count slot_ready cycles and accepted slots over a window, and fail if no slot is taken
+  task automatic expect_progress(input int length, input string what);
+    longint accepted_before;
+    int ready_cycles;
+    accepted_before = accepted_slots;
+    ready_cycles = 0;
+    repeat (length) begin
+      @(posedge clk);
+      if (slot_ready === 1'b1)
+        ready_cycles++;
+    end
+    note($sformatf("%s: %0d slots accepted in %0d cycles, slot_ready high in %0d, %0d to %0d entries free",
+                   what, accepted_slots - accepted_before, length, ready_cycles, free_low_seen,
+                   free_entries(oldest, next_seq)));
+    if (accepted_slots == accepted_before)
+      fail($sformatf("%s: no slot accepted in %0d cycles", what, length));
+  endtask
+
+  // N = 11 with Acks 70 flits late, where slots must keep flowing
+  task automatic test_headroom_late();
+    set_headroom(11);
+    note("Acks 70 flits (280 cycles) after each flit, single slots on random edges");
+    ack_mode = ACK_ROUND_TRIP;
+    ack_delay = 280;
+    ack_gap = 4;
+    ack_align = 1'b1;
+    gen_mode = GEN_SINGLE;
+    single_phase = -1;
+    single_percent = 5;
+    free_low_seen = DEPTH;
+    for (int i = 0; i < 4; i++)
+      expect_progress(800, "sparse slots");
+    note("groups of four for three cycles at a time");
+    for (int i = 0; i < 8; i++) begin
+      gen_mode = GEN_FULL16;
+      cycles(3);
+      gen_mode = GEN_SINGLE;
+      expect_progress(120, "after a burst");
+    end
+    single_percent = 0;
+    gen_mode = GEN_OFF;
+    ack_mode = ACK_PROMPT;
+    ack_delay = 6;
+    ack_align = 1'b0;
+  endtask
+
+  // N = 15 at full load with Acks 100 flits late
+  task automatic test_headroom_full();
+    set_headroom(15);
+    note("16-byte slots four a cycle, Acks 100 flits (400 cycles) after each flit");
+    ack_mode = ACK_ROUND_TRIP;
+    ack_delay = 400;
+    ack_gap = 4;
+    ack_align = 1'b1;
+    gen_mode = GEN_FULL16;
+    free_low_seen = DEPTH;
+    for (int i = 0; i < 4; i++)
+      expect_progress(600, "full load");
+    note("the same with Acks gathered every 16 cycles");
+    ack_gap = 16;
+    for (int i = 0; i < 2; i++)
+      expect_progress(600, "full load");
+    gen_mode = GEN_OFF;
+    ack_mode = ACK_PROMPT;
+    ack_delay = 6;
+    ack_gap = 4;
+    ack_align = 1'b0;
+  endtask
+
+  // N written while a replay runs, raised above the free count and then lowered
+  task automatic test_headroom_replay();
+    int free;
+    int full;
+    note("Acks withheld until the buffer is full");
+    ack_mode = ACK_OFF;
+    gen_mode = GEN_RANDOM;
+    gen_percent = 30;
+    gen_percent12 = 20;
+    wait_idle_flits(4);
+    wait_settled();
+    expect_window_from(oldest, full);
+
+    note($sformatf("%0d entries free, Nak of the fourth oldest flit, N = 6 written during the replay", full));
+    send_nak(SEL_OLDEST, 3);
+    wait_replay_run(1);
+    reg_write(4'd1, 32'h0000_0061);
+    if (rp_state == RP_IDLE)
+      fail("the replay ended before the MODE write was acknowledged");
+    wait_replay_done();
+    cycles(40);
+    expect_window_from(oldest, free);
+    if (free != full + 3 || slot_ready !== 1'b0)
+      fail($sformatf("%0d entries free and slot_ready %0b after the replay, expected %0d and 0", free, slot_ready,
+                     full + 3));
+    note($sformatf("an Ack of %0d entries brings the free count to R", 6 - free));
+    send_ack(SEL_OLDEST, 5 - free);
+    wait_ready(12, "an Ack that left R entries free");
+
+    note("buffer full again, N = 0 written during a replay of all but two flits");
+    wait_idle_flits(4);
+    wait_settled();
+    expect_window_from(oldest, free);
+    if (free > 5)
+      fail($sformatf("%0d entries free with N = 6 and Acks withheld, expected at most 5", free));
+    send_nak(SEL_OLDEST, 2);
+    wait_replay_run(1);
+    reg_write(4'd1, 32'h0000_0001);
+    if (rp_state == RP_IDLE)
+      fail("the replay ended before the MODE write was acknowledged");
+    wait_replay_done();
+    wait_ready(12, "the end of a replay with N lowered to 0");
+    gen_mode = GEN_OFF;
+    ack_mode = ACK_PROMPT;
+  endtask
+
+  // N = 12 through each reset alone, of which only the core reset clears it
+  task automatic test_headroom_reset();
+    note("N = 12 with Acks 70 flits late and random slots");
+    set_headroom(12);
+    ack_mode = ACK_ROUND_TRIP;
+    ack_delay = 280;
+    ack_gap = 4;
+    ack_align = 1'b1;
+    gen_mode = GEN_RANDOM;
+    gen_percent = 40;
+    gen_percent12 = 20;
+    free_low_seen = DEPTH;
+    expect_progress(700, "N = 12");
+
+    note("management reset alone, then MODE read in the first cycle after it");
+    @(negedge mgmt_clk);
+    mgmt_rst_n = 1'b0;
+    repeat (4) @(negedge mgmt_clk);
+    mgmt_rst_n = 1'b1;
+    host_aligned = 1'b1;
+    reg_expect(4'd1, 32'h0000_00C1);
+    expect_progress(400, "N = 12 after the management reset");
+
+    note("core reset alone, then MODE read in the first cycle after it");
+    @(posedge clk);
+    rst_assert_left = 16;
+    @(posedge clk);
+    while (!rst_n)
+      @(negedge mgmt_clk);
+    host_aligned = 1'b1;
+    reg_expect(4'd1, 32'h0000_0001);
+    free_low_seen = DEPTH;
+    expect_progress(700, "N = 0 after the core reset");
+    gen_mode = GEN_OFF;
+    ack_mode = ACK_PROMPT;
+    ack_delay = 6;
+    ack_align = 1'b0;
+  endtask
+
   // Register map
   task automatic test_regs();
     logic [31:0] rdata;
@@ -2672,12 +3085,15 @@
     reg_expect(4'd0, ID_VALUE);
     reg_write(4'd0, 32'h0);
     reg_expect(4'd0, ID_VALUE);
-    note("MODE: slot_enable off and on, reserved bits");
+    note("MODE: slot_enable off and on, headroom, reserved bits");
     reg_expect(4'd1, 32'h1);
     reg_write(4'd1, 32'hFFFF_FFF0);
-    reg_expect(4'd1, 32'h0);
+    reg_expect(4'd1, 32'h0000_00F0);
+    cycles(100);
+    reg_write(4'd1, 32'hFFFF_FF5F);
+    reg_expect(4'd1, 32'h0000_0051);
     cycles(100);
-    reg_write(4'd1, 32'h0000_00F1);
+    reg_write(4'd1, 32'h0000_0001);
     reg_expect(4'd1, 32'h1);
     note("SKP_INTERVAL");
     reg_expect(4'd2, 32'h0);
@@ -2747,6 +3163,18 @@
       test_full_load();
     else if (name == "split")
       test_split();
+    else if (name == "headroom_hold")
+      test_headroom_hold();
+    else if (name == "headroom_raise")
+      test_headroom_raise();
+    else if (name == "headroom_late")
+      test_headroom_late();
+    else if (name == "headroom_full")
+      test_headroom_full();
+    else if (name == "headroom_replay")
+      test_headroom_replay();
+    else if (name == "headroom_reset")
+      test_headroom_reset();
     else
       fail($sformatf("unknown test %s", name));
   endtask
@@ -2763,6 +3191,8 @@
         core_reset(8);
       end
       test_name = list.substr(start, i - 1);
+      if (headroom_arg >= 0)
+        set_headroom(headroom_arg);
       run_test(test_name);
       start = i + 1;
     end
@@ -2774,6 +3204,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("trace_from=%d", trace_from));
     void'($value$plusargs("trace_to=%d", trace_to));
+    void'($value$plusargs("headroom=%d", headroom_arg));
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     for (int i = 0; i < HIST; i++) begin
