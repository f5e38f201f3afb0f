-- ============================================================================
-- merge_messages.m
-- Merge protocol between lanes, leaves and nodes
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LANES       : 3;
  LAST_CYCLE  : 2;
  RECORDS     : 3;
  PER_CYCLE   : 1;
  QUEUE       : 3;

  -- Behind an open capture a lane can hold one record of the capture's own
  -- cycle and one sent within its post word. XOFF must need one more, or a
  -- halt never ends.
  XOFF_LEVEL  : 3;
  POST_MAX    : 1;
  ROWS        : 7;
  DEPTH       : 2;
  INFINITY    : 12;

  -- Lane 3 stands for lane 31, the heartbeat lane of a key.
  HEARTBEAT_LANE : 3;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  lane_t    : 0..LANES-1;
  side_t    : 0..1;
  cycle_t   : 0..LAST_CYCLE;
  key_t     : 0..INFINITY;
  serial_t  : 0..RECORDS-1;
  count_t   : 0..RECORDS;
  post_t    : 0..POST_MAX;
  row_t     : 0..ROWS-1;
  rows_t    : 0..ROWS;
  slot_t    : 0..DEPTH-1;
  slots_t   : 0..DEPTH;

  entry_kind_t : enum { record_entry, heartbeat_entry };

  entry_t : record
    kind   : entry_kind_t;
    stamp  : cycle_t;
    serial : serial_t;
    post   : post_t;
    left   : post_t;
  end;

  message_kind_t : enum { event_message, join_message };

  message_t : record
    kind      : message_kind_t;
    lane      : lane_t;
    key       : key_t;
    serial    : serial_t;
    post      : post_t;
    truncated : boolean;
    late      : boolean;
    value     : key_t;
    after     : key_t;
  end;

  lane_state_t : enum { writing, lost };

  lane_side_t : record
    state : lane_state_t;
    count : rows_t;
    row   : array [row_t] of entry_t;
  end;

  leaf_mode_t : enum { active, draining, dropped, joining };

  leaf_t : record
    mode        : leaf_mode_t;
    heartbeat   : key_t;
    limit       : key_t;
    token       : boolean;
    token_value : key_t;
  end;

  uplink_t : record
    count : slots_t;
    slot  : array [slot_t] of message_t;
    view  : key_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- emulator
  now         : cycle_t;
  halted      : boolean;
  spill       : boolean;
  spill_left  : 0..1;
  drop_left   : 0..1;
  last_cycle  : cycle_t;
  budget      : array [lane_t] of count_t;
  sent        : array [lane_t] of count_t;
  beat_done   : array [lane_t] of boolean;
  spaced      : array [lane_t] of boolean;
  this_cycle  : array [lane_t] of 0..PER_CYCLE;

  -- card
  lane        : array [lane_t] of lane_side_t;
  leaf        : array [lane_t] of leaf_t;
  highest     : array [side_t] of key_t;
  uplink      : uplink_t;

  -- checker
  accepted    : array [lane_t] of count_t;
  logged      : array [lane_t] of count_t;
  sent_stamp  : array [lane_t] of array [serial_t] of cycle_t;
  join_serial : array [lane_t] of count_t;
  late_limit  : array [lane_t] of key_t;
  was_dropped : array [lane_t] of boolean;
  log_highest : key_t;

-- ----------------------------------------------------------------------------
-- Tree shape
-- ----------------------------------------------------------------------------

-- Leaves 0 and 1 meet at node 0 (index 0 below). Node 0 and leaf 2 meet at
-- the root (index 1). Link clock A serves lanes 0 and 1, link clock B lane 2.

const
  NODE_0 : 0;
  ROOT   : 1;

function key_of(stamp : cycle_t; number : 0..HEARTBEAT_LANE) : key_t;
begin
  return stamp * 4 + number;
end;

-- Lanes 0 and 1 capture one post word and lane 2 none, so only lanes 0 and
-- 1 can hold a capture open.
function post_length(j : lane_t) : post_t;
begin
  if j <= 1 then return 1; else return 0; endif;
end;

function smaller(a : key_t; b : key_t) : key_t;
begin
  if a < b then return a; else return b; endif;
end;

function larger(a : key_t; b : key_t) : key_t;
begin
  if a > b then return a; else return b; endif;
end;

-- ----------------------------------------------------------------------------
-- Lane FIFO
-- ----------------------------------------------------------------------------

function queued(j : lane_t) : rows_t;
var n : rows_t;
begin
  n := 0;
  for r : row_t do
    if r < lane[j].count then
      if lane[j].row[r].kind = record_entry then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure append(j : lane_t; e : entry_t);
