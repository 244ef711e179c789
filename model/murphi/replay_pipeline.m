-- Replay pipeline, cycle by cycle

type
  revision_t: enum {BASE, ECO1, ECO2};

const
  REVISION: BASE;
  DEPTH: 4;
  PAIR: 2;
  SEQS: 8;
  HEADROOM: 0;
  HEADROOM_WRITES: 0;
  FREE_RETURN: 1;
  ACK_DELAY: 1;
  SKP_INTERVAL: 2;
  SLOTS: 2;

  -- The ECO revisions place slots by position, up to GROUP accepted at an
  -- edge, and KINDS = 2 offers a 12-byte slot at the split position. To stay
  -- under five minutes the ECO 1 run leaves out SKP words, and the ECO 2 run
  -- that writes N leaves out SKP words and keeps one slot a group and two
  -- waiting. The reset of N and the register-port crossing are left out, and
  -- a write takes effect between two edges.
  GROUP: 1;
  KINDS: 1;
  QUEUE: 10;
  READY_SLOTS: 6;
  SPLIT: 7;
  LAST_POSITION: 14;
  BUG: 0;

type
  seq_t: 0..SEQS-1;
  index_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  beat_t: 0..3;
  tag_t: 0..3;
  input_t: 0..DEPTH+1;
  field_t: 0..15;
  position_t: 0..LAST_POSITION+2;
  word_t: enum {EMPTY, LIVE, REPLAYED, SKP};
  replay_t: enum {OFF, PENDING, ACTIVE};

  beat_r: record
    valid: boolean;
    tag: tag_t;
    beat: beat_t;
    numbered: boolean;
    seq: seq_t;
    entry: index_t;
    split: boolean;
  end;

  read_r: record
    valid: boolean;
    entry: index_t;
    beat: beat_t;
    data: seq_t;
  end;

  lane_r: record
    kind: word_t;
    tag: tag_t;
    beat: beat_t;
    seq: seq_t;
    split: boolean;
  end;

  ack_r: record
    valid: boolean;
    seq: seq_t;
  end;

var
  phy_q: boolean;

  -- packer, encoder stages, lane register
  build: beat_r;
  stage1: beat_r;
  stage2: beat_r;
  lane: lane_r;

  -- replay buffer
  mem: array [index_t] of array [beat_t] of seq_t;
  next_seq: seq_t;
  oldest: index_t;
  oldest_seq: seq_t;
  allocated: count_t;
  window: count_t;
  replay: replay_t;
  start_entry: index_t;
  end_entry: index_t;
  restart: boolean;
  restart_entry: index_t;
  rd: read_r;
  late_start: boolean;

  -- SKP, slot input, Ack return
  skp_count: 0..SKP_INTERVAL;
  skp_due: boolean;
  waiting: 0..QUEUE+GROUP;
  slot_ready: boolean;
  offered: 0..SLOTS;
  taken: 0..SLOTS;
  ack_line: array [0..ACK_DELAY-1] of ack_r;
  headroom: field_t;

  -- lane stream checker
  started: boolean;
  last_tag: tag_t;
  last_beat: beat_t;
  after_beat3: boolean;
  expect_seq: seq_t;
  expect_beat: beat_t;
  expect_first: boolean;
  empties: 0..1;
  end_seq: seq_t;
  restart_seq: seq_t;
  restart_after: seq_t;
  restart_armed: boolean;
  queued_seq: seq_t;
  boundary_end: seq_t;

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQS - first) % SEQS;
end;

function in_window(n: seq_t): boolean;
begin
  return distance(oldest_seq, n) < window;
end;

function index_of(n: seq_t): index_t;
begin
  return (oldest + distance(oldest_seq, n)) % DEPTH;
end;

-- Entries that slot_ready and an empty flit need
function room(): field_t;
begin
  if headroom > 2 | BUG = 10 then
    return headroom;
  endif;
  return 2;
end;

function number_room(): 0..17;
begin
  if BUG = 8 then
    return headroom + 2;
  endif;
  return room();
end;

-- Slots that may wait after an edge that sets slot_ready
function ready_slots(): 0..QUEUE;
begin
  if REVISION = BASE then
    return 1;
  endif;
  return READY_SLOTS;
end;

procedure free_oldest(count: count_t);
begin
  for i: 1..DEPTH do
    if i <= count then
      if replay = OFF then
        undefine mem[oldest];
      endif;
      oldest := (oldest + 1) % DEPTH;
      oldest_seq := (oldest_seq + 1) % SEQS;
      allocated := allocated - 1;
      window := window - 1;
    endif;
  endfor;
