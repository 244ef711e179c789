-- Replay protocol, messages

const
  DEPTH: 4;
  SEQS: 10;
  PAYLOADS: 12;
  LANE_SLOTS: 3;
  RETURN_SLOTS: 2;
  CORRUPTIONS: 2;
  REPEATS: 1;
  IN_FLIGHT: 2;
  BUG: 0;

type
  seq_t: 0..SEQS-1;
  index_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  data_t: 0..PAYLOADS-1;
  total_t: 0..PAYLOADS;

  flit_t: record
    idle: boolean;
    seq: seq_t;
    data: data_t;
  end;

  message_t: record
    nak: boolean;
    seq: seq_t;
  end;

  entry_t: record
    held: boolean;
    seq: seq_t;
    data: data_t;
  end;

var
  -- transmitter
  next_seq: seq_t;
  next_data: total_t;
  entry: array [index_t] of entry_t;
  oldest: index_t;
  oldest_seq: seq_t;
  allocated: count_t;
  unwritten: 0..IN_FLIGHT;
  writing: boolean;
  replay_pending: boolean;
  replay_start: index_t;
  replay_end: index_t;
  replaying: boolean;
  replay_pos: index_t;

  -- lanes and the Ack/Nak return path, both in order
  lane: array [0..LANE_SLOTS-1] of flit_t;
  lane_count: 0..LANE_SLOTS;
  back: array [0..RETURN_SLOTS-1] of message_t;
  back_count: 0..RETURN_SLOTS;

  -- receiver
  expected: seq_t;
  accepted: total_t;
  nak_wait: boolean;
  ack_due: boolean;
  corruptions_left: 0..CORRUPTIONS;
  repeats_left: 0..REPEATS;

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQS - first) % SEQS;
end;

function window_size(): count_t;
begin
  return allocated - unwritten;
end;

function in_window(n: seq_t): boolean;
begin
  return distance(oldest_seq, n) < window_size();
end;

function index_of(n: seq_t): index_t;
begin
  return (oldest + distance(oldest_seq, n)) % DEPTH;
end;

function newest_index(): index_t;
begin
  return (oldest + window_size() + DEPTH - 1) % DEPTH;
end;

function idle_on_lane(): boolean;
begin
  for i: 0..LANE_SLOTS-1 do
    if i < lane_count & lane[i].idle then
      return true;
    endif;
  endfor;
  return false;
end;

procedure send(idle: boolean; seq: seq_t; data: data_t);
begin
  assert lane_count < LANE_SLOTS "lane overflow";
  lane[lane_count].idle := idle;
  if !idle then
    lane[lane_count].seq := seq;
    lane[lane_count].data := data;
  endif;
  lane_count := lane_count + 1;
end;

procedure drop_lane_head();
begin
  for i: 0..LANE_SLOTS-2 do
    lane[i] := lane[i+1];
  endfor;
  undefine lane[LANE_SLOTS-1];
  lane_count := lane_count - 1;
end;

procedure reply(nak: boolean; seq: seq_t);
begin
  back[back_count].nak := nak;
  back[back_count].seq := seq;
  back_count := back_count + 1;
end;

-- Free the count oldest entries; the receiver must hold each already.
procedure free_oldest(count: count_t);
begin
  for i: 1..DEPTH do
    if i <= count then
      assert entry[oldest].held "freeing an entry that is not allocated";
      assert entry[oldest].data < accepted "entry freed before the receiver accepted it";
      entry[oldest].held := false;
      if !replaying & !replay_pending then
        undefine entry[oldest].seq;
        undefine entry[oldest].data;
      endif;
      oldest := (oldest + 1) % DEPTH;
      oldest_seq := (oldest_seq + 1) % SEQS;
      allocated := allocated - 1;
    endif;
  endfor;
end;

-- Transmitter: number, write, send

rule "number a flit"
  next_data < PAYLOADS & allocated < DEPTH & unwritten < IN_FLIGHT & !replaying
==>
var slot: index_t;
begin
  slot := (oldest + allocated) % DEPTH;
  assert !entry[slot].held "allocating an entry that is still held";
  entry[slot].held := true;
  if BUG = 4 then
    entry[slot].seq := next_seq;
    entry[slot].data := next_data;
  endif;
  next_seq := (next_seq + 1) % SEQS;
  next_data := next_data + 1;
  allocated := allocated + 1;
  unwritten := unwritten + 1;
end;

rule "write stage starts a numbered flit"
  unwritten > 0 & !writing & !replaying & !replay_pending
==>
begin
  writing := true;
end;

rule "write stage finishes the flit, which goes out"
  writing & lane_count < LANE_SLOTS
==>
var slot: index_t;
begin
  slot := (oldest + window_size()) % DEPTH;
  entry[slot].seq := (next_seq + SEQS - unwritten) % SEQS;
  entry[slot].data := next_data - unwritten;
  send(false, entry[slot].seq, entry[slot].data);
  unwritten := unwritten - 1;
  writing := false;
end;

rule "idle flit goes out"
  !writing & !replaying & !replay_pending & lane_count < LANE_SLOTS & !idle_on_lane()