begin
  assert lane[j].count < ROWS "lane FIFO rows exceeded";
  lane[j].row[lane[j].count] := e;
  lane[j].count := lane[j].count + 1;
end;

procedure take(j : lane_t);
begin
  for r : row_t do
    if r + 1 < lane[j].count then
      lane[j].row[r] := lane[j].row[r + 1];
    endif;
  endfor;
  lane[j].count := lane[j].count - 1;
  undefine lane[j].row[lane[j].count];
end;

function front_entry_is(j : lane_t; k : entry_kind_t) : boolean;
begin
  return lane[j].count > 0 & lane[j].row[0].kind = k;
end;

-- ----------------------------------------------------------------------------
-- Flow control
-- ----------------------------------------------------------------------------

-- Open captures are left out on purpose, because a halt stops the probe
-- words that would close them.
function xoff() : boolean;
begin
  return spill | exists j : lane_t do queued(j) >= XOFF_LEVEL endexists;
end;

-- ----------------------------------------------------------------------------
-- Leaf
-- ----------------------------------------------------------------------------

function head_late(j : lane_t) : boolean;
begin
  return front_entry_is(j, record_entry) & !isundefined(leaf[j].limit)
       & key_of(lane[j].row[0].stamp, j) <= leaf[j].limit;
end;

-- A late event is left out of the bound. Every later event of the lane that
-- is not late has a key above F.
function leaf_bound(j : lane_t) : key_t;
begin
  if leaf[j].mode = dropped then
    return INFINITY;
  elsif head_late(j) then
    -- The last heartbeat came before the head, so the larger of it and F
    -- is F.
    return leaf[j].limit;
  elsif front_entry_is(j, record_entry) then
    return key_of(lane[j].row[0].stamp, j);
  else
    return leaf[j].heartbeat;
  endif;
end;

-- A leaf whose join token still waits in its link is seen as dropped.
function leaf_seen(j : lane_t) : key_t;
begin
  if leaf[j].token then
    return INFINITY;
  else
    return leaf_bound(j);
  endif;
end;

function leaf_ready(j : lane_t) : boolean;
begin
  return front_entry_is(j, record_entry)
       & ((leaf[j].mode = active & lane[j].row[0].left = 0)
          | leaf[j].mode = draining);
end;

-- Heartbeats at the head are taken at once, and a draining leaf with
-- nothing left completes its drop. A later step would only delay a rising
-- bound.
procedure settle(j : lane_t);
begin
  while front_entry_is(j, heartbeat_entry) do
    if leaf[j].mode = active | leaf[j].mode = joining then
      leaf[j].heartbeat := key_of(lane[j].row[0].stamp, HEARTBEAT_LANE);
    endif;
    take(j);
  endwhile;
  if leaf[j].mode = draining & lane[j].count = 0 then
    leaf[j].mode := dropped;
    undefine leaf[j].limit;
  endif;
end;

function head_event(j : lane_t) : message_t;
var m : message_t; e : entry_t;
begin
  e := lane[j].row[0];
  undefine m;
  m.kind      := event_message;
  m.lane      := j;
  m.serial    := e.serial;
  m.key       := key_of(e.stamp, j);
  m.post      := e.post - e.left;
  m.truncated := e.left > 0;
  if isundefined(leaf[j].limit) then
    m.late := false;
  else
    m.late := m.key <= leaf[j].limit;
  endif;
  return m;
end;

procedure drop(j : lane_t);
begin
  lane[j].state  := lost;
  leaf[j].mode   := draining;
  was_dropped[j] := true;
  settle(j);
end;

-- ----------------------------------------------------------------------------
-- Uplink from node 0 to the root
-- ----------------------------------------------------------------------------

-- The uplink holds events and join tokens in order. The bound that node 0
-- held after sending an item rides in that item until the next item is
-- sent. Behind the last item the root reads the node's own bound, so a
-- rising bound arrives at once and a bound that falls at a rejoin arrives
-- only with its join token.

function node_0_bound() : key_t;
begin
  return smaller(leaf_seen(0), leaf_seen(1));
end;

function uplink_seen() : key_t;
begin
  if uplink.count = 0 then
    return node_0_bound();
  elsif uplink.slot[0].kind = join_message then
    return uplink.view;
  elsif !uplink.slot[0].late then
    return uplink.slot[0].key;
  elsif uplink.count > 1 then
    return uplink.slot[0].after;
  else
    return node_0_bound();
  endif;
end;

