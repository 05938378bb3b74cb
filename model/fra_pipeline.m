-- Creamery-FRA partition lookup pipeline with the top's request and fill path, one clock edge at a time

const
  LINE_COUNT : 3;
  WORD_COUNT : 2;
  ADDRESS_COUNT : 6;
  BUFFER_COUNT : 2;
  WAY_COUNT : 2;
  AHEAD : 3;
  PREFETCH_LIMIT : 3;
  VERSION_LIMIT : 1;
  WAIT_LIMIT : 2;
  STIMULUS_LIMIT : 4;
  DRAIN_LIMIT : 64;

  -- Explore the edges after stimulus stops as states, so that a counterexample among them is printed
  TRACE_DRAIN : false;

  -- Adopted amendments; false reproduces the earlier counterexamples
  REUSE_WITHOUT_WRITE : true;
  MISS_COMPARES_BUFFERS : true;
  MERGE_DRAINING_LINES : true;

  -- Valid bit set in the same edge as the tag write instead of the edge after
  VALID_WITH_TAG_WRITE : false;

  -- The plan before its second review, each of whose cases must fail
  PLAN_REUSE : false;
  PLAN_REQUEST_MATCH_GATES_SRAM : false;
  PLAN_INVALIDATE_STOPS_ALL : false;
  PLAN_MBIST_KEEPS_WRITE : false;

  DATUM_MARCH : LINE_COUNT * (VERSION_LIMIT + 1);
  NONE : 255;

type
  line_t : 0..LINE_COUNT-1;
  word_t : 0..WORD_COUNT-1;
  address_t : 0..ADDRESS_COUNT-1;
  version_t : 0..VERSION_LIMIT;
  sector_t : 0..1;
  buffer_index_t : 0..BUFFER_COUNT-1;
  way_index_t : 0..WAY_COUNT-1;
  datum_t : 0..DATUM_MARCH;
  wait_t : 1..WAIT_LIMIT;
  count_t : 0..WAIT_LIMIT;
  option_t : 0..NONE;

  beat_t : enum { BEAT_NONE, BEAT_PENDING, BEAT_WAITING, BEAT_READY, BEAT_HELD };
  kind_t : enum { DEMAND, PREFETCH };
  stage_t : enum { QUEUED, PRESENTED, ACKNOWLEDGED };
  write_t : enum { WRITE_IDLE, WRITE_TAG_READ, WRITE_CHECK, WRITE_DATA, WRITE_TAG, WRITE_VALID };
  walk_t : enum { WALK_IDLE, WALK_READ, WALK_CLEAR, WALK_DONE };
  invalidate_t : enum { INVALIDATE_IDLE, INVALIDATE_DRAIN, INVALIDATE_RAISED };
  opcode_t : enum { OP_SUSPEND, OP_RESUME, OP_CONFIG, OP_INVALIDATE };
  mbist_t : enum { MBIST_OFF, MBIST_ENTER, MBIST_RUN, MBIST_MARCH, MBIST_LEAVE };

  lookup_t : record
    valid : boolean;
    predicted : boolean;
    address : address_t;
    buffer : option_t;
    granted : boolean;
    tags : array [way_index_t] of line_t;
    data : array [way_index_t] of datum_t;
    buffered : boolean;
    cached_way : option_t;
  end;

  buffer_t : record
    full : boolean;
    line : line_t;
    version : version_t;
    uncorrectable : boolean;
    unread : boolean;
    pending : boolean;
    written : boolean;
  end;

  request_t : record
    active : boolean;
    kind : kind_t;
    stage : stage_t;
  end;

  channel_t : record
    valid : boolean;
    line : line_t;
  end;

  read_t : record
    valid : boolean;
    line : line_t;
    version : version_t;
    uncorrectable : boolean;
    count : count_t;
  end;

  state_t : record
    -- AHB data phase and predictor
    beat : beat_t;
    beat_address : address_t;
    beat_floor : version_t;
    sequence_next : option_t;
    predict_next : option_t;
    predict_base : address_t;

    -- lookup pipeline: request register, then the two stages after it
    stages : array [0..2] of lookup_t;

    -- tables
    buffers : array [buffer_index_t] of buffer_t;
    buffer_recent : buffer_index_t;
    requests : array [line_t] of request_t;
    demand : channel_t;
    demand_acknowledge : boolean;
    prefetch : channel_t;
    prefetch_acknowledge : boolean;

    -- cache: valid and pseudo-LRU flops, tag and data SRAMs
    valid : array [way_index_t] of boolean;
    way_recent : way_index_t;
    tags : array [way_index_t] of line_t;
    data : array [way_index_t] of array [word_t] of datum_t;

    -- cache write and invalidation walk
    write : write_t;
    write_buffer : buffer_index_t;
    write_way : way_index_t;
    write_word : word_t;
    write_tags : array [way_index_t] of line_t;
    walk : walk_t;
    walk_tags : array [way_index_t] of line_t;
    ctl_seen : boolean;
    ctl_done : boolean;
    mbist : mbist_t;

    -- top
    other : channel_t;
    other_turn : boolean;
    flash : read_t;
    input_register : read_t;
    fill_register : read_t;
    wait_states : wait_t;
    suspended : boolean;
    link_valid : boolean;
    link_opcode : opcode_t;
    invalidate : invalidate_t;
    invalidate_sector : sector_t;
    ctl_invalidate : boolean;

    -- sequencer and array
    memory : array [line_t] of version_t;
    floor : array [line_t] of version_t;
    owed : boolean;
    owed_sector : sector_t;
    programs : 0..VERSION_LIMIT;
    mbist_runs : 0..1;
    stimulus : 0..STIMULUS_LIMIT;
    drained : 0..DRAIN_LIMIT;
  end;

