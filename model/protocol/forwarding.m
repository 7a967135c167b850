-- ============================================================================
-- forwarding.m
-- Link receive, frame buffer, forwarding and rate buffer
-- ============================================================================

const
  STREAMS     : 2;
  FRAMES      : 2;
  SLOTS       : 3;
  IN_FLIGHT   : 2;
  RB_WORDS    : 3;

  -- The source sends own words. The run with three buffered frames turns
  -- them off to stay within its time limit.
  OWN_WORDS   : true;

  -- Slot table code of the own stream, as in the table registers. Code 15
  -- is unused.
  OWN         : 8;

  -- Slot tables, four bits a slot with slot 0 in bits [3:0]. Bank b of
  -- generation g is the table that software writes for version b the g-th
  -- time round. In generation 1, bank 1 gives stream 1 fewer outgoing slots
  -- than incoming ones and bank 0 gives it none, so its words are left over
  -- into later frames and can fill the buffer.
  IN_B0_G0    : 0x108;
  OUT_B0_G0   : 0xF01;
  IN_B0_G1    : 0x018;
  OUT_B0_G1   : 0xFF0;
  IN_B1_G0    : 0x080;
  OUT_B1_G0   : 0x100;
  IN_B1_G1    : 0x811;
  OUT_B1_G1   : 0x001;

  -- Each switch selects a rule that the model rejects, and the check must
  -- then fail. SERVE_FAILED_FRAMES sends the words of a failed frame under
  -- an inverted CRC and keeps its unsent words. REWRITE_ON_RX_VERSION lets
  -- software rewrite a bank once the receive status has left it, with no
  -- check that forward_tx still holds frames sorted with it.
  -- SERVE_AT_FULL_BUFFER serves a frame that fills the buffer while older
  -- frames still hold unsent words.
  SERVE_FAILED_FRAMES    : false;
  REWRITE_ON_RX_VERSION  : false;
  SERVE_AT_FULL_BUFFER   : false;

type
  stream_t    : 0..STREAMS-1;
  origin_t    : 0..STREAMS;
  code_t      : 0..15;
  slot_t      : 0..SLOTS-1;
  position_t  : 0..SLOTS;
  version_t   : 0..1;
  sequence_t  : 0..IN_FLIGHT-1;
  count_t     : 0..IN_FLIGHT;
  entry_t     : 0..FRAMES-1;
  frames_t    : 0..FRAMES;
  rb_index_t  : 0..RB_WORDS-1;
  rb_count_t  : 0..RB_WORDS;
  state_t     : enum { FREE, FILLING, CHECKED };

  -- A word of a bad frame is garbage, so its origin and sequence are left
  -- undefined. Origin STREAMS is the own stream. The sequence number counts
  -- the good words of the same origin still ahead of this one.
  word_t : record
    good   : boolean;
    origin : origin_t;
    seq    : sequence_t;
  end;

  frame_t : record
    state    : state_t;
    tv       : version_t;
    crc_good : boolean;
    streams  : array [stream_t] of boolean;
    dv       : array [slot_t] of boolean;
    data     : array [slot_t] of word_t;
  end;

var
  -- link source
  in_frame      : boolean;
  frame_good    : boolean;
  position      : position_t;
  rx_tv         : version_t;
  sent_tv       : version_t;
  source_tv     : version_t;
  in_flight     : array [origin_t] of count_t;

  -- frame buffer, oldest frame first, and its pointer crossings
  frames        : array [entry_t] of frame_t;
  checked       : frames_t;
  checked_at_tx : frames_t;
  freed_unseen  : frames_t;

  -- forward_tx, with frames before base already sent or dropped
  base          : frames_t;
  stream_frame  : array [stream_t] of frames_t;
  stream_slot   : array [stream_t] of slot_t;
  tx_active     : boolean;
  tx_position   : position_t;
  tx_tv         : version_t;
  tx_serve      : boolean;
  tx_good       : boolean;
  events        : array [stream_t] of position_t;
  accepted      : array [stream_t] of position_t;

  -- rate buffer, oldest unread word first
  rb            : array [rb_index_t] of word_t;
  written       : rb_count_t;
  committed     : rb_count_t;
  published     : rb_count_t;

  -- status
  active_version   : version_t;
  last_good_tv     : version_t;

  -- tables, as the source and as link_rx and forward_tx use them
  generation_source : array [version_t] of version_t;
  generation_link   : array [version_t] of version_t;
  apply_link        : boolean;
  rewritten         : boolean;