end;

-- Check each word that the adapter takes from the lanes.
procedure check_taken(word: lane_r);
begin
  switch word.kind
  case EMPTY:
    if started then
      assert replay = ACTIVE & expect_first & empties = 0 "empty lane word outside a replay start";
      empties := 1;
    endif;
  case SKP:
    assert after_beat3 "SKP word inside a flit";
  case LIVE:
    assert isundefined(expect_seq) | expect_first "live beat before the replay ended";
    if REVISION != BASE then
      assert !word.split "data in the split position";
    endif;
    if started & !isundefined(last_tag) then
      if last_beat = 3 then
        assert word.beat = 0 & word.tag = (last_tag + 1) % 4 "live beat lost or repeated";
      else
        assert word.beat = last_beat + 1 & word.tag = last_tag "live beat lost or repeated";
      endif;
    endif;
    started := true;
    last_tag := word.tag;
    last_beat := word.beat;
    after_beat3 := word.beat = 3;
  case REPLAYED:
    assert !isundefined(expect_seq) "replayed beat with no replay";
    if expect_beat = 0 & restart_armed then
      expect_seq := restart_seq;
      undefine restart_seq;
      undefine restart_after;
      restart_armed := false;
    endif;
    assert word.seq = expect_seq & word.beat = expect_beat "replayed beat differs from the stored flit";
    if expect_first then
      end_seq := boundary_end;
    endif;
    expect_first := false;
    after_beat3 := word.beat = 3;
    if word.beat = 3 then
      expect_beat := 0;
      expect_seq := (expect_seq + 1) % SEQS;
      if !isundefined(restart_after) then
        if word.seq = restart_after then
          restart_armed := true;
        endif;
      endif;
      if word.seq = end_seq & isundefined(restart_seq) then
        empties := 0;
        if isundefined(queued_seq) then
          undefine expect_seq;
          undefine expect_beat;
          undefine expect_first;
          undefine end_seq;
        else
          expect_seq := queued_seq;
          expect_first := true;
          undefine queued_seq;
        endif;
      endif;
    else
      expect_beat := word.beat + 1;
    endif;
  endswitch;
end;

ruleset phy: boolean; offer: 0..GROUP; ack: input_t; nak: input_t; kind: 0..KINDS-1 do
rule "clock edge"
  (FREE_RETURN = 1 | (ack = DEPTH+1 & nak = DEPTH+1))
  & (offer = 0 | (slot_ready & (FREE_RETURN = 1 | offered + offer <= SLOTS)))
  & (nak = DEPTH+1 | ((replay != ACTIVE | isundefined(restart_seq)) & isundefined(queued_seq)))
  & (kind = 0 | (build.beat = 1 & waiting >= 4))
==>
var
  take: boolean;
  advance: boolean;
  read: boolean;
  read_entry: index_t;
  read_beat: beat_t;
  write: boolean;
  word: lane_r;
  next_rd: read_r;
  free: count_t;
  offset: seq_t;
  returned: ack_r;
  boundary: boolean;
  completed: boolean;
  ack_seq: seq_t;
  nak_seq: seq_t;
  filled: 0..4;
  position: position_t;
  idle_start: boolean;
