-- Creamery-FRA link, request and fill protocol, one message at a time

const
  LINE_COUNT : 3;
  BUFFER_COUNT : 2;
  WAY_COUNT : 2;
  PREFETCH_LIMIT : 3;
  VERSION_LIMIT : 1;
  MBIST_RUNS : 1;
  STIMULUS_LIMIT : 5;

  -- Adopted amendments; false reproduces the earlier counterexamples
  REUSE_WITHOUT_WRITE : true;
  DROP_WRITES_WHEN_CACHE_OFF : true;

  -- ctl_invalidate raised while a ctl_done of the last INVALIDATE is still high
  RAISE_WITHOUT_DONE_LOW : false;

type
  line_t : 0..LINE_COUNT-1;
  sector_t : 0..1;
  version_t : 0..VERSION_LIMIT;
  buffer_index_t : 0..BUFFER_COUNT-1;
  way_index_t : 0..WAY_COUNT-1;

  beat_state_t : enum { BEAT_IDLE, BEAT_WAITING, BEAT_HELD };
  kind_t : enum { DEMAND, PREFETCH };
  stage_t : enum { QUEUED, PRESENTED, ACKNOWLEDGED };
  walk_t : enum { WALK_IDLE, WALK_RUNNING, WALK_DONE };
  opcode_t : enum { OP_SUSPEND, OP_RESUME, OP_INVALIDATE, OP_CONFIG };
  invalidate_t : enum { INVALIDATE_IDLE, INVALIDATE_DRAIN, INVALIDATE_RAISED };

  request_t : record
    active : boolean;
    kind : kind_t;
    stage : stage_t;
  end;

  channel_t : record
    valid : boolean;
    line : line_t;
  end;

  buffer_t : record
    full : boolean;
    line : line_t;
    version : version_t;
    uncorrectable : boolean;
    unread : boolean;
    pending : boolean;
  end;

  way_t : record
    valid : boolean;
    line : line_t;
    version : version_t;
  end;

  read_t : record
    valid : boolean;
    line : line_t;
    version : version_t;
    uncorrectable : boolean;
  end;

var
  -- modelled partition
  beat : beat_state_t;
  beat_line : line_t;
  beat_floor : version_t;
  requests : array [line_t] of request_t;
  demand : channel_t;
  prefetch : channel_t;
  buffers : array [buffer_index_t] of buffer_t;
  buffer_recent : buffer_index_t;
  ways : array [way_index_t] of way_t;
  way_recent : way_index_t;
  walk : walk_t;

  -- the other three partitions
  other : channel_t;
  other_walk : walk_t;

  -- top
  flash_read : read_t;
  fill_register : read_t;
  suspended : boolean;
  cache_enable : boolean;
  invalidate : invalidate_t;
  invalidate_sector : sector_t;
  mbist : boolean;
  mbist_runs : 0..MBIST_RUNS;

  -- sequencer and flash array
  link_valid : boolean;
  link_opcode : opcode_t;
  link_sector : sector_t;
  link_cache : boolean;
  memory : array [line_t] of version_t;
  floor : array [line_t] of version_t;
  programs : 0..VERSION_LIMIT;
  owed : boolean;
  owed_sector : sector_t;
  stimulus : 0..STIMULUS_LIMIT;

-- Queries

function sector_of(line : line_t) : sector_t;
begin
  if line = LINE_COUNT - 1 then
    return 1;
  endif;
  return 0;
end;

function holds(read : read_t; line : line_t) : boolean;
begin
  return read.valid & read.line = line;
end;

function in_flight(line : line_t) : boolean;
begin
  return holds(flash_read, line) | holds(fill_register, line);
end;

function sector_in_flight(sector : sector_t) : boolean;
begin
  return (flash_read.valid & sector_of(flash_read.line) = sector)
       | (fill_register.valid & sector_of(fill_register.line) = sector);
end;

function blocked(line : line_t) : boolean;
begin
  return invalidate != INVALIDATE_IDLE & sector_of(line) = invalidate_sector;
end;

function buffer_with(line : line_t) : 0..BUFFER_COUNT;
begin
  for b : buffer_index_t do
    if buffers[b].full & buffers[b].line = line then
      return b;
    endif;
  endfor;
  return BUFFER_COUNT;
end;

function cached(line : line_t) : boolean;
begin
  for w : way_index_t do
    if ways[w].valid & ways[w].line = line then
      return true;
    endif;
  endfor;
  return false;
end;

function prefetch_entries() : 0..LINE_COUNT;
var count : 0..LINE_COUNT;
begin
  count := 0;
  for l : line_t do
    if requests[l].active & requests[l].kind = PREFETCH then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function invalidating(line : line_t) : boolean;
