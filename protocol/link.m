const
  DEPTH: 2;
  POINTER_RANGE: 4;
  -- one tag with two generations keeps the run within five minutes
  TAGS: 1;
  INIT_EDGES: 2;
  RECOVERY_ROUNDS: 24;

  RUN: 0;
  STOPPED: 1;
  CLEARED: 3;
  READY: 2;

  -- set to let the traffic manager send, after the link returns, a
  -- descriptor it held while the link was low
  TM_KEEPS_DESCRIPTORS: false;

type
  phase_code: 0..3;
  pointer_count: 0..POINTER_RANGE - 1;
  pointer_gray: 0..POINTER_RANGE - 1;
  bundle_code: 0..15;
  credit_count: 0..DEPTH;
  init_count: 0..INIT_EDGES;
  reset_count: 0..2;
  tag_number: scalarset(TAGS);
  packet_generation: 0..1;
  tick_age: 0..2;

  slot_state: enum {empty, live, stale};

  descriptor: record
    state: slot_state;
    tag: tag_number;
    generation: packet_generation;
  end;

  descriptor_state: enum {unsent, at_pin, in_fifo, landed, finished};

  packet: record
    generation: packet_generation;
    descriptor: descriptor_state;
    arrived: boolean;
    age: tick_age;
  end;

var
  -- synchronized resets, each in its own domain
  core_reset: boolean;
  tm_reset: boolean;
  core_reset_edges: reset_count;
  tm_reset_edges: reset_count;
  powered_up: boolean;
  write_restart: boolean;
  read_restart: boolean;

  -- traffic manager
  tm_credits: credit_count;

  -- clk_tm write side
  write_phase: phase_code;
  write_pointer: pointer_count;
  write_init: init_count;
  pin_valid: boolean;
  pin_link: boolean;
  pin: descriptor;
  fifo: array [0..DEPTH - 1] of descriptor;
  issued: pointer_count;
  read_binary_seen: pointer_count;
  tm_credit: boolean;
  tm_link_up: boolean;

  -- read side as sampled on clk_tm: phase in bits 1:0, Gray pointer in bits 3:2
  read_view: bundle_code;
  read_previous: bundle_code;
  core_reset_seen: boolean;

  -- clk_core read side
  read_phase: phase_code;
  read_pointer: pointer_count;
  read_init: init_count;
  link_up_core: boolean;

  -- write side as sampled on clk_core
  write_view: bundle_code;
  write_previous: bundle_code;
  tm_reset_seen: boolean;

  -- scoreboard
  valid: array [tag_number] of boolean;
  held_generation: array [tag_number] of packet_generation;
  missed_current: array [tag_number] of boolean;
  missed_previous: array [tag_number] of boolean;

  -- checker
  packets: array [tag_number] of packet;

-- two-bit Gray code, which is its own inverse
function gray(value: pointer_count): pointer_gray;
begin
  if value >= 2 then
    return 5 - value;
  else
    return value;
  endif;
end;

function binary(code: pointer_gray): pointer_count;
begin
  return gray(code);
end;

function distance(ahead: pointer_count; behind: pointer_count): pointer_count;
begin
  return (ahead + POINTER_RANGE - behind) % POINTER_RANGE;
end;

function one_if(condition: boolean): 0..1;
begin
  if condition then
    return 1;
  else
    return 0;
  endif;
end;

function write_bundle(): bundle_code;
begin
  return write_phase + 4 * gray(write_pointer);
end;

function read_bundle(): bundle_code;
begin
  return read_phase + 4 * gray(read_pointer);
end;

-- link step rules
function phase_after(phase: phase_code; own_reset: boolean; peer_reset: boolean;
                     peer: phase_code; initialize: boolean; restart: boolean): phase_code;
var
  blocked: boolean;
  peer_stopped: boolean;
  peer_cleared: boolean;