begin
  ack_seq := (oldest_seq + ack) % SEQS;
  nak_seq := (oldest_seq + nak) % SEQS;
  take := phy_q;
  boundary := replay = ACTIVE & !rd.valid;
  advance := (take | BUG = 5) & (!skp_due | BUG = 6) & replay != ACTIVE;

  -- Choose the replay read address
  read := false;
  if replay = ACTIVE & !late_start then
    read := true;
    if !rd.valid then
      read_entry := start_entry;
      read_beat := 0;
    elsif !(take & !skp_due) & BUG != 3 then
      read_entry := rd.entry;
      read_beat := rd.beat;
    elsif rd.beat < 3 then
      read_entry := rd.entry;
      read_beat := rd.beat + 1;
    elsif restart then
      read_entry := restart_entry;
      read_beat := 0;
      restart := false;
      undefine restart_entry;
    elsif rd.entry != end_entry then
      read_entry := (rd.entry + 1) % DEPTH;
      read_beat := 0;
    else
      read := false;
    endif;
  endif;
  write := (advance | (BUG = 1 & boundary & take & !skp_due)) & stage2.valid & stage2.numbered;
  completed := write & stage2.beat = 3;

  -- Check the single-port pairs
  if read & write then
    assert read_entry / PAIR != stage2.entry / PAIR "SRAM pair read and written in one cycle";
  endif;

  -- Check the word the adapter takes
  if take then
    check_taken(lane);
  endif;

  -- Load the lane register
  undefine word;
  if take | (BUG = 5 & advance) then
    if skp_due then
      word.kind := SKP;
      skp_due := false;
    elsif advance then
      if stage2.valid then
        word.kind := LIVE;
        word.tag := stage2.tag;
        word.beat := stage2.beat;
        if REVISION != BASE then
          word.split := stage2.split;
        endif;
      else
        word.kind := EMPTY;
      endif;
    elsif rd.valid then
      word.kind := REPLAYED;
      word.seq := rd.data;
      word.beat := rd.beat;
    else
      word.kind := EMPTY;
    endif;
    lane := word;
  endif;

  -- Count flits for SKP and return Acks
  undefine returned;
  returned.valid := false;
  if take & (word.kind = LIVE | word.kind = REPLAYED) then
    if word.beat = 3 then
      if SKP_INTERVAL = 0 then
        skp_count := 0;
      elsif skp_count + 1 >= SKP_INTERVAL then
        skp_count := 0;
        skp_due := true;
      else
        skp_count := skp_count + 1;
      endif;
      if FREE_RETURN = 0 & word.kind = LIVE then
        returned := ack_line[0];
        for i: 0..ACK_DELAY-1 do
          if i < ACK_DELAY-1 then
            ack_line[i] := ack_line[i+1];
          endif;
        endfor;
        undefine ack_line[ACK_DELAY-1];
        ack_line[ACK_DELAY-1].valid := stage2.numbered;
        if stage2.numbered then
          ack_line[ACK_DELAY-1].seq := stage2.seq;
        endif;
      endif;
    endif;
  endif;

  -- Advance the replay read
  undefine next_rd;
  next_rd.valid := false;
  if read then
    next_rd.valid := true;
    next_rd.entry := read_entry;
    next_rd.beat := read_beat;
    next_rd.data := mem[read_entry][read_beat];
  endif;
  if replay = ACTIVE & !read & !late_start then
    replay := OFF;
    undefine start_entry;
    undefine end_entry;
    for i: index_t do
      if (i + DEPTH - oldest) % DEPTH >= allocated then
        undefine mem[i];
      endif;
    endfor;
  endif;
  rd := next_rd;
  late_start := false;

  -- Write the replay buffer
  free := DEPTH - allocated;
  if write then
    mem[stage2.entry][stage2.beat] := stage2.seq;
    if stage2.beat = 0 then
      undefine mem[stage2.entry][1];
      undefine mem[stage2.entry][2];
      undefine mem[stage2.entry][3];
    endif;
  endif;

  -- Advance the live pipeline and number flits at beat 0
  filled := 0;
  idle_start := false;
  if advance then
    stage2 := stage1;
    if build.beat = 0 then
      build.numbered := free >= 1 & ((waiting > 0 & BUG != 11) | free >= number_room() | BUG = 2);

      -- Number the flit whenever slot_ready is set, because a group accepted
      -- at this edge goes into its later beats even if N has just risen.
      if REVISION = ECO2 & slot_ready & BUG != 9 then
        build.numbered := true;
      endif;

      if build.numbered then
        assert free >= 1 "flit numbered with no free entry";
        build.seq := next_seq;
        build.entry := (oldest + allocated) % DEPTH;
        next_seq := (next_seq + 1) % SEQS;
        allocated := allocated + 1;
      else
        assert waiting = 0 "queued slot waits behind an idle flit";
        assert offer = 0 "slot accepted at the start of an idle flit";
        idle_start := true;
      endif;
    endif;

    -- Fill the beat's positions in order, stepping over the split slot
    if REVISION != BASE then
      build.split := false;
      if build.numbered then
        position := build.beat * 4;
        for i: 0..3 do
          if filled < waiting & position <= LAST_POSITION & position / 4 = build.beat then
            if position = SPLIT & !(BUG = 7 & kind = 1) then
              position := position + 1;
            else
              build.split := build.split | position = SPLIT;
              filled := filled + 1;
              position := position + 1;
            endif;
          endif;
        endfor;
      endif;
    endif;

    stage1 := build;
    if REVISION = BASE & build.numbered & waiting > 0 then
      filled := 1;
    endif;
    waiting := waiting - filled;
    if FREE_RETURN = 0 then
      taken := taken + filled;
    endif;
    if build.beat = 3 then
      build.beat := 0;
      build.tag := (build.tag + 1) % 4;
      build.numbered := false;
      undefine build.seq;
      undefine build.entry;
    else
      build.beat := build.beat + 1;
    endif;
  endif;

  -- Judge Ack, then Nak, against the window before this edge's write
  if returned.valid then
    assert in_window(returned.seq) "delayed Ack outside the window";
    free_oldest(distance(oldest_seq, returned.seq) + 1);
  endif;
  if ack <= DEPTH then
    if in_window(ack_seq) then
      free_oldest(distance(oldest_seq, ack_seq) + 1);
    endif;
  endif;
  if nak <= DEPTH then
    if in_window(nak_seq) then
      offset := distance(oldest_seq, nak_seq);
      free_oldest(offset);
      if replay = ACTIVE then
        restart := true;
        restart_entry := oldest;
        restart_seq := nak_seq;
        if next_rd.valid then
          restart_after := next_rd.data;
        else
          restart_after := expect_seq;
        endif;
      else
        replay := PENDING;
        start_entry := oldest;
        if isundefined(expect_seq) | (expect_first & isundefined(queued_seq)) then
          expect_seq := nak_seq;
          expect_beat := 0;
          expect_first := true;
          empties := 0;
        else
          queued_seq := nak_seq;
        endif;
      endif;
    elsif distance(oldest_seq, nak_seq) = window then
      free_oldest(window);
    endif;
  endif;
  if completed then
    window := window + 1;
  endif;

  -- Start a pending replay at the write stage's flit boundary
  if replay = PENDING & stage2.valid & stage2.beat = 0 then
    replay := ACTIVE;
    end_entry := (oldest + window + DEPTH - 1) % DEPTH;
    boundary_end := (oldest_seq + window + SEQS - 1) % SEQS;
    undefine rd;
    rd.valid := false;
    late_start := BUG = 4;
  endif;

  -- Slot input and registered ready
  if REVISION != BASE then
    assert waiting <= QUEUE "slot queue overflow";
  endif;
  waiting := waiting + offer;
  if FREE_RETURN = 0 then
    offered := offered + offer;
  endif;
  slot_ready := replay = OFF & waiting <= ready_slots() & free >= room();
  if idle_start then
    assert !slot_ready "slot_ready set over an idle flit";
  endif;
  phy_q := phy;
