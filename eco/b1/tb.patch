--- a/tb/lltx_tb.sv
+++ b/tb/lltx_tb.sv
@@ -354,6 +354,8 @@
   int free_max_at [HIST];
   logic [23:0] events_at [HIST];
   logic [1:0] rflag_at [HIST];
+  logic [1:0] seen_at [HIST];
+  logic [1:0] below_at [HIST];
   logic [31:0] mode_a_at [HIST];
   logic [31:0] mode_b_at [HIST];
   logic [31:0] skp_a_at [HIST];
@@ -474,6 +476,13 @@
   logic [31:0] skp_b = 32'h0;
   bit events_clear_open = 1'b0;
 
+  // STATUS.headroom_seen as a set of values: bit 0 set if it may be 0, bit 1 if it may be 1.
+  // While an EVENTS write is open, seen_cleared holds the values on the paths where it was already performed.
+  logic [1:0] seen_flag = 2'b01;
+  logic [1:0] seen_cleared = 2'b00;
+  logic [1:0] below_now = 2'b01;
+  logic [1:0] seen_allowed = 2'b01;
+
   // SKP insertion
   int skp_count = 0;
   bit skp_due = 1'b0;
@@ -594,6 +603,14 @@
     return DEPTH - seq_gap(first, next);
   endfunction
 
+  // Values of a sticky flag after an edge at which the condition may hold
+  function automatic logic [1:0] seen_or(input logic [1:0] flag, input logic [1:0] below);
+    logic [1:0] result;
+    result[0] = flag[0] && below[0];
+    result[1] = flag[1] || (flag[0] && below[1]);
+    return result;
+  endfunction
+
   // Describe the first differing bytes of a beat
   function automatic string beat_diff(input int beat, input beat_t expected, input beat_t seen);
     string text;
@@ -661,6 +678,9 @@
       skp_b = 32'h0;
     skp_a = 32'h0;
     events_clear_open = 1'b0;
+    seen_flag = 2'b01;
+    seen_cleared = 2'b00;
+    below_now = 2'b01;
     command_pending = 1'b0;
     fence_armed = 1'b0;
     last_load_kind = LOAD_NONE;
@@ -1131,6 +1151,13 @@
     others = and3(waiting.size() <= 6 ? 1 : 0, enable_term);
     others = and3(others, replay_term(n));
     expected = and3(others, free_term);