begin
  return (walk = WALK_RUNNING | (walk = WALK_DONE & invalidate = INVALIDATE_RAISED))
       & sector_of(line) = invalidate_sector;
end;

function walking(line : line_t) : boolean;
begin
  return walk = WALK_RUNNING & sector_of(line) = invalidate_sector;
end;

procedure clear_buffer(b : buffer_index_t);
begin
  buffers[b].full := false;
  undefine buffers[b].line;
  undefine buffers[b].version;
  undefine buffers[b].uncorrectable;
  undefine buffers[b].unread;
  undefine buffers[b].pending;
end;

procedure clear_way(w : way_index_t);
begin
  ways[w].valid := false;
  undefine ways[w].line;
  undefine ways[w].version;
end;

procedure retire(line : line_t);
begin
  requests[line].active := false;
  undefine requests[line].kind;
  undefine requests[line].stage;
end;

procedure clear_read(var read : read_t);
begin
  read.valid := false;
  undefine read.line;
  undefine read.version;
  undefine read.uncorrectable;
end;

procedure clear_channel(var c : channel_t);
begin
  c.valid := false;
  undefine c.line;
end;

procedure clear_link();
begin
  link_valid := false;
  undefine link_opcode;
  undefine link_sector;
  undefine link_cache;
end;

procedure clear_beat();
begin
  beat := BEAT_IDLE;
  undefine beat_line;
  undefine beat_floor;
end;

-- Request table

procedure present();
begin
  for l : line_t do
    if requests[l].active & requests[l].stage = QUEUED then
      if requests[l].kind = DEMAND & !demand.valid then
        demand.valid := true;
        demand.line := l;
        requests[l].stage := PRESENTED;
      elsif requests[l].kind = PREFETCH & !prefetch.valid then
        prefetch.valid := true;
        prefetch.line := l;
        requests[l].stage := PRESENTED;
      endif;
    endif;
  endfor;
end;

procedure request_demand(line : line_t);
begin
  if requests[line].active then
    if requests[line].kind = PREFETCH & requests[line].stage != ACKNOWLEDGED then
      requests[line].kind := DEMAND;
      requests[line].stage := QUEUED;
    endif;
  else
    requests[line].active := true;
    requests[line].kind := DEMAND;
    requests[line].stage := QUEUED;
  endif;
  present();
end;

-- Beats

procedure read_buffer(b : buffer_index_t; minimum : version_t);
begin
  assert buffers[b].version >= minimum "beat returns pre-program data from a line buffer";
  if buffers[b].unread then
    buffers[b].unread := false;
    if !buffers[b].uncorrectable & (cache_enable | !DROP_WRITES_WHEN_CACHE_OFF) then
      buffers[b].pending := true;
    endif;
  endif;
  buffer_recent := b;
end;

procedure look_up();
var b : 0..BUFFER_COUNT;
begin
  if invalidating(beat_line) then
    beat_floor := memory[beat_line];
  endif;
  b := buffer_with(beat_line);
  if b < BUFFER_COUNT then
    read_buffer(b, beat_floor);
    clear_beat();
    return;
  endif;

  if cache_enable & !walking(beat_line) then
    for w : way_index_t do
      if ways[w].valid & ways[w].line = beat_line then
        assert ways[w].version >= beat_floor "beat returns pre-program data from the cache";
        way_recent := w;
        clear_beat();
        return;
      endif;
    endfor;
  endif;

  beat := BEAT_WAITING;
  request_demand(beat_line);
end;

-- Fills

function reusable(b : buffer_index_t; pass : 0..1) : boolean;
var free : boolean;
begin
  free := !buffers[b].pending & !(beat = BEAT_WAITING & beat_line = buffers[b].line);
  if pass = 1 then
    return free & buffers[b].unread;
  endif;
  if REUSE_WITHOUT_WRITE then
    return free & !buffers[b].unread;
  endif;
  return free & cached(buffers[b].line);
end;

-- spare: whether the fill may take an unread prefetched line. With fewer than four line buffers
-- a prefetch fill may not take one that is among the stream's next lines, and is then dropped;
-- the model does not track the stream, so such a fill may or may not take one. A reusable buffer may hold the line of the beat that the
-- slave expects next, as with fewer than four buffers once the line is written.
function victim_buffer(spare : boolean) : 0..BUFFER_COUNT;
var choice : 0..BUFFER_COUNT;
begin
  for b : buffer_index_t do
    if !buffers[b].full then
      return b;
    endif;
  endfor;

  for pass : 0..1 do
    choice := BUFFER_COUNT;
    for b : buffer_index_t do
      if reusable(b, pass) & (pass = 0 | spare) & (choice = BUFFER_COUNT | b != buffer_recent) then
        choice := b;
      endif;
    endfor;
    if choice < BUFFER_COUNT then
      return choice;
    endif;
  endfor;
  return BUFFER_COUNT;