procedure push(m : message_t; before : key_t);
begin
  assert uplink.count < DEPTH "push into a full uplink";
  if uplink.count = 0 then
    uplink.view := before;
  else
    uplink.slot[uplink.count - 1].after := before;
  endif;
  uplink.slot[uplink.count] := m;
  undefine uplink.slot[uplink.count].after;
  uplink.count := uplink.count + 1;
end;

procedure pop();
begin
  if uplink.count > 1 then
    uplink.view    := uplink.slot[0].after;
    uplink.slot[0] := uplink.slot[1];
  else
    undefine uplink.view;
  endif;
  uplink.count := uplink.count - 1;
  undefine uplink.slot[uplink.count];
end;

-- ----------------------------------------------------------------------------
-- Release history
-- ----------------------------------------------------------------------------

function join_ahead(n : side_t) : boolean;
begin
  if drop_left > 0 then
    return true;
  endif;
  for j : lane_t do
    if (n = ROOT | j <= 1)
     & (leaf[j].mode = draining | leaf[j].mode = dropped | leaf[j].token) then
      return true;
    endif;
  endfor;
  if n = ROOT then
    for i : slot_t do
      if i < uplink.count then
        if uplink.slot[i].kind = join_message then return true; endif;
      endif;
    endfor;
  endif;
  return false;
end;

-- The highest released key only matters to a join token still to come, so
-- it is cleared after the last one to keep the state space small.
procedure forget_history();
begin
  for n : side_t do
    if !join_ahead(n) then
      undefine highest[n];
    endif;
  endfor;
end;

procedure note_release(n : side_t; k : key_t);
begin
  if !isundefined(highest[n]) then
    highest[n] := larger(highest[n], k);
  endif;
end;

function raise_token(n : side_t; value : key_t) : key_t;
begin
  assert !isundefined(highest[n]) "join token after the history was cleared";
  return larger(value, highest[n]);
end;

-- ----------------------------------------------------------------------------
-- Log checks
-- ----------------------------------------------------------------------------

procedure log_event(m : message_t);
var j : lane_t; s : serial_t; late : boolean;
begin
  j := m.lane;
  s := m.serial;

  -- ownership and lane order
  assert logged[j] < accepted[j] & s = logged[j]
    "event logged twice, out of lane order or never accepted";

  -- data
  assert m.key = key_of(sent_stamp[j][s], j) "logged key differs from the record";
  assert m.post <= post_length(j) "logged post count above the latched one";
  assert m.truncated = (m.post < post_length(j)) "truncated flag disagrees with post count";
  assert !m.truncated | was_dropped[j] "truncated event on a lane that never dropped";

  -- late flag
  late := false;
  if !isundefined(join_serial[j]) then
    if s >= join_serial[j] then
      assert !isundefined(late_limit[j]) "event of a joining lane logged before F returned";
      late := m.key <= late_limit[j];
    endif;
  endif;
  assert m.late = late "late flag differs from key <= F";

  -- key order
  if !m.late then
    assert m.key >= log_highest "event logged below an earlier key";
  endif;
  log_highest := larger(log_highest, m.key);

  logged[j] := logged[j] + 1;
  undefine sent_stamp[j][s];
end;

procedure return_value(j : lane_t; value : key_t);
begin
  assert leaf[j].mode = joining & !leaf[j].token "F returned to a leaf that is not joining";
  leaf[j].limit := value;
  leaf[j].mode  := active;
  late_limit[j] := value;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure clear_state(drops : 0..1);
begin
  now         := 0;
  halted      := false;
  spill       := false;
  spill_left  := 1;
  drop_left   := drops;
  log_highest := 0;

  for j : lane_t do
    sent[j]      := 0;
    beat_done[j]  := false;
    spaced[j]     := true;
    this_cycle[j] := 0;

    lane[j].state := writing;
    lane[j].count := 0;
    undefine lane[j].row;

    leaf[j].mode      := active;
    leaf[j].heartbeat := 0;
    leaf[j].token     := false;
    undefine leaf[j].limit;
    undefine leaf[j].token_value;

    accepted[j]    := 0;
    logged[j]      := 0;
    undefine sent_stamp[j];
    undefine join_serial[j];
    undefine late_limit[j];
    was_dropped[j] := false;
  endfor;

  highest[NODE_0] := 0;
  highest[ROOT]   := 0;

  uplink.count := 0;
  undefine uplink.slot;
  undefine uplink.view;
end;

-- The rejoin run has one drop in two cycles. The halt run has no drop, and
-- lane 2 sends enough records in three cycles to raise XOFF behind an open
-- capture of lane 0 or 1.

