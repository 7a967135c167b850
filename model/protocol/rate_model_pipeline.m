-- ============================================================================
-- rate_model_pipeline.m
-- Rate-model read-modify-write pipeline, cycle by cycle
-- ============================================================================

const
  ENTRIES      : 2;
  BUFFER_WORDS : 2;
  PENDING_MAX  : 3;
  CREDIT_MAX   : 2;

  -- Set to true to write at the end of C5 with no last-written register,
  -- the pipeline that the design review rejected. The model must then fail.
  WRITE_AT_C5  : false;

type
  entry_t   : 0..ENTRIES-1;
  full_t    : 0..BUFFER_WORDS;
  pending_t : 0..PENDING_MAX;
  credit_t  : 0..CREDIT_MAX;
  kind_t    : enum { ARRIVAL, DRAIN, READ };
  request_t : enum { READ_IDLE, READ_WAIT, READ_FLIGHT };

  value_t : record
    full  : full_t;
    under : boolean;
    over  : boolean;
  end;

  -- expected is a checker field that no register holds
  event_t : record
    valid    : boolean;
    entry    : entry_t;
    kind     : kind_t;
    amount   : pending_t;
    expected : value_t;
  end;

  write_t : record
    valid : boolean;
    entry : entry_t;
    data  : value_t;
  end;

var
  -- rate models and their reference
  memory     : array [entry_t] of value_t;
  reference  : array [entry_t] of value_t;

  -- arbiter, and the ticks that it still owes each entry
  pending    : array [entry_t] of pending_t;
  owed       : array [entry_t] of pending_t;
  drain_next : entry_t;
  credit     : credit_t;

  -- pipeline registers
  stage2     : event_t;
  stage3     : event_t;
  read_data  : value_t;
  read_junk  : boolean;
  stage4     : write_t;
  stage5     : write_t;

  -- software read
  read_state : request_t;
  read_entry : entry_t;

-- ============================================================================
-- Entry update
-- ============================================================================

-- An arrival into a full buffer and a drain past empty both saturate
function apply(value : value_t; kind : kind_t; amount : pending_t) : value_t;
var
  result : value_t;
begin
  result := value;
  if kind = ARRIVAL then
    if value.full = BUFFER_WORDS then
      result.over := true;
    else
      result.full := value.full + 1;
    end;
  elsif kind = DRAIN then
    if value.full < amount then
      result.full := 0;
      result.under := true;
    else
      result.full := value.full - amount;
    end;
  end;
  return result;
end;

-- Flags of a colliding read stay undefined, so any use of them is an error
function junk_value(full : full_t) : value_t;
var
  result : value_t;
begin
  undefine result;
  result.full := full;
  return result;
end;

function tick_set(ticks : 0..3; entry : entry_t) : boolean;
begin
  return ((ticks >> entry) & 1) = 1;
end;

-- A software read takes one pipeline slot, so it counts as an event
function event_count(arrival : 0..ENTRIES; ticks : 0..3; request : 0..ENTRIES) : 0..4;
begin
  return (arrival < ENTRIES ? 1 : 0) + (ticks & 1) + (ticks >> 1) + (request < ENTRIES ? 1 : 0);
end;

-- Read address and write address meet on one clock edge
function read_collides() : boolean;
begin
  if !stage2.valid then
    return false;
  elsif WRITE_AT_C5 then
    return stage5.valid & stage5.entry = stage2.entry;
  else
    return stage4.valid & stage4.entry = stage2.entry;
  end;
end;

-- ============================================================================
-- One core_clk cycle
-- ============================================================================

-- arrival = ENTRIES and request = ENTRIES mean none. junk is the macro's
-- output on a colliding read and is varied only when a read collides.
-- Software reads entry 0 only, since a read takes the same bypass as an
-- update of any entry.
ruleset arrival : 0..ENTRIES do
ruleset ticks : 0..3 do
ruleset request : 0..ENTRIES do
ruleset junk : full_t do
rule "cycle"
  (request = ENTRIES | (request = 0 & read_state = READ_IDLE))
  & (junk = 0 | read_collides())
  & event_count(arrival, ticks, request) <= credit
==>
var
  operand    : value_t;
  result     : value_t;
  next_data  : value_t;
  next_junk  : boolean;
  next_write : write_t;
  issue      : event_t;
  total      : 0..PENDING_MAX + 1;
  drain      : entry_t;
  used       : 0..4;