-- ============================================================================
-- Tables
-- ============================================================================

function table_word(outgoing : boolean; bank : version_t; generation : version_t) : 0..0xFFF;
begin
  if bank = 0 & generation = 0 then
    return outgoing ? OUT_B0_G0 : IN_B0_G0;
  elsif bank = 0 then
    return outgoing ? OUT_B0_G1 : IN_B0_G1;
  elsif generation = 0 then
    return outgoing ? OUT_B1_G0 : IN_B1_G0;
  else
    return outgoing ? OUT_B1_G1 : IN_B1_G1;
  end;
end;

function slot_code(outgoing : boolean; bank : version_t; generation : version_t; slot : slot_t) : code_t;
begin
  return (table_word(outgoing, bank, generation) >> (4 * slot)) & 15;
end;

function is_stream(code : code_t) : boolean;
begin
  return code < STREAMS;
end;

-- Words of a good frame follow the source's own table
function link_word_ok(dv : boolean; code : code_t) : boolean;
begin
  if !frame_good | !dv then
    return true;
  elsif code = OWN then
    return OWN_WORDS & in_flight[STREAMS] < IN_FLIGHT;
  elsif is_stream(code) then
    return in_flight[code] < IN_FLIGHT;
  else
    return false;
  end;
end;

function later_word(word : word_t; origin : origin_t) : boolean;
begin
  return !isundefined(word.good) & word.good & word.origin = origin & word.seq > 0;
end;

-- A consumer took the oldest good word of this origin. Own words are
-- counted in the rate buffer and downstream words in the frame buffer.
procedure retire(origin : origin_t);
begin
  in_flight[origin] := in_flight[origin] - 1;
  if origin = STREAMS then
    for i : rb_index_t do
      if later_word(rb[i], origin) then
        rb[i].seq := rb[i].seq - 1;
      end;
    end;
  else
    for e : entry_t do
      for j : slot_t do
        if !isundefined(frames[e].dv[j]) & frames[e].dv[j] & later_word(frames[e].data[j], origin) then
          frames[e].data[j].seq := frames[e].data[j].seq - 1;
        end;
      end;
    end;
  end;
end;

procedure rewind_rate_buffer();
begin
  while written > committed do
    written := written - 1;
    undefine rb[written];
  end;
end;

procedure end_rx_frame();
begin
  in_frame := false;
  undefine frame_good;
  undefine position;
  undefine rx_tv;
  undefine sent_tv;
end;

-- ============================================================================
-- Link and link_rx
-- ============================================================================

-- A bad frame may carry any TV and DV bits, since the corruption can hit
-- any bit that the CRC covers. A frame start inside a frame ends it as
-- failed, which is a bad frame with its later slots empty, so it needs no
-- rule of its own.
ruleset tv : version_t do
ruleset good : boolean do
rule "frame start"
  !in_frame
  & checked + freed_unseen < FRAMES
  & (!good | tv = source_tv)
==>
var
  entry : entry_t;
begin
  entry := checked;
  assert frames[entry].state = FREE "frame start into a buffered frame";

  in_frame := true;
  frame_good := good;
  position := 0;
  rx_tv := tv;
  sent_tv := source_tv;
  frames[entry].state := FILLING;
  frames[entry].tv := tv;
  for s : stream_t do
    frames[entry].streams[s] := false;
  end;
end;
end;
end;

