// Link layer top-level testbench

`timescale 1ns / 1ps

// Flit checks
package lltx_tb_pkg;

  localparam logic [47:0] POLY48 = 48'h0000_1800_0003;
  localparam logic [63:0] SKP_LANE = 64'hE1AA_AAAA_AAAA_AAAA;
  localparam logic [511:0] SKP_WORD = {8{SKP_LANE}};
  localparam int DEPTH = 80;

  typedef logic [2047:0] flit_t;
  typedef logic [511:0] beat_t;

  // CRC-48, most significant bit of each byte first
  function automatic logic [47:0] crc48(input flit_t flit, input int first, input int last);
    logic [47:0] crc;
    logic [7:0] data;
    logic feedback;
    crc = '1;
    for (int i = first; i <= last; i++) begin
      data = flit[8*i +: 8];
      for (int b = 7; b >= 0; b--) begin
        feedback = crc[47] ^ data[b];
        crc = {crc[46:0], 1'b0};
        if (feedback)
          crc = crc ^ POLY48;
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] shifted;
    logic [7:0] product;
    product = 8'h00;
    shifted = {1'b0, a};
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ shifted[7:0];
      shifted = {shifted[7:0], 1'b0};
      if (shifted[8])
        shifted = shifted ^ 9'h11D;
    end
    return product;
  endfunction

  // Interleaved FEC, three codes with generator x^2 + 3x + 2
  function automatic logic [47:0] fec_bytes(input flit_t flit);
    logic [7:0] r1 [3];
    logic [7:0] r0 [3];
    logic [7:0] feedback;
    logic [47:0] field;
    int code;
    for (int k = 0; k < 3; k++) begin
      r1[k] = 8'h00;
      r0[k] = 8'h00;
    end
    for (int i = 0; i < 256; i++) begin
      if (i >= 244 && i <= 249)
        continue;
      code = i % 3;
      feedback = flit[8*i +: 8] ^ r1[code];
      r1[code] = r0[code] ^ gf_mul(8'h03, feedback);
      r0[code] = gf_mul(8'h02, feedback);
    end
    // Bytes 244..249 hold code 1, 2, 0 check r1, then code 1, 2, 0 check r0
    field[7:0] = r1[1];
    field[15:8] = r1[2];
    field[23:16] = r1[0];
    field[31:24] = r0[1];
    field[39:32] = r0[2];
    field[47:40] = r0[0];
    return field;
  endfunction

  function automatic flit_t put_crc(input flit_t flit, input int field, input logic [47:0] crc);
    flit_t result;
    result = flit;
    for (int i = 0; i < 6; i++)
      result[8*(field+i) +: 8] = crc[47-8*i -: 8];
    return result;
  endfunction

  // Insert CRC0, CRC1 and the FEC into a flit whose check fields are ignored
  function automatic flit_t insert_checks(input flit_t flit);
    flit_t result;
    result = put_crc(flit, 122, crc48(flit, 0, 121));
    result = put_crc(result, 250, crc48(result, 128, 243));
    result[8*244 +: 48] = fec_bytes(result);
    return result;
  endfunction

  function automatic logic [15:0] header(input bit numbered, input logic [9:0] seq);
    if (numbered)
      return {4'b0000, 2'b01, seq};
    return 16'h0000;
  endfunction

  function automatic int position_offset(input int position);
    if (position < 7)
      return 2 + 16 * position;
    if (position == 7)
      return 114;
    return 132 + 16 * (position - 8);
  endfunction

  function automatic int first_position(input int beat);
    return 4 * beat;
  endfunction

  function automatic int last_position(input int beat);
    return beat == 3 ? 14 : 4 * beat + 3;
  endfunction

  // Slot bytes as sent: a 12-byte slot goes out with bytes 12-15 zero
  function automatic logic [127:0] slot_as_sent(input logic [1:0] kind, input logic [127:0] data);
    if (kind == 2'b01)
      return {32'h0, data[95:0]};
    return data;
  endfunction

  function automatic flit_t place_slot(input flit_t flit, input int position, input logic [127:0] bytes16);
    flit_t result;
    int base;
    result = flit;
    if (position == 7) begin
      result[8*114 +: 64] = bytes16[63:0];
      result[8*128 +: 32] = bytes16[95:64];
    end else begin
      base = position_offset(position);
      result[8*base +: 128] = bytes16;
    end
    return result;
  endfunction

  function automatic logic [127:0] read_position(input flit_t flit, input int position);
    if (position == 7)
      return {32'h0, flit[8*128 +: 32], flit[8*114 +: 64]};
    return flit[8*position_offset(position) +: 128];
  endfunction

  // Beat byte 8j+l travels on lane l in byte slot j
  function automatic logic [511:0] stripe(input beat_t beat);
    logic [511:0] lanes;
    for (int l = 0; l < 8; l++)
      for (int j = 0; j < 8; j++)
        lanes[64*l + 8*j +: 8] = beat[8*(8*j + l) +: 8];
    return lanes;
  endfunction

  function automatic beat_t unstripe(input logic [511:0] lanes);
    beat_t beat;
    for (int l = 0; l < 8; l++)
      for (int j = 0; j < 8; j++)
        beat[8*(8*j + l) +: 8] = lanes[64*l + 8*j +: 8];
    return beat;
  endfunction

  // Slot contents: a nonzero tag in bytes 0-3, the rest derived from it
  function automatic logic [127:0] slot_pattern(input logic [31:0] tag);
    logic [31:0] word;
    logic [127:0] data;
    word = tag;
    data[31:0] = tag;
    for (int i = 1; i < 4; i++) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      data[32*i +: 32] = word;
    end
    return data;
  endfunction

endpackage

module lltx_tb;

  import lltx_tb_pkg::*;

  localparam int HIST = 1024;
  localparam int HMASK = HIST - 1;

  localparam int GEN_OFF = 0;
  localparam int GEN_FULL16 = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_ALL12 = 3;
  localparam int GEN_SINGLE = 4;

  localparam int PR_HIGH = 0;
  localparam int PR_PATTERN = 1;
  localparam int PR_RANDOM = 2;

  localparam int ACK_OFF = 0;
  localparam int ACK_PROMPT = 1;
  localparam int ACK_ROUND_TRIP = 2;

  localparam int SEL_RAW = 0;
  localparam int SEL_NEWEST = 1;
  localparam int SEL_OLDEST = 2;
  localparam int SEL_STALE = 3;
  localparam int SEL_FUTURE = 4;
  localparam int SEL_NEXT = 5;

  localparam int RP_IDLE = 0;
  localparam int RP_WAIT = 1;
  localparam int RP_RUN = 2;

  localparam int LOAD_NONE = 0;
  localparam int LOAD_LIVE = 1;
  localparam int LOAD_REPLAY = 2;
  localparam int LOAD_SKP = 3;
  localparam int LOAD_EMPTY = 4;

  localparam logic [31:0] ID_VALUE = 32'h4C4C_5458;
  localparam int LATENCY_LIMIT = 9;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mgmt_clk = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic [3:0] slot_valid = '0;
  logic [7:0] slot_kind = '0;
  logic [511:0] slot_data = '0;
  logic slot_ready;
  logic [511:0] lane_data;
  logic lane_valid;
  logic lane_skp;
  logic phy_ready = 1'b0;
  logic ack_valid = 1'b0;
  logic [9:0] ack_seq = '0;
  logic nak_valid = 1'b0;
  logic [9:0] nak_seq = '0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  lltx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .slot_valid (slot_valid),
    .slot_kind  (slot_kind),
    .slot_data  (slot_data),
    .slot_ready (slot_ready),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_skp   (lane_skp),
    .phy_ready  (phy_ready),
    .ack_valid  (ack_valid),
    .ack_seq    (ack_seq),
    .nak_valid  (nak_valid),
    .nak_seq    (nak_seq),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run control
  string test_name = "workload";
  real period_ns = 0.941;
  real high_ns = 0.470;
  real low_ns = 0.471;
  int seed = 1;
  int cycle_limit = 30000;
  int cyc = 0;
  int mcyc = 0;
  int trace_from = -1;
  int trace_to = -1;
  bit finished = 1'b0;

  task automatic fail(input string message);
    $display("lltx_tb: %s: cycle %0d: %s", test_name, cyc, message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endtask

  task automatic note(input string message);
    $display("lltx_tb: %s: cycle %0d: %s", test_name, cyc, message);
  endtask

  // Core clock from +period_ns, management clock at 10 ns on an odd phase
  initial begin : core_clock
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin : management_clock
    #3.7;
    forever begin
      mgmt_clk = 1'b1;
      #5.0;
      mgmt_clk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk)
    cyc <= cyc + 1;

  always @(posedge mgmt_clk)
    mcyc <= mcyc + 1;

  // Per-edge history, indexed by edge number modulo HIST
  bit pr_at [HIST];
  bit rstn_at [HIST];
  logic [9:0] oldest_at [HIST];
  logic [9:0] nseq_at [HIST];
  int free_min_at [HIST];
  int free_max_at [HIST];
  logic [23:0] events_at [HIST];
  logic [1:0] rflag_at [HIST];
  logic [31:0] mode_a_at [HIST];
  logic [31:0] mode_b_at [HIST];
  logic [31:0] skp_a_at [HIST];
  logic [31:0] skp_b_at [HIST];

  // Stimulus policy, set by the tests
  int gen_mode = GEN_OFF;
  int gen_percent = 50;
  int gen_percent12 = 30;
  int gen_percent_reserved = 0;
  int pr_mode = PR_HIGH;
  logic [31:0] pr_pattern = 32'h0;
  int pr_pattern_length = 17;
  int pr_percent = 0;
  int pr_burst = 1;
  int pr_burst_left = 0;
  int pr_low_left = 0;
  bit pr_hold_low = 1'b0;
  int fence_left = 0;
  bit fence_armed = 1'b0;
  int ack_mode = ACK_PROMPT;
  int ack_delay = 6;
  int ack_gap = 4;
  bit ack_align = 1'b0;
  int last_ack_pin = 0;
  int rst_assert_left = 12;
  int rst_release_edge = 0;
  bit reset_probe = 1'b0;
  int model_edge = 0;
  int sweep_offset = 0;
  int sweep_base = -1;
  int sweep_reset_edge = 0;
  bit sweep_armed = 1'b0;

  // Slot input
  typedef struct packed {
    logic [31:0] tag;
    logic [31:0] accept_edge;
    logic [1:0] kind;
    logic [127:0] data;
  } slot_t;

  slot_t waiting [$];
  int single_left = 0;
  int single_phase = -1;
  int single_percent = 0;
  bit offer_single = 1'b0;
  int offer_phase = 0;
  int offer_free = 0;
  int single_accepted [4];
  int single_refused [4];
  int accepted_by_free [5];
  logic [3:0] offer_valid = '0;
  logic [7:0] offer_kind = '0;
  logic [511:0] offer_data = '0;
  logic [31:0] offer_tag [4];
  bit ready_seen = 1'b0;
  int next_tag = 1;
  longint accepted_slots = 0;
  longint delivered_slots = 0;
  longint lost_slots = 0;

  // Model of the packer and the live pipeline
  flit_t mf_bytes [16];
  bit mf_numbered [16];
  logic [9:0] mf_seq [16];
  int mf_first_accept [16];
  int mf_slots [16];
  bit mf_full [16];
  int mf_next = 0;
  int build_fi = 0;
  int build_beat = 0;
  bit st_valid [3];
  int st_fi [3];
  int st_beat [3];
  logic [9:0] next_seq = '0;

  // Replay window as seen by the receiver model
  flit_t stored [1024];
  int stored_edge [1024];
  logic [9:0] oldest = '0;
  logic [9:0] written_next = '0;
  logic [9:0] acked_next = '0;

  int rp_state = RP_IDLE;
  int rp_pin = 0;
  logic [9:0] rp_start = '0;
  logic [9:0] rp_min_end = '0;
  logic [9:0] rp_max_end = '0;
  logic [9:0] rp_seq = '0;
  int rp_beat = 0;
  int rp_min_off = 0;
  int rp_max_off = 0;
  int rp_bounds = 0;
  int rp_end_edge = -100;
  bit rp_restart = 1'b0;
  logic [9:0] rp_restart_seq = '0;
  int rp_restart_pin = 0;
  int rp_restart_bounds = 0;
  bit rp_restart_empty = 1'b0;
  bit stall_seen = 1'b0;

  // Counters of the EVENTS register
  int ev_ack_bad = 0;
  int ev_nak_bad = 0;
  int ev_replays = 0;

  // Register values; a and b differ while an access has an open outcome
  logic [31:0] mode_a = 32'h1;
  logic [31:0] mode_b = 32'h1;
  logic [31:0] skp_a = 32'h0;
  logic [31:0] skp_b = 32'h0;
  bit events_clear_open = 1'b0;

  // SKP insertion
  int skp_count = 0;
  bit skp_due = 1'b0;
  bit skp_maybe = 1'b0;
  bit skp_open = 1'b0;
  bit skp_written = 1'b0;
  int skp_since_write = 0;

  // Lanes
  bit prev_lane_valid = 1'b0;
  bit prev_lane_skp = 1'b0;
  logic [511:0] prev_lane_data = '0;
  int last_load_kind = LOAD_NONE;
  int last_load_beat = 0;
  int last_load_edge = 0;

  // Statistics and figures
  int live_flits = 0;
  int idle_flits = 0;
  int replayed_flits = 0;
  int replays_seen = 0;
  int restarts_seen = 0;
  int skp_words = 0;
  int max_latency = 0;
  int meas_warm = -1;
  int meas_flits = 0;
  int meas_start = 0;
  int meas_end = 0;
  int meas_full = 0;
  int last_disturb = 0;
  int free_low_seen = DEPTH;

  // Slots counted from the lanes
  flit_t lane_flit = '0;
  bit lane_count_on = 1'b0;
  int lane_payload_flits = 0;
  int lane_idle_flits = 0;
  int lane_slots = 0;
  int lane_slots_low = 15;
  int lane_slots_high = 0;
  int lane_slots_floor = 0;
  logic [31:0] lane_tag_next = '0;
  int lane_first_edge = 0;
  int lane_last_edge = 0;
  realtime meas_start_time = 0;
  realtime meas_end_time = 0;

  // Ack and Nak commands from the tests
  typedef struct {
    bit ack;
    int ack_sel;
    int ack_arg;
    bit nak;
    int nak_sel;
    int nak_arg;
  } command_t;

  command_t command;
  bit command_pending = 1'b0;

  // Management host
  int host_phase = 0;
  bit host_aligned = 1'b0;
  int access_req_edge = 0;
  int access_ack_edge = 0;
  bit mrstn_at [64];

  function automatic int seq_gap(input logic [9:0] from, input logic [9:0] to);
    return int'(10'(to - from));
  endfunction

  function automatic bit in_window(input logic [9:0] seq);
    return seq_gap(oldest, seq) < seq_gap(oldest, written_next);
  endfunction

  function automatic bit reset_edge(input int n);
    return !rstn_at[(n - 2) & HMASK];
  endfunction

  function automatic int free_entries(input logic [9:0] first, input logic [9:0] next);
    return DEPTH - seq_gap(first, next);
  endfunction

  // Describe the first differing bytes of a beat
  function automatic string beat_diff(input int beat, input beat_t expected, input beat_t seen);
    string text;
    int shown;
    int index;
    text = "";
    shown = 0;
    for (int i = 0; i < 64 && shown < 6; i++) begin
      if (expected[8*i +: 8] !== seen[8*i +: 8]) begin
        index = 64 * beat + i;
        text = {text, $sformatf(" byte %0d (%s) expected %02h seen %02h;", index, byte_region(index),
                                expected[8*i +: 8], seen[8*i +: 8])};
        shown++;
      end
    end
    return text;
  endfunction

  function automatic string byte_region(input int index);
    if (index < 2)
      return "header";
    if (index < 114)
      return $sformatf("position %0d", (index - 2) / 16);
    if (index < 122)
      return "split";
    if (index < 128)
      return "CRC0";
    if (index < 132)
      return "split";
    if (index < 244)
      return $sformatf("position %0d", 8 + (index - 132) / 16);
    if (index < 250)
      return "FEC";
    return "CRC1";
  endfunction

  // Core reset: the whole model returns to its reset state
  task automatic model_reset(input int n);
    lost_slots += accepted_slots - delivered_slots;
    delivered_slots = accepted_slots;
    waiting.delete();
    for (int i = 0; i < 3; i++)
      st_valid[i] = 1'b0;
    build_beat = 0;
    next_seq = '0;
    oldest = '0;
    written_next = '0;
    acked_next = '0;
    for (int k = -8; k <= 1; k++)
      oldest_at[(n + k) & HMASK] = '0;
    rp_state = RP_IDLE;
    rp_restart = 1'b0;
    rp_end_edge = -100;
    skp_count = 0;
    skp_due = 1'b0;
    skp_maybe = 1'b0;
    skp_open = 1'b0;
    ev_ack_bad = 0;
    ev_nak_bad = 0;
    ev_replays = 0;
    if (mode_a == mode_b)
      mode_b = 32'h1;
    mode_a = 32'h1;
    if (skp_a == skp_b)
      skp_b = 32'h0;
    skp_a = 32'h0;
    events_clear_open = 1'b0;
    command_pending = 1'b0;
    fence_armed = 1'b0;
    last_load_kind = LOAD_NONE;
    last_disturb = n;
  endtask

  // Lane register: one load per edge with the registered phy_ready high
  task automatic lane_step(input int n, output bit adv);
    bit loaded;
    adv = 1'b0;
    loaded = pr_at[(n - 1) & HMASK];
    if (!loaded) begin
      if (lane_valid !== prev_lane_valid || lane_skp !== prev_lane_skp ||
          ((lane_valid || lane_skp) && lane_data !== prev_lane_data))
        fail("lane word changed although phy_ready was low at the previous edge");
      stall_seen = 1'b1;
      last_disturb = n;
      return;
    end
    if (lane_valid && lane_skp)
      fail("lane_valid and lane_skp both high");

    // Check the SKP word after its flit
    if (skp_due || skp_maybe) begin
      if (lane_skp) begin
        if (lane_data !== SKP_WORD)
          fail($sformatf("SKP word wrong: %h", lane_data));
        skp_due = 1'b0;
        skp_maybe = 1'b0;
        skp_count = 0;
        if (skp_written)
          skp_open = 1'b0;
        skp_words++;
        stall_seen = 1'b1;
        last_disturb = n;
        last_load_kind = LOAD_SKP;
        last_load_edge = n;
        return;
      end
      if (skp_due)
        fail($sformatf("SKP word missing after flit %0d of interval %0d", live_flits + replayed_flits, skp_a));
      skp_maybe = 1'b0;
    end else if (lane_skp) begin
      fail($sformatf("unexpected SKP word (interval %0d, count %0d)", skp_a, skp_count));
    end

    // Fill the pipeline after reset
    if (!st_valid[2]) begin
      if (lane_valid)
        fail("lane_valid before the first beat could reach the lanes after reset");
      adv = 1'b1;
      last_load_kind = LOAD_EMPTY;
      last_disturb = n;
      return;
    end

    if (rp_state != RP_IDLE)
      last_disturb = n;
    if (rp_state == RP_RUN) begin
      replay_load(n, adv);
      return;
    end
    // A replay starts at a flit boundary that the held write stage reaches two edges after the Nak
    if (rp_state == RP_WAIT && st_beat[2] == 0 && n >= rp_pin + 2) begin
      if (!lane_valid) begin
        start_replay(n, 1'b1);
        return;
      end
      if (stall_seen && unstripe(lane_data) == stored[rp_start][511:0]) begin
        start_replay(n, 1'b0);
        replay_load(n, adv);
        return;
      end
      if (rp_bounds >= 1)
        fail($sformatf("replay of Nak %0d (pin edge %0d) did not start at the first or second flit boundary",
                       rp_start, rp_pin));
      rp_bounds++;
    end
    live_load(n);
    adv = 1'b1;
  endtask

  task automatic live_load(input int n);
    beat_t expected;
    beat_t seen;
    int fi;
    int beat;
    fi = st_fi[2];
    beat = st_beat[2];
    if (!lane_valid)
      fail($sformatf("empty lane word where live beat %0d of %s flit %0d was due", beat,
                     mf_numbered[fi] ? "payload" : "idle", mf_seq[fi]));
    seen = unstripe(lane_data);
    expected = mf_bytes[fi][512*beat +: 512];
    if (seen !== expected)
      fail($sformatf("live beat %0d of %s flit %0d differs:%s", beat, mf_numbered[fi] ? "payload" : "idle",
                     mf_seq[fi], beat_diff(beat, expected, seen)));
    last_load_kind = LOAD_LIVE;
    last_load_beat = beat;
    last_load_edge = n;
    lane_flit[512*beat +: 512] = seen;
    if (beat == 3) begin
      live_flit_done(n, fi);
      lane_flit_done(n);
    end
  endtask

  // Count the slots of a flit as read from the lanes, and check their order by tag
  task automatic lane_flit_done(input int n);
    logic [31:0] tag;
    int count;
    if (!lane_count_on)
      return;
    if (lane_flit[11:10] != 2'b01) begin
      lane_idle_flits++;
      return;
    end
    count = 0;
    for (int p = 0; p <= 14; p++) begin
      tag = read_position(lane_flit, p)[31:0];
      if (tag == 32'h0)
        continue;
      if (lane_tag_next != 32'h0 && tag != lane_tag_next)
        fail($sformatf("flit %0d position %0d carries slot %0d, expected slot %0d", lane_flit[9:0], p, tag,
                       lane_tag_next));
      lane_tag_next = tag + 1;
      count++;
    end
    if (lane_payload_flits == 0)
      lane_first_edge = n;
    lane_last_edge = n;
    lane_payload_flits++;
    if (count < lane_slots_floor)
      fail($sformatf("payload flit %0d carries %0d slots, expected %0d", lane_flit[9:0], count, lane_slots_floor));
    lane_slots += count;
    if (count < lane_slots_low)
      lane_slots_low = count;
    if (count > lane_slots_high)
      lane_slots_high = count;
  endtask

  task automatic live_flit_done(input int n, input int fi);
    int latency;
    count_flit_for_skp();
    stall_seen = 1'b0;
    if (mf_numbered[fi]) begin
      if (mf_seq[fi] != written_next)
        fail($sformatf("bench: flit %0d written out of order, expected %0d", mf_seq[fi], written_next));
      stored[written_next] = mf_bytes[fi];
      stored_edge[written_next] = n;
      written_next = written_next + 1'b1;
    end else begin
      idle_flits++;
    end
    delivered_slots += mf_slots[fi];
    if (mf_slots[fi] > 0) begin
      latency = n - mf_first_accept[fi];
      if (latency > max_latency)
        max_latency = latency;
      if (latency > LATENCY_LIMIT && mf_first_accept[fi] > last_disturb)
        fail($sformatf("slot accepted at edge %0d reached the lanes in flit %0d at edge %0d, %0d cycles, limit %0d",
                       mf_first_accept[fi], mf_seq[fi], n, latency, LATENCY_LIMIT));
    end
    live_flits++;

    // Measure the sustained rate over a window of whole flits
    if (meas_warm >= 0) begin
      if (live_flits == meas_warm) begin
        meas_start = n;
        meas_start_time = $realtime;
      end else if (live_flits > meas_warm && live_flits <= meas_warm + meas_flits) begin
        if (mf_numbered[fi] && mf_full[fi])
          meas_full++;
        if (live_flits == meas_warm + meas_flits) begin
          meas_end = n;
          meas_end_time = $realtime;
        end
      end
    end
  endtask

  task automatic count_flit_for_skp();
    bit due_a;
    bit due_b;
    skp_count++;

    // After a write the first SKP word may follow any flit, and must come by the new interval
    if (skp_open) begin
      skp_since_write++;
      skp_maybe = 1'b1;
      if (skp_written && skp_a != 0 && skp_since_write >= int'(skp_a)) begin
        skp_due = 1'b1;
        skp_count = 0;
      end
      return;
    end
    due_a = skp_a != 0 && skp_count >= int'(skp_a);
    due_b = skp_b != 0 && skp_count >= int'(skp_b);
    if (due_a && due_b) begin
      skp_due = 1'b1;
      skp_count = 0;
    end else if (due_a || due_b) begin
      skp_maybe = 1'b1;
    end
  endtask

  task automatic start_replay(input int n, input bit with_empty);
    rp_state = RP_RUN;
    rp_seq = rp_start;
    rp_beat = 0;
    rp_max_end = written_next - 1'b1;
    rp_min_off = seq_gap(rp_start, rp_min_end);
    rp_max_off = seq_gap(rp_start, rp_max_end);
    if (rp_min_off > rp_max_off)
      fail("bench: replay range inverted");
    replays_seen++;
    if (with_empty) begin
      last_load_kind = LOAD_EMPTY;
      last_load_edge = n;
    end
    note($sformatf("replay from %0d, newest %0d, %s empty lane word", rp_start, rp_max_end,
                   with_empty ? "after one" : "with no"));
  endtask

  task automatic end_replay(input int n);
    rp_state = RP_IDLE;
    rp_end_edge = n;
    if (!rp_restart)
      return;
    if (n >= rp_restart_pin + 2)
      fail($sformatf("replay ended at flit %0d before restarting from Nak %0d", rp_seq, rp_restart_seq));

    // A Nak too late for the last boundary of the replay starts a new one
    rp_restart = 1'b0;
    rp_state = RP_WAIT;
    rp_pin = rp_restart_pin;
    rp_start = rp_restart_seq;
    rp_min_end = written_next - 1'b1;
    rp_bounds = 0;
  endtask

  task automatic replay_load(input int n, output bit adv);
    beat_t seen;
    int off;
    bit restart_boundary;
    adv = 1'b0;
    seen = unstripe(lane_data);
    if (rp_beat == 0) begin
      restart_boundary = rp_restart && n >= rp_restart_pin + 2;
      if (restart_boundary) begin
        if (lane_valid && seen == stored[rp_restart_seq][511:0]) begin
          rp_start = rp_restart_seq;
          rp_seq = rp_restart_seq;
          rp_min_off = seq_gap(rp_start, rp_min_end);
          if (rp_min_off > rp_max_off)
            rp_min_off = -1;
          rp_max_off = seq_gap(rp_start, rp_max_end);
          rp_restart = 1'b0;
          restarts_seen++;
          note($sformatf("replay restarted from %0d", rp_start));
        end else if (!lane_valid && !rp_restart_empty) begin
          rp_restart_empty = 1'b1;
          last_load_kind = LOAD_EMPTY;
          return;
        end else if (rp_restart_bounds >= 1) begin
          fail($sformatf("replay did not restart from Nak %0d at the next flit boundary", rp_restart_seq));
        end else begin
          rp_restart_bounds++;
        end
      end
      off = seq_gap(rp_start, rp_seq);
      if (off > rp_max_off || (off > rp_min_off && !(lane_valid && seen == stored[rp_seq][511:0]))) begin
        end_replay(n);
        live_load(n);
        adv = 1'b1;
        return;
      end
    end
    if (!lane_valid)
      fail($sformatf("empty lane word inside the replay, at flit %0d beat %0d", rp_seq, rp_beat));
    if (seen !== stored[rp_seq][512*rp_beat +: 512])
      fail($sformatf("replayed beat %0d of flit %0d differs from the original:%s", rp_beat, rp_seq,
                     beat_diff(rp_beat, stored[rp_seq][512*rp_beat +: 512], seen)));
    last_load_kind = LOAD_REPLAY;
    last_load_beat = rp_beat;
    last_load_edge = n;
    rp_beat++;
    if (rp_beat == 4) begin
      rp_beat = 0;
      replayed_flits++;
      count_flit_for_skp();
      stall_seen = 1'b0;
      rp_seq = rp_seq + 1'b1;
    end
  endtask

  // Packer: build the next beat of the flit stream
  task automatic build_step(input int n);
    int fi;
    int beat;
    int free_hi;
    int free_lo;
    bit numbered_hi;
    bit numbered_lo;
    bit has_slot;
    slot_t slot;
    beat = build_beat;
    if (beat == 0) begin
      fi = mf_next;
      mf_next = (mf_next + 1) % 16;
      build_fi = fi;
      free_hi = free_entries(oldest_at[(n - 2) & HMASK], next_seq);
      free_lo = free_entries(oldest_at[(n - 4) & HMASK], next_seq);
      has_slot = waiting.size() > 0;
      numbered_hi = free_hi >= 1 && (has_slot || free_hi >= 2);
      numbered_lo = free_lo >= 1 && (has_slot || free_lo >= 2);
      if (numbered_hi != numbered_lo)
        fail($sformatf("bench: numbering at edge %0d depends on Ack timing (free %0d or %0d)", n, free_lo, free_hi));
      mf_numbered[fi] = numbered_lo;
      mf_seq[fi] = numbered_lo ? next_seq : 10'd0;
      if (numbered_lo)
        next_seq = next_seq + 1'b1;
      mf_bytes[fi] = '0;
      mf_bytes[fi][15:0] = header(numbered_lo, mf_seq[fi]);
      mf_first_accept[fi] = 0;
      mf_slots[fi] = 0;
      mf_full[fi] = 1'b1;
    end
    fi = build_fi;

    // Fill the positions of this beat in order
    for (int p = first_position(beat); p <= last_position(beat); p++) begin
      if (!mf_numbered[fi] || waiting.size() == 0) begin
        if (p != 7)
          mf_full[fi] = 1'b0;
        continue;
      end
      if (p == 7 && waiting[0].kind != 2'b01)
        continue;
      slot = waiting.pop_front();
      mf_bytes[fi] = place_slot(mf_bytes[fi], p, slot_as_sent(slot.kind, slot.data));
      if (mf_slots[fi] == 0)
        mf_first_accept[fi] = int'(slot.accept_edge);
      mf_slots[fi]++;
    end

    if (beat == 1)
      mf_bytes[fi] = put_crc(mf_bytes[fi], 122, crc48(mf_bytes[fi], 0, 121));
    if (beat == 3) begin
      mf_bytes[fi] = put_crc(mf_bytes[fi], 250, crc48(mf_bytes[fi], 128, 243));
      mf_bytes[fi][8*244 +: 48] = fec_bytes(mf_bytes[fi]);
    end

    st_valid[2] = st_valid[1];
    st_fi[2] = st_fi[1];
    st_beat[2] = st_beat[1];
    st_valid[1] = st_valid[0];
    st_fi[1] = st_fi[0];
    st_beat[1] = st_beat[0];
    st_valid[0] = 1'b1;
    st_fi[0] = fi;
    st_beat[0] = beat;
    build_beat = (beat + 1) % 4;
  endtask

  // Slot input: a group offered at an edge with slot_ready high is taken
  task automatic accept_step(input int n);
    slot_t slot;
    if (!ready_seen || offer_valid == 4'b0000)
      return;
    for (int i = 0; i < 4; i++) begin
      if (offer_valid[i]) begin
        slot.tag = offer_tag[i];
        slot.accept_edge = n;
        slot.kind = offer_kind[2*i +: 2];
        slot.data = offer_data[128*i +: 128];
        waiting.push_back(slot);
        accepted_slots++;
      end
    end
    if (waiting.size() > 10)
      fail($sformatf("%0d slots waiting, more than the queue and input register hold", waiting.size()));
  endtask

  // slot_ready after edge n, from the contract's rule; 2 where the timing is open
  function automatic int and3(input int a, input int b);
    if (a == 0 || b == 0)
      return 0;
    if (a == 2 || b == 2)
      return 2;
    return 1;
  endfunction

  function automatic int replay_term(input int n);
    if (rp_state == RP_IDLE)
      return n - rp_end_edge <= 3 ? 2 : 1;
    if (rp_state == RP_WAIT)
      return n <= rp_pin + 3 ? 2 : 0;
    // Open from the last two beats of any flit that may end the replay
    if (rp_restart || seq_gap(rp_start, rp_seq) > rp_min_off ||
        (seq_gap(rp_start, rp_seq) == rp_min_off && rp_beat >= 2))
      return 2;
    return 0;
  endfunction

  task automatic ready_check(input int n);
    int expected;
    int free_min;
    int free_max;
    int free_term;
    int enable_term;

    // Count free entries in the cycle that the edge ends, before a flit numbered at this edge takes one
    free_min = free_entries(oldest_at[(n - 4) & HMASK], nseq_at[(n - 1) & HMASK]);
    free_max = free_entries(oldest_at[(n - 1) & HMASK], nseq_at[(n - 1) & HMASK]);
    free_term = free_min >= 2 ? 1 : (free_max <= 1 ? 0 : 2);
    if (mode_a[0] != mode_b[0])
      enable_term = 2;
    else
      enable_term = mode_a[0] ? 1 : 0;
    expected = and3(waiting.size() <= 6 ? 1 : 0, free_term);
    expected = and3(expected, enable_term);
    expected = and3(expected, replay_term(n));
    if (expected != 2 && slot_ready !== expected[0])
      fail($sformatf("slot_ready %0b, expected %0d (waiting %0d, free %0d..%0d, replay state %0d, slot_enable %0d)",
                     slot_ready, expected, waiting.size(), free_min, free_max, rp_state, enable_term));
  endtask

  task automatic record_history(input int n);
    int free_low;
    int free_high;
    int index;
    index = n & HMASK;
    nseq_at[index] = next_seq;
    free_low = free_entries(oldest_at[(n - 4) & HMASK], next_seq);
    free_high = free_entries(oldest, nseq_at[(n - 1) & HMASK]);
    if (reset_edge(n)) begin
      free_low = DEPTH;
      free_high = DEPTH;
    end
    free_min_at[index] = free_low < free_high ? free_low : free_high;
    free_max_at[index] = free_low > free_high ? free_low : free_high;
    rflag_at[index] = reset_edge(n) ? 2'b01 : (replay_term(n) == 1 ? 2'b01 : (replay_term(n) == 0 ? 2'b10 : 2'b11));
    mode_a_at[index] = mode_a;
    mode_b_at[index] = mode_b;
    skp_a_at[index] = skp_a;
    skp_b_at[index] = skp_b;
    if (reset_edge(n))
      events_at[index] = '0;
  endtask

  // Offer the next slot group
  task automatic new_group();
    logic [1:0] kind;
    logic [127:0] data;
    int draw;
    offer_valid = '0;
    offer_kind = '0;
    offer_data = {16{$urandom}};
    for (int i = 0; i < 4; i++) begin
      case (gen_mode)
        GEN_FULL16: begin
          offer_valid[i] = 1'b1;
          kind = 2'b00;
        end
        GEN_ALL12: begin
          offer_valid[i] = 1'b1;
          kind = 2'b01;
        end
        GEN_SINGLE: begin
          offer_valid[i] = i == 0 && ((single_left > 0 && (single_phase < 0 || build_beat == single_phase)) ||
                                      ($urandom % 100) < single_percent);
          kind = 2'b00;
        end
        GEN_RANDOM: begin
          offer_valid[i] = ($urandom % 100) < gen_percent;
          draw = $urandom % 100;
          if (draw < gen_percent12)
            kind = 2'b01;
          else if (draw < gen_percent12 + gen_percent_reserved)
            kind = ($urandom % 2) ? 2'b10 : 2'b11;
          else
            kind = 2'b00;
        end
        default: begin
          offer_valid[i] = 1'b0;
          kind = 2'($urandom);
        end
      endcase
      offer_kind[2*i +: 2] = kind;
      if (offer_valid[i]) begin
        offer_tag[i] = next_tag;
        next_tag++;
        data = slot_pattern(offer_tag[i]);
        offer_data[128*i +: 128] = data;
      end
    end

    // Note the beat phase and free count of a single offer
    offer_single = gen_mode == GEN_SINGLE && offer_valid != 4'b0000;
    if (offer_single) begin
      if (single_left > 0)
        single_left--;
      offer_phase = build_beat;
      offer_free = free_entries(oldest, next_seq);
    end
  endtask

  function automatic bit next_phy_ready(input int e);
    bit value;
    value = 1'b1;
    case (pr_mode)
      PR_PATTERN: value = !pr_pattern[e % pr_pattern_length];
      PR_RANDOM: begin
        if (pr_burst_left > 0) begin
          value = 1'b0;
          pr_burst_left--;
        end else if (($urandom % 100) < pr_percent) begin
          value = 1'b0;
          pr_burst_left = $urandom % pr_burst;
        end
      end
      default: value = 1'b1;
    endcase
    if (pr_low_left > 0) begin
      value = 1'b0;
      pr_low_left--;
    end
    if (fence_left > 0) begin
      value = 1'b0;
      fence_left--;
    end
    if (pr_hold_low || reset_edge(e))
      value = 1'b0;
    return value;
  endfunction

  // Receiver model: Ack and Nak judged when driven, in order
  task automatic judge_ack(input logic [9:0] seq);
    if (in_window(seq)) begin
      oldest = seq + 1'b1;
      if (seq_gap(acked_next, oldest) <= DEPTH)
        acked_next = oldest;
    end else begin
      if (ev_ack_bad < 255)
        ev_ack_bad++;
    end
  endtask

  task automatic judge_nak(input logic [9:0] seq, input int d);
    if (in_window(seq)) begin
      oldest = seq;
      acked_next = seq;
      if (ev_replays < 255)
        ev_replays++;
      if (rp_state == RP_IDLE) begin
        rp_state = RP_WAIT;
        rp_pin = d;
        rp_start = seq;
        rp_min_end = written_next - 1'b1;
        rp_bounds = 0;
        stall_seen = 1'b0;
      end else if (rp_state == RP_RUN) begin
        rp_restart = 1'b1;
        rp_restart_seq = seq;
        rp_restart_pin = d;
        rp_restart_bounds = 0;
        rp_restart_empty = 1'b0;
      end else begin
        fail("bench: second Nak before the replay started");
      end
    end else if (seq == written_next) begin
      // Nak of the next flit frees the whole window and starts no replay
      oldest = seq;
      if (seq_gap(acked_next, oldest) <= DEPTH)
        acked_next = oldest;
    end else begin
      if (ev_nak_bad < 255)
        ev_nak_bad++;
    end
  endtask

  function automatic logic [9:0] resolve(input int sel, input int arg);
    case (sel)
      SEL_NEWEST: return written_next - 1'b1 - 10'(arg);
      SEL_OLDEST: return oldest + 10'(arg);
      SEL_STALE: return oldest - 1'b1 - 10'(arg);
      SEL_FUTURE: return written_next + 10'd2 + 10'(arg);
      SEL_NEXT: return written_next + 10'(arg);
      default: return 10'(arg);
    endcase
  endfunction

  // No numbered flit can be fully written before the block judges a request driven now
  function automatic bit next_settled();
    if (next_seq == written_next)
      return 1'b1;
    return rp_state == RP_RUN && !rp_restart && seq_gap(rp_start, rp_seq) < rp_min_off;
  endfunction

  function automatic bit ambiguous(input logic [9:0] seq);
    return (seq == written_next || seq == written_next + 1'b1) && !next_settled();
  endfunction

  // The pipeline builds a beat at every edge from now on
  function automatic bit steady(input int n);
    return pr_mode == PR_HIGH && !pr_hold_low && pr_low_left == 0 && fence_left == 0 && pr_at[n & HMASK] &&
           skp_a == 0 && skp_b == 0 && rp_state == RP_IDLE && rst_assert_left == 0 && !reset_edge(n + 1);
  endfunction

  task automatic drive_acknak(input int n);
    int d;
    bit ignored;
    bit changes;
    logic [9:0] ack_value;
    logic [9:0] nak_value;
    logic [9:0] target;
    d = n + 1;
    ack_valid = 1'b0;
    nak_valid = 1'b0;
    ack_seq = 10'($urandom);
    nak_seq = 10'($urandom);
    ignored = !rstn_at[(d - 2) & HMASK] || !rstn_at[(d - 1) & HMASK] || !rstn_at[d & HMASK];

    // Probe the Ack path on the last reset edge and the first edge after it
    if (reset_probe && !rstn_at[(d - 2) & HMASK] && rstn_at[(d - 1) & HMASK]) begin
      ack_valid = 1'b1;
      ack_seq = 10'd3;
      nak_valid = 1'b1;
      nak_seq = 10'd4;
      return;
    end
    if (reset_probe && !rstn_at[(d - 3) & HMASK] && rstn_at[(d - 2) & HMASK]) begin
      ack_valid = 1'b1;
      ack_seq = 10'd9;
      judge_ack(10'd9);
      reset_probe = 1'b0;
      return;
    end

    // Acks inside a reset go out raw and are ignored
    if (ignored) begin
      if (!rstn_at[(d - 2) & HMASK] && !rstn_at[d & HMASK] && ($urandom % 4) == 0) begin
        ack_valid = 1'b1;
        nak_valid = ($urandom % 2) == 1;
      end
      return;
    end

    // Queue a prompt Ack of the newest flit
    if (!command_pending && ack_mode == ACK_PROMPT && rp_state == RP_IDLE && n - last_ack_pin >= ack_gap) begin
      for (int back = 0; back < 2; back++) begin
        target = written_next - 1'b1 - 10'(back);
        if (seq_gap(acked_next, target) < DEPTH && in_window(target) && n - stored_edge[target] >= ack_delay) begin
          command = '{ack: 1'b1, ack_sel: SEL_NEWEST, ack_arg: back, nak: 1'b0, nak_sel: SEL_RAW, nak_arg: 0};
          command_pending = 1'b1;
          break;
        end
      end
    end

    // Queue an Ack of every flit written at least ack_delay edges ago
    if (!command_pending && ack_mode == ACK_ROUND_TRIP && rp_state == RP_IDLE && n - last_ack_pin >= ack_gap &&
        in_window(oldest) && n - stored_edge[oldest] >= ack_delay) begin
      target = oldest;
      while (in_window(target + 1'b1) && n - stored_edge[target + 1'b1] >= ack_delay)
        target = target + 1'b1;
      command = '{ack: 1'b1, ack_sel: SEL_RAW, ack_arg: int'(target), nak: 1'b0, nak_sel: SEL_RAW, nak_arg: 0};
      command_pending = 1'b1;
    end
    if (!command_pending)
      return;

    ack_value = resolve(command.ack_sel, command.ack_arg);
    nak_value = resolve(command.nak_sel, command.nak_arg);
    if (command.ack && ambiguous(ack_value))
      fail($sformatf("bench: Ack %0d is too close to the newest flit", ack_value));
    if (command.nak && ambiguous(nak_value))
      fail($sformatf("bench: Nak %0d is too close to the newest flit", nak_value));
    changes = (command.ack && in_window(ack_value)) || (command.nak && in_window(nak_value)) ||
              (command.nak && nak_value == written_next && oldest != written_next);

    // Stop the pipeline around an Ack that can change a numbering decision
    if (changes && free_entries(oldest_at[(n - 3) & HMASK], next_seq) < 5) begin
      // With ack_align the request instead waits for an edge that builds beat 3 or beat 0, so that
      // every numbering decision falls on one side of the Ack latency that the bench allows.
      if (ack_align && steady(n)) begin
        if (build_beat == 1 || build_beat == 2)
          return;
      end else if (!fence_armed) begin
        fence_left = 6;
        fence_armed = 1'b1;
        return;
      end
    end
    fence_armed = 1'b0;
    if (command.ack) begin
      ack_valid = 1'b1;
      ack_seq = ack_value;
      judge_ack(ack_value);
      last_ack_pin = d;
    end
    if (command.nak) begin
      nak_valid = 1'b1;
      nak_seq = nak_value;
      judge_nak(nak_value, d);
    end
    command_pending = 1'b0;
  endtask

  task automatic drive_inputs(input int n);
    bit took;
    took = ready_seen && offer_valid != 4'b0000;
    ready_seen = slot_ready;

    // Core reset, also swept against a register access
    if (sweep_armed && sweep_base >= 0 && n + 1 >= sweep_base + sweep_offset) begin
      rst_assert_left = 6;
      sweep_reset_edge = n + 3;
      sweep_armed = 1'b0;
    end
    if (rst_assert_left > 0) begin
      rst_n = 1'b0;
      rst_assert_left--;
    end else begin
      if (!rst_n)
        rst_release_edge = n + 1;
      rst_n = 1'b1;
    end
    rstn_at[(n + 1) & HMASK] = rst_n;

    drive_acknak(n);
    oldest_at[(n + 1) & HMASK] = oldest;
    events_at[(n + 1) & HMASK] = {8'(ev_replays), 8'(ev_nak_bad), 8'(ev_ack_bad)};

    phy_ready = next_phy_ready(n + 1);
    pr_at[(n + 1) & HMASK] = phy_ready;

    // Count single offers, which are withdrawn when not taken
    if (offer_single) begin
      if (took) begin
        single_accepted[offer_phase]++;
        accepted_by_free[offer_free > 4 ? 4 : offer_free]++;
      end else begin
        single_refused[offer_phase]++;
      end
    end
    if (took || offer_valid == 4'b0000 || gen_mode == GEN_SINGLE)
      new_group();
    slot_valid = offer_valid;
    slot_kind = offer_kind;
    slot_data = offer_data;
  endtask

  task automatic core_step();
    int n;
    bit adv;
    n = cyc;
    model_edge = n;
    if (n >= 4) begin
      if ($isunknown({slot_ready, lane_valid, lane_skp}))
        fail("slot_ready, lane_valid or lane_skp unknown after reset");
      if (reset_edge(n)) begin
        if (slot_ready !== 1'b0 || lane_valid !== 1'b0 || lane_skp !== 1'b0)
          fail($sformatf("core reset: slot_ready %0b lane_valid %0b lane_skp %0b, all must be 0",
                         slot_ready, lane_valid, lane_skp));
        model_reset(n);
      end else begin
        lane_step(n, adv);
        if (adv)
          build_step(n);
        accept_step(n);
        if (n >= trace_from && n <= trace_to)
          note($sformatf("trace: pr %0b load %0d beat %0d adv %0b build %0d offer %b ready %0b waiting %0d free %0d seq %0d",
                         pr_at[(n - 1) & HMASK], last_load_kind, last_load_beat, adv, build_beat, offer_valid,
                         slot_ready, waiting.size(), free_entries(oldest, next_seq), next_seq));
        ready_check(n);
        if (free_entries(oldest, next_seq) < free_low_seen)
          free_low_seen = free_entries(oldest, next_seq);
      end
      record_history(n);
      if (n > cycle_limit)
        fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      if (n % 1000 == 0)
        note($sformatf("%0d flits, %0d replayed, %0d idle, %0d SKP, %0d slots accepted, %0d delivered",
                       live_flits, replayed_flits, idle_flits, skp_words, accepted_slots, delivered_slots));
    end
    prev_lane_valid = lane_valid;
    prev_lane_skp = lane_skp;
    prev_lane_data = lane_data;
    drive_inputs(n);
  endtask

  always @(negedge clk)
    if (!finished)
      core_step();

  // Management port monitor, sampled 1 ns after the management edge
  always @(posedge mgmt_clk) begin
    #1.0;
    mrstn_at[mcyc & 63] = mgmt_rst_n;
    if (mcyc >= 3) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if (!mrstn_at[(mcyc - 2) & 63] && cfg_ack !== 1'b0)
        fail("cfg_ack high during the management reset");
      if (host_phase == 0 && cfg_ack === 1'b1 && mrstn_at[mcyc & 63] && mrstn_at[(mcyc - 1) & 63] &&
          mrstn_at[(mcyc - 2) & 63])
        fail("cfg_ack high with no request");
    end
  end

  // Register access, four-phase on the management clock
  task automatic access_begin(input bit write, input logic [3:0] addr, input logic [31:0] wdata);
    int waited;
    waited = 0;
    if (!host_aligned)
      @(negedge mgmt_clk);
    host_aligned = 1'b0;
    while (cfg_ack !== 1'b0) begin
      @(negedge mgmt_clk);
      waited++;
      if (waited > 100)
        fail("cfg_ack stuck high before a request");
    end
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = write ? wdata : 32'($urandom);
    cfg_req = 1'b1;
    host_phase = 1;
    access_req_edge = cyc;
    if (sweep_armed && sweep_base < 0)
      sweep_base = cyc;
    if (write)
      write_opened(addr, wdata);
  endtask

  task automatic access_wait_ack(output logic [31:0] rdata, input int limit);
    int waited;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("no cfg_ack for address %0d within %0d management cycles", cfg_addr, limit));
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    access_ack_edge = cyc;
  endtask

  task automatic access_end();
    int waited;
    cfg_req = 1'b0;
    host_phase = 2;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
      if (waited > 100)
        fail("cfg_ack did not fall after cfg_req fell");
    end while (cfg_ack !== 1'b0);
    host_phase = 0;
  endtask

  task automatic cfg_access(input bit write, input logic [3:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    access_begin(write, addr, wdata);
    access_wait_ack(rdata, 400);
    if (write) begin
      if (rdata !== 32'h0)
        fail($sformatf("cfg_rdata %h on a write acknowledge, expected 0", rdata));
      write_closed(addr, wdata, access_req_edge, access_ack_edge);
    end else begin
      check_read(addr, rdata, access_req_edge, access_ack_edge);
    end
    access_end();
  endtask

  task automatic reg_write(input logic [3:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    cfg_access(1'b1, addr, wdata, rdata);
  endtask

  task automatic reg_read(input logic [3:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic reg_expect(input logic [3:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    cfg_access(1'b0, addr, 32'h0, rdata);
    if (rdata !== value)
      fail($sformatf("register %0d reads %h, expected %h", addr, rdata, value));
  endtask

  // Model side of register writes
  task automatic write_opened(input logic [3:0] addr, input logic [31:0] wdata);
    case (addr)
      4'd1: mode_b = {31'h0, wdata[0]};
      4'd2: begin
        skp_b = {16'h0, wdata[15:0]};
        skp_open = 1'b1;
        skp_written = 1'b0;
      end
      4'd4: events_clear_open = 1'b1;
      default: ;
    endcase
  endtask

  function automatic bit reset_between(input int first, input int last);
    for (int k = first; k <= last + 2; k++)
      if (reset_edge(k))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic write_closed(input logic [3:0] addr, input logic [31:0] wdata, input int req_edge, input int ack_edge);
    if (reset_between(req_edge, ack_edge))
      return;
    case (addr)
      4'd1: mode_a = mode_b;
      4'd2: begin
        skp_a = skp_b;
        skp_written = 1'b1;
        skp_since_write = 0;
        skp_open = skp_a != 0;
      end
      4'd4: begin
        ev_ack_bad = 0;
        ev_nak_bad = 0;
        ev_replays = 0;
        events_clear_open = 1'b0;
      end
      default: ;
    endcase
  endtask

  function automatic bit value_in_history(input logic [31:0] value, input int first, input int last, input int which);
    for (int k = first; k <= last; k++) begin
      case (which)
        1: if (value == mode_a_at[k & HMASK] || value == mode_b_at[k & HMASK]) return 1'b1;
        2: if (value == skp_a_at[k & HMASK] || value == skp_b_at[k & HMASK]) return 1'b1;
        3: if (value[9:0] == nseq_at[k & HMASK]) return 1'b1;
        4: if (value[7:0] == events_at[k & HMASK][7:0]) return 1'b1;
        5: if (value[7:0] == events_at[k & HMASK][15:8]) return 1'b1;
        6: if (value[7:0] == events_at[k & HMASK][23:16]) return 1'b1;
        7: if (rflag_at[k & HMASK][value[0]]) return 1'b1;
        default: ;
      endcase
    end
    return 1'b0;
  endfunction

  task automatic check_read(input logic [3:0] addr, input logic [31:0] rdata, input int req_edge, input int ack_edge);
    int first;
    int last;
    int free_low;
    int free_high;
    first = req_edge - 4;
    last = ack_edge;
    if (last - first >= HIST - 8)
      fail("bench: register access longer than the history");
    case (addr)
      4'd0:
        if (rdata !== ID_VALUE)
          fail($sformatf("ID reads %h, expected %h", rdata, ID_VALUE));
      4'd1: begin
        if (!value_in_history(rdata, first, last, 1))
          fail($sformatf("MODE reads %h, expected %h or %h", rdata, mode_a, mode_b));
        if (mode_a != mode_b && !reset_between(req_edge, ack_edge)) begin
          mode_a = rdata;
          mode_b = rdata;
        end
      end
      4'd2: begin
        if (!value_in_history(rdata, first, last, 2))
          fail($sformatf("SKP_INTERVAL reads %h, expected %h or %h", rdata, skp_a, skp_b));
        if (skp_a != skp_b && !reset_between(req_edge, ack_edge)) begin
          skp_a = rdata;
          skp_b = rdata;
        end
      end
      4'd3: begin
        free_low = DEPTH;
        free_high = 0;
        for (int k = first; k <= last; k++) begin
          if (free_min_at[k & HMASK] < free_low)
            free_low = free_min_at[k & HMASK];
          if (free_max_at[k & HMASK] > free_high)
            free_high = free_max_at[k & HMASK];
        end
        if (rdata[31:19] !== 13'h0 || rdata[7] !== 1'b0)
          fail($sformatf("STATUS reads %h with reserved bits set", rdata));
        if (int'(rdata[6:0]) < free_low || int'(rdata[6:0]) > free_high)
          fail($sformatf("STATUS free entries %0d, expected %0d..%0d", rdata[6:0], free_low, free_high));
        if (!value_in_history({22'h0, rdata[18:9]}, first, last, 3))
          fail($sformatf("STATUS next sequence number %0d, expected %0d", rdata[18:9], next_seq));
        if (!value_in_history({31'h0, rdata[8]}, first, last, 7))
          fail($sformatf("STATUS replay bit %0b unexpected (replay state %0d)", rdata[8], rp_state));
      end
      4'd4: begin
        if (rdata[31:24] !== 8'h0)
          fail($sformatf("EVENTS reads %h with reserved bits set", rdata));
        if (!value_in_history({24'h0, rdata[7:0]}, first, last, 4) ||
            !value_in_history({24'h0, rdata[15:8]}, first, last, 5) ||
            !value_in_history({24'h0, rdata[23:16]}, first, last, 6))
          fail($sformatf("EVENTS reads Ack %0d Nak %0d replays %0d, expected %0d %0d %0d",
                         rdata[7:0], rdata[15:8], rdata[23:16], ev_ack_bad, ev_nak_bad, ev_replays));
      end
      default:
        if (rdata !== 32'h0)
          fail($sformatf("reserved address %0d reads %h", addr, rdata));
    endcase
  endtask

  // Test helpers
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(input command_t c);
    @(posedge clk);
    while (command_pending)
      @(posedge clk);
    command = c;
    command_pending = 1'b1;
    while (command_pending)
      @(posedge clk);
  endtask

  task automatic send_ack(input int sel, input int arg);
    send('{ack: 1'b1, ack_sel: sel, ack_arg: arg, nak: 1'b0, nak_sel: SEL_RAW, nak_arg: 0});
  endtask

  task automatic send_nak(input int sel, input int arg);
    send('{ack: 1'b0, ack_sel: SEL_RAW, ack_arg: 0, nak: 1'b1, nak_sel: sel, nak_arg: arg});
  endtask

  task automatic wait_replay_done();
    int waited;
    waited = 0;
    while (rp_state != RP_IDLE || command_pending) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail("replay never finished");
    end
  endtask

  task automatic wait_replay_run(input int offset);
    int waited;
    waited = 0;
    while (!(rp_state == RP_RUN && seq_gap(rp_start, rp_seq) >= offset)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail("replay never reached the wanted flit");
    end
  endtask

  // Wait for a beat a little ahead of the last beat of the replay
  task automatic wait_replay_last(input int ahead);
    int waited;
    waited = 0;
    while (!(rp_state == RP_RUN && 4 * (rp_max_off - seq_gap(rp_start, rp_seq)) + 4 - rp_beat == 6 - ahead)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail("replay never reached its last flit");
    end
  endtask

  task automatic wait_live_beat(input int beat);
    int waited;
    waited = 0;
    @(posedge clk);
    while (!(last_load_kind == LOAD_LIVE && last_load_beat == beat && last_load_edge == model_edge)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("live beat %0d never reached the lanes", beat));
    end
  endtask

  task automatic wait_window(input int count);
    int waited;
    waited = 0;
    while (seq_gap(oldest, written_next) < count) begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        fail("replay window never filled");
    end
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    rst_assert_left = length;
    cycles(length + 4);
  endtask

  // Let every accepted slot leave
  task automatic drain();
    int waited;
    gen_mode = GEN_OFF;
    pr_mode = PR_HIGH;
    pr_hold_low = 1'b0;
    ack_mode = ACK_PROMPT;
    wait_replay_done();
    waited = 0;
    while (delivered_slots != accepted_slots) begin
      @(posedge clk);
      waited++;
      if (waited > 1500)
        fail($sformatf("%0d accepted slots never left", accepted_slots - delivered_slots));
    end
    cycles(40);
    note($sformatf("drained: %0d slots delivered, %0d lost to resets", delivered_slots, lost_slots));
  endtask

  // Encoder and striping functions against the reference vectors
  flit_t vector_flits [64];
  flit_t vector_checks [64];
  logic [511:0] vector_lanes [256];

  task automatic check_vectors();
    int flits;
    int checks;
    for (int i = 0; i < 64; i++) begin
      vector_flits[i] = '1;
      vector_checks[i] = '1;
    end
    for (int i = 0; i < 256; i++)
      vector_lanes[i] = '1;
    $readmemh("tests/cases/flit_vectors.hex", vector_flits);
    $readmemh("tests/cases/check_vectors.hex", vector_checks);
    $readmemh("tests/cases/lane_vectors.hex", vector_lanes);
    flits = 0;
    while (flits < 64 && vector_flits[flits] !== {2048{1'b1}})
      flits++;
    checks = 0;
    while (checks < 64 && vector_checks[checks] !== {2048{1'b1}})
      checks++;
    if (flits < 20 || checks < 20)
      fail($sformatf("reference vectors missing: %0d flits, %0d check flits", flits, checks));
    for (int i = 0; i < flits; i++) begin
      if (insert_checks(vector_flits[i]) !== vector_flits[i])
        fail($sformatf("CRC or FEC differs from reference flit %0d", i));
      for (int k = 0; k < 4; k++)
        if (stripe(vector_flits[i][512*k +: 512]) !== vector_lanes[4*i + k])
          fail($sformatf("striping differs from reference flit %0d beat %0d", i, k));
    end
    for (int i = 0; i < checks; i++)
      if (insert_checks(vector_checks[i]) !== vector_checks[i])
        fail($sformatf("CRC or FEC differs from reference check vector %0d", i));
    note($sformatf("checks and striping agree with %0d reference flits and %0d check vectors", flits, checks));
  endtask

  // Sustained throughput and latency with 16-byte slots
  task automatic test_workload();
    note("workload: 16-byte slots at full rate, phy_ready high, SKP off, prompt Acks");
    ack_delay = 4;
    ack_gap = 4;
    meas_warm = live_flits + 30;
    meas_flits = 1000;
    gen_mode = GEN_FULL16;
    while (meas_end == 0)
      @(posedge clk);
    gen_mode = GEN_OFF;
    if (meas_full == 0)
      fail("no full flit in the measurement window");
    note($sformatf("%0d full flits of %0d in %0d cycles, largest latency %0d", meas_full, meas_flits,
                   meas_end - meas_start, max_latency));
    $display("FIGURE flit_cycles %0.3f", real'(meas_end - meas_start) / real'(meas_full));
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE workload_start_ns %0.1f", meas_start_time);
    $display("FIGURE workload_end_ns %0.1f", meas_end_time);
  endtask

  // Rate matching of the PHY adapter
  task automatic test_phy_drop();
    gen_mode = GEN_FULL16;
    note("phy_ready low one cycle in seventeen");
    pr_mode = PR_PATTERN;
    pr_pattern = 32'h1;
    pr_pattern_length = 17;
    cycles(600);
    note("phy_ready low two cycles back to back every thirteen");
    pr_pattern = 32'h3;
    pr_pattern_length = 13;
    cycles(400);
    note("three cycles low every eleven, then every other cycle");
    pr_pattern = 32'h7;
    pr_pattern_length = 11;
    cycles(300);
    pr_pattern = 32'h15;
    pr_pattern_length = 7;
    cycles(300);
    note("random drops with mixed slot kinds");
    gen_mode = GEN_RANDOM;
    gen_percent = 70;
    gen_percent12 = 30;
    gen_percent_reserved = 10;
    pr_mode = PR_RANDOM;
    pr_percent = 10;
    pr_burst = 3;
    cycles(600);
  endtask

  // Full-rate slots with drops at every beat phase and around SKP
  task automatic test_stall();
    int waited;
    gen_mode = GEN_FULL16;
    cycles(40);
    note("phy_ready drops of one and two cycles at each beat phase");
    for (int rep = 0; rep < 3; rep++)
      for (int phase = 0; phase < 4; phase++)
        for (int length = 1; length <= 2; length++) begin
          wait_live_beat(phase);
          pr_low_left = length;
          cycles(9 + rep);
        end
    note("phy_ready drops next to SKP words, interval 3");
    reg_write(4'd2, 32'd3);
    cycles(60);
    for (int rep = 0; rep < 12; rep++) begin
      waited = 0;
      do begin
        wait_live_beat(1);
        waited++;
        if (waited > 20)
          fail("no flit ends with an SKP word");
      end while (skp_count + 1 < int'(skp_a));
      cycles(rep % 4);
      pr_low_left = 1 + (rep / 4) % 2;
      cycles(10);
    end
    for (int rep = 0; rep < 4; rep++) begin
      waited = 0;
      while (!(last_load_kind == LOAD_SKP && last_load_edge == model_edge)) begin
        @(posedge clk);
        waited++;
        if (waited > 200)
          fail("no SKP word on the lanes");
      end
      pr_low_left = 1 + rep % 2;
      cycles(10);
    end
    reg_write(4'd2, 32'd0);
  endtask

  // SKP ordered sets at programmed intervals
  task automatic test_skp();
    gen_mode = GEN_RANDOM;
    gen_percent = 60;
    gen_percent12 = 30;
    note("SKP after every flit");
    reg_write(4'd2, 32'd1);
    cycles(150);
    note("SKP every 2 flits with phy_ready drops");
    reg_write(4'd2, 32'd2);
    pr_mode = PR_RANDOM;
    pr_percent = 15;
    pr_burst = 2;
    cycles(200);
    note("SKP every 5 flits");
    reg_write(4'd2, 32'd5);
    cycles(200);
    note("SKP every 7 flits, upper bits of the write ignored");
    reg_write(4'd2, 32'hFFFF_0007);
    reg_expect(4'd2, 32'h0000_0007);
    cycles(200);
    note("SKP off");
    pr_mode = PR_HIGH;
    reg_write(4'd2, 32'd0);
    reg_expect(4'd2, 32'd0);
    cycles(200);
  endtask

  // Sparse traffic and 12-byte slots in and out of the split position
  task automatic test_sparse();
    note("sparse slots, half of them 12-byte, some of reserved kind");
    gen_mode = GEN_RANDOM;
    gen_percent = 15;
    gen_percent12 = 50;
    gen_percent_reserved = 10;
    cycles(600);
    note("half load, half 12-byte");
    gen_percent = 50;
    cycles(400);
    note("12-byte slots only, the split position filled");
    gen_mode = GEN_ALL12;
    cycles(200);
    note("full load, mostly 16-byte, the split position skipped");
    gen_mode = GEN_RANDOM;
    gen_percent = 100;
    gen_percent12 = 10;
    gen_percent_reserved = 5;
    cycles(300);
    note("full load, mostly 12-byte");
    gen_percent12 = 90;
    cycles(200);
  endtask

  // Acks and Naks outside the window, and the EVENTS counters
  task automatic test_acknak();
    gen_mode = GEN_RANDOM;
    gen_percent = 50;
    gen_percent12 = 20;
    cycles(200);

    // Run the sequence numbers past 512 first, so the window checks below see the upper half
    note("replays started saturate at 255");
    ack_delay = 40;
    for (int i = 0; i < 258; i++) begin
      wait_window(1);
      send_nak(SEL_NEWEST, 0);
      wait_replay_done();
    end
    reg_expect(4'd4, 32'h00FF_0000);
    reg_write(4'd4, 32'hFFFF_FFFF);
    reg_expect(4'd4, 32'h0);

    note($sformatf("stale, duplicate and future Acks from sequence number %0d", written_next));
    ack_mode = ACK_OFF;
    wait_window(6);
    send_ack(SEL_STALE, 0);
    send_ack(SEL_STALE, 5);
    send_ack(SEL_FUTURE, 0);
    send_ack(SEL_FUTURE, 400);
    send_ack(SEL_OLDEST, 0);
    send_ack(SEL_STALE, 0);
    send_ack(SEL_NEWEST, 1);
    send_ack(SEL_STALE, 0);
    note("stale and future Naks");
    wait_window(4);
    send_nak(SEL_STALE, 0);
    send_nak(SEL_STALE, 30);
    send_nak(SEL_FUTURE, 0);
    send_nak(SEL_FUTURE, 300);
    note("Ack and Nak in one cycle");
    wait_window(6);
    send('{ack: 1'b1, ack_sel: SEL_OLDEST, ack_arg: 1, nak: 1'b1, nak_sel: SEL_OLDEST, nak_arg: 1});
    send('{ack: 1'b1, ack_sel: SEL_OLDEST, ack_arg: 0, nak: 1'b1, nak_sel: SEL_OLDEST, nak_arg: 1});
    wait_replay_done();
    reg_expect(4'd4, 32'h0001_0506);
    reg_write(4'd4, 32'h0);
    reg_expect(4'd4, 32'h0);

    note("Ack and Nak counters saturate at 255");
    ack_mode = ACK_PROMPT;
    for (int i = 0; i < 262; i++)
      send_ack(SEL_FUTURE, 10 + i % 200);
    for (int i = 0; i < 259; i++)
      send_nak(SEL_STALE, i % 40);
    reg_expect(4'd4, 32'h0000_FFFF);
    reg_write(4'd4, 32'h0);
    reg_expect(4'd4, 32'h0);
    send_ack(SEL_STALE, 2);
    reg_expect(4'd4, 32'h0000_0001);
  endtask

  // Replays: Nak of the newest flit at every beat offset, restarts and Acks during a replay
  task automatic test_replay();
    logic [31:0] rdata;
    gen_mode = GEN_FULL16;
    cycles(100);
    note("Nak of the newest flit at every beat offset");
    ack_delay = 40;
    for (int rep = 0; rep < 3; rep++)
      for (int offset = 0; offset < 4; offset++) begin
        if (rep == 1)
          gen_mode = GEN_RANDOM;
        wait_window(2);
        wait_live_beat(offset);
        if (rep == 2)
          pr_low_left = 1 + offset % 2;
        send_nak(SEL_NEWEST, 0);
        wait_replay_done();
        cycles(3 + offset);
      end

    note("Nak of an older flit, then a Nak during the replay");
    gen_mode = GEN_FULL16;
    ack_mode = ACK_OFF;
    wait_window(12);
    send_nak(SEL_NEWEST, 8);
    wait_replay_run(3);
    send_nak(SEL_OLDEST, 1);
    wait_replay_done();

    note("duplicate Nak during the replay");
    wait_window(10);
    send_nak(SEL_NEWEST, 6);
    wait_replay_run(2);
    send_nak(SEL_OLDEST, 0);
    wait_replay_done();

    note("Ack during the replay");
    wait_window(10);
    send_nak(SEL_NEWEST, 7);
    wait_replay_run(2);
    send_ack(SEL_OLDEST, 3);
    wait_replay_done();

    note("stale Nak and future Ack during the replay");
    wait_window(10);
    send_nak(SEL_NEWEST, 6);
    wait_replay_run(1);
    send_nak(SEL_STALE, 0);
    send_ack(SEL_FUTURE, 0);
    wait_replay_done();

    note("Nak during the last flit of a replay");
    for (int i = 0; i < 3; i++) begin
      wait_window(6);
      send_nak(SEL_NEWEST, 2);
      wait_replay_last(i);
      send_nak(SEL_OLDEST, i);
      wait_replay_done();
    end

    note("STATUS while a replay is held by phy_ready");
    wait_window(8);
    send_nak(SEL_NEWEST, 6);
    wait_replay_run(1);
    pr_hold_low = 1'b1;
    reg_read(4'd3, rdata);
    if (rdata[8] !== 1'b1)
      fail("STATUS shows no replay in progress during a replay");
    pr_hold_low = 1'b0;
    wait_replay_done();

    note("replays with SKP every 2 flits");
    ack_mode = ACK_PROMPT;
    reg_write(4'd2, 32'd2);
    for (int i = 0; i < 4; i++) begin
      wait_live_beat(i);
      send_nak(SEL_NEWEST, 0);
      wait_replay_done();
      cycles(5 + 3 * i);
    end
    note("long replays with SKP after every flit");
    reg_write(4'd2, 32'd1);
    ack_mode = ACK_OFF;
    for (int i = 0; i < 3; i++) begin
      wait_window(8);
      send_nak(SEL_NEWEST, 5 + i);
      wait_replay_done();
    end
    ack_mode = ACK_PROMPT;
    reg_write(4'd2, 32'd0);

    note("replays with random phy_ready drops");
    gen_mode = GEN_RANDOM;
    gen_percent = 60;
    pr_mode = PR_RANDOM;
    pr_percent = 12;
    pr_burst = 2;
    for (int i = 0; i < 8; i++) begin
      cycles(7 + i);
      send_nak(SEL_NEWEST, 0);
      wait_replay_done();
    end
    pr_mode = PR_HIGH;
    reg_read(4'd4, rdata);
    note($sformatf("EVENTS %h", rdata));
  endtask

  // Full replay buffer: Acks withheld, then released
  task automatic test_full();
    logic [31:0] rdata;
    int idle_start;
    int waited;
    gen_mode = GEN_RANDOM;
    gen_percent = 40;
    gen_percent12 = 20;
    cycles(100);
    for (int round = 0; round < 2; round++) begin
      note($sformatf("Acks withheld, %s", round == 0 ? "40% load" : "full load"));
      ack_mode = ACK_OFF;
      idle_start = idle_flits;
      waited = 0;
      while (idle_flits < idle_start + 6) begin
        @(posedge clk);
        waited++;
        if (waited > 3000)
          fail("no idle flit with the replay buffer full");
      end
      note($sformatf("buffer full: %0d flits held, slot_ready %0b", seq_gap(oldest, written_next), slot_ready));
      reg_read(4'd3, rdata);
      if (rdata[6:0] > 7'd1)
        fail($sformatf("STATUS shows %0d free entries with the buffer full", rdata[6:0]));
      cycles(30);
      if (round == 0) begin
        note("Acks released");
        ack_mode = ACK_PROMPT;
      end else begin
        note("one Ack frees ten entries");
        send_ack(SEL_OLDEST, 9);
        cycles(120);
        ack_mode = ACK_PROMPT;
      end
      cycles(250);
      gen_mode = GEN_FULL16;
    end
  endtask

  // Helpers for the tests of a nearly full replay buffer
  task automatic wait_idle_flits(input int count);
    int start;
    int waited;
    start = idle_flits;
    waited = 0;
    while (idle_flits < start + count) begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        fail($sformatf("fewer than %0d idle flits in 3000 cycles", count));
    end
  endtask

  task automatic wait_settled();
    int waited;
    waited = 0;
    while (next_seq != written_next || command_pending) begin
      @(posedge clk);
      waited++;
      if (waited > 200)
        fail("numbered flits still in the pipeline after 200 cycles");
    end
  endtask

  task automatic wait_ready(input int limit, input string cause);
    int waited;
    waited = 0;
    while (slot_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("slot_ready still low %0d cycles after %s", limit, cause));
    end
  endtask

  // Check the STATUS free count against a window from first, with no Ack in flight
  task automatic expect_window_from(input logic [9:0] first, output int free);
    logic [31:0] rdata;
    reg_read(4'd3, rdata);
    free = int'(rdata[6:0]);
    if (free != free_entries(first, rdata[18:9]))
      fail($sformatf("STATUS shows %0d free entries and next sequence number %0d, expected %0d for a window from %0d",
                     free, rdata[18:9], free_entries(first, rdata[18:9]), first));
  endtask

  // Nak of the flit after the newest: frees the window and starts no replay
  task automatic test_nak_next();
    logic [9:0] next;
    int free;
    int replays_before;
    int replayed_before;
    int accepted_before;

    note("Acks withheld until the replay buffer is full and idle flits go");
    ack_mode = ACK_OFF;
    gen_mode = GEN_RANDOM;
    gen_percent = 30;
    gen_percent12 = 20;
    wait_idle_flits(4);
    wait_settled();
    next = written_next;
    expect_window_from(oldest, free);
    if (free > 1 || slot_ready !== 1'b0)
      fail($sformatf("buffer full with %0d free entries and slot_ready %0b", free, slot_ready));
    note($sformatf("buffer full: flits %0d to %0d held, %0d free, next sequence number %0d", oldest, next - 1'b1,
                   free, next));
    reg_write(4'd4, 32'h0);
    replays_before = replays_seen;
    replayed_before = replayed_flits;

    note($sformatf("Nak %0d, one past the next flit, is ignored and counted", next + 1'b1));
    send_nak(SEL_NEXT, 1);
    cycles(20);
    if (slot_ready !== 1'b0)
      fail("slot_ready rose after a Nak outside the window");
    expect_window_from(oldest, free);
    reg_expect(4'd4, 32'h0000_0100);

    note($sformatf("Nak %0d, the next flit, frees every entry with no replay, and again on the empty window", next));
    accepted_before = accepted_slots;
    send_nak(SEL_NEXT, 0);
    send_nak(SEL_NEXT, 0);
    wait_ready(12, "a Nak of the next flit");
    expect_window_from(next, free);
    reg_expect(4'd4, 32'h0000_0100);
    cycles(40);
    if (replays_seen != replays_before || replayed_flits != replayed_before)
      fail("a Nak of the next flit started a replay");
    if (seq_gap(next, written_next) < 4 || accepted_slots == accepted_before)
      fail("payload flits did not resume after a Nak of the next flit");
    note($sformatf("flits %0d to %0d sent since, %0d slots accepted", next, written_next - 1'b1,
                   accepted_slots - accepted_before));

    note("buffer full again, then an Ack of the newest and a Nak of the next flit in one cycle");
    wait_idle_flits(4);
    wait_settled();
    next = written_next;
    send('{ack: 1'b1, ack_sel: SEL_NEWEST, ack_arg: 0, nak: 1'b1, nak_sel: SEL_NEXT, nak_arg: 0});
    wait_ready(12, "an Ack of the newest and a Nak of the next flit");
    expect_window_from(next, free);
    reg_expect(4'd4, 32'h0000_0100);
    if (replays_seen != replays_before || replayed_flits != replayed_before)
      fail("a Nak of the next flit on an empty window started a replay");

    note("Nak of the next flit during a replay");
    wait_window(10);
    send_nak(SEL_NEWEST, 5);
    wait_replay_run(1);
    next = written_next;
    send_nak(SEL_NEXT, 0);
    wait_replay_done();
    if (replays_seen != replays_before + 1 || replayed_flits < replayed_before + 6)
      fail($sformatf("%0d replays of %0d flits, expected one of at least 6", replays_seen - replays_before,
                     replayed_flits - replayed_before));
    expect_window_from(next, free);
    reg_expect(4'd4, 32'h0001_0100);
    gen_mode = GEN_OFF;
  endtask

  // Few free entries: idle flits go, and every accepted slot keeps the latency bound
  task automatic test_few_free();
    int free;
    int accepted_before;
    int waited;
    int latency_before;

    note("idle link, Acks withheld until one entry is free");
    gen_mode = GEN_OFF;
    ack_mode = ACK_OFF;
    ack_align = 1'b1;
    wait_idle_flits(4);
    expect_window_from(oldest, free);
    if (free != 1)
      fail($sformatf("%0d entries free on an idle link with Acks withheld, expected 1", free));
    free_low_seen = free;
    latency_before = max_latency;
    max_latency = 0;
    for (int i = 0; i < 4; i++) begin
      single_accepted[i] = 0;
      single_refused[i] = 0;
    end
    for (int i = 0; i < 5; i++)
      accepted_by_free[i] = 0;

    note("a single slot offered at each beat phase with one entry free");
    gen_mode = GEN_SINGLE;
    accepted_before = accepted_slots;
    for (int phase = 0; phase < 4; phase++) begin
      single_phase = phase;
      single_left = 1;
      cycles(6);
    end
    if (accepted_slots != accepted_before)
      fail("a slot was accepted with one entry free");

    note("Acks of one and two entries, each followed by a single slot at every beat phase");
    for (int freed = 1; freed <= 2; freed++)
      for (int phase = 0; phase < 4; phase++)
        for (int lag = 0; lag < 4; lag++) begin
          waited = 0;
          while (delivered_slots != accepted_slots || free_entries(oldest, next_seq) > 1 || single_left > 0) begin
            @(posedge clk);
            waited++;
            if (waited > 300)
              fail("the free count did not return to one");
          end
          send_ack(SEL_OLDEST, freed - 1);
          cycles(lag);
          single_phase = phase;
          single_left = 1;
          cycles(6);
        end

    note("Acks 400 cycles (100 flits) after each flit, single slots on random edges");
    ack_mode = ACK_ROUND_TRIP;
    ack_delay = 400;
    ack_gap = 4;
    single_phase = -1;
    single_percent = 12;
    cycles(1200);
    note("the same with Acks gathered every 12 cycles");
    ack_gap = 12;
    cycles(800);
    note("groups of four slots for three cycles at a time");
    for (int i = 0; i < 6; i++) begin
      gen_mode = GEN_FULL16;
      cycles(3 + i % 2);
      gen_mode = GEN_SINGLE;
      cycles(60);
    end

    gen_mode = GEN_OFF;
    single_percent = 0;
    note($sformatf("single slots accepted at beats 0 to 3: %0d %0d %0d %0d, refused: %0d %0d %0d %0d",
                   single_accepted[0], single_accepted[1], single_accepted[2], single_accepted[3],
                   single_refused[0], single_refused[1], single_refused[2], single_refused[3]));
    note($sformatf("accepted with 0, 1, 2, 3, 4 or more entries free: %0d %0d %0d %0d %0d; lowest free count %0d",
                   accepted_by_free[0], accepted_by_free[1], accepted_by_free[2], accepted_by_free[3],
                   accepted_by_free[4], free_low_seen));
    note($sformatf("largest latency %0d cycles", max_latency));
    if (latency_before > max_latency)
      max_latency = latency_before;
    for (int phase = 0; phase < 4; phase++)
      if (single_accepted[phase] == 0 || single_refused[phase] == 0)
        fail($sformatf("beat phase %0d has %0d accepted and %0d refused single slots, expected some of each", phase,
                       single_accepted[phase], single_refused[phase]));
    ack_mode = ACK_PROMPT;
    ack_delay = 6;
    ack_gap = 4;
    ack_align = 1'b0;
  endtask

  // Full load: every payload flit carries 14 sixteen-byte slots
  task automatic test_full_load();
    int skp_before;
    int first_flit;
    int waited;
    real flit_cycles;
    real flit_slots;

    note("16-byte slots four a cycle, phy_ready high, prompt Acks, SKP every 256 flits");
    ack_mode = ACK_PROMPT;
    ack_delay = 4;
    ack_gap = 4;
    reg_write(4'd2, 32'd256);
    gen_mode = GEN_FULL16;
    skp_before = skp_words;
    waited = 0;
    while (skp_words == skp_before) begin
      @(posedge clk);
      waited++;
      if (waited > 1500)
        fail("no SKP word within 256 flits");
    end

    // Measure 200 flits from the tenth after the SKP word, well before the next
    first_flit = live_flits + 10;
    while (live_flits < first_flit)
      @(posedge clk);
    lane_payload_flits = 0;
    lane_idle_flits = 0;
    lane_slots = 0;
    lane_slots_low = 15;
    lane_slots_high = 0;
    lane_tag_next = '0;
    lane_slots_floor = 14;
    lane_count_on = 1'b1;
    waited = 0;
    while (lane_payload_flits + lane_idle_flits < 200) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail("200 flits took more than 2000 cycles");
    end
    lane_count_on = 1'b0;
    lane_slots_floor = 0;
    if (skp_words != skp_before + 1)
      fail("a SKP word fell inside the measured window");
    if (lane_idle_flits != 0)
      fail($sformatf("%0d idle flits at full load", lane_idle_flits));
    flit_cycles = real'(lane_last_edge - lane_first_edge) / real'(lane_payload_flits - 1);
    flit_slots = real'(lane_slots) / real'(lane_payload_flits);
    note($sformatf("%0d payload flits, %0d to %0d slots a flit, %0.2f on average, %0.3f cycles a flit, %0.3f slots a cycle",
                   lane_payload_flits, lane_slots_low, lane_slots_high, flit_slots, flit_cycles, flit_slots / flit_cycles));
    gen_mode = GEN_OFF;
    reg_write(4'd2, 32'd0);
  endtask

  // Management reset alone during an access
  task automatic mgmt_abort(input bit write, input logic [3:0] addr, input logic [31:0] wdata,
                            input int wait_cycles, input bit after_ack);
    logic [31:0] rdata;
    access_begin(write, addr, wdata);
    if (after_ack)
      access_wait_ack(rdata, 400);
    else
      repeat (wait_cycles) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    cfg_req = 1'b0;
    host_phase = 0;
    repeat (4) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    host_aligned = 1'b1;
  endtask

  // Each reset alone in mid-traffic, and an access right after each
  task automatic test_reset();
    logic [31:0] rdata;
    int release_edge;
    gen_mode = GEN_RANDOM;
    gen_percent = 70;
    gen_percent12 = 20;
    cycles(200);

    note("core reset mid-flit, phy_ready low through it and three cycles after");
    wait_live_beat(1);
    pr_hold_low = 1'b1;
    cycles(2);
    reset_probe = 1'b1;
    @(posedge clk);
    rst_assert_left = 20;
    cycles(2);
    while (!rst_n)
      @(posedge clk);
    cycles(3);
    pr_hold_low = 1'b0;
    cycles(100);
    note("EVENTS counts the Ack of the first edge after reset, not that of the last reset edge");
    reg_expect(4'd4, 32'h0000_0001);

    note("core reset at full rate with phy_ready high");
    gen_mode = GEN_FULL16;
    cycles(100);
    wait_live_beat(2);
    core_reset(9);
    cycles(150);

    note("register read waiting on a core reset");
    reg_write(4'd2, 32'h0ABC);
    @(posedge clk);
    rst_assert_left = 120;
    release_edge = model_edge;
    cycles(10);
    reg_read(4'd2, rdata);
    if (rst_release_edge <= release_edge || access_ack_edge < rst_release_edge + 2)
      fail("register access completed while the core was in reset");
    if (rdata !== 32'h0)
      fail($sformatf("SKP_INTERVAL reads %h after a core reset", rdata));
    cycles(50);

    note("management reset aborting a write that waits on a core reset");
    @(posedge clk);
    rst_assert_left = 150;
    cycles(10);
    mgmt_abort(1'b1, 4'd2, 32'h0555, 2, 1'b0);
    while (!rst_n)
      @(posedge clk);
    cycles(60);
    reg_expect(4'd2, 32'h0);
    cycles(20);

    note("register accesses in the first cycle after a core reset ends");
    reg_write(4'd2, 32'h0DEF);
    @(posedge clk);
    rst_assert_left = 30;
    @(posedge clk);
    while (!rst_n)
      @(negedge mgmt_clk);
    host_aligned = 1'b1;
    reg_expect(4'd2, 32'h0);
    @(posedge clk);
    rst_assert_left = 16;
    @(posedge clk);
    while (!rst_n)
      @(negedge mgmt_clk);
    host_aligned = 1'b1;
    reg_write(4'd2, 32'h0123);
    reg_expect(4'd2, 32'h0123);
    cycles(100);

    note("management reset during accesses, traffic running");
    gen_mode = GEN_RANDOM;
    mgmt_abort(1'b1, 4'd2, 32'h0111, 1, 1'b0);
    reg_read(4'd2, rdata);
    note($sformatf("SKP_INTERVAL %h after a reset one cycle into the write", rdata));
    mgmt_abort(1'b1, 4'd2, 32'h0222, 2, 1'b0);
    reg_read(4'd2, rdata);
    note($sformatf("SKP_INTERVAL %h after a reset two cycles into the write", rdata));
    mgmt_abort(1'b1, 4'd2, 32'h0333, 0, 1'b1);
    reg_expect(4'd2, 32'h0333);
    mgmt_abort(1'b0, 4'd3, 32'h0, 2, 1'b0);
    reg_read(4'd3, rdata);
    mgmt_abort(1'b1, 4'd1, 32'h0, 3, 1'b0);
    reg_read(4'd1, rdata);
    note($sformatf("MODE %h after a reset three cycles into the write", rdata));
    reg_write(4'd1, 32'h1);
    reg_write(4'd2, 32'h0);
    cycles(100);
  endtask

  // Core reset swept across register accesses
  task automatic sweep_access(input bit write, input logic [31:0] wdata, input int offset, output logic [31:0] rdata);
    sweep_offset = offset;
    sweep_base = -1;
    sweep_armed = 1'b1;
    cfg_access(write, 4'd2, wdata, rdata);
    while (sweep_armed)
      @(posedge clk);
    cycles(12);
  endtask

  task automatic test_reset_sweep();
    logic [31:0] rdata;
    int span;
    int kept_value;
    int reset_value;
    int write_ack;
    gen_mode = GEN_RANDOM;
    gen_percent = 30;
    gen_percent12 = 20;
    reg_read(4'd2, rdata);
    span = access_ack_edge - access_req_edge;
    note($sformatf("a register read takes %0d core cycles from request to acknowledge", span));
    kept_value = 0;
    reset_value = 0;
    // The acknowledge needs two management edges to cross, so a reset that takes effect within
    // ten core cycles of it comes after the access was performed.
    for (int offset = 0; offset <= span + 6; offset += 3) begin
      reg_write(4'd2, 32'h0100 + offset);
      sweep_access(1'b0, 32'h0, offset, rdata);
      if (rdata == 32'h0100 + offset)
        kept_value++;
      else
        reset_value++;
      if (sweep_reset_edge >= access_ack_edge - 10 && rdata !== 32'h0100 + offset)
        fail($sformatf("read performed before a core reset returned %h, expected %h", rdata, 32'h0100 + offset));
      sweep_access(1'b1, 32'h0200 + offset, offset, rdata);
      write_ack = access_ack_edge;
      reg_read(4'd2, rdata);
      if (sweep_reset_edge >= write_ack - 10 && rdata !== 32'h0)
        fail($sformatf("write performed before a core reset survived it: %h", rdata));
    end
    note($sformatf("reads across a core reset: %0d returned the value before it, %0d the reset value", kept_value, reset_value));
  endtask

  // Register map
  task automatic test_regs();
    logic [31:0] rdata;
    check_vectors();
    gen_mode = GEN_RANDOM;
    gen_percent = 50;
    gen_percent12 = 30;
    note("ID");
    reg_expect(4'd0, ID_VALUE);
    reg_write(4'd0, 32'h0);
    reg_expect(4'd0, ID_VALUE);
    note("MODE: slot_enable off and on, reserved bits");
    reg_expect(4'd1, 32'h1);
    reg_write(4'd1, 32'hFFFF_FFF0);
    reg_expect(4'd1, 32'h0);
    cycles(100);
    reg_write(4'd1, 32'h0000_00F1);
    reg_expect(4'd1, 32'h1);
    note("SKP_INTERVAL");
    reg_expect(4'd2, 32'h0);
    reg_write(4'd2, 32'hABCD_1234);
    reg_expect(4'd2, 32'h0000_1234);
    reg_write(4'd2, 32'h0);
    reg_expect(4'd2, 32'h0);
    note("STATUS, writes ignored");
    reg_read(4'd3, rdata);
    reg_write(4'd3, 32'hFFFF_FFFF);
    reg_read(4'd3, rdata);
    note("EVENTS");
    ack_mode = ACK_OFF;
    wait_window(3);
    send_ack(SEL_STALE, 0);
    send_ack(SEL_STALE, 1);
    send_ack(SEL_FUTURE, 7);
    send_nak(SEL_FUTURE, 3);
    send_nak(SEL_STALE, 2);
    send_nak(SEL_NEWEST, 0);
    wait_replay_done();
    ack_mode = ACK_PROMPT;
    cycles(20);
    reg_expect(4'd4, 32'h0001_0203);
    reg_write(4'd4, 32'h0);
    reg_expect(4'd4, 32'h0);
    note("reserved addresses");
    for (int addr = 5; addr < 16; addr++) begin
      reg_write(4'(addr), 32'hFFFF_FFFF);
      reg_expect(4'(addr), 32'h0);
    end
    reg_expect(4'd0, ID_VALUE);
    reg_expect(4'd1, 32'h1);
    reg_expect(4'd2, 32'h0);
    reg_expect(4'd4, 32'h0);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "phy_drop": test_phy_drop();
      "stall": test_stall();
      "skp": test_skp();
      "sparse": test_sparse();
      "acknak": test_acknak();
      "replay": test_replay();
      "full": test_full();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "regs": test_regs();
      "nak_next": test_nak_next();
      "few_free": test_few_free();
      "full_load": test_full_load();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Run the tests of a comma-separated list, draining and resetting the core between them
  task automatic run_tests(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != ",")
        continue;
      if (start > 0) begin
        drain();
        core_reset(8);
      end
      test_name = list.substr(start, i - 1);
      run_test(test_name);
      start = i + 1;
    end
  endtask

  // Sequence of a run
  initial begin : run
    logic [31:0] rdata;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int i = 0; i < HIST; i++) begin
      pr_at[i] = 1'b0;
      rstn_at[i] = 1'b0;
      oldest_at[i] = '0;
      nseq_at[i] = '0;
      free_min_at[i] = DEPTH;
      free_max_at[i] = DEPTH;
      events_at[i] = '0;
      rflag_at[i] = 2'b01;
      mode_a_at[i] = 32'h1;
      mode_b_at[i] = 32'h1;
      skp_a_at[i] = 32'h0;
      skp_b_at[i] = 32'h0;
    end
    for (int i = 0; i < 1024; i++)
      stored_edge[i] = 0;
    for (int i = 0; i < 64; i++)
      mrstn_at[i] = 1'b0;
    for (int i = 0; i < 4; i++)
      offer_tag[i] = 0;
    for (int i = 0; i < 3; i++) begin
      st_valid[i] = 1'b0;
      st_fi[i] = 0;
      st_beat[i] = 0;
    end
    note($sformatf("start, clk period %0.3f ns", period_ns));

    // Release the management reset on its own clock
    repeat (4) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    while (rst_assert_left > 0 || cyc < 20)
      @(posedge clk);
    cycles(4);

    run_tests(test_name);

    // Closing checks of every run
    drain();
    reg_read(4'd4, rdata);
    reg_read(4'd3, rdata);
    finished = 1'b1;
    note($sformatf("%0d flits, %0d replayed in %0d replays, %0d idle, %0d SKP, %0d slots, largest latency %0d",
                   live_flits, replayed_flits, replays_seen, idle_flits, skp_words, delivered_slots, max_latency));
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH PASS");
    $finish;
  end

endmodule