begin
  -- C3 bypass, newest first
  if stage3.valid then
    if stage4.valid & stage4.entry = stage3.entry then
      operand := stage4.data;
    elsif stage5.valid & stage5.entry = stage3.entry then
      operand := stage5.data;
    else
      assert !read_junk "undefined RM read data used";
      operand := read_data;
    end;
    result := apply(operand, stage3.kind, stage3.amount);
    assert result = stage3.expected "entry differs from its event count";
  end;

  -- RM read sampled at the end of C2
  if stage2.valid then
    next_junk := read_collides();
    if next_junk then
      next_data := junk_value(junk);
    else
      next_data := memory[stage2.entry];
    end;
  end;

  -- RM write
  if WRITE_AT_C5 then
    if stage5.valid then
      memory[stage5.entry] := stage5.data;
    end;
  else
    if stage4.valid then
      memory[stage4.entry] := stage4.data;
    end;
  end;

  -- C3 to C4, software read result
  undefine next_write;
  next_write.valid := false;
  if stage3.valid then
    if stage3.kind = READ then
      read_state := READ_IDLE;
      undefine read_entry;
    else
      next_write.valid := true;
      next_write.entry := stage3.entry;
      next_write.data := result;
    end;
  end;

  -- C4 to C5
  stage5 := stage4;
  stage4 := next_write;

  -- C2 to C3
  stage3 := stage2;
  if stage2.valid then
    read_data := next_data;
    read_junk := next_junk;
  else
    undefine read_data;
    undefine read_junk;
  end;

  -- C1 arbitration: an arrival, then a software read, then the drain of
  -- every pending tick of one entry in turn
  undefine issue;
  issue.valid := false;
  if arrival < ENTRIES then
    issue.valid := true;
    issue.entry := arrival;
    issue.kind := ARRIVAL;
  elsif read_state = READ_WAIT then
    issue.valid := true;
    issue.entry := read_entry;
    issue.kind := READ;
    read_state := READ_FLIGHT;
  else
    for step : entry_t do
      drain := (drain_next + step) % ENTRIES;
      if !issue.valid & pending[drain] > 0 then
        issue.valid := true;
        issue.entry := drain;
        issue.kind := DRAIN;
        issue.amount := pending[drain];
      end;
    end;
  end;
  if issue.valid & issue.kind = DRAIN then
    pending[issue.entry] := 0;
    drain_next := (issue.entry + 1) % ENTRIES;
  end;
  for e : entry_t do
    total := pending[e] + (tick_set(ticks, e) ? 1 : 0);
    assert total <= PENDING_MAX "pending count overflow";
    pending[e] := total;
  end;
  stage2 := issue;

  -- every arrival and tick issued exactly once
  if arrival < ENTRIES then
    assert issue.valid & issue.kind = ARRIVAL & issue.entry = arrival "arrival lost";
  end;
  if issue.valid & issue.kind = DRAIN then
    assert issue.amount <= owed[issue.entry] "drain without a tick";
    owed[issue.entry] := owed[issue.entry] - issue.amount;
  end;
  for e : entry_t do
    if tick_set(ticks, e) then
      assert owed[e] < PENDING_MAX "drain tick lost";
      owed[e] := owed[e] + 1;
    end;
  end;
  if issue.valid then
    stage2.expected := apply(reference[issue.entry], issue.kind, issue.amount);
    reference[issue.entry] := stage2.expected;
  end;

  -- software read request
  if request < ENTRIES then
    read_state := READ_WAIT;
    read_entry := request;
  end;

  -- event budget
  used := event_count(arrival, ticks, request);
  if credit - used + 1 > CREDIT_MAX then
    credit := CREDIT_MAX;
  else
    credit := credit - used + 1;
  end;
end;
end;
end;
end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for e : entry_t do
    memory[e].full := 0;
    memory[e].under := false;
    memory[e].over := false;
    pending[e] := 0;
    owed[e] := 0;
  end;
  reference := memory;
  drain_next := 0;
  credit := CREDIT_MAX;

  undefine stage2;
  stage2.valid := false;
  undefine stage3;
  stage3.valid := false;
  undefine read_data;
  undefine read_junk;
  undefine stage4;
  stage4.valid := false;
  undefine stage5;
  stage5.valid := false;

  read_state := READ_IDLE;
  undefine read_entry;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "pending count equals the ticks owed"
  forall e : entry_t do
    pending[e] = owed[e]
  end;

-- An entry with no update left to write holds its reference value
invariant "entry equals its event count"
  forall e : entry_t do
    (stage2.valid & stage2.entry = e & stage2.kind != READ)
    | (stage3.valid & stage3.entry = e & stage3.kind != READ)
    | (stage4.valid & stage4.entry = e)
    | (WRITE_AT_C5 & stage5.valid & stage5.entry = e)
    | memory[e] = reference[e]
  end;

liveness "pending ticks drain"
  forall e : entry_t do
    pending[e] = 0
  end;

liveness "software read completes"
  read_state = READ_IDLE;