==>
begin
  send(true, 0, 0);
end;

rule "replay starts at the write stage's flit boundary"
  replay_pending & !writing
==>
begin
  replay_pending := false;
  replaying := true;
  replay_pos := replay_start;
  undefine replay_start;
  if BUG != 3 then
    replay_end := newest_index();
  endif;
end;

rule "replay sends a flit"
  replaying & lane_count < LANE_SLOTS
==>
begin
  send(false, entry[replay_pos].seq, entry[replay_pos].data);
  if replay_pos = replay_end then
    replaying := false;
    undefine replay_pos;
    undefine replay_end;
    for i: index_t do
      if !entry[i].held then
        undefine entry[i].seq;
        undefine entry[i].data;
      endif;
    endfor;
  else
    replay_pos := (replay_pos + 1) % DEPTH;
  endif;
end;

rule "Ack or Nak arrives"
  back_count > 0
==>
var message: message_t; offset: seq_t;
begin
  message := back[0];
  for i: 0..RETURN_SLOTS-2 do
    back[i] := back[i+1];
  endfor;
  undefine back[RETURN_SLOTS-1];
  back_count := back_count - 1;

  if in_window(message.seq) then
    offset := distance(oldest_seq, message.seq);
    if !message.nak then
      if BUG = 1 & offset + 2 <= window_size() then
        free_oldest(offset + 2);
      else
        free_oldest(offset + 1);
      endif;
    else
      if BUG = 2 then
        free_oldest(offset + 1);
      else
        free_oldest(offset);
      endif;
      if replaying then
        assert (replay_end + DEPTH - oldest) % DEPTH < window_size() "Nak during a replay names a flit beyond the replay's end";
        if BUG != 5 then
          replay_pos := index_of(message.seq);
        endif;
      else
        replay_pending := true;
        if BUG = 6 then
          replay_start := message.seq % DEPTH;
        else
          replay_start := index_of(message.seq);
        endif;
        if BUG = 3 then
          replay_end := newest_index();
        endif;
      endif;
    endif;

  -- A Nak of the number after the window acknowledges the window and replays nothing
  elsif message.nak & distance(oldest_seq, message.seq) = window_size() then
    if BUG != 7 then
      free_oldest(window_size());
    endif;
  else
    assert !message.nak "Nak outside the window and not the number after it";
  endif;
end;

-- Receiver

-- The Nak may stand in for an Ack that is due, because it acknowledges every
-- flit before the expected one.
ruleset keep_ack: boolean do
rule "receiver finds a flit corrupted"
  lane_count > 0 & corruptions_left > 0 & back_count < RETURN_SLOTS & (keep_ack | ack_due)
==>
begin
  drop_lane_head();
  corruptions_left := corruptions_left - 1;
  nak_wait := true;
  if !keep_ack then
    ack_due := false;
  endif;
  if BUG = 8 then
    reply(true, (expected + 2) % SEQS);
  else
    reply(true, expected);
  endif;
end;
endruleset;

rule "receiver takes a good flit"
  lane_count > 0
==>
var flit: flit_t; ahead: seq_t;
begin
  flit := lane[0];
  drop_lane_head();
  if !flit.idle then
    ahead := distance(expected, flit.seq);
    assert ahead <= DEPTH | ahead >= SEQS - DEPTH "sequence space too small";
    if ahead = 0 then
      assert flit.data = accepted "accepted data differs from the data sent";
      accepted := accepted + 1;
      expected := (expected + 1) % SEQS;
      nak_wait := false;
      ack_due := true;
    elsif ahead < SEQS / 2 then
      assert nak_wait "flit ahead of the expected one with no Nak outstanding";
    endif;
  endif;
end;

rule "receiver sends an Ack"
  ack_due & back_count < RETURN_SLOTS
==>
begin
  ack_due := false;
  reply(false, (expected + SEQS - 1) % SEQS);
end;

rule "receiver repeats an Ack"
  accepted > 0 & !ack_due & repeats_left > 0 & back_count < RETURN_SLOTS
==>
begin
  repeats_left := repeats_left - 1;
  reply(false, (expected + SEQS - 1) % SEQS);
end;

startstate
begin
  next_seq := 0;
  next_data := 0;
  for i: index_t do
    entry[i].held := false;
    undefine entry[i].seq;
    undefine entry[i].data;
  endfor;
  oldest := 0;
  oldest_seq := 0;
  allocated := 0;
  unwritten := 0;
  writing := false;
  replay_pending := false;
  undefine replay_start;
  undefine replay_end;
  replaying := false;
  undefine replay_pos;
  undefine lane;
  lane_count := 0;
  undefine back;
  back_count := 0;
  expected := 0;
  accepted := 0;
  nak_wait := false;
  ack_due := false;
  corruptions_left := CORRUPTIONS;
  repeats_left := REPEATS;
end;

invariant "every flit the receiver still needs is held"
  distance(oldest_seq, expected) <= allocated;

invariant "receiver never accepts more than was sent"
  accepted <= next_data;

liveness "every flit is delivered and freed"
  accepted = PAYLOADS & allocated = 0;