begin
  blocked := own_reset | peer_reset;
  peer_stopped := peer % 2 = 1;
  peer_cleared := peer >= 2;
  if initialize then
    return CLEARED;
  endif;
  switch phase
  case RUN:
    if blocked | peer_stopped | restart then
      return STOPPED;
    endif;
  case STOPPED:
    if peer_stopped then
      return CLEARED;
    endif;
  case CLEARED:
    if !blocked & peer_cleared then
      return READY;
    endif;
  case READY:
    if peer = STOPPED | (!peer_stopped & (!blocked | restart)) then
      return RUN;
    endif;
  endswitch;
  return phase;
end;

-- A reset taken in READY is remembered until the phase reaches STOPPED, so
-- that the peer sees the link go down even when the reset is too short for it
-- to sample.
function restart_after(phase: phase_code; own_reset: boolean; restart: boolean;
                       next: phase_code; initialize: boolean): boolean;
begin
  return !initialize
         & ((phase = READY & own_reset) | (restart & (next = RUN | next = READY)));
end;

-- The RTL initializes after sixteen edges with both resets seen. The model
-- takes this at power-up only. Later, under the interface's rule on two
-- resets that are low together, sixteen such edges either complete at least
-- five edges before the release, while both sides are held, or follow a first
-- reset taken on a link that was up, which leaves both sides in CLEARED. They
-- find both sides quiescent in CLEARED or READY, every synchronizer settled,
-- so the step to CLEARED changes nothing that either side uses before the
-- peer has seen it. A restart dropped by that step is not needed, because the
-- peer sees CLEARED as stopped. A common reset outside the rule can complete
-- them at the release and take a side from READY to CLEARED under a peer that
-- has already seen READY; the model does not cover that input.
function initializing(edges: init_count; peer_settled: boolean): boolean;
begin
  return !powered_up & edges = INIT_EDGES & peer_settled;
end;

function link_is_up(phase: phase_code; blocked: boolean; peer: phase_code; restart: boolean): boolean;
begin
  return phase % 2 = 0 & !blocked & peer % 2 = 0 & !restart;
end;

function clears_pointer(next: phase_code): boolean;
begin
  return next >= 2;
end;

-- synchronizer sample
-- Bits that changed at an earlier source edge are seen before or with those
-- of the latest one, because the crossing skew is below one clock period.
-- Bits of the latest edge may each be seen old or new.
function pending_bits(view: bundle_code; previous: bundle_code; current: bundle_code): bundle_code;
var
  result: 0..15;
  weight: 1..8;
begin
  result := 0;
  weight := 1;
  for index: 0..3 do
    if (previous / weight) % 2 != (current / weight) % 2
       & (view / weight) % 2 = (previous / weight) % 2 then
      result := result + weight;
    endif;
    if index < 3 then
      weight := weight * 2;
    endif;
  endfor;
  return result;
end;

function covers(bits: bundle_code; mask: bundle_code): boolean;
var
  weight: 1..8;
  inside: boolean;
begin
  inside := true;
  weight := 1;
  for index: 0..3 do
    if (mask / weight) % 2 = 1 & (bits / weight) % 2 = 0 then
      inside := false;
    endif;
    if index < 3 then
      weight := weight * 2;
    endif;
  endfor;
  return inside;
end;

function sampled(view: bundle_code; previous: bundle_code; current: bundle_code;
                 mask: bundle_code): bundle_code;
var
  result: 0..15;
  weight: 1..8;
  new: 0..1;
begin
  result := 0;
  weight := 1;
  for index: 0..3 do
    new := (current / weight) % 2;
    if (previous / weight) % 2 = new | (view / weight) % 2 = new
       | (mask / weight) % 2 = 1 then
      result := result + weight * new;
    else
      result := result + weight * ((previous / weight) % 2);
    endif;
    if index < 3 then
      weight := weight * 2;
    endif;
  endfor;
  return result;
end;

-- checker bookkeeping
procedure lose(entry: descriptor);
begin
  if entry.state = live then
    if packets[entry.tag].generation = entry.generation
       & (packets[entry.tag].descriptor = at_pin | packets[entry.tag].descriptor = in_fifo) then
      packets[entry.tag].descriptor := finished;
    endif;
  endif;