var
  s : state_t;

-- Encodings

function line_of(address : address_t) : line_t;
begin
  return address / WORD_COUNT;
end;

function word_of(address : address_t) : word_t;
begin
  return address % WORD_COUNT;
end;

function sector_of(line : line_t) : sector_t;
begin
  if line = LINE_COUNT - 1 then
    return 1;
  endif;
  return 0;
end;

function datum(line : line_t; version : version_t) : datum_t;
begin
  return line * (VERSION_LIMIT + 1) + version;
end;

function datum_line(d : datum_t) : line_t;
begin
  return d / (VERSION_LIMIT + 1);
end;

function datum_version(d : datum_t) : version_t;
begin
  return d % (VERSION_LIMIT + 1);
end;

-- Queries on the current state

function buffer_with(line : line_t) : option_t;
begin
  for b : buffer_index_t do
    if s.buffers[b].full & s.buffers[b].line = line then
      return b;
    endif;
  endfor;
  return NONE;
end;

function cached_way(line : line_t) : option_t;
begin
  for w : way_index_t do
    if s.valid[w] & s.tags[w] = line then
      return w;
    endif;
  endfor;
  return NONE;
end;

function holds(read : read_t; line : line_t) : boolean;
begin
  return read.valid & read.line = line;
end;

function in_flight(line : line_t) : boolean;
begin
  return holds(s.flash, line) | holds(s.input_register, line) | holds(s.fill_register, line);
end;

function sector_in_flight(sector : sector_t) : boolean;
begin
  return (s.flash.valid & sector_of(s.flash.line) = sector)
       | (s.input_register.valid & sector_of(s.input_register.line) = sector)
       | (s.fill_register.valid & sector_of(s.fill_register.line) = sector);
end;

function blocked(line : line_t) : boolean;
begin
  if PLAN_INVALIDATE_STOPS_ALL then
    return s.invalidate != INVALIDATE_IDLE;
  endif;
  return s.invalidate != INVALIDATE_IDLE & sector_of(line) = s.invalidate_sector;
end;

function walking(line : line_t) : boolean;
begin
  return (s.walk = WALK_READ | s.walk = WALK_CLEAR) & sector_of(line) = s.invalidate_sector;
end;

function invalidating(line : line_t) : boolean;
begin
  return s.walk != WALK_IDLE & s.ctl_invalidate & sector_of(line) = s.invalidate_sector;
end;

function mbist_active() : boolean;
begin
  return s.mbist != MBIST_OFF;
end;

function lookup_matches(b : buffer_index_t) : boolean;
begin
  for i : 0..2 do
    if s.stages[i].valid then
      if s.buffers[b].full & line_of(s.stages[i].address) = s.buffers[b].line then
        return true;
      endif;
      if i > 0 then
        if s.stages[i].buffer = b then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return s.buffers[b].full & s.beat = BEAT_WAITING & line_of(s.beat_address) = s.buffers[b].line;
end;

function prefetch_entries() : 0..LINE_COUNT;
var count : 0..LINE_COUNT;
begin
  count := 0;
  for l : line_t do
    if s.requests[l].active & s.requests[l].kind = PREFETCH then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function reusable(b : buffer_index_t; pass : 0..1) : boolean;
var free : boolean;
begin
  free := !s.buffers[b].pending;
  if !PLAN_REUSE then
    free := free & !lookup_matches(b);
  endif;
  if pass = 1 then
    return free & s.buffers[b].unread;
  endif;
  if REUSE_WITHOUT_WRITE then
    return free & !s.buffers[b].unread;
  endif;
  return free & s.buffers[b].written;
end;

-- spare: whether the fill may take an unread prefetched line. With fewer than four line buffers
-- a prefetch fill may not take one that is among the stream's next lines, and is then dropped;
-- the model does not track the stream, so such a fill may or may not take one.
function victim_buffer(spare : boolean) : option_t;
var choice : option_t;
begin
  for b : buffer_index_t do
    if !s.buffers[b].full & (PLAN_REUSE | !lookup_matches(b)) then
      return b;
    endif;
  endfor;
  for pass : 0..1 do
    choice := NONE;
    for b : buffer_index_t do
      if s.buffers[b].full & reusable(b, pass) & (pass = 0 | spare) & (choice = NONE | b != s.buffer_recent) then
        choice := b;
      endif;
    endfor;
    if choice != NONE then
      return choice;
    endif;
  endfor;
  return NONE;
end;

-- Clearing

procedure clear_lookup(var l : lookup_t);
begin
  l.valid := false;
  undefine l.predicted;
  undefine l.address;
  undefine l.buffer;
  undefine l.granted;
  undefine l.tags;
  undefine l.data;
  undefine l.buffered;
  undefine l.cached_way;
end;

procedure clear_buffer(var b : buffer_t);
begin
  b.full := false;
  undefine b.line;
  undefine b.version;
  undefine b.uncorrectable;
  undefine b.unread;
  undefine b.pending;
  undefine b.written;
end;

procedure clear_read(var r : read_t);
begin
  r.valid := false;
  undefine r.line;
  undefine r.version;
  undefine r.uncorrectable;
  undefine r.count;
end;

procedure clear_channel(var c : channel_t);
begin
  c.valid := false;
  undefine c.line;