ruleset dv : boolean do
rule "slot"
  in_frame & position < SLOTS
  & link_word_ok(dv, slot_code(false, rx_tv, generation_source[rx_tv], position))
==>
var
  entry       : entry_t;
  sent_code   : code_t;
  rx_code     : code_t;
  word        : word_t;
begin
  entry := checked;
  sent_code := slot_code(false, rx_tv, generation_source[rx_tv], position);
  rx_code := slot_code(false, rx_tv, generation_link[rx_tv], position);
  undefine word;

  -- word on the link
  if frame_good then
    if dv then
      if sent_code = OWN then
        word.origin := STREAMS;
      else
        word.origin := sent_code;
      end;
      word.good := true;
      word.seq := in_flight[word.origin];
      in_flight[word.origin] := in_flight[word.origin] + 1;
    end;
  elsif dv then
    word.good := false;
  end;

  -- frame buffer keeps every slot
  frames[entry].dv[position] := dv;
  if dv & is_stream(rx_code) then
    frames[entry].streams[rx_code] := true;
  end;
  if dv then
    frames[entry].data[position] := word;
  else
    undefine frames[entry].data[position];
  end;

  -- Own words into the rate buffer. A bad frame can mark more own slots than
  -- the source sent, so its words are dropped when the buffer is full.
  if dv & rx_code = OWN then
    if written < RB_WORDS then
      assert isundefined(rb[written].good) "rate buffer word overwritten";
      rb[written] := word;
      written := written + 1;
    else
      assert !frame_good "rate buffer overflow";
    end;
  end;

  position := position + 1;
end;
end;

rule "crc word"
  in_frame & position = SLOTS
==>
var
  entry : entry_t;
begin
  entry := checked;
  frames[entry].crc_good := frame_good;
  frames[entry].state := CHECKED;
  checked := checked + 1;

  if frame_good then
    committed := written;
    active_version := rx_tv;
    last_good_tv := sent_tv;
  else
    rewind_rate_buffer();
  end;

  -- A failed frame goes out with no words, so its slots are never read
  -- again. They are left undefined to keep the state space small.
  if !frame_good & !SERVE_FAILED_FRAMES then
    undefine frames[entry].streams;
    undefine frames[entry].dv;
    undefine frames[entry].data;
  end;

  end_rx_frame();
end;

-- ============================================================================
-- Pointer crossings
-- ============================================================================

rule "rx frame pointer reaches tx"
  checked_at_tx < checked
==>
begin
  checked_at_tx := checked_at_tx + 1;
end;

rule "tx frame pointer reaches rx"
  freed_unseen > 0
==>
begin
  freed_unseen := freed_unseen - 1;
end;

rule "committed pointer steps to core"
  published < committed
==>
begin
  published := published + 1;
end;

-- ============================================================================
-- forward_tx
-- ============================================================================

function incoming_stream(frame : entry_t; slot : slot_t; stream : stream_t) : boolean;
begin
  return frames[frame].dv[slot]
         & slot_code(false, frames[frame].tv, generation_link[frames[frame].tv], slot) = stream;
end;

-- Words of a stream that a failed outgoing frame drops. They are the oldest
-- of the stream, and the next display sees the failed frame in their place.
procedure drop_unsent(stream : stream_t; last : entry_t);
begin
  for f : entry_t do
    for j : slot_t do
      if f >= stream_frame[stream] & f <= last
         & (f > stream_frame[stream] | j >= stream_slot[stream])
         & frames[f].crc_good
         & incoming_stream(f, j, stream)
         & !isundefined(frames[f].data[j].good) then
        if frames[f].data[j].good then
          assert frames[f].data[j].seq = 0 "dropped words are not the oldest";
          undefine frames[f].data[j];
          retire(stream);
        end;
      end;
    end;
  end;
end;

-- A failed frame, or one that fills the buffer while the oldest frame still
-- holds unsent words, goes out with no words and an inverted CRC.
rule "outgoing frame start"
  !tx_active & checked_at_tx > base