end;

procedure make_stale(var entry: descriptor);
begin
  if entry.state = live then
    lose(entry);
    entry.state := stale;
    undefine entry.tag;
    undefine entry.generation;
  endif;
end;

-- Once either pointer is cleared from a non-zero value, no entry then in the
-- FIFO can be read legally.
procedure drop_entries();
begin
  for slot: 0..DEPTH - 1 do
    make_stale(fifo[slot]);
  endfor;
end;

-- scoreboard write
procedure land(entry: descriptor);
var tag: tag_number;
begin
  assert entry.state != empty "read of an empty FIFO entry";
  assert entry.state != stale "stale descriptor reached the scoreboard";
  tag := entry.tag;
  assert entry.generation = packets[tag].generation "descriptor of an earlier packet reached the scoreboard";
  assert packets[tag].descriptor = in_fifo "descriptor reached the scoreboard twice";
  if missed_current[tag] | missed_previous[tag] then
    assert packets[tag].arrived "descriptor dropped on the missed bit of an earlier packet";
    missed_current[tag] := false;
    missed_previous[tag] := false;
    packets[tag].descriptor := finished;
  elsif valid[tag] then
    error "descriptor landed on a valid tag";
  else
    assert !packets[tag].arrived "late descriptor landed as valid";
    valid[tag] := true;
    held_generation[tag] := entry.generation;
    packets[tag].descriptor := landed;
  endif;
end;

-- region lookup
procedure lookup(tag: tag_number; var hit: boolean);
begin
  if valid[tag] then
    assert held_generation[tag] = packets[tag].generation "region took another packet's descriptor";
    valid[tag] := false;
    undefine held_generation[tag];
    packets[tag].descriptor := finished;
    hit := true;
  else
    assert packets[tag].descriptor != landed "region missed a descriptor that had landed";
    missed_current[tag] := true;
  endif;
  packets[tag].arrived := true;
  packets[tag].age := 0;
end;

-- epoch tick
-- A tick stands for an epoch boundary. It may not pass a descriptor in flight
-- whose region has seen a tick already, since the descriptor must land within
-- one epoch of its region.
function tick_allowed(): boolean;
begin
  return forall tag: tag_number do
    !(packets[tag].arrived & packets[tag].age >= 1
      & (packets[tag].descriptor = at_pin | packets[tag].descriptor = in_fifo))
  endforall;
end;

procedure epoch_tick();
begin
  for tag: tag_number do
    missed_previous[tag] := missed_current[tag];
    missed_current[tag] := false;
    if packets[tag].arrived then
      if packets[tag].descriptor = unsent & packets[tag].age >= 1 then
        packets[tag].descriptor := finished;
      endif;
      if packets[tag].age < 2 then
        packets[tag].age := packets[tag].age + 1;
      endif;
    endif;
  endfor;
end;

procedure tm_edge(send: boolean; send_tag: tag_number);
var
  blocked: boolean;
  peer: phase_code;
  read_seen: pointer_count;
  initialize: boolean;
  up: boolean;
  next: phase_code;
  write: boolean;
  credit: boolean;
  before: bundle_code;
  both: boolean;