end;

procedure retire(var n : state_t; line : line_t);
begin
  n.requests[line].active := false;
  undefine n.requests[line].kind;
  undefine n.requests[line].stage;
end;

procedure stop_write(var n : state_t);
begin
  n.write := WRITE_IDLE;
  undefine n.write_buffer;
  undefine n.write_way;
  undefine n.write_word;
  undefine n.write_tags;
end;

procedure flush_predictions(var n : state_t);
begin
  for i : 0..2 do
    if n.stages[i].valid then
      if n.stages[i].predicted then
        clear_lookup(n.stages[i]);
      endif;
    endif;
  endfor;
  n.predict_next := NONE;
  undefine n.predict_base;
end;

procedure request_demand(var n : state_t; line : line_t);
begin
  if n.requests[line].active then
    if n.requests[line].kind = PREFETCH & n.requests[line].stage != ACKNOWLEDGED then
      n.requests[line].kind := DEMAND;
      n.requests[line].stage := QUEUED;
    endif;
  else
    n.requests[line].active := true;
    n.requests[line].kind := DEMAND;
    n.requests[line].stage := QUEUED;
  endif;
end;

procedure check_datum(d : datum_t; address : address_t; minimum : version_t);
begin
  assert d != DATUM_MARCH "beat returns MBIST background data";
  assert datum_line(d) = line_of(address) "beat returns another line's data";
  assert datum_version(d) >= minimum "beat returns pre-program data";
end;

-- Initial state

startstate "reset"
begin
  s.beat := BEAT_NONE;
  undefine s.beat_address;
  undefine s.beat_floor;
  s.sequence_next := NONE;
  s.predict_next := NONE;
  undefine s.predict_base;
  for i : 0..2 do
    clear_lookup(s.stages[i]);
  endfor;

  for b : buffer_index_t do
    clear_buffer(s.buffers[b]);
  endfor;
  s.buffer_recent := 0;
  for l : line_t do
    s.requests[l].active := false;
    undefine s.requests[l].kind;
    undefine s.requests[l].stage;
  endfor;
  clear_channel(s.demand);
  s.demand_acknowledge := false;
  clear_channel(s.prefetch);
  s.prefetch_acknowledge := false;

  for w : way_index_t do
    s.valid[w] := false;
    s.tags[w] := 0;
    for k : word_t do
      s.data[w][k] := DATUM_MARCH;
    endfor;
  endfor;
  s.way_recent := 0;

  s.write := WRITE_IDLE;
  undefine s.write_buffer;
  undefine s.write_way;
  undefine s.write_word;
  undefine s.write_tags;
  s.walk := WALK_IDLE;
  undefine s.walk_tags;
  s.ctl_seen := false;
  s.ctl_done := false;
  s.mbist := MBIST_OFF;

  clear_channel(s.other);
  s.other_turn := false;
  clear_read(s.flash);
  clear_read(s.input_register);
  clear_read(s.fill_register);
  s.wait_states := 1;
  s.suspended := false;
  s.link_valid := false;
  undefine s.link_opcode;
  s.invalidate := INVALIDATE_IDLE;
  undefine s.invalidate_sector;
  s.ctl_invalidate := false;

  for l : line_t do
    s.memory[l] := 0;
    s.floor[l] := 0;
  endfor;
  s.owed := false;
  undefine s.owed_sector;
  s.programs := 0;
  s.mbist_runs := 0;
  s.stimulus := STIMULUS_LIMIT;
  s.drained := 0;
end;

-- Clock edge

const
  ACTION_IDLE : 0;
  ACTION_SEQUENTIAL : 1;
  ACTION_COUNT : 2 + ADDRESS_COUNT;

  EVENT_NONE : 0;
  EVENT_PREFETCH : 1;
  EVENT_OTHER : EVENT_PREFETCH + LINE_COUNT;
  EVENT_SUSPEND : EVENT_OTHER + LINE_COUNT;
  EVENT_RESUME : EVENT_SUSPEND + 1;
  EVENT_CONFIG : EVENT_RESUME + 1;
  EVENT_PROGRAM : EVENT_CONFIG + 1;
  EVENT_INVALIDATE : EVENT_PROGRAM + 2;
  EVENT_MBIST : EVENT_INVALIDATE + 1;
  EVENT_UNCORRECTABLE : EVENT_MBIST + 1;
  EVENT_COUNT : EVENT_UNCORRECTABLE + 1;

type
  action_t : 0..ACTION_COUNT-1;
  event_t : 0..EVENT_COUNT-1;

function hready() : boolean;
begin
  return s.beat = BEAT_NONE | s.beat = BEAT_READY;
end;

function action_address(action : action_t) : option_t;
begin
  if action = ACTION_IDLE then
    return NONE;
  elsif action = ACTION_SEQUENTIAL then
    return s.sequence_next;
  endif;
  return action - 2;
end;

function cost(action : action_t; event : event_t) : 0..2;
var c : 0..2;
begin
  c := 0;
  if action >= 2 then
    c := c + 1;
  endif;
  if event != EVENT_NONE & event != EVENT_RESUME & event != EVENT_INVALIDATE then
    c := c + 1;
  endif;
  return c;
end;

