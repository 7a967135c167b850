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

  -- Slot table codes
  OWN         : 8;
  UNUSED      : 15;

  -- Slot tables, four bits a slot with slot 0 in bits [3:0]. Bank b of
  -- generation g is the table that software writes for version b the g-th
  -- time round. Every bank gives each stream at least as many outgoing slots
  -- as incoming ones.
  IN_B0_G0    : 0x108;
  OUT_B0_G0   : 0xF01;
  IN_B0_G1    : 0x018;
  OUT_B0_G1   : 0x1F0;
  IN_B1_G0    : 0x080;
  OUT_B1_G0   : 0x100;
  IN_B1_G1    : 0x811;
  OUT_B1_G1   : 0x101;

  -- Each switch selects a rule that the model rejects, and the check must
  -- then fail. EVENTS_FROM_BAD_FRAMES sends arrival events for the words of
  -- a frame forwarded with an inverted CRC. REWRITE_ON_RX_VERSION lets
  -- software rewrite a bank once the receive status alone has left it.
  EVENTS_FROM_BAD_FRAMES : false;
  REWRITE_ON_RX_VERSION  : false;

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

  -- forward_tx
  tx_active     : boolean;
  tx_position   : position_t;
  tx_tv         : version_t;
  tx_good       : boolean;
  cursor        : array [stream_t] of position_t;
  events        : array [stream_t] of position_t;
  accepted      : array [stream_t] of position_t;

  -- rate buffer, oldest unread word first
  rb            : array [rb_index_t] of word_t;
  written       : rb_count_t;
  committed     : rb_count_t;
  published     : rb_count_t;

  -- status
  active_version   : version_t;
  forward_version  : version_t;
  last_good_tv     : version_t;

  -- table copies
  generation_source : array [version_t] of version_t;
  generation_rx     : array [version_t] of version_t;
  generation_tx     : array [version_t] of version_t;
  apply_rx          : boolean;
  apply_tx          : boolean;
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
    return in_flight[STREAMS] < IN_FLIGHT;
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
-- any bit that the CRC covers.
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
  rx_code := slot_code(false, rx_tv, generation_rx[rx_tv], position);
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

  end_rx_frame();
end;

-- A frame start inside a bad frame drops the partial frame. Its buffer
-- entry is reused by the next frame and it is never forwarded.
rule "framing abort"
  in_frame & !frame_good & position > 0
==>
begin
  undefine frames[checked];
  frames[checked].state := FREE;
  rewind_rate_buffer();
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

rule "outgoing frame start"
  !tx_active & checked_at_tx > 0
==>
var
  entry : entry_t;
begin
  entry := 0;
  assert frames[entry].state = CHECKED "forward_tx reads an unchecked frame";

  tx_active := true;
  tx_position := 0;
  tx_tv := frames[entry].tv;
  tx_good := frames[entry].crc_good;
  for s : stream_t do
    cursor[s] := 0;
    events[s] := 0;
    accepted[s] := 0;
  end;
end;

rule "outgoing slot"
  tx_active & tx_position < SLOTS
==>
var
  entry  : entry_t;
  code   : code_t;
  found  : boolean;
  word   : word_t;
begin
  entry := 0;
  code := slot_code(true, tx_tv, generation_tx[tx_tv], tx_position);

  -- next unread word of the slot's stream in this frame only
  found := false;
  if is_stream(code) then
    for j : slot_t do
      if !found & j >= cursor[code] & frames[entry].dv[j]
         & slot_code(false, tx_tv, generation_tx[tx_tv], j) = code then
        found := true;
        word := frames[entry].data[j];
        cursor[code] := j + 1;
      end;
    end;
  end;

  if found then
    if tx_good | EVENTS_FROM_BAD_FRAMES then
      events[code] := events[code] + 1;
    end;

    -- The next display takes the words of a good frame only. A table copied
    -- in the middle of a bad frame can send one of its slots twice, so only
    -- the words of a good frame are marked as used.
    if tx_good then
      assert !isundefined(word.good) "word forwarded twice";
      undefine frames[entry].data[cursor[code] - 1];
      assert word.good "word of a bad frame forwarded in a good frame";
      assert word.origin = code "word forwarded in another stream's slot";
      assert word.seq = 0 "stream words out of order";
      retire(code);
      accepted[code] := accepted[code] + 1;
    else
      assert !word.good "good word lost in a frame with an inverted CRC";
    end;
  end;

  tx_position := tx_position + 1;
end;

rule "outgoing crc word"
  tx_active & tx_position = SLOTS
==>
var
  entry : entry_t;
  code  : code_t;
begin
  entry := 0;

  -- every downstream word of a good frame went out
  if tx_good then
    for j : slot_t do
      code := slot_code(false, tx_tv, generation_tx[tx_tv], j);
      if frames[entry].dv[j] & is_stream(code) then
        assert j < cursor[code] "downstream word left in a good frame";
      end;
    end;
    forward_version := tx_tv;
  end;

  for s : stream_t do
    assert events[s] = accepted[s] "arrival events differ from words accepted downstream";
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

  tx_active := false;
  undefine tx_position;
  undefine tx_tv;
  undefine tx_good;
  undefine cursor;
  undefine events;
  undefine accepted;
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

-- Software rewrites the bank that the source does not send, in this display
-- and upstream at once, and applies it to link_rx and forward_tx. It then
-- switches the source to that bank before it rewrites again.
rule "software rewrites the idle bank"
  !rewritten
  & active_version = source_tv
  & (REWRITE_ON_RX_VERSION | forward_version = source_tv)
==>
var
  bank : version_t;
begin
  bank := 1 - source_tv;
  generation_source[bank] := 1 - generation_source[bank];
  apply_rx := true;
  apply_tx := true;
  rewritten := true;
end;

rule "link_rx copies tables"
  apply_rx
==>
begin
  generation_rx := generation_source;
  apply_rx := false;
end;

rule "forward_tx copies tables"
  apply_tx
==>
begin
  generation_tx := generation_source;
  apply_tx := false;
end;

rule "source switches bank"
  rewritten & !apply_rx & !apply_tx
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

  tx_active := false;
  undefine tx_position;
  undefine tx_tv;
  undefine tx_good;
  undefine cursor;
  undefine events;
  undefine accepted;

  undefine rb;
  written := 0;
  committed := 0;
  published := 0;

  active_version := 0;
  forward_version := 0;
  last_good_tv := 0;

  for v : version_t do
    generation_source[v] := 0;
    generation_rx[v] := 0;
    generation_tx[v] := 0;
  end;
  apply_rx := false;
  apply_tx := false;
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
  checked_at_tx <= checked
  & checked + freed_unseen + (in_frame ? 1 : 0) <= FRAMES;

liveness "link drains"
  !in_frame & !tx_active & checked = 0 & written = 0
  & forall o : origin_t do in_flight[o] = 0 end;