end;

procedure capture(read : read_t; spare : boolean);
var b : 0..BUFFER_COUNT;
    demanded : boolean;
begin
  assert buffer_with(read.line) = BUFFER_COUNT "fill for a line that is already in a line buffer";
  demanded := requests[read.line].kind = DEMAND;
  retire(read.line);
  b := victim_buffer(demanded | spare);
  if b < BUFFER_COUNT then
    buffers[b].full := true;
    buffers[b].line := read.line;
    buffers[b].version := read.version;
    buffers[b].uncorrectable := read.uncorrectable;
    buffers[b].unread := !demanded;
    buffers[b].pending := demanded & !read.uncorrectable & (cache_enable | !DROP_WRITES_WHEN_CACHE_OFF);
    buffer_recent := b;
  endif;
end;

-- Initial state

startstate "reset"
begin
  clear_beat();
  for l : line_t do
    retire(l);
  endfor;
  clear_channel(demand);
  clear_channel(prefetch);
  for b : buffer_index_t do
    clear_buffer(b);
  endfor;
  buffer_recent := 0;
  for w : way_index_t do
    clear_way(w);
  endfor;
  way_recent := 0;
  walk := WALK_IDLE;

  clear_channel(other);
  other_walk := WALK_IDLE;

  clear_read(flash_read);
  clear_read(fill_register);
  suspended := true;
  cache_enable := true;
  invalidate := INVALIDATE_IDLE;
  undefine invalidate_sector;
  mbist := false;
  mbist_runs := 0;

  clear_link();
  for l : line_t do
    memory[l] := 0;
    floor[l] := 0;
  endfor;
  programs := 0;
  owed := false;
  undefine owed_sector;
  stimulus := STIMULUS_LIMIT;
end;

-- Sequencer

rule "sequencer offers SUSPEND"
  !link_valid & stimulus > 0 & !suspended
==>
begin
  link_valid := true;
  link_opcode := OP_SUSPEND;
  stimulus := stimulus - 1;
end;

rule "sequencer offers RESUME"
  !link_valid & suspended
==>
begin
  link_valid := true;
  link_opcode := OP_RESUME;
end;

ruleset c : boolean do
  rule "sequencer offers CONFIG"
    !link_valid & stimulus > 0
  ==>
  begin
    link_valid := true;
    link_opcode := OP_CONFIG;
    link_cache := c;
    stimulus := stimulus - 1;
  end;
end;

ruleset s : sector_t do
  rule "sequencer offers INVALIDATE"
    !link_valid & (owed ? owed_sector = s : stimulus > 0)
  ==>
  begin
    link_valid := true;
    link_opcode := OP_INVALIDATE;
    link_sector := s;
    if !owed then
      stimulus := stimulus - 1;
    endif;
  end;

  rule "sequencer programs a sector"
    !link_valid & !owed & stimulus > 0 & programs < VERSION_LIMIT
  ==>
  begin
    for l : line_t do
      if sector_of(l) = s then
        memory[l] := memory[l] + 1;
      endif;
    endfor;
    programs := programs + 1;
    owed := true;
    owed_sector := s;
    stimulus := stimulus - 1;
  end;
end;

-- Link decoder

rule "top accepts SUSPEND"
  link_valid & link_opcode = OP_SUSPEND & !flash_read.valid
==>
begin
  suspended := true;
  clear_link();
end;

rule "top accepts RESUME"
  link_valid & link_opcode = OP_RESUME
==>
begin
  suspended := false;
  clear_link();
end;

rule "top accepts CONFIG"
  link_valid & link_opcode = OP_CONFIG
==>
begin
  cache_enable := link_cache;
  if !cache_enable & DROP_WRITES_WHEN_CACHE_OFF then
    for b : buffer_index_t do
      if buffers[b].full then
        buffers[b].pending := false;
      endif;
    endfor;
  endif;
  clear_link();
end;

rule "top starts INVALIDATE"
  link_valid & link_opcode = OP_INVALIDATE & invalidate = INVALIDATE_IDLE
==>
begin
  invalidate := INVALIDATE_DRAIN;
  invalidate_sector := link_sector;
end;

-- ctl_done must be low first, or a done left from the last INVALIDATE would end this one.
rule "top raises ctl_invalidate"
  invalidate = INVALIDATE_DRAIN & !sector_in_flight(invalidate_sector)
  & (RAISE_WITHOUT_DONE_LOW | (walk != WALK_DONE & other_walk != WALK_DONE))