end;
endruleset;

-- Write N over the register port, which can land between any two edges
ruleset value: 0..HEADROOM_WRITES do
rule "write the headroom field"
  REVISION = ECO2 & HEADROOM_WRITES > 0 & value != headroom
==>
begin
  headroom := value;
end;
endruleset;

startstate
begin
  phy_q := false;
  undefine build;
  build.valid := true;
  build.beat := 0;
  build.tag := 0;
  build.numbered := false;
  if REVISION != BASE then
    build.split := false;
  endif;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine lane;
  lane.kind := EMPTY;
  undefine mem;
  next_seq := 0;
  oldest := 0;
  oldest_seq := 0;
  allocated := 0;
  window := 0;
  replay := OFF;
  undefine start_entry;
  undefine end_entry;
  restart := false;
  undefine restart_entry;
  undefine rd;
  rd.valid := false;
  late_start := false;
  skp_count := 0;
  skp_due := false;
  waiting := 0;
  slot_ready := false;
  offered := 0;
  taken := 0;
  headroom := HEADROOM;
  for i: 0..ACK_DELAY-1 do
    undefine ack_line[i];
    ack_line[i].valid := false;
  endfor;
  started := false;
  undefine last_tag;
  undefine last_beat;
  after_beat3 := false;
  undefine expect_seq;
  undefine expect_beat;
  undefine expect_first;
  empties := 0;
  undefine end_seq;
  undefine restart_seq;
  undefine restart_after;
  restart_armed := false;
  undefine queued_seq;
  undefine boundary_end;
end;

invariant "no more than two slots wait"
  REVISION != BASE | waiting <= 2;

liveness "slot_ready rises"
  slot_ready | offered = SLOTS | FREE_RETURN = 1;

liveness "every offered slot leaves in a flit"
  taken = SLOTS | FREE_RETURN = 1;

liveness "a replay ends"
  replay = OFF | FREE_RETURN = 1;