function allowed(action : action_t; event : event_t) : boolean;
begin
  if cost(action, event) > s.stimulus then
    return false;
  endif;
  if action != ACTION_IDLE then
    if !hready() | action_address(action) = NONE then
      return false;
    endif;
  endif;
  if event = EVENT_NONE then
    return true;
  elsif event < EVENT_OTHER then
    return !s.requests[event - EVENT_PREFETCH].active & buffer_with(event - EVENT_PREFETCH) = NONE
         & prefetch_entries() < PREFETCH_LIMIT & !mbist_active();
  elsif event < EVENT_SUSPEND then
    return !s.other.valid;
  elsif event = EVENT_SUSPEND then
    return !s.link_valid & !s.suspended;
  elsif event = EVENT_RESUME then
    return !s.link_valid & s.suspended;
  elsif event = EVENT_CONFIG then
    return !s.link_valid;
  elsif event < EVENT_INVALIDATE then
    return !s.link_valid & !s.owed & s.programs < VERSION_LIMIT;
  elsif event = EVENT_INVALIDATE then
    return !s.link_valid & s.owed;
  elsif event = EVENT_MBIST then
    return s.mbist_runs = 0;
  endif;
  return !s.suspended & (!s.flash.valid | s.flash.count = 0)
       & (s.demand.valid | s.prefetch.valid | s.other.valid);
end;

procedure start_lookup(var n : state_t; address : address_t; at_accept : boolean);
begin
  flush_predictions(n);
  n.stages[0].valid := true;
  n.stages[0].predicted := false;
  n.stages[0].address := address;
  undefine n.stages[0].buffer;
  undefine n.stages[0].granted;
  undefine n.stages[0].tags;
  undefine n.stages[0].data;
  n.stages[0].buffered := false;
  n.stages[0].cached_way := NONE;
  if at_accept then
    n.stages[0].cached_way := cached_way(line_of(address));
  endif;
end;

procedure clock(action : action_t; event : event_t; spare : boolean);
var n : state_t;
    address : option_t;
    accepted : boolean;
    new_floor : version_t;
    launch_line : option_t;
    can_launch : boolean;
    suspend_now : boolean;
    rise : boolean;
    clearing : boolean;
    line : line_t;
    b : option_t;
    w : option_t;
    hit : boolean;
    d : datum_t;
    lookup : lookup_t;
    current : boolean;
    arriving : boolean;
    arriving_hit : boolean;
    usable : boolean;
    found : boolean;
    r0_match : option_t;
    r0_needs_sram : boolean;
    r0_granted : boolean;
    accepted_sram : boolean;
    write_tag_granted : boolean;
    write_data_granted : boolean;
    walk_granted : boolean;