==>
begin
  assert frames[base].state = CHECKED "forward_tx reads an unchecked frame";

  tx_active := true;
  tx_position := 0;
  tx_tv := frames[base].tv;
  tx_serve := (frames[base].crc_good | SERVE_FAILED_FRAMES)
              & (base != FRAMES - 1 | SERVE_AT_FULL_BUFFER);
  tx_good := frames[base].crc_good & tx_serve;
  for s : stream_t do
    events[s] := 0;
    accepted[s] := 0;
  end;

  -- stream pointers that this frame moves on
  for s : stream_t do
    if !tx_serve then
      drop_unsent(s, base);
    end;
    if !tx_serve | (stream_frame[s] = base & !frames[base].streams[s]) then
      stream_frame[s] := base + 1;
      stream_slot[s] := 0;
    end;
  end;

  base := base + 1;
end;

rule "outgoing slot"
  tx_active & tx_position < SLOTS
==>
var
  code   : code_t;
  frame  : entry_t;
  found  : boolean;
  more   : boolean;
  slot   : slot_t;
  next   : frames_t;
  word   : word_t;
begin
  code := slot_code(true, tx_tv, generation_link[tx_tv], tx_position);

  if tx_serve & is_stream(code) & stream_frame[code] < base then
    -- oldest unsent word of the stream
    frame := stream_frame[code];
    found := false;
    more := false;
    for j : slot_t do
      if j >= stream_slot[code] & incoming_stream(frame, j, code) then
        if found then
          more := true;
        else
          found := true;
          slot := j;
        end;
      end;
    end;
    assert found "stream pointer on a frame without a word of its stream";

    -- step the pointer, to the next frame with words of the stream if needed
    if more then
      stream_slot[code] := slot + 1;
    else
      next := base;
      for f : entry_t do
        if f > frame & f < base & frames[f].streams[code] & next = base then
          next := f;
        end;
      end;
      stream_frame[code] := next;
      stream_slot[code] := 0;
    end;

    word := frames[frame].data[slot];
    events[code] := events[code] + 1;

    -- The next display takes the words of a served frame only if its CRC is
    -- good. A table copied during a failed frame can send a slot twice, so
    -- only good words are marked as used.
    if frames[frame].crc_good then
      assert !isundefined(word.good) "word forwarded twice";
      undefine frames[frame].data[slot];
    end;
    if !isundefined(word.good) & word.good & tx_good then
      assert word.origin = code "word forwarded in another stream's slot";
      assert word.seq = 0 "stream words out of order";
      retire(code);
      accepted[code] := accepted[code] + 1;
    elsif tx_good then
      assert false "word of a failed frame forwarded in a good frame";
    else
      assert isundefined(word.good) | !word.good "good word lost in a failed frame";
    end;
  end;

  tx_position := tx_position + 1;
end;

rule "outgoing crc word"
  tx_active & tx_position = SLOTS
==>
begin
  for s : stream_t do
    assert events[s] = accepted[s] "arrival events differ from words accepted downstream";
  end;

  tx_active := false;
  undefine tx_position;
  undefine tx_tv;
  undefine tx_serve;
  undefine tx_good;
  undefine events;
  undefine accepted;
end;

-- A frame is freed once it has been a base and no stream pointer rests on it
rule "frame freed"
  base > 0
  & forall s : stream_t do stream_frame[s] > 0 end
==>
begin
  for j : slot_t do
    if frames[0].crc_good & frames[0].dv[j] & !isundefined(frames[0].data[j].good) then
      assert !frames[0].data[j].good | frames[0].data[j].origin = STREAMS "unsent word freed";
    end;
  end;

  for e : entry_t do
    if e < FRAMES - 1 then
      frames[e] := frames[e + 1];
    end;
  end;
  undefine frames[FRAMES - 1];
  frames[FRAMES - 1].state := FREE;
  checked := checked - 1;
  checked_at_tx := checked_at_tx - 1;
  freed_unseen := freed_unseen + 1;
  base := base - 1;
  for s : stream_t do
    stream_frame[s] := stream_frame[s] - 1;
  end;
