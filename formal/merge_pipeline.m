-- ============================================================================
-- merge_pipeline.m
-- Cycle model of the merge tree and its links
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LANES       : 3;
  LAST_CYCLE  : 1;
  RECORDS     : 2;
  INFINITY    : 12;
  SKID        : 2;
  LEAF_SLOTS  : 1;
  RETURN_REGS : 3;

  -- Lane 3 stands for lane 31, the heartbeat lane of a key.
  HEARTBEAT_LANE : 3;

  -- Cleared, the rejoining leaf reads the root's highest released key one
  -- cycle after it publishes its bound, as in the first plan, and no join
  -- token travels.
  JOIN_TOKEN : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  lane_t    : 0..LANES-1;
  side_t    : 0..1;
  link_t    : 0..3;
  node_t    : 0..1;
  cycle_t   : 0..LAST_CYCLE;
  key_t     : 0..INFINITY;
  serial_t  : 0..RECORDS-1;
  count_t   : 0..RECORDS;
  index_t   : 0..1;
  slot_t    : 0..SKID-1;
  slots_t   : 0..SKID;
  stage_t   : 0..RETURN_REGS-1;

  beat_t : record
    lane   : lane_t;
    serial : serial_t;
    index  : index_t;
    last   : boolean;
    late   : boolean;
    key    : key_t;
  end;

  token_t : record
    valid   : boolean;
    lane    : lane_t;
    value   : key_t;
    ordered : key_t;
  end;

  -- register stage and skid buffer of one link, with the registered bound
  -- and join token of the same stage
  link_state_t : record
    count : slots_t;
    slot  : array [slot_t] of beat_t;
    bound : key_t;
    join  : token_t;
  end;

  leaf_mode_t : enum { active, draining, dropped, joining };

  leaf_state_t : record
    mode      : leaf_mode_t;
    head      : boolean;
    serial    : serial_t;
    key       : key_t;
    sent      : 0..2;
    heartbeat : key_t;
    limit     : key_t;
    token_out : boolean;
    peek      : 0..2;
    stamp     : cycle_t;
    final     : boolean;
    records   : count_t;
  end;

  node_state_t : record
    current : boolean;
    side    : side_t;
    key     : key_t;
    late    : boolean;
    highest : key_t;
    -- highest key of the events selected in order, as the node keeps it
    ordered : key_t;
    held    : token_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  leaf        : array [lane_t] of leaf_state_t;
  link        : array [link_t] of link_state_t;
  node        : array [node_t] of node_state_t;
  returns     : array [stage_t] of token_t;
  drop_left   : 0..1;

  -- checker
  logged      : array [lane_t] of count_t;
  log_beat    : index_t;
  log_lane    : lane_t;
  sent_stamp  : array [lane_t] of array [serial_t] of cycle_t;
  join_serial : array [lane_t] of count_t;
  late_limit  : array [lane_t] of key_t;
  log_highest : key_t;

-- ----------------------------------------------------------------------------
-- Tree shape
-- ----------------------------------------------------------------------------

-- Links 0 and 1 run from leaves 0 and 1 to node 0, link 2 from leaf 2 to
-- the root (node 1) and link 3 from node 0 to the root. Leaf 1 carries lane
-- 2 and leaf 2 lane 1, so that keys from node 0 can fall on both sides of
-- a key of leaf 2 within two cycles.

const
  NODE_0 : 0;
  ROOT   : 1;
  UPLINK : 3;

function input_link(n : node_t; side : side_t) : link_t;
begin
  if n = NODE_0 then
    return side;
  elsif side = 0 then
    return UPLINK;
  else
    return 2;
  endif;
end;

function lane_number(j : lane_t) : lane_t;
begin
  if j = 0 then return 0; elsif j = 1 then return 2; else return 1; endif;
end;

function key_of(stamp : cycle_t; number : 0..HEARTBEAT_LANE) : key_t;
begin
  return stamp * 4 + number;
end;

function smaller(a : key_t; b : key_t) : key_t;
begin
  if a < b then return a; else return b; endif;
end;