begin
  n := s;
  n.stimulus := s.stimulus - cost(action, event);
  address := action_address(action);
  accepted := address != NONE;
  if accepted then
    new_floor := s.floor[line_of(address)];
    if invalidating(line_of(address)) then
      new_floor := s.memory[line_of(address)];
    endif;
  endif;

  -- Sequencer: programs, and link words
  if event >= EVENT_PROGRAM & event < EVENT_INVALIDATE then
    for l : line_t do
      if sector_of(l) = event - EVENT_PROGRAM then
        n.memory[l] := s.memory[l] + 1;
      endif;
    endfor;
    n.programs := s.programs + 1;
    n.owed := true;
    n.owed_sector := event - EVENT_PROGRAM;
  elsif event = EVENT_SUSPEND then
    n.link_valid := true;
    n.link_opcode := OP_SUSPEND;
  elsif event = EVENT_RESUME then
    n.link_valid := true;
    n.link_opcode := OP_RESUME;
  elsif event = EVENT_CONFIG then
    n.link_valid := true;
    n.link_opcode := OP_CONFIG;
  elsif event = EVENT_INVALIDATE then
    n.link_valid := true;
    n.link_opcode := OP_INVALIDATE;
  endif;

  -- Link decoder
  suspend_now := false;
  if s.link_valid then
    switch s.link_opcode
    case OP_SUSPEND:
      if !s.flash.valid then
        suspend_now := true;
        n.suspended := true;
        n.link_valid := false;
        undefine n.link_opcode;
      endif;
    case OP_RESUME:
      n.suspended := false;
      n.link_valid := false;
      undefine n.link_opcode;
    case OP_CONFIG:
      n.wait_states := WAIT_LIMIT + 1 - s.wait_states;
      n.link_valid := false;
      undefine n.link_opcode;
    case OP_INVALIDATE:
      switch s.invalidate
      case INVALIDATE_IDLE:
        n.invalidate := INVALIDATE_DRAIN;
        n.invalidate_sector := s.owed_sector;
      case INVALIDATE_DRAIN:
        -- ctl_done must be low first, or a done left from the last INVALIDATE would end this one.
        if !sector_in_flight(s.invalidate_sector) & !s.ctl_done then
          n.invalidate := INVALIDATE_RAISED;
          n.ctl_invalidate := true;
        endif;
      case INVALIDATE_RAISED:
        if s.ctl_done then
          for l : line_t do
            if sector_of(l) = s.invalidate_sector then
              n.floor[l] := s.memory[l];
            endif;
          endfor;
          n.owed := false;
          undefine n.owed_sector;
          n.invalidate := INVALIDATE_IDLE;
          undefine n.invalidate_sector;
          n.ctl_invalidate := false;
          n.link_valid := false;
          undefine n.link_opcode;
        endif;
      endswitch;
    endswitch;
  endif;

  -- Arbiter: demands in turn, then the prefetch; a request for a line in flight is merged
  n.demand_acknowledge := false;
  n.prefetch_acknowledge := false;
  can_launch := !s.suspended & !suspend_now & (!s.flash.valid | s.flash.count = 0);
  launch_line := NONE;
  for pass : 0..2 do
    if pass < 2 & ((pass = 0) = s.other_turn) then
      if s.other.valid & !blocked(s.other.line) then
        if in_flight(s.other.line) | launch_line = s.other.line then
          clear_channel(n.other);
        elsif can_launch & launch_line = NONE then
          launch_line := s.other.line;
          clear_channel(n.other);
          n.other_turn := false;
        endif;
      endif;
    elsif pass < 2 then
      if s.demand.valid & !s.demand_acknowledge & !blocked(s.demand.line) then
        if in_flight(s.demand.line) | launch_line = s.demand.line then
          n.demand_acknowledge := true;
        elsif can_launch & launch_line = NONE then
          launch_line := s.demand.line;
          n.demand_acknowledge := true;
          n.other_turn := true;
        endif;
      endif;
    else
      if s.prefetch.valid & !s.prefetch_acknowledge & !blocked(s.prefetch.line) then
        if in_flight(s.prefetch.line) | launch_line = s.prefetch.line then
          n.prefetch_acknowledge := true;
        elsif can_launch & launch_line = NONE then
          launch_line := s.prefetch.line;
          n.prefetch_acknowledge := true;
        endif;
      endif;
    endif;
  endfor;

  if MERGE_DRAINING_LINES & s.invalidate = INVALIDATE_DRAIN then
    if s.demand.valid & !s.demand_acknowledge & holds(s.fill_register, s.demand.line) then
      n.demand_acknowledge := true;
    endif;
    if s.prefetch.valid & !s.prefetch_acknowledge & holds(s.fill_register, s.prefetch.line) then
      n.prefetch_acknowledge := true;
    endif;
  endif;

  if can_launch & s.demand.valid & !s.demand_acknowledge & s.invalidate != INVALIDATE_IDLE
     & sector_of(s.demand.line) != s.invalidate_sector & !in_flight(s.demand.line) then
    assert launch_line != NONE "a miss outside the invalidated sector waits for the walk";
  endif;

  -- Flash read, flash input register, fill register
  if s.input_register.valid then
    n.fill_register := s.input_register;
  else
    clear_read(n.fill_register);
  endif;
  clear_read(n.input_register);
  if s.flash.valid then
    if s.flash.count > 0 then
      n.flash.count := s.flash.count - 1;
    else
      n.input_register := s.flash;
      n.input_register.count := 0;
      clear_read(n.flash);
    endif;
  endif;
  if launch_line != NONE then
    n.flash.valid := true;
    n.flash.line := launch_line;
    n.flash.version := s.memory[launch_line];
    n.flash.uncorrectable := event = EVENT_UNCORRECTABLE;
    n.flash.count := s.wait_states;
  endif;

  if event >= EVENT_OTHER & event < EVENT_SUSPEND then
    n.other.valid := true;
    n.other.line := event - EVENT_OTHER;
  endif;

  -- Partition: ctl_invalidate and mbist_en as registered here
  n.ctl_seen := s.ctl_invalidate;
  rise := s.ctl_invalidate & !s.ctl_seen;
  if !s.ctl_invalidate & s.walk = WALK_DONE then
    n.walk := WALK_IDLE;
    n.ctl_done := false;
  endif;

  clearing := false;
  switch s.mbist
  case MBIST_OFF:
    if event = EVENT_MBIST then
      n.mbist := MBIST_ENTER;
      n.mbist_runs := 1;
    endif;
  case MBIST_ENTER:
    n.mbist := MBIST_RUN;
  case MBIST_RUN:
    n.mbist := MBIST_MARCH;
    for v : way_index_t do
      for k : word_t do
        n.data[v][k] := DATUM_MARCH;
      endfor;
    endfor;
  case MBIST_MARCH:
    n.mbist := MBIST_LEAVE;
  case MBIST_LEAVE:
    n.mbist := MBIST_OFF;
    clearing := true;
  endswitch;

  -- SRAM grants: accepted lookup, then cache write, then walk, then predicted lookup
  -- A predicted lookup that loses the SRAMs is not stalled; its beat later takes the four-cycle path.
  r0_match := NONE;
  r0_needs_sram := false;
  if s.stages[0].valid then
    r0_match := buffer_with(line_of(s.stages[0].address));
    r0_needs_sram := r0_match = NONE & !mbist_active();
    if PLAN_REQUEST_MATCH_GATES_SRAM & s.requests[line_of(s.stages[0].address)].active then
      r0_needs_sram := false;
    endif;
  endif;
  accepted_sram := r0_needs_sram & !s.stages[0].predicted;
  write_tag_granted := (s.write = WRITE_TAG_READ | s.write = WRITE_TAG) & !accepted_sram & !mbist_active();
  write_data_granted := s.write = WRITE_DATA & !accepted_sram & !mbist_active();
  walk_granted := s.walk = WALK_READ & !accepted_sram & !write_tag_granted & !mbist_active();
  r0_granted := accepted_sram
              | (r0_needs_sram & !write_tag_granted & !write_data_granted & !walk_granted);

  -- Edge A+3: the lookup in the last stage resolves
  lookup := s.stages[2];
  arriving_hit := false;
  if lookup.valid then
    line := line_of(lookup.address);
    current := s.beat = BEAT_PENDING & s.beat_address = lookup.address;
    arriving := lookup.predicted & accepted & address = lookup.address;
    if !lookup.predicted then
      assert current "accepted lookup without its beat";
    endif;
    if !current & !arriving then
      flush_predictions(n);
    else
      hit := false;
      if lookup.buffer != NONE & s.buffers[lookup.buffer].full then
        hit := true;
        d := datum(s.buffers[lookup.buffer].line, s.buffers[lookup.buffer].version);
        n.buffer_recent := lookup.buffer;
        if s.buffers[lookup.buffer].unread then
          n.buffers[lookup.buffer].unread := false;
          if !s.buffers[lookup.buffer].uncorrectable then
            n.buffers[lookup.buffer].pending := true;
          endif;
        endif;
      elsif lookup.granted & !walking(line) then
        for v : way_index_t do
          if !hit & s.valid[v] & lookup.tags[v] = line then
            hit := true;
            d := lookup.data[v];
            n.way_recent := v;
          endif;
        endfor;
      endif;

      if !lookup.predicted & !hit & !invalidating(line) then
        if lookup.buffered then
          error "a line buffer matched at the first compare was reused before the output mux";
        endif;
        if lookup.cached_way != NONE & !walking(line) then
          if s.valid[lookup.cached_way] & s.tags[lookup.cached_way] = line then
            error "a beat whose line is in the cache waits for the flash";
          endif;
        endif;
      endif;

      if hit then
        if arriving then
          check_datum(d, lookup.address, new_floor);
          arriving_hit := true;
        else
          check_datum(d, lookup.address, s.beat_floor);
          n.beat := BEAT_READY;
        endif;
      elsif lookup.predicted then
        flush_predictions(n);
      else
        n.beat := BEAT_WAITING;
        if !MISS_COMPARES_BUFFERS | buffer_with(line) = NONE then
          request_demand(n, line);
        endif;
      endif;
    endif;
  endif;

  -- Pipeline advance, with the first and second line-buffer compares and the SRAM read
  n.stages[2] := s.stages[1];
  if s.stages[1].valid then
    n.stages[2].buffer := buffer_with(line_of(s.stages[1].address));
  endif;
  n.stages[1] := s.stages[0];
  if s.stages[0].valid then
    n.stages[1].buffer := r0_match;
    n.stages[1].granted := r0_granted;
    if r0_granted then
      for v : way_index_t do
        n.stages[1].tags[v] := s.tags[v];
        n.stages[1].data[v] := s.data[v][word_of(s.stages[0].address)];
      endfor;
    endif;
    if !s.stages[0].predicted then
      n.stages[1].buffered := r0_match != NONE;
    endif;
  endif;
  clear_lookup(n.stages[0]);
  for i : 1..2 do
    if n.stages[i].valid & s.stages[i-1].predicted then
      if !n.stages[i].granted & n.stages[i].buffer = NONE then
        if i = 2 | !(s.stages[0].valid & r0_match != NONE) then
          undefine n.stages[i].tags;
          undefine n.stages[i].data;
        endif;
      endif;
    endif;
  endfor;

  -- Waiting beat: forward from a line buffer, or raise its demand again
  if s.beat = BEAT_WAITING & !mbist_active() then
    line := line_of(s.beat_address);
    b := buffer_with(line);
    if b != NONE then
      check_datum(datum(s.buffers[b].line, s.buffers[b].version), s.beat_address, s.beat_floor);
      n.beat := BEAT_READY;
      n.buffer_recent := b;
    elsif !s.requests[line].active & !holds(s.fill_register, line) then
      request_demand(n, line);
    endif;
  endif;

  -- The beat completes, and the next address phase may be accepted at the same edge
  if s.beat = BEAT_READY then
    n.beat := BEAT_NONE;
    undefine n.beat_address;
    undefine n.beat_floor;
  endif;
  if accepted then
    n.beat_address := address;
    n.beat_floor := new_floor;
    n.sequence_next := (address + 1 < ADDRESS_COUNT) ? address + 1 : NONE;
    usable := false;
    for i : 1..2 do
      if n.stages[i].valid then
        if n.stages[i].predicted & n.stages[i].address = address
           & (n.stages[i].granted | n.stages[i].buffer != NONE) then
          usable := true;
        endif;
      endif;
    endfor;
    if mbist_active() then
      n.beat := BEAT_HELD;
    elsif arriving_hit then
      n.beat := BEAT_READY;
      n.predict_base := address;
    elsif usable then
      n.beat := BEAT_PENDING;
      n.predict_base := address;
    else
      n.beat := BEAT_PENDING;
      start_lookup(n, address, true);
      n.predict_next := (address + 1 < ADDRESS_COUNT) ? address + 1 : NONE;
      n.predict_base := address;
    endif;
  elsif s.beat = BEAT_HELD & !mbist_active() then
    n.beat := BEAT_PENDING;
    start_lookup(n, s.beat_address, false);
  endif;

  -- Fill bus: capture into a line buffer for any request-table entry
  -- An entry still on its channel counts, because a request merged with the line on the bus
  -- is acknowledged only at the edge after the capture.
  if s.fill_register.valid then
    line := s.fill_register.line;
    if s.requests[line].active then
      assert buffer_with(line) = NONE "fill for a line that is already in a line buffer";
      b := victim_buffer(s.requests[line].kind = DEMAND | spare);
      if b != NONE then
        n.buffers[b].full := true;
        n.buffers[b].line := line;
        n.buffers[b].version := s.fill_register.version;
        n.buffers[b].uncorrectable := s.fill_register.uncorrectable;
        n.buffers[b].unread := s.requests[line].kind = PREFETCH;
        n.buffers[b].pending := s.requests[line].kind = DEMAND & !s.fill_register.uncorrectable;
        n.buffers[b].written := false;
        n.buffer_recent := b;
      endif;
      retire(n, line);
    endif;
  endif;

  -- Cache write: tag read, check, data words, tag, then the valid bit
  if !mbist_active() then
    switch s.write
    case WRITE_IDLE:
      for i : buffer_index_t do
        if n.write = WRITE_IDLE & s.buffers[i].full & s.buffers[i].pending then
          n.write := WRITE_TAG_READ;
          n.write_buffer := i;
        endif;
      endfor;
    case WRITE_TAG_READ:
      if write_tag_granted then
        n.write := WRITE_CHECK;
        n.write_tags := s.tags;
      endif;
    case WRITE_CHECK:
      line := s.buffers[s.write_buffer].line;
      hit := false;
      for v : way_index_t do
        if s.valid[v] & s.write_tags[v] = line then
          hit := true;
        endif;
      endfor;
      if hit then
        n.buffers[s.write_buffer].pending := false;
        n.buffers[s.write_buffer].written := true;
        stop_write(n);
      else
        w := (s.way_recent + 1) % WAY_COUNT;
        for v : way_index_t do
          if !s.valid[WAY_COUNT - 1 - v] then
            w := WAY_COUNT - 1 - v;
          endif;
        endfor;
        n.write := WRITE_DATA;
        n.write_way := w;
        n.write_word := 0;
        undefine n.write_tags;
        n.valid[w] := false;
      endif;
    case WRITE_DATA:
      if write_data_granted then
        n.data[s.write_way][s.write_word] := datum(s.buffers[s.write_buffer].line, s.buffers[s.write_buffer].version);
        if s.write_word = WORD_COUNT - 1 then
          n.write := WRITE_TAG;
          undefine n.write_word;
        else
          n.write_word := s.write_word + 1;
        endif;
      endif;
    case WRITE_TAG:
      if write_tag_granted then
        n.tags[s.write_way] := s.buffers[s.write_buffer].line;
        if VALID_WITH_TAG_WRITE then
          n.valid[s.write_way] := true;
          n.way_recent := s.write_way;
          n.buffers[s.write_buffer].pending := false;
          n.buffers[s.write_buffer].written := true;
          stop_write(n);
        else
          n.write := WRITE_VALID;
        endif;
      endif;
    case WRITE_VALID:
      -- One edge after the tag write, so that a lookup that latched the victim's old tag
      -- compares against a clear valid bit.
      n.valid[s.write_way] := true;
      n.way_recent := s.write_way;
      n.buffers[s.write_buffer].pending := false;
      n.buffers[s.write_buffer].written := true;
      stop_write(n);
    endswitch;
  endif;

  -- Invalidation walk over the tag word
  switch s.walk
  case WALK_READ:
    if walk_granted then
      n.walk := WALK_CLEAR;
      n.walk_tags := s.tags;
    endif;
  case WALK_CLEAR:
    for v : way_index_t do
      if sector_of(s.walk_tags[v]) = s.invalidate_sector then
        n.valid[v] := false;
      endif;
    endfor;
    n.walk := WALK_DONE;
    n.ctl_done := true;
    undefine n.walk_tags;
  else
  endswitch;

  -- ctl_invalidate rise: drop the sector's buffers and their writes, flush predictions, start the walk
  if rise then
    for i : buffer_index_t do
      if n.buffers[i].full then
        if sector_of(n.buffers[i].line) = s.invalidate_sector then
          clear_buffer(n.buffers[i]);
          if n.write != WRITE_IDLE then
            if n.write_buffer = i then
              stop_write(n);
            endif;
          endif;
        endif;
      endif;
    endfor;
    flush_predictions(n);
    n.walk := WALK_READ;
  endif;

  -- Request channels: the next request goes out at the edge that ends the acknowledge cycle
  if s.demand_acknowledge then
    assert s.demand.valid "demand acknowledge without a request";
    line := s.demand.line;
    if n.requests[line].active then
      if n.requests[line].kind = DEMAND & n.requests[line].stage = PRESENTED then
        n.requests[line].stage := ACKNOWLEDGED;
      endif;
    endif;
    clear_channel(n.demand);
  endif;
  if s.prefetch_acknowledge then
    assert s.prefetch.valid "prefetch acknowledge without a request";
    line := s.prefetch.line;
    if n.requests[line].active then
      if n.requests[line].kind = PREFETCH & n.requests[line].stage = PRESENTED then
        n.requests[line].stage := ACKNOWLEDGED;
      endif;
    endif;
    clear_channel(n.prefetch);
  endif;
  if event >= EVENT_PREFETCH & event < EVENT_OTHER then
    n.requests[event - EVENT_PREFETCH].active := true;
    n.requests[event - EVENT_PREFETCH].kind := PREFETCH;
    n.requests[event - EVENT_PREFETCH].stage := QUEUED;
  endif;
  for l : line_t do
    if n.requests[l].active then
      if n.requests[l].stage = QUEUED then
        if n.requests[l].kind = DEMAND & !n.demand.valid then
          n.demand.valid := true;
          n.demand.line := l;
          n.requests[l].stage := PRESENTED;
        elsif n.requests[l].kind = PREFETCH & !n.prefetch.valid then
          n.prefetch.valid := true;
          n.prefetch.line := l;
          n.requests[l].stage := PRESENTED;
        endif;
      endif;
    endif;
  endfor;

  -- MBIST: lookups stop, the beat is held, and the exit clears the partition's state
  if clearing then
    for v : way_index_t do
      n.valid[v] := false;
    endfor;
    n.way_recent := 0;
    if !PLAN_MBIST_KEEPS_WRITE then
      for i : buffer_index_t do
        clear_buffer(n.buffers[i]);
      endfor;
      stop_write(n);
    endif;
  endif;
  if mbist_active() | n.mbist != MBIST_OFF then
    for i : 0..2 do
      clear_lookup(n.stages[i]);
    endfor;
    n.predict_next := NONE;
    undefine n.predict_base;
    if n.beat = BEAT_PENDING | n.beat = BEAT_WAITING then
      n.beat := BEAT_HELD;
    endif;
  endif;

  -- A beat whose lookup was flushed takes the four-cycle path
  if n.beat = BEAT_PENDING then
    found := false;
    for i : 0..2 do
      if n.stages[i].valid then
        if n.stages[i].address = n.beat_address then
          found := true;
        endif;
      endif;
    endfor;
    if !found then
      start_lookup(n, n.beat_address, false);
    endif;
  endif;

  -- Predictor: the next sequential lookup into a free request register
  if !n.stages[0].valid & n.predict_next != NONE & !rise & n.mbist = MBIST_OFF then
    if n.predict_next <= n.predict_base + AHEAD then
      n.stages[0].valid := true;
      n.stages[0].predicted := true;
      n.stages[0].address := n.predict_next;
      n.stages[0].buffered := false;
      n.stages[0].cached_way := NONE;
      n.predict_next := (n.predict_next + 1 < ADDRESS_COUNT) ? n.predict_next + 1 : NONE;
    endif;
  endif;

  s := n;
