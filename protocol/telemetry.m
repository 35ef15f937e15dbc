const
  WORDS: 2;
  VALUES: 2;
  COUNT_MODULUS: 3;
  WINDOW: 3;
  -- The RTL takes five edges from acceptance to the macro read. Three keep the
  -- run within five minutes, and the pipeline has no stall, so the slot that a
  -- bubble frees reaches the read stage the same way at either depth.
  LATENCY: 3;

type
  queue_number: 0..WORDS - 1;
  measure: 0..VALUES - 1;
  mark_count: 0..COUNT_MODULUS - 1;
  wait_count: 0..WINDOW + LATENCY + 1;

  word: record
    occupancy: measure;
    sojourn: measure;
    count: mark_count;
  end;

  operation_kind: enum {idle, update, read, read_clear};

  operation: record
    kind: operation_kind;
    queue: queue_number;
    occupancy: measure;
    sojourn: measure;
    mark: boolean;
  end;

  access_state: enum {no_access, waiting, issued, holding_low};

var
  -- macro and read-modify-write unit
  memory: array [queue_number] of word;
  read_data: word;
  in_flight: operation;
  bypass_hit: boolean;
  bypass_word: word;
  holding: word;

  -- updates already accepted at edge A, oldest first
  arriving: array [1..LATENCY] of boolean;
  bubble_request: boolean;

  -- register access
  access: access_state;
  access_queue: queue_number;
  access_clear: boolean;
  waited: wait_count;

  -- word after every finished operation, in order
  expected: array [queue_number] of word;

function larger(a: measure; b: measure): measure;
begin
  if a > b then
    return a;
  else
    return b;
  endif;
end;

function zero_word(): word;
var result: word;
begin
  result.occupancy := 0;
  result.sojourn := 0;
  result.count := 0;
  return result;
end;

function updated(old: word; change: operation): word;
var result: word;
begin
  result.occupancy := larger(old.occupancy, change.occupancy);
  result.sojourn := larger(old.sojourn, change.sojourn);
  if change.mark then
    result.count := (old.count + 1) % COUNT_MODULUS;
  else
    result.count := old.count;
  endif;
  return result;
end;

startstate
begin
  for queue: queue_number do
    memory[queue] := zero_word();
    expected[queue] := zero_word();
  endfor;
  undefine read_data;
  undefine in_flight;
  in_flight.kind := idle;
  bypass_hit := false;
  undefine bypass_word;
  undefine holding;
  for stage: 1..LATENCY do
    arriving[stage] := false;
  endfor;
  bubble_request := false;
  access := no_access;
  undefine access_queue;
  undefine access_clear;
  undefine waited;
end;

-- one clk_core edge
-- A read and a write of one word at the same edge return the old word, so an
-- operation read at the edge that writes its own word takes the bypass register.
ruleset accept: boolean; queue: queue_number; occupancy: measure; sojourn: measure; mark: boolean do
  rule "clk_core edge"
    arriving[1] | (queue = 0 & occupancy = 0 & sojourn = 0 & !mark)
  ==>
  var
    old: word;
    result: word;
    before_write: array [queue_number] of word;
    written: boolean;
    written_queue: queue_number;
    served: boolean;
  begin
    before_write := memory;

    -- write stage
    written := false;
    undefine written_queue;
    undefine result;
    if in_flight.kind != idle then
      if bypass_hit then
        old := bypass_word;
      else
        old := read_data;
      endif;
      assert old = expected[in_flight.queue] "operation read a word that misses an earlier write";

      switch in_flight.kind
      case update:
        result := updated(old, in_flight);
        memory[in_flight.queue] := result;
        expected[in_flight.queue] := result;
        written := true;
        written_queue := in_flight.queue;
      case read:
        holding := old;
        access := holding_low;
      case read_clear:
        holding := old;
        result := zero_word();
        memory[in_flight.queue] := result;
        expected[in_flight.queue] := result;
        written := true;
        written_queue := in_flight.queue;
        access := holding_low;
      endswitch;
    endif;

    -- read stage, an update first, a register access in a free slot
    served := false;
    undefine in_flight;
    if arriving[1] then
      in_flight.kind := update;
      in_flight.queue := queue;
      in_flight.occupancy := occupancy;
      in_flight.sojourn := sojourn;
      in_flight.mark := mark;
    elsif access = waiting then
      served := true;
      access := issued;
      in_flight.queue := access_queue;
      if access_clear then
        in_flight.kind := read_clear;
      else
        in_flight.kind := read;
      endif;
    else
      in_flight.kind := idle;
    endif;
    if in_flight.kind = idle then
      undefine read_data;
    else
      read_data := before_write[in_flight.queue];
    endif;

    -- bypass match, registered
    bypass_hit := false;
    undefine bypass_word;
    if written & in_flight.kind != idle then
      if written_queue = in_flight.queue then
        bypass_hit := true;
        bypass_word := result;
      endif;
    endif;

    -- acceptance at edge A, held off by the bubble requested at the edge before
    for stage: 1..LATENCY - 1 do
      arriving[stage] := arriving[stage + 1];
    endfor;
    arriving[LATENCY] := accept & !bubble_request;
    bubble_request := access = waiting & waited = WINDOW - 1;

    if served then
      undefine waited;
    elsif access = waiting then
      assert waited < WINDOW + LATENCY "register access starved";
      waited := waited + 1;
    endif;
  end;
end;

-- register access, one at a time
ruleset queue: queue_number; with_clear: boolean do
  rule "low half requested" access = no_access | access = holding_low ==>
  begin
    access := waiting;
    access_queue := queue;
    access_clear := with_clear;
    waited := 0;
    undefine holding;
  end;
end;

rule "high half read" access = holding_low ==>
begin
  assert !isundefined(holding.count) "high half read before its low half";
  access := no_access;
  undefine access_queue;
  undefine access_clear;
  undefine waited;
  undefine holding;
end;

invariant "memory holds every finished operation"
  forall queue: queue_number do
    (in_flight.kind = idle | in_flight.queue != queue) -> memory[queue] = expected[queue]
  endforall;