startstate "rejoin run"
begin
  last_cycle := 1;
  budget[0]  := 2;
  budget[1]  := 1;
  budget[2]  := 1;
  clear_state(1);
end;

startstate "halt run"
begin
  last_cycle := LAST_CYCLE;
  budget[0]  := 1;
  budget[1]  := 1;
  budget[2]  := RECORDS;
  clear_state(0);
end;

-- ----------------------------------------------------------------------------
-- Emulator
-- ----------------------------------------------------------------------------

rule "next cycle"
  !halted & now < last_cycle
==>
begin
  now := now + 1;
  for j : lane_t do
    beat_done[j]  := false;
    this_cycle[j] := 0;
  endfor;
end;

-- Every lane writes one probe word. No probe word follows XOFF, which
-- stands for the halt within 64 lane words.
rule "probe word"
  !halted & !xoff()
==>
begin
  for j : lane_t do
    spaced[j] := true;
    if lane[j].state = writing then
      for r : row_t do
        if r < lane[j].count then
          if lane[j].row[r].kind = record_entry & lane[j].row[r].left > 0 then
            lane[j].row[r].left := lane[j].row[r].left - 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

ruleset j : lane_t do
  rule "record"
    !halted & !beat_done[j] & spaced[j] & sent[j] < budget[j]
    & this_cycle[j] < PER_CYCLE
  ==>
  var e : entry_t;
  begin
    sent[j]       := sent[j] + 1;
    spaced[j]     := sent[j] = budget[j];
    this_cycle[j] := this_cycle[j] + 1;

    if lane[j].state = writing then
      assert queued(j) < QUEUE "record lost with a full lane FIFO";
      e.kind   := record_entry;
      e.stamp  := now;
      e.serial := accepted[j];
      e.post   := post_length(j);
      e.left   := post_length(j);
      append(j, e);
      sent_stamp[j][accepted[j]] := now;
      accepted[j] := accepted[j] + 1;
    endif;
  end;
endruleset;

-- A lane that lost alignment realigns on heartbeats and starts its rejoin
-- with the first one after its leaf has dropped. A repeated heartbeat is
-- only modelled where it starts a rejoin, because anywhere else it changes
-- nothing.
ruleset j : lane_t do
  rule "heartbeat"
    !beat_done[j] | (lane[j].state = lost & leaf[j].mode = dropped)
  ==>
  var e : entry_t;
  begin
    beat_done[j] := true;

    if lane[j].state = writing then
      undefine e;
      e.kind  := heartbeat_entry;
      e.stamp := now;
      if lane[j].count = 0 then
        append(j, e);
        settle(j);
      elsif lane[j].row[lane[j].count - 1].kind = heartbeat_entry then
        lane[j].row[lane[j].count - 1] := e;
      else
        append(j, e);
      endif;
    elsif leaf[j].mode = dropped then
      lane[j].state       := writing;
      leaf[j].mode        := joining;
      leaf[j].heartbeat   := key_of(now, HEARTBEAT_LANE);
      leaf[j].token       := true;
      leaf[j].token_value := leaf[j].heartbeat;
      join_serial[j]      := accepted[j];
    endif;
  end;
endruleset;

rule "halt"
  !halted & xoff()
==>
begin
  halted := true;
end;

rule "resume"
  halted & !xoff()
==>
begin
  halted := false;
end;

rule "spill ring raises XOFF"
  !spill & spill_left > 0
==>
begin
  spill      := true;
  spill_left := spill_left - 1;
end;

rule "spill ring releases XOFF"
  spill
==>
begin
  spill := false;
end;

-- ----------------------------------------------------------------------------
-- Drop causes
-- ----------------------------------------------------------------------------

ruleset j : lane_t do
  rule "alignment lost"
    drop_left > 0 & lane[j].state = writing & leaf[j].mode = active
  ==>
  begin
    drop_left := drop_left - 1;
    drop(j);
  end;
endruleset;

rule "link clock A stops"
  drop_left > 0
  & forall j : 0..1 do
      lane[j].state = writing & leaf[j].mode = active
    endforall
==>
begin
  drop_left := drop_left - 1;
  drop(0);
  drop(1);
end;

-- ----------------------------------------------------------------------------
-- Node 0
-- ----------------------------------------------------------------------------