==>
begin
  invalidate := INVALIDATE_RAISED;
end;

rule "top accepts INVALIDATE"
  invalidate = INVALIDATE_RAISED & walk = WALK_DONE & other_walk = WALK_DONE
==>
begin
  for l : line_t do
    if sector_of(l) = invalidate_sector then
      floor[l] := memory[l];
    endif;
  endfor;
  if owed & owed_sector = invalidate_sector then
    owed := false;
    undefine owed_sector;
  endif;
  invalidate := INVALIDATE_IDLE;
  undefine invalidate_sector;
  clear_link();
end;

-- Arbiter and flash read port

function launchable(c : channel_t) : boolean;
begin
  return c.valid & !blocked(c.line) & !in_flight(c.line);
end;

function mergeable(c : channel_t) : boolean;
begin
  return c.valid & !blocked(c.line) & in_flight(c.line);
end;

procedure launch(line : line_t; uncorrectable : boolean);
begin
  flash_read.valid := true;
  flash_read.line := line;
  flash_read.version := memory[line];
  flash_read.uncorrectable := uncorrectable;
  if uncorrectable then
    stimulus := stimulus - 1;
  endif;
end;

procedure acknowledge(kind : kind_t);
var line : line_t;
begin
  if kind = DEMAND then
    line := demand.line;
    clear_channel(demand);
  else
    line := prefetch.line;
    clear_channel(prefetch);
  endif;
  if requests[line].active & requests[line].kind = kind & requests[line].stage = PRESENTED then
    requests[line].stage := ACKNOWLEDGED;
  endif;
  present();
end;

ruleset e : boolean do
  rule "arbiter launches the partition's demand"
    !suspended & !flash_read.valid & (!e | stimulus > 0) & launchable(demand)
  ==>
  begin
    launch(demand.line, e);
    acknowledge(DEMAND);
  end;

  rule "arbiter launches the partition's prefetch"
    !suspended & !flash_read.valid & (!e | stimulus > 0) & launchable(prefetch)
    & !launchable(demand) & !launchable(other)
  ==>
  begin
    launch(prefetch.line, e);
    acknowledge(PREFETCH);
  end;

  rule "arbiter launches another partition's demand"
    !suspended & !flash_read.valid & (!e | stimulus > 0) & launchable(other)
  ==>
  begin
    launch(other.line, e);
    clear_channel(other);
  end;
end;

rule "arbiter merges the partition's demand"
  mergeable(demand)
==>
begin
  acknowledge(DEMAND);
end;

rule "arbiter merges the partition's prefetch"
  mergeable(prefetch)
==>
begin
  acknowledge(PREFETCH);
end;

rule "arbiter merges another partition's demand"
  mergeable(other)
==>
begin
  clear_channel(other);
end;

rule "fill register takes the decoded line"
  flash_read.valid & !fill_register.valid
==>
begin
  fill_register := flash_read;
  clear_read(flash_read);
end;

ruleset spare : boolean do
  rule "fill bus broadcasts the line"
    fill_register.valid
  ==>
  begin
    if requests[fill_register.line].active then
      capture(fill_register, spare);
    endif;
    clear_read(fill_register);
  end;
end;

-- Other partitions, as one demand channel and one walk

ruleset l : line_t do
  rule "another partition raises a demand"
    !other.valid & stimulus > 0
  ==>
  begin
    other.valid := true;
    other.line := l;
    stimulus := stimulus - 1;
  end;
end;

rule "other partitions see ctl_invalidate rise"
  invalidate = INVALIDATE_RAISED & other_walk = WALK_IDLE
==>
begin
  other_walk := WALK_RUNNING;
end;

rule "other partitions end their walks"
  other_walk = WALK_RUNNING & !mbist
==>
begin
  other_walk := WALK_DONE;
end;

rule "other partitions see ctl_invalidate fall"
  invalidate != INVALIDATE_RAISED & other_walk = WALK_DONE
==>
begin
  other_walk := WALK_IDLE;
end;

-- Modelled partition

ruleset l : line_t do
  rule "master starts a beat"
    beat = BEAT_IDLE & stimulus > 0
  ==>
  begin
    stimulus := stimulus - 1;
    beat_line := l;
    beat_floor := floor[l];
    if mbist then
      beat := BEAT_HELD;
    else
      look_up();
    endif;
  end;

  rule "stream detector requests a line"
    stimulus > 0 & !mbist & !requests[l].active
    & buffer_with(l) = BUFFER_COUNT & prefetch_entries() < PREFETCH_LIMIT
  ==>
  begin
    requests[l].active := true;
    requests[l].kind := PREFETCH;
    requests[l].stage := QUEUED;
    present();
    stimulus := stimulus - 1;
  end;