begin
  blocked := tm_reset | core_reset_seen;
  peer := read_view % 4;
  read_seen := binary(read_view / 4);
  initialize := initializing(write_init, read_view = read_bundle());
  up := link_is_up(write_phase, blocked, peer, write_restart);
  next := phase_after(write_phase, tm_reset, core_reset_seen, peer, initialize, write_restart);

  -- traffic manager
  if tm_link_up then
    assert tm_credits + one_if(tm_credit) - one_if(send) <= DEPTH
      "traffic manager holds more credits than FIFO entries";
    tm_credits := tm_credits + one_if(tm_credit) - one_if(send);
  else
    tm_credits := 0;
    if !TM_KEEPS_DESCRIPTORS then
      for tag: tag_number do
        if packets[tag].descriptor = unsent then
          packets[tag].descriptor := finished;
        endif;
      endfor;
    endif;
  endif;

  -- pin register to FIFO entry
  write := false;
  if pin_valid then
    if pin_link & up then
      assert distance(write_pointer, read_seen) != DEPTH "descriptor arrived with the FIFO full";
      write := true;
      assert fifo[write_pointer % DEPTH].state != live "FIFO entry overwritten before it was read";
      packets[pin.tag].descriptor := in_fifo;
      fifo[write_pointer % DEPTH] := pin;
    else
      lose(pin);
    endif;
  endif;

  if send & !tm_reset then
    pin_valid := true;
    pin_link := tm_link_up;
    pin.state := live;
    pin.tag := send_tag;
    pin.generation := packets[send_tag].generation;
    packets[send_tag].descriptor := at_pin;
  else
    if send then
      packets[send_tag].descriptor := finished;
    endif;
    pin_valid := false;
    pin_link := false;
    undefine pin;
  endif;

  -- credits
  credit := up & distance(issued, read_binary_seen) < DEPTH;
  if up then
    read_binary_seen := read_seen;
    issued := (issued + one_if(credit)) % POINTER_RANGE;
  else
    read_binary_seen := 0;
    issued := 0;
  endif;
  tm_credit := credit & !tm_reset;
  tm_link_up := up & !tm_reset;

  -- phase and pointer
  before := write_bundle();
  if clears_pointer(next) then
    if write_pointer != 0 then
      drop_entries();
    endif;
    write_pointer := 0;
  elsif write then
    write_pointer := (write_pointer + 1) % POINTER_RANGE;
  endif;
  write_restart := restart_after(write_phase, tm_reset, write_restart, next, initialize);
  write_phase := next;
  if write_bundle() != before then
    write_previous := before;
  endif;

  if tm_reset & tm_reset_edges < 2 then
    tm_reset_edges := tm_reset_edges + 1;
  endif;

  both := tm_reset & core_reset_seen & !powered_up;
  if !both then
    write_init := 0;
  elsif write_init < INIT_EDGES then
    write_init := write_init + 1;
  endif;
end;

procedure core_edge(region: boolean; region_tag: tag_number; var hit: boolean);
var
  blocked: boolean;
  peer: phase_code;
  initialize: boolean;
  up: boolean;
  next: phase_code;
  read: boolean;
  before: bundle_code;
  both: boolean;
begin
  blocked := core_reset | tm_reset_seen;
  peer := write_view % 4;
  initialize := initializing(read_init, write_view = write_bundle());
  up := link_is_up(read_phase, blocked, peer, read_restart);
  next := phase_after(read_phase, core_reset, tm_reset_seen, peer, initialize, read_restart);
  read := up & gray(read_pointer) != write_view / 4;

  -- scoreboard
  if core_reset then
    for tag: tag_number do
      if valid[tag] then
        packets[tag].descriptor := finished;
      endif;
      valid[tag] := false;
      missed_current[tag] := false;
      missed_previous[tag] := false;
    endfor;
    undefine held_generation;
  else
    if read then
      land(fifo[read_pointer % DEPTH]);
      fifo[read_pointer % DEPTH].state := empty;
      undefine fifo[read_pointer % DEPTH].tag;
      undefine fifo[read_pointer % DEPTH].generation;
    endif;

    if link_up_core & !up then
      for tag: tag_number do
        missed_current[tag] := false;
        missed_previous[tag] := false;
      endfor;
    endif;

    if region then
      lookup(region_tag, hit);
    endif;
  endif;
  link_up_core := up;

  -- phase and pointer
  before := read_bundle();
  if clears_pointer(next) then
    if read_pointer != 0 then
      drop_entries();
    endif;
    read_pointer := 0;
  elsif read then
    read_pointer := (read_pointer + 1) % POINTER_RANGE;
  endif;
  read_restart := restart_after(read_phase, core_reset, read_restart, next, initialize);
  read_phase := next;
  if read_bundle() != before then
    read_previous := before;
  endif;

  if core_reset & core_reset_edges < 2 then
    core_reset_edges := core_reset_edges + 1;
  endif;

  both := core_reset & tm_reset_seen & !powered_up;
  if !both then
    read_init := 0;
  elsif read_init < INIT_EDGES then
    read_init := read_init + 1;
  endif;