end;

-- Checks

function cache_owned() : boolean;
begin
  return s.mbist != MBIST_OFF
       | forall v : way_index_t do
           s.valid[v] -> forall k : word_t do
             s.data[v][k] != DATUM_MARCH & datum_line(s.data[v][k]) = s.tags[v]
           end
         end;
end;

function fresh() : boolean;
begin
  return (forall i : buffer_index_t do
            s.buffers[i].full -> s.buffers[i].version >= s.floor[s.buffers[i].line]
          end)
       & (forall v : way_index_t do
            s.valid[v] -> forall k : word_t do
              s.data[v][k] = DATUM_MARCH | datum_version(s.data[v][k]) >= s.floor[datum_line(s.data[v][k])]
            end
          end);
end;

function demand_free() : boolean;
begin
  return !(s.demand.valid & s.invalidate != INVALIDATE_IDLE & sector_of(s.demand.line) = s.invalidate_sector
           & exists l : line_t do
               s.requests[l].active & s.requests[l].kind = DEMAND & s.requests[l].stage = QUEUED
               & sector_of(l) != s.invalidate_sector
             end);
end;

function settled() : boolean;
begin
  return s.beat = BEAT_NONE & !s.link_valid & s.mbist = MBIST_OFF & s.invalidate = INVALIDATE_IDLE
       & !s.demand.valid & !s.prefetch.valid & !s.other.valid & s.write = WRITE_IDLE
       & (forall l : line_t do !s.requests[l].active end)
       & (forall i : buffer_index_t do s.buffers[i].full -> !s.buffers[i].pending end);