function larger(a : key_t; b : key_t) : key_t;
begin
  if a > b then return a; else return b; endif;
end;

-- Leaf 1 sends two one-beat events, so two of its events can wait in one
-- link stage. Leaves 0 and 2 send one two-beat event each.
function budget(j : lane_t) : count_t;
begin
  if j = 1 then return RECORDS; else return 1; endif;
end;

function beats(j : lane_t) : 1..2;
begin
  if j = 1 then return 1; else return 2; endif;
end;

-- ----------------------------------------------------------------------------
-- Bounds
-- ----------------------------------------------------------------------------

-- A child's bound also covers every event whose first beat still waits in
-- its output stage, because the parent reads the registered bound beside
-- those beats. Late events are left out of every bound, and a node lets a
-- late event pass without a compare.
function waiting_keys(l : link_t; k : key_t) : key_t;
var b : key_t;
begin
  b := k;
  for i : slot_t do
    if i < link[l].count then
      if link[l].slot[i].index = 0 & !link[l].slot[i].late then
        b := smaller(b, link[l].slot[i].key);
      endif;
    endif;
  endfor;
  return b;
end;

function leaf_bound(j : lane_t) : key_t;
var b : key_t;
begin
  if leaf[j].mode = dropped then
    b := INFINITY;
  elsif leaf[j].head & leaf[j].mode = active & !isundefined(leaf[j].limit) then
    -- The last heartbeat came before the head, so it lies below the
    -- head's key and below F, and the larger of the two is F.
    if leaf[j].key <= leaf[j].limit then
      b := leaf[j].limit;
    else
      b := leaf[j].key;
    endif;
  elsif leaf[j].head then
    b := leaf[j].key;
  else
    b := leaf[j].heartbeat;
  endif;
  return waiting_keys(j, b);
end;

function node_0_bound() : key_t;
var b : key_t;
begin
  -- An event in flight that is not late is the bound by itself, without
  -- a compare against the children's bounds
  if node[NODE_0].current & !node[NODE_0].late then
    b := node[NODE_0].key;
  else
    b := smaller(link[0].bound, link[1].bound);
  endif;
  return waiting_keys(UPLINK, b);
end;

-- ----------------------------------------------------------------------------
-- Log checks
-- ----------------------------------------------------------------------------

procedure log_beat_out(b : beat_t);
var j : lane_t; s : serial_t; late : boolean;
begin
  j := b.lane;
  s := b.serial;

  -- ownership, lane order and beat order
  assert s = logged[j] & b.index = log_beat "beat logged out of order";
  assert b.last = (b.index = beats(j) - 1) "last flag on the wrong beat";

  if b.index = 0 then
    -- data
    assert b.key = key_of(sent_stamp[j][s], lane_number(j)) "logged key differs from the record";

    -- late flag
    late := false;
    if !isundefined(join_serial[j]) then
      if s >= join_serial[j] then
        assert !isundefined(late_limit[j]) "event of a joining lane logged before F returned";
        late := b.key <= late_limit[j];
      endif;
    endif;
    assert b.late = late "late flag differs from key <= F";

    -- key order
    if !b.late then
      assert b.key >= log_highest "event logged below an earlier key";
    endif;
    log_highest := larger(log_highest, b.key);
  endif;

  if b.last then
    logged[j] := logged[j] + 1;
    undefine sent_stamp[j][s];
    log_beat := 0;
    undefine log_lane;
  else
    log_beat := 1;
    log_lane := j;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure clear_state();