end;

-- ============================================================================
-- Decoder side of the rate buffer
-- ============================================================================

rule "decoder reads a word"
  published > 0
==>
var
  word : word_t;
begin
  word := rb[0];
  assert word.good "word of a bad frame committed";
  assert word.origin = STREAMS "other stream's word in the rate buffer";
  assert word.seq = 0 "own words out of order";

  for i : rb_index_t do
    if i < RB_WORDS - 1 then
      rb[i] := rb[i + 1];
    end;
  end;
  undefine rb[RB_WORDS - 1];
  written := written - 1;
  committed := committed - 1;
  published := published - 1;
  retire(STREAMS);
end;

-- ============================================================================
-- Table switch
-- ============================================================================

-- A bank is in use while link_rx receives a frame sorted with it, or while
-- forward_tx holds or sends one.
function bank_in_use(bank : version_t) : boolean;
begin
  return (in_frame & rx_tv = bank)
         | (tx_active & tx_tv = bank)
         | exists f : entry_t do f < checked & frames[f].tv = bank end;
end;

-- Software rewrites the bank that the source does not send, in this display
-- and upstream at once, and the write reaches link_rx and forward_tx
-- together. It then switches the source to that bank before it rewrites
-- again.
rule "software rewrites the idle bank"
  !rewritten
  & (REWRITE_ON_RX_VERSION ? active_version = source_tv : !bank_in_use(1 - source_tv))
==>
var
  bank : version_t;
begin
  bank := 1 - source_tv;
  generation_source[bank] := 1 - generation_source[bank];
  apply_link := true;
  rewritten := true;
end;

rule "tables applied"
  apply_link
==>
begin
  generation_link := generation_source;
  apply_link := false;
end;

rule "source switches bank"
  rewritten & !apply_link
==>
begin
  source_tv := 1 - source_tv;
  rewritten := false;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  in_frame := false;
  undefine frame_good;
  undefine position;
  undefine rx_tv;
  undefine sent_tv;
  source_tv := 0;
  for o : origin_t do
    in_flight[o] := 0;
  end;

  undefine frames;
  for e : entry_t do
    frames[e].state := FREE;
  end;
  checked := 0;
  checked_at_tx := 0;
  freed_unseen := 0;

  base := 0;
  for s : stream_t do
    stream_frame[s] := 0;
    stream_slot[s] := 0;
  end;
  tx_active := false;
  undefine tx_position;
  undefine tx_tv;
  undefine tx_serve;
  undefine tx_good;
  undefine events;
  undefine accepted;

  undefine rb;
  written := 0;
  committed := 0;
  published := 0;

  active_version := 0;
  last_good_tv := 0;

  for v : version_t do
    generation_source[v] := 0;
    generation_link[v] := 0;
  end;
  apply_link := false;
  rewritten := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "committed words come from good frames"
  forall i : rb_index_t do
    i >= committed | rb[i].good
  end;

invariant "published pointer within the committed words"
  published <= committed & committed <= written;

invariant "active version from the last good frame"
  active_version = last_good_tv;

invariant "frame buffer pointers in range"
  base <= checked_at_tx & checked_at_tx <= checked
  & checked + freed_unseen + (in_frame ? 1 : 0) <= FRAMES
  & forall s : stream_t do stream_frame[s] <= base end;

-- Two buffered frames cannot hold words past a later frame, because that
-- later frame fills the buffer and goes out failed
cover "words left over past a later frame"
  FRAMES = 2 | exists s : stream_t do stream_frame[s] + 1 < base end;

liveness "link drains"
  !in_frame & !tx_active & base = checked & written = 0
  & forall o : origin_t do in_flight[o] = 0 end;