end;

-- traffic manager dequeues the next packet of a tag
function may_dequeue(tag: tag_number): boolean;
begin
  return packets[tag].arrived & packets[tag].age = 2
         & packets[tag].descriptor != at_pin & packets[tag].descriptor != in_fifo;
end;

procedure dequeue(tag: tag_number);
begin
  packets[tag].generation := 1 - packets[tag].generation;
  packets[tag].descriptor := unsent;
  packets[tag].arrived := false;
  undefine packets[tag].age;
end;

function may_send(tag: tag_number): boolean;
begin
  return tm_link_up & tm_credits + one_if(tm_credit) > 0 & packets[tag].descriptor = unsent;
end;

procedure settle_views();
begin
  read_view := read_bundle();
  read_previous := read_bundle();
  core_reset_seen := core_reset;
  write_view := write_bundle();
  write_previous := write_bundle();
  tm_reset_seen := tm_reset;
end;

-- placeholder argument of an edge without a descriptor or a region
function any_tag(): tag_number;
var result: tag_number;
begin
  for tag: tag_number do
    result := tag;
  endfor;
  return result;
end;

-- power-up
-- Both resets are held and every phase, restart and pointer register starts
-- at any value. The resets are released only after both sides have cleared
-- and every synchronizer has caught up.
ruleset start_write: phase_code; start_read: phase_code;
        start_write_pointer: pointer_count; start_read_pointer: pointer_count;
        start_write_restart: boolean; start_read_restart: boolean do
  startstate
  begin
    core_reset := true;
    tm_reset := true;
    core_reset_edges := 0;
    tm_reset_edges := 0;
    powered_up := false;

    tm_credits := 0;

    write_phase := start_write;
    write_restart := start_write_restart;
    write_pointer := start_write_pointer;
    write_init := 0;
    pin_valid := false;
    pin_link := false;
    undefine pin;
    for slot: 0..DEPTH - 1 do
      fifo[slot].state := empty;
      undefine fifo[slot].tag;
      undefine fifo[slot].generation;
    endfor;
    issued := 0;
    read_binary_seen := 0;
    tm_credit := false;
    tm_link_up := false;

    read_phase := start_read;
    read_restart := start_read_restart;
    read_pointer := start_read_pointer;
    read_init := 0;
    link_up_core := false;

    undefine held_generation;
    for tag: tag_number do
      valid[tag] := false;
      missed_current[tag] := false;
      missed_previous[tag] := false;
      packets[tag].generation := 0;
      packets[tag].descriptor := finished;
      packets[tag].arrived := true;
      packets[tag].age := 2;
    endfor;

    settle_views();
  end;
end;

-- resets, each alone at any time after power-up
-- The reset synchronizer asserts at once and releases two edges after its
-- input, so a synchronized reset covers two edges of its clock at least.
function may_release(edges: reset_count): boolean;
begin
  return powered_up & edges = 2;
end;

rule "core reset asserted" !core_reset ==>
begin
  core_reset := true;
  core_reset_edges := 0;
end;

rule "power-up complete"
  !powered_up & write_phase = CLEARED & read_phase = CLEARED & write_pointer = 0 & read_pointer = 0
  & read_view = read_bundle() & write_view = write_bundle()
  & core_reset_seen = core_reset & tm_reset_seen = tm_reset
==>
begin
  powered_up := true;
  read_previous := read_view;
  write_previous := write_view;
end;

rule "core reset released" core_reset & may_release(core_reset_edges) ==>
begin
  core_reset := false;
  undefine core_reset_edges;
end;

rule "tm reset asserted" !tm_reset ==>
begin
  tm_reset := true;
  tm_reset_edges := 0;
end;