end;

rule "partition forwards a filled line to the waiting beat"
  beat = BEAT_WAITING & !mbist & buffer_with(beat_line) < BUFFER_COUNT
==>
begin
  read_buffer(buffer_with(beat_line), beat_floor);
  clear_beat();
end;

rule "waiting beat raises its demand again"
  beat = BEAT_WAITING & !mbist & buffer_with(beat_line) = BUFFER_COUNT
  & !requests[beat_line].active & !holds(fill_register, beat_line)
==>
begin
  request_demand(beat_line);
end;

rule "held beat is looked up again"
  beat = BEAT_HELD & !mbist
==>
begin
  look_up();
end;

ruleset b : buffer_index_t do
  rule "partition writes a line into the cache"
    buffers[b].full & buffers[b].pending & cache_enable & !mbist
  ==>
  var victim : way_index_t;
  begin
    assert !invalidating(buffers[b].line) "cache write of a line in the sector under invalidation";
    buffers[b].pending := false;
    if cached(buffers[b].line) then
      return;
    endif;
    victim := (way_recent + 1) % WAY_COUNT;
    for w : way_index_t do
      if !ways[w].valid then
        victim := w;
      endif;
    endfor;
    ways[victim].valid := true;
    ways[victim].line := buffers[b].line;
    ways[victim].version := buffers[b].version;
    way_recent := victim;
  end;
end;

rule "partition sees ctl_invalidate rise"
  invalidate = INVALIDATE_RAISED & walk = WALK_IDLE
==>
begin
  for b : buffer_index_t do
    if buffers[b].full & sector_of(buffers[b].line) = invalidate_sector then
      clear_buffer(b);
    endif;
  endfor;
  walk := WALK_RUNNING;
end;

rule "partition walks its tags"
  walk = WALK_RUNNING & !mbist
==>
begin
  assert invalidate = INVALIDATE_RAISED "walk without ctl_invalidate";
  for w : way_index_t do
    if ways[w].valid & sector_of(ways[w].line) = invalidate_sector then
      clear_way(w);
    endif;
  endfor;
  walk := WALK_DONE;
end;

rule "partition sees ctl_invalidate fall"
  invalidate != INVALIDATE_RAISED & walk = WALK_DONE
==>
begin
  walk := WALK_IDLE;
end;

-- MBIST

rule "MBIST starts"
  !mbist & mbist_runs < MBIST_RUNS & stimulus > 0
==>
begin
  stimulus := stimulus - 1;
  mbist := true;
  mbist_runs := mbist_runs + 1;
  if beat = BEAT_WAITING then
    beat := BEAT_HELD;
  endif;
end;

rule "MBIST ends"
  mbist
==>
begin
  mbist := false;
  for w : way_index_t do
    clear_way(w);
  endfor;
  way_recent := 0;
  for b : buffer_index_t do
    clear_buffer(b);
  endfor;
end;

-- Stimulus ends, after which every open item must drain

rule "stimulus stops"
  stimulus > 0
==>
begin
  stimulus := 0;
end;

-- Checks

invariant "no line buffer or cache line is older than its sector's last invalidation"
  (forall b : buffer_index_t do
     buffers[b].full -> buffers[b].version >= floor[buffers[b].line]
   end)
  & (forall w : way_index_t do
     ways[w].valid -> ways[w].version >= floor[ways[w].line]
   end);

invariant "a line is in at most one line buffer and one way"
  (forall i : buffer_index_t do forall j : buffer_index_t do
     (i < j & buffers[i].full & buffers[j].full) -> buffers[i].line != buffers[j].line
   end end)
  & (forall i : way_index_t do forall j : way_index_t do
     (i < j & ways[i].valid & ways[j].valid) -> ways[i].line != ways[j].line
   end end);

invariant "a presented request sits on its own channel"
  forall l : line_t do
    (requests[l].active & requests[l].stage = PRESENTED)
      -> (requests[l].kind = DEMAND -> (demand.valid & demand.line = l))
       & (requests[l].kind = PREFETCH -> (prefetch.valid & prefetch.line = l))
  end;

invariant "no read is in the array while suspended"
  suspended -> !flash_read.valid;

liveness "every beat completes and every request retires once stimulus stops"
  stimulus = 0 & !link_valid & !mbist & beat = BEAT_IDLE
  & !demand.valid & !prefetch.valid & !other.valid
  & forall l : line_t do !requests[l].active end;