begin
  for j : lane_t do
    leaf[j].mode      := active;
    leaf[j].head      := false;
    undefine leaf[j].serial;
    undefine leaf[j].key;
    undefine leaf[j].sent;
    leaf[j].heartbeat := 0;
    undefine leaf[j].limit;
    leaf[j].token_out := false;
    leaf[j].peek      := 0;
    leaf[j].stamp     := 0;
    leaf[j].final     := false;
    leaf[j].records   := 0;

    logged[j] := 0;
    undefine sent_stamp[j];
    undefine join_serial[j];
    undefine late_limit[j];
  endfor;

  for l : link_t do
    link[l].count := 0;
    undefine link[l].slot;
    link[l].bound := 0;
    link[l].join.valid := false;
    undefine link[l].join.lane;
    undefine link[l].join.value;
    undefine link[l].join.ordered;
  endfor;

  for n : node_t do
    node[n].current := false;
    undefine node[n].side;
    undefine node[n].key;
    undefine node[n].late;
    node[n].highest := 0;
    node[n].ordered := 0;
    node[n].held.valid := false;
    undefine node[n].held.lane;
    undefine node[n].held.value;
    undefine node[n].held.ordered;
  endfor;

  for r : stage_t do
    returns[r].valid := false;
    undefine returns[r].lane;
    undefine returns[r].value;
    undefine returns[r].ordered;
  endfor;

  drop_left   := 1;
  log_beat    := 0;
  undefine log_lane;
  log_highest := 0;
end;

startstate "idle tree"
begin
  clear_state();
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- Lane inputs per cycle: 0 nothing (a draining leaf with an empty head has
-- then read its last visible entry), 1 a record, 2 a heartbeat. Drop
-- causes: 0 none, 1 leaf 0 loses alignment, 2 leaf 2 loses alignment,
-- 3 the link clock of leaves 0 and 1 stops.

function input_allowed(j : lane_t; choice : 0..2) : boolean;
begin
  switch choice
  case 0:
    return true;
  case 1:
    return !leaf[j].head & !leaf[j].final & leaf[j].records < budget(j)
         & (leaf[j].mode = active | leaf[j].mode = joining
            | leaf[j].mode = draining);
  else
    return !leaf[j].head
         & ((!leaf[j].final & (leaf[j].mode = active | leaf[j].mode = joining))
            | leaf[j].mode = dropped);
  endswitch;
end;

function drop_allowed(cause : 0..3) : boolean;
begin
  switch cause
  case 0:
    return true;
  case 1:
    return drop_left > 0 & leaf[0].mode = active;
  case 2:
    return drop_left > 0 & leaf[2].mode = active;
  else
    return drop_left > 0 & leaf[0].mode = active & leaf[1].mode = active;
  endswitch;
end;

ruleset in0 : 0..2; in1 : 0..2; in2 : 0..2; log_ready : boolean; cause : 0..3 do
rule "clock"
  input_allowed(0, in0) & input_allowed(1, in1) & input_allowed(2, in2)
  & drop_allowed(cause)
==>
var
  old_leaf   : array [lane_t] of leaf_state_t;
  old_link   : array [link_t] of link_state_t;
  old_node   : array [node_t] of node_state_t;
  old_return : array [stage_t] of token_t;
  bound_out  : array [link_t] of key_t;
  join_out   : array [link_t] of token_t;
  popped     : array [link_t] of boolean;
  pushed     : array [link_t] of boolean;
  push_beat  : array [link_t] of beat_t;
  finished   : array [node_t] of boolean;
  choice     : array [lane_t] of 0..2;
  l          : link_t;
  o          : side_t;
  b          : beat_t;
  t          : token_t;
  candidate  : array [side_t] of boolean;
  winner     : side_t;
  found      : boolean;
  value      : key_t;