ruleset side : side_t do
  rule "node 0 releases event"
    leaf_ready(side)
    & (head_late(side)
       | key_of(lane[side].row[0].stamp, side) <= leaf_seen(1 - side))
    & uplink.count < DEPTH
  ==>
  var m : message_t; before : key_t;
  begin
    m := head_event(side);
    before := node_0_bound();
    note_release(NODE_0, m.key);
    take(side);
    settle(side);
    push(m, before);
  end;

  rule "node 0 passes join token"
    leaf[side].token & uplink.count < DEPTH
  ==>
  var m : message_t; before : key_t;
  begin
    before := node_0_bound();
    undefine m;
    m.kind  := join_message;
    m.lane  := side;
    m.value := raise_token(NODE_0, leaf[side].token_value);
    leaf[side].token := false;
    undefine leaf[side].token_value;
    push(m, before);
    forget_history();
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Root
-- ----------------------------------------------------------------------------

rule "root releases event of leaf 2"
  leaf_ready(2)
  & (head_late(2) | key_of(lane[2].row[0].stamp, 2) <= uplink_seen())
==>
var m : message_t;
begin
  m := head_event(2);
  note_release(ROOT, m.key);
  take(2);
  settle(2);
  log_event(m);
end;

rule "root releases event of node 0"
  uplink.count > 0 & uplink.slot[0].kind = event_message
  & (uplink.slot[0].late | uplink.slot[0].key <= leaf_seen(2))
==>
var m : message_t;
begin
  m := uplink.slot[0];
  note_release(ROOT, m.key);
  pop();
  log_event(m);
end;

rule "root passes join token of leaf 2"
  leaf[2].token
==>
var value : key_t;
begin
  value := raise_token(ROOT, leaf[2].token_value);
  leaf[2].token := false;
  undefine leaf[2].token_value;
  return_value(2, value);
  forget_history();
end;

rule "root passes join token of node 0"
  uplink.count > 0 & uplink.slot[0].kind = join_message
==>
var m : message_t;
begin
  m := uplink.slot[0];
  assert m.lane <= 1 "join token from outside the subtree";
  pop();
  return_value(m.lane, raise_token(ROOT, m.value));
  forget_history();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function copies(j : lane_t; s : serial_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for r : row_t do
    if r < lane[j].count then
      if lane[j].row[r].kind = record_entry then
        if lane[j].row[r].serial = s then n := n + 1; endif;
      endif;
    endif;
  endfor;
  for i : slot_t do
    if i < uplink.count then
      if uplink.slot[i].kind = event_message then
        if uplink.slot[i].lane = j & uplink.slot[i].serial = s then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "every accepted record is held by exactly one place"
  forall j : lane_t do
    forall s : serial_t do
      copies(j, s) = (s >= logged[j] & s < accepted[j] ? 1 : 0)
    endforall
  endforall;

invariant "events on the uplink keep the bound sent ahead of them"
  (uplink.count = 0
   | uplink.slot[0].kind = join_message
   | uplink.slot[0].late
   | uplink.slot[0].key >= uplink.view)
  & (uplink.count < 2
     | uplink.slot[1].kind = join_message
     | uplink.slot[1].late
     | uplink.slot[1].key >= uplink.slot[0].after);

-- A quiet log with every leaf back may start a new run. This keeps the
-- end of a run from counting as a deadlock.
rule "run ends"
  !halted & !spill
  & forall j : lane_t do
      logged[j] = accepted[j] & leaf[j].mode = active & lane[j].count = 0
    endforall
==>
begin
  clear_state(last_cycle = 1 ? 1 : 0);
end;

-- ----------------------------------------------------------------------------
-- Cases that must be reached
-- ----------------------------------------------------------------------------

cover "late event about to leave a leaf"
  exists j : lane_t do
    !isundefined(leaf[j].limit) & front_entry_is(j, record_entry)
    & key_of(lane[j].row[0].stamp, j) <= leaf[j].limit
  endexists;

cover "truncated event about to leave a draining leaf"
  exists j : lane_t do
    leaf[j].mode = draining & front_entry_is(j, record_entry)
    & lane[j].row[0].left > 0
  endexists;

cover "halt with a capture open"
  halted
  & exists j : lane_t do
      lane[j].state = writing & front_entry_is(j, record_entry)
      & lane[j].row[0].left > 0
    endexists;

cover "XOFF from a lane FIFO"
  exists j : lane_t do queued(j) >= XOFF_LEVEL endexists;

cover "both lanes of link clock A rejoining"
  leaf[0].mode = joining & leaf[1].mode = joining;

cover "join token behind an event on the uplink"
  uplink.count = 2 & uplink.slot[0].kind = event_message
  & uplink.slot[1].kind = join_message;

cover "record lost before its lane rejoined"
  exists j : lane_t do sent[j] > accepted[j] endexists;