+
+    // Where only the free count is open, slot_ready shows the comparison that also sets headroom_seen
+    if (others == 1 && free_term == 2)
+      seen_step(slot_ready === 1'b1 ? 1 : 0);
+    else
+      seen_step(free_term);
+
     if (expected != 2 && slot_ready !== expected[0])
       fail($sformatf("slot_ready %0b, expected %0d (waiting %0d, free %0d..%0d, R %0d..%0d, replay state %0d, slot_enable %0d)",
                      slot_ready, expected, waiting.size(), free_min, free_max, need_low, need_high, rp_state,
@@ -1169,6 +1196,14 @@
     end
   endtask
 
+  // Set headroom_seen at an edge that ends a cycle with fewer than R entries free (free_term 0)
+  task automatic seen_step(input int free_term);
+    below_now = free_term == 1 ? 2'b01 : (free_term == 0 ? 2'b10 : 2'b11);
+    if (events_clear_open)
+      seen_cleared = seen_or(seen_cleared, below_now) | below_now;
+    seen_flag = seen_or(seen_flag, below_now);
+  endtask
+
   // Settle an open numbering decision on the flit whose beat 0 was just built
   task automatic set_numbered(input int fi, input bit numbered);
     if (numbered == mf_numbered[fi])
@@ -1205,6 +1240,8 @@
     skp_b_at[index] = skp_b;
     if (reset_edge(n))
       events_at[index] = '0;
+    seen_at[index] = reset_edge(n) ? 2'b01 : seen_flag | seen_cleared;
+    below_at[index] = reset_edge(n) ? 2'b01 : below_now;
   endtask
 
   // Offer the next slot group
@@ -1673,7 +1710,11 @@
         skp_open = 1'b1;
         skp_written = 1'b0;
       end
-      4'd4: events_clear_open = 1'b1;
+      4'd4: begin
+        events_clear_open = 1'b1;
+        seen_flag = seen_flag | seen_cleared;
+        seen_cleared = 2'b00;
+      end
       default: ;
     endcase
   endtask
@@ -1701,6 +1742,10 @@
         ev_nak_bad = 0;
         ev_replays = 0;
         events_clear_open = 1'b0;
+        if (seen_cleared == 2'b00)
+          fail("bench: EVENTS write closed before any edge performed it");
+        seen_flag = seen_cleared;
+        seen_cleared = 2'b00;
       end
       default: ;
     endcase
@@ -1722,6 +1767,31 @@
     return 1'b0;
   endfunction
 
+  // Check headroom_seen against every value that it may take while the read is performed
+  task automatic seen_check(input logic seen, input int first, input int last, input int req_edge, input int ack_edge);
+    logic [1:0] allowed;
+    bit below;
+
+    // Stop at the last edge that the model has reached, so that no stale history is read
+    if (last > model_edge)
+      last = model_edge;
+    allowed = 2'b00;
+    below = below_now[1];
+    for (int k = first; k <= last; k++) begin
+      allowed = allowed | seen_at[k & HMASK];
+      below = below | below_at[k & HMASK][1];
+    end
+    if (allowed == 2'b00)
+      fail("bench: no value of headroom_seen in the history of the read");
+    seen_allowed = allowed;
+    if ($isunknown(seen) || !allowed[seen])
+      fail($sformatf("STATUS headroom_seen %b, expected %0b", seen, allowed[1]));
+
+    // Settle an open flag from the value read
+    if (seen_flag == 2'b11 && !events_clear_open && !reset_between(req_edge, ack_edge))
+      seen_flag = seen ? 2'b10 : (below ? 2'b11 : 2'b01);
+  endtask
+
   task automatic check_read(input logic [3:0] addr, input logic [31:0] rdata, input int req_edge, input int ack_edge);
     int first;
     int last;
@@ -1760,8 +1830,9 @@
           if (free_max_at[k & HMASK] > free_high)
             free_high = free_max_at[k & HMASK];
         end
-        if (rdata[31:19] !== 13'h0 || rdata[7] !== 1'b0)
+        if (rdata[31:19] !== 13'h0)
           fail($sformatf("STATUS reads %h with reserved bits set", rdata));
+        seen_check(rdata[7], first, last, req_edge, ack_edge);
         if (int'(rdata[6:0]) < free_low || int'(rdata[6:0]) > free_high)
           fail($sformatf("STATUS free entries %0d, expected %0d..%0d", rdata[6:0], free_low, free_high));
         if (!value_in_history({22'h0, rdata[18:9]}, first, last, 3))
@@ -3074,6 +3145,249 @@
     ack_align = 1'b0;
   endtask
 
+  // Read STATUS and require headroom_seen, and the free count unless it is negative, to be exactly as given
+  task automatic expect_seen(input bit value, input int free);
+    logic [31:0] rdata;
+    reg_read(4'd3, rdata);
+    if (seen_allowed != (value ? 2'b10 : 2'b01))
+      fail($sformatf("bench: headroom_seen may be %s in the model, the test expects %0b",
+                     seen_allowed == 2'b11 ? "0 or 1" : (seen_allowed[1] ? "1" : "0"), value));
+    if (rdata[7] !== value)
+      fail($sformatf("STATUS headroom_seen %b, expected %0b", rdata[7], value));
+    if (free >= 0 && int'(rdata[6:0]) != free)
+      fail($sformatf("STATUS shows %0d free entries, expected %0d", rdata[6:0], free));
+    note($sformatf("STATUS %h: headroom_seen %0b, %0d entries free", rdata, rdata[7], rdata[6:0]));
+  endtask
+
+  // Withhold Acks on an idle link until empty flits stop at R - 1 free entries
+  task automatic seen_fill();
+    int free;
+    note($sformatf("idle link, Acks withheld until R - 1 = %0d entries are free", needed(mode_a) - 1));
+    gen_mode = GEN_OFF;
+    ack_mode = ACK_OFF;
+    ack_align = 1'b1;
+    wait_idle_flits(4);
+    wait_settled();
+    expect_window_from(oldest, free);
+    if (free != needed(mode_a) - 1)
+      fail($sformatf("%0d entries free on an idle link with Acks withheld, expected %0d", free, needed(mode_a) - 1));
+  endtask
+
+  // Hold the pipeline with phy_ready low, then free one entry with an Ack
+  task automatic seen_hold_free();
+    note("phy_ready held low, Ack of the oldest flit");
+    pr_hold_low = 1'b1;
+    cycles(8);
+    send_ack(SEL_OLDEST, 0);
+    cycles(12);
+  endtask
+
+  // Release the pipeline and let one empty payload flit take an entry
+  task automatic seen_release();
+    note("phy_ready released");
+    pr_hold_low = 1'b0;
+    wait_idle_flits(2);
+    wait_settled();
+  endtask
+
+  // Return to an idle link with prompt Acks
+  task automatic seen_restore();
+    pr_hold_low = 1'b0;
+    gen_mode = GEN_OFF;
+    ack_mode = ACK_PROMPT;
+    ack_delay = 6;
+    ack_gap = 4;
+    ack_align = 1'b0;
+  endtask
+
+  // headroom_seen with R and R - 1 entries free
+  task automatic test_seen_threshold();
+    int headroom [5] = '{0, 1, 2, 3, 15};
+    int need;
+    for (int i = 0; i < 5; i++) begin
+      set_headroom(headroom[i]);
+      need = needed(mode_a);
+      ack_mode = ACK_PROMPT;
+      cycles(100);
+      reg_write(4'd4, 32'h0);
+      expect_seen(0, -1);
+
+      seen_fill();
+      expect_seen(1, need - 1);
+
+      seen_hold_free();
+      expect_seen(1, need);
+      reg_write(4'd4, 32'h0);
+      expect_seen(0, need);
+      cycles(40);
+      expect_seen(0, need);
+
+      seen_release();
+      expect_seen(1, need - 1);
+    end
+    seen_restore();
+  endtask
+
+  // EVENTS writes clear headroom_seen, other accesses leave it as it is
+  task automatic test_seen_clear();
+    logic [31:0] rdata;
+    set_headroom(3);
+    expect_seen(0, -1);
+    seen_fill();
+    note("STATUS read twice, then EVENTS written while fewer than R entries are free");
+    expect_seen(1, 2);
+    expect_seen(1, 2);
+    reg_write(4'd4, 32'hFFFF_FFFF);
+    expect_seen(1, 2);
+    reg_expect(4'd4, 32'h0);
+
+    seen_hold_free();
+    note("writes to every other address that differs from EVENTS in one bit, and reads of EVENTS");
+    reg_write(4'd0, 32'hFFFF_FFFF);
+    reg_write(4'd1, 32'h0000_0031);
+    reg_write(4'd2, 32'h0);
+    reg_write(4'd3, 32'hFFFF_FFFF);
+    reg_write(4'd5, 32'hFFFF_FFFF);
+    reg_write(4'd6, 32'hFFFF_FFFF);
+    reg_write(4'd12, 32'hFFFF_FFFF);
+    reg_read(4'd4, rdata);
+    reg_read(4'd4, rdata);
+    expect_seen(1, 3);
+    expect_seen(1, 3);
+
+    note("EVENTS written with R entries free, then STATUS written");
+    reg_write(4'd4, 32'h0);
+    expect_seen(0, 3);
+    reg_write(4'd3, 32'hFFFF_FFFF);
+    expect_seen(0, 3);
+    seen_release();
+    expect_seen(1, 2);
+    seen_restore();
+  endtask
+
+  // N lowered below and raised above the free count while the pipeline holds
+  task automatic test_seen_mode();
+    set_headroom(15);
+    seen_fill();
+    expect_seen(1, 14);
+    pr_hold_low = 1'b1;
+    cycles(8);
+
+    note("N lowered below the free count keeps headroom_seen until EVENTS is written");
+    set_headroom(3);
+    expect_seen(1, 14);
+    cycles(40);
+    expect_seen(1, 14);
+    reg_write(4'd4, 32'h0);
+    expect_seen(0, 14);
+
+    note("N raised to the free count, then above it");
+    set_headroom(14);
+    expect_seen(0, 14);
+    set_headroom(15);
+    expect_seen(1, 14);
+
+    note("N lowered to the free count and raised again while headroom_seen is set, then EVENTS written");
+    set_headroom(14);
+    expect_seen(1, 14);
+    set_headroom(15);
+    reg_write(4'd4, 32'h0);
+    expect_seen(1, 14);
+    set_headroom(14);
+    reg_write(4'd4, 32'h0);
+    expect_seen(0, 14);
+
+    note("one empty flit leaves 13 entries free, below R = 14");
+    seen_release();
+    expect_seen(1, 13);
+
+    note("slots and prompt Acks, N lowered to 0 with headroom_seen set");
+    ack_mode = ACK_PROMPT;
+    ack_align = 1'b0;
+    gen_mode = GEN_RANDOM;
+    gen_percent = 40;
+    gen_percent12 = 20;
+    set_headroom(0);
+    cycles(200);
+    expect_seen(1, -1);
+    reg_write(4'd4, 32'h0);
+    expect_seen(0, -1);
+    cycles(200);
+    expect_seen(0, -1);
+    seen_restore();
+  endtask
+
+  // Make the free count fall below R = 15 in mid-traffic
+  task automatic seen_late_acks();
+    set_headroom(15);
+    note("Acks 100 flits late with random slots");
+    ack_mode = ACK_ROUND_TRIP;
+    ack_delay = 400;
+    ack_gap = 4;
+    ack_align = 1'b1;
+    gen_mode = GEN_RANDOM;
+    gen_percent = 40;
+    gen_percent12 = 20;
+    free_low_seen = DEPTH;
+    expect_progress(700, "N = 15");
+    expect_seen(1, -1);
+  endtask
+
+  // Pulse the management reset alone, with traffic running
+  task automatic seen_mgmt_reset();
+    note("management reset alone, then STATUS read in the first cycle after it");
+    @(negedge mgmt_clk);
+    mgmt_rst_n = 1'b0;
+    repeat (4) @(negedge mgmt_clk);
+    mgmt_rst_n = 1'b1;
+    host_aligned = 1'b1;
+  endtask
+
+  // headroom_seen through each reset alone in mid-traffic
+  task automatic test_seen_reset();
+    int release_edge;
+    seen_late_acks();
+    note("prompt Acks and N = 0, so that only the flag itself can keep headroom_seen set");
+    ack_mode = ACK_PROMPT;
+    ack_delay = 6;
+    ack_align = 1'b0;
+    set_headroom(0);
+    cycles(300);
+    expect_seen(1, -1);
+    seen_mgmt_reset();
+    expect_seen(1, -1);
+
+    note("EVENTS written, then the management reset again");
+    reg_write(4'd4, 32'h0);
+    expect_seen(0, -1);
+    seen_mgmt_reset();
+    expect_seen(0, -1);
+
+    seen_late_acks();
+    note("core reset alone, then STATUS read in the first cycle after it");
+    @(posedge clk);
+    rst_assert_left = 16;
+    @(posedge clk);
+    while (!rst_n)
+      @(negedge mgmt_clk);
+    host_aligned = 1'b1;
+    expect_seen(0, -1);
+    reg_expect(4'd1, 32'h0000_0001);
+
+    seen_late_acks();
+    note("STATUS read that waits on a core reset");
+    @(posedge clk);
+    rst_assert_left = 60;
+    release_edge = model_edge;
+    cycles(10);
+    expect_seen(0, -1);
+    if (rst_release_edge <= release_edge || access_ack_edge < rst_release_edge + 2)
+      fail("STATUS read completed while the core was in reset");
+    cycles(100);
+    expect_seen(0, -1);
+    seen_restore();
+  endtask
+
   // Register map
   task automatic test_regs();
     logic [31:0] rdata;
@@ -3175,6 +3489,14 @@
       test_headroom_replay();
     else if (name == "headroom_reset")
       test_headroom_reset();
+    else if (name == "seen_threshold")
+      test_seen_threshold();
+    else if (name == "seen_clear")
+      test_seen_clear();
+    else if (name == "seen_mode")
+      test_seen_mode();
+    else if (name == "seen_reset")
+      test_seen_reset();
     else
       fail($sformatf("unknown test %s", name));
   endtask
@@ -3216,6 +3538,8 @@
       free_max_at[i] = DEPTH;
       events_at[i] = '0;
       rflag_at[i] = 2'b01;
+      seen_at[i] = 2'b01;
+      below_at[i] = 2'b01;
       mode_a_at[i] = 32'h1;
       mode_b_at[i] = 32'h1;
       skp_a_at[i] = 32'h0;