begin
  old_leaf   := leaf;
  old_link   := link;
  old_node   := node;
  old_return := returns;
  choice[0]  := in0;
  choice[1]  := in1;
  choice[2]  := in2;

  for k : link_t do
    popped[k] := false;
    pushed[k] := false;
    undefine push_beat[k];
  endfor;

  -- Bounds and tokens entering each link stage, from this cycle's state
  for j : lane_t do
    bound_out[j] := leaf_bound(j);
    join_out[j].valid := leaf[j].token_out;
    if leaf[j].token_out then
      join_out[j].lane  := j;
      join_out[j].value := leaf[j].heartbeat;
      join_out[j].ordered := leaf[j].heartbeat;
    else
      undefine join_out[j].lane;
      undefine join_out[j].value;
      undefine join_out[j].ordered;
    endif;
  endfor;
  bound_out[UPLINK] := node_0_bound();

  -- Node 0 tokens: a held token goes first, then child 0, then child 1.
  -- A token is raised to the highest key the node has released.
  join_out[UPLINK].valid := false;
  undefine join_out[UPLINK].lane;
  undefine join_out[UPLINK].value;
  undefine join_out[UPLINK].ordered;
  node[NODE_0].held.valid := false;
  undefine node[NODE_0].held.lane;
  undefine node[NODE_0].held.value;
  undefine node[NODE_0].held.ordered;
  for k : 0..2 do
    if k = 0 then
      t := old_node[NODE_0].held;
    else
      t := old_link[k - 1].join;
    endif;
    if t.valid then
      t.value := larger(t.value, old_node[NODE_0].highest);
      t.ordered := larger(t.ordered, old_node[NODE_0].ordered);
      if !join_out[UPLINK].valid then
        join_out[UPLINK] := t;
      else
        assert !node[NODE_0].held.valid "third join token at node 0";
        node[NODE_0].held := t;
      endif;
    endif;
  endfor;

  -- Root tokens become F on the return bus.
  returns[0].valid := false;
  undefine returns[0].lane;
  undefine returns[0].value;
  undefine returns[0].ordered;
  for side : side_t do
    t := old_link[input_link(ROOT, side)].join;
    if t.valid then
      assert !returns[0].valid "two join tokens at the root in one cycle";
      t.value := larger(t.value, old_node[ROOT].highest);
      t.ordered := larger(t.ordered, old_node[ROOT].ordered);
      returns[0] := t;
    endif;
  endfor;
  for r : stage_t do
    if r > 0 then returns[r] := old_return[r - 1]; endif;
  endfor;

  -- Root forwards beats of its current event to the log
  finished[ROOT] := false;
  if old_node[ROOT].current & log_ready then
    l := input_link(ROOT, old_node[ROOT].side);
    if old_link[l].count > 0 then
      b := old_link[l].slot[0];
      popped[l] := true;
      finished[ROOT] := b.last;
      log_beat_out(b);
    endif;
  endif;

  -- Node 0 forwards beats of its current event up the uplink
  finished[NODE_0] := false;
  if old_node[NODE_0].current & old_link[UPLINK].count < SKID then
    l := old_node[NODE_0].side;
    if old_link[l].count > 0 then
      b := old_link[l].slot[0];
      popped[l] := true;
      pushed[UPLINK] := true;
      push_beat[UPLINK] := b;
      finished[NODE_0] := b.last;
    endif;
  endif;

  -- Leaves send beats of their head event. A leaf link has no skid
  -- buffer, so it takes a beat in the cycle its register empties.
  for j : lane_t do
    if old_leaf[j].head
     & (old_leaf[j].mode = active | old_leaf[j].mode = draining)
     & (old_link[j].count < LEAF_SLOTS
        | popped[j] & old_link[j].count = LEAF_SLOTS) then
      undefine b;
      b.lane   := j;
      b.serial := old_leaf[j].serial;
      b.index  := old_leaf[j].sent;
      b.last   := old_leaf[j].sent = beats(j) - 1;
      if old_leaf[j].sent = 0 then
        b.key := old_leaf[j].key;
        if isundefined(old_leaf[j].limit) then
          b.late := false;
        else
          b.late := old_leaf[j].key <= old_leaf[j].limit;
        endif;
      else
        b.late := false;
      endif;
      pushed[j]    := true;
      push_beat[j] := b;
      if b.last then
        leaf[j].head := false;
        undefine leaf[j].serial;
        undefine leaf[j].key;
        undefine leaf[j].sent;
      else
        leaf[j].sent := old_leaf[j].sent + 1;
      endif;
    endif;
  endfor;

  -- Compares. A node compares when idle or while the last beat of its
  -- current event leaves. The head of the side that is still sending is
  -- not a candidate in that cycle.
  for n : node_t do
    if !old_node[n].current | finished[n] then
      for side : side_t do
        l := input_link(n, side);
        candidate[side] := old_link[l].count > 0
                         & !(old_node[n].current & old_node[n].side = side);
        if candidate[side] then
          candidate[side] := old_link[l].slot[0].index = 0;
        endif;
        if candidate[side] then
          o := 1 - side;
          candidate[side] := old_link[l].slot[0].late
                             | old_link[l].slot[0].key
                               <= old_link[input_link(n, o)].bound;
        endif;
      endfor;
      found := false;
      for side : side_t do
        if candidate[side] & !found then
          found  := true;
          winner := side;
        endif;
      endfor;
      if found then
        -- Each bound covers its own child's head, so both heads qualify
        -- only when one of them is late, and a late head goes first.
        if candidate[0] & candidate[1] then
          assert old_link[input_link(n, 0)].slot[0].late
                 | old_link[input_link(n, 1)].slot[0].late
            "two heads qualify and neither is late";
          if old_link[input_link(n, 1)].slot[0].late then
            winner := 1;
          endif;
        endif;
        value := old_link[input_link(n, winner)].slot[0].key;
        node[n].current := true;
        node[n].side    := winner;
        node[n].key     := value;
        node[n].late    := old_link[input_link(n, winner)].slot[0].late;
        node[n].highest := larger(old_node[n].highest, value);
        if !node[n].late then
          assert value >= old_node[n].ordered "non-late selection below an earlier one";
          node[n].ordered := value;
        endif;
      else
        node[n].current := false;
        undefine node[n].side;
        undefine node[n].key;
        undefine node[n].late;
      endif;
    endif;
  endfor;

  -- Link stages
  for k : link_t do
    if popped[k] then
      if link[k].count > 1 then
        link[k].slot[0] := link[k].slot[1];
      endif;
      link[k].count := link[k].count - 1;
      undefine link[k].slot[link[k].count];
    endif;
    if pushed[k] then
      link[k].slot[link[k].count] := push_beat[k];
      link[k].count := link[k].count + 1;
    endif;
    link[k].bound := bound_out[k];
    link[k].join  := join_out[k];
  endfor;

  -- Return bus at the leaves
  for j : lane_t do
    leaf[j].token_out := false;
    if old_return[RETURN_REGS - 1].valid then
      if old_return[RETURN_REGS - 1].lane = j then
        assert old_leaf[j].mode = joining & old_leaf[j].peek = 0
          "F returned to a leaf that is not joining";
        assert old_return[RETURN_REGS - 1].value = old_return[RETURN_REGS - 1].ordered
          "F differs when late keys are left out of the highest key";
        leaf[j].limit := old_return[RETURN_REGS - 1].value;
        leaf[j].mode  := active;
        late_limit[j] := leaf[j].limit;
      endif;
    endif;

    -- Without the token, F is the root's highest released key one cycle
    -- after the bound is published.
    if old_leaf[j].peek = 2 then
      leaf[j].peek := 1;
    elsif old_leaf[j].peek = 1 then
      leaf[j].peek  := 0;
      leaf[j].limit := old_node[ROOT].highest;
      leaf[j].mode  := active;
      late_limit[j] := leaf[j].limit;
    endif;
  endfor;

  -- Lane FIFO entries into empty leaf heads
  for j : lane_t do
    switch choice[j]
    case 0:
      if old_leaf[j].mode = draining & !old_leaf[j].head then
        leaf[j].mode := dropped;
        undefine leaf[j].limit;
      endif;
    case 1:
      leaf[j].head    := true;
      leaf[j].serial  := old_leaf[j].records;
      leaf[j].key     := key_of(old_leaf[j].stamp, lane_number(j));
      leaf[j].sent    := 0;
      leaf[j].records := old_leaf[j].records + 1;
      sent_stamp[j][old_leaf[j].records] := old_leaf[j].stamp;
    case 2:
      leaf[j].heartbeat := key_of(old_leaf[j].stamp, HEARTBEAT_LANE);
      if old_leaf[j].mode = dropped then
        leaf[j].mode   := joining;
        join_serial[j] := old_leaf[j].records;
        if JOIN_TOKEN then
          leaf[j].token_out := true;
        else
          leaf[j].peek := 2;
        endif;
      endif;
      if old_leaf[j].stamp < LAST_CYCLE then
        leaf[j].stamp := old_leaf[j].stamp + 1;
      else
        leaf[j].final := true;
      endif;
    endswitch;
  endfor;

  -- Drop causes
  switch cause
  case 1:
    leaf[0].mode := draining;
    drop_left    := 0;
  case 2:
    leaf[2].mode := draining;
    drop_left    := 0;
  case 3:
    leaf[0].mode := draining;
    leaf[1].mode := draining;
    drop_left    := 0;
  endswitch;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Beat b of record s of lane j is in a leaf head until sent, then in