rule "tm reset released" tm_reset & may_release(tm_reset_edges) ==>
begin
  tm_reset := false;
  undefine tm_reset_edges;
end;

ruleset tag: tag_number do
  rule "packet dequeued" may_dequeue(tag) ==>
  begin
    dequeue(tag);
  end;
end;

rule "clk_tm edge" true ==>
begin
  tm_edge(false, any_tag());
end;

ruleset tag: tag_number do
  rule "clk_tm edge with a descriptor" may_send(tag) ==>
  begin
    tm_edge(true, tag);
  end;
end;

rule "clk_core edge" true ==>
var hit: boolean;
begin
  core_edge(false, any_tag(), hit);
end;

ruleset tag: tag_number do
  rule "clk_core edge with a region" !core_reset & !packets[tag].arrived ==>
  var hit: boolean;
  begin
    core_edge(true, tag, hit);
  end;
end;

rule "epoch tick" tick_allowed() ==>
begin
  epoch_tick();
end;

-- synchronizer outputs
ruleset mask: bundle_code do
  rule "read side seen on clk_tm"
    covers(pending_bits(read_view, read_previous, read_bundle()), mask)
    & sampled(read_view, read_previous, read_bundle(), mask) != read_view
  ==>
  begin
    read_view := sampled(read_view, read_previous, read_bundle(), mask);
  end;

  rule "write side seen on clk_core"
    covers(pending_bits(write_view, write_previous, write_bundle()), mask)
    & sampled(write_view, write_previous, write_bundle(), mask) != write_view
  ==>
  begin
    write_view := sampled(write_view, write_previous, write_bundle(), mask);
  end;
end;

rule "core reset seen on clk_tm" core_reset_seen != core_reset ==>
begin
  core_reset_seen := core_reset;
end;

rule "tm reset seen on clk_core" tm_reset_seen != tm_reset ==>
begin
  tm_reset_seen := tm_reset;
end;

-- recovery
-- Both resets are released and a plain schedule runs: every synchronizer
-- settles, each clock has one edge, the traffic manager sends on every credit
-- and a region comes once its descriptor has landed or is gone. The link must
-- come back and a region must take its descriptor.
rule "recovery"
  (core_reset | tm_reset)
  & (!core_reset | may_release(core_reset_edges)) & (!tm_reset | may_release(tm_reset_edges))
==>
var
  round: 0..RECOVERY_ROUNDS;
  found: boolean;
  choice: tag_number;
  hit: boolean;
begin
  core_reset := false;
  tm_reset := false;
  undefine core_reset_edges;
  undefine tm_reset_edges;
  round := 0;
  hit := false;
  while !(hit & tm_link_up & link_up_core) & round < RECOVERY_ROUNDS do
    for tag: tag_number do
      if may_dequeue(tag) then
        dequeue(tag);
      endif;
    endfor;

    settle_views();
    found := false;
    choice := any_tag();
    for tag: tag_number do
      if !found & may_send(tag) then
        found := true;
        choice := tag;
      endif;
    endfor;
    tm_edge(found, choice);

    settle_views();
    found := false;
    choice := any_tag();
    for tag: tag_number do
      if !found & !packets[tag].arrived
         & (packets[tag].descriptor = landed | packets[tag].descriptor = finished) then
        found := true;
        choice := tag;
      endif;
    endfor;
    core_edge(found, choice, hit);

    if tick_allowed() then
      epoch_tick();
    endif;
    round := round + 1;
  endwhile;
  assert hit & tm_link_up & link_up_core "link did not come back or regions stopped taking descriptors";
end;

invariant "credits never exceed free FIFO entries"
  (write_phase = RUN & read_phase = RUN & tm_link_up)
  -> tm_credits + one_if(tm_credit) + one_if(pin_valid & pin_link)
     + distance(write_pointer, read_pointer) <= DEPTH;

invariant "no credit is lost"
  (write_phase = RUN & tm_link_up)
  -> (tm_credits + one_if(tm_credit) + one_if(pin_valid & pin_link) + write_pointer)
     % POINTER_RANGE = issued;