end;

-- Once stimulus stops the model is deterministic: the sequencer only resumes and sends
-- the INVALIDATE it owes. Every open beat, request and write must settle within DRAIN_LIMIT edges.
function quiet_event() : event_t;
begin
  if !s.link_valid & s.suspended then
    return EVENT_RESUME;
  elsif !s.link_valid & s.owed then
    return EVENT_INVALIDATE;
  endif;
  return EVENT_NONE;
end;

procedure check_drain_edge();
begin
  assert cache_owned() "a valid way holds another line's data";
  assert fresh() "a line buffer or cache line is older than its sector's last invalidation";
  assert demand_free() "a demand waits behind a channel held by the invalidation";
end;

procedure drain();
var saved : state_t;
    edges : 0..DRAIN_LIMIT;
begin
  saved := s;
  s.stimulus := 0;
  edges := 0;
  while !settled() & edges < DRAIN_LIMIT do
    clock(ACTION_IDLE, quiet_event(), true);
    check_drain_edge();
    edges := edges + 1;
  endwhile;
  assert settled() "a beat, request or cache write is still open long after stimulus stops";
  s := saved;
end;

ruleset action : action_t; event : event_t; spare : boolean do
  rule "clock edge"
    (s.stimulus > 0 & allowed(action, event))
    | (TRACE_DRAIN & s.stimulus = 0 & !settled() & action = ACTION_IDLE & event = quiet_event() & spare)
  ==>
  var quiet : boolean;
  begin
    quiet := s.stimulus = 0;
    clock(action, event, spare);
    if TRACE_DRAIN & quiet then
      assert s.drained < DRAIN_LIMIT - 1 "a beat, request or cache write is still open long after stimulus stops";
      s.drained := s.drained + 1;
    elsif !TRACE_DRAIN & s.stimulus = 0 then
      drain();
    endif;
  end;
end;

rule "stimulus stops"
  s.stimulus > 0
==>
begin
  s.stimulus := 0;
  if !TRACE_DRAIN then
    drain();
  endif;
end;

invariant "a valid way holds only its own line's data"
  cache_owned();

invariant "no line buffer or cache line is older than its sector's last invalidation"
  fresh();

invariant "a demand never waits behind a channel held by the invalidation"
  demand_free();