-- exactly one link stage until logged.
function copies(j : lane_t; s : serial_t; i : index_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  if leaf[j].head then
    if leaf[j].serial = s & leaf[j].sent <= i & i < beats(j) then n := n + 1; endif;
  endif;
  for k : link_t do
    for x : slot_t do
      if x < link[k].count then
        if link[k].slot[x].lane = j & link[k].slot[x].serial = s
         & link[k].slot[x].index = i then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function expected_copies(j : lane_t; s : serial_t; i : index_t) : 0..1;
begin
  if i >= beats(j) | s >= leaf[j].records | s < logged[j] then
    return 0;
  elsif s = logged[j] & i < log_beat then
    if log_lane = j then return 0; endif;
    return 1;
  else
    return 1;
  endif;
end;

invariant "every beat is held by exactly one place"
  forall j : lane_t do
    forall s : serial_t do
      forall i : index_t do
        copies(j, s, i) = expected_copies(j, s, i)
      endforall
    endforall
  endforall;

invariant "events keep the bound registered beside them"
  forall k : link_t do
    forall x : slot_t do
      x >= link[k].count
      | link[k].slot[x].index > 0
      | link[k].slot[x].late
      | link[k].slot[x].key >= link[k].bound
    endforall
  endforall;

-- A quiet tree with every leaf back may start a new run. This keeps the
-- end of a run from counting as a deadlock.
rule "run ends"
  forall j : lane_t do
    logged[j] = leaf[j].records & leaf[j].mode = active & !leaf[j].head
    & !leaf[j].token_out & leaf[j].peek = 0
  endforall
  & forall k : link_t do link[k].count = 0 & !link[k].join.valid endforall
  & forall n : node_t do !node[n].current & !node[n].held.valid endforall
  & forall r : stage_t do !returns[r].valid endforall
==>
begin
  clear_state();
end;

-- ----------------------------------------------------------------------------
-- Cases that must be reached
-- ----------------------------------------------------------------------------

cover "late event in a leaf head"
  exists j : lane_t do
    leaf[j].head & !isundefined(leaf[j].limit) & leaf[j].key <= leaf[j].limit
  endexists;

cover "join token beside a lowered bound at the root"
  link[UPLINK].join.valid & link[UPLINK].bound < INFINITY;

cover "two join tokens at node 0"
  node[NODE_0].held.valid;

cover "F on the return bus"
  returns[RETURN_REGS - 1].valid;

cover "skid buffer full"
  exists k : link_t do link[k].count = SKID endexists;

cover "both heads qualify at an idle node"
  exists n : node_t do
    !node[n].current
    & link[input_link(n, 0)].count > 0 & link[input_link(n, 0)].slot[0].index = 0
    & link[input_link(n, 1)].count > 0 & link[input_link(n, 1)].slot[0].index = 0
    & (link[input_link(n, 0)].slot[0].late
       | link[input_link(n, 0)].slot[0].key <= link[input_link(n, 1)].bound)
    & (link[input_link(n, 1)].slot[0].late
       | link[input_link(n, 1)].slot[0].key <= link[input_link(n, 0)].bound)
  endexists;

cover "compare while the last beat leaves"
  exists n : node_t do
    node[n].current
    & link[input_link(n, node[n].side)].count > 0
    & link[input_link(n, node[n].side)].slot[0].last
    & link[input_link(n, 1 - node[n].side)].count > 0
  endexists;
