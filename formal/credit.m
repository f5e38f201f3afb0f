-- ============================================================================
-- credit.m
-- Credit, status, session and replay rules over lossy links
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  RING_SLOTS       : 3;
  SLOTS_PER_LIFE   : 4;
  HOST_WINDOW      : 2;
  LINK_DEPTH       : 2;
  SESSION_NUMBERS  : 3;
  CARD_RESTARTS    : 1;

  -- Set false to let the card send under session 0 and never change it,
  -- which reproduces the restart case the sessions exist to close.
  SESSIONS_ENABLED : true;

type
  index_t   : 0..SLOTS_PER_LIFE;
  limit_t   : 0..SLOTS_PER_LIFE + HOST_WINDOW;
  life_t    : 0..CARD_RESTARTS;
  slot_id_t : 0..(CARD_RESTARTS + 1) * SLOTS_PER_LIFE;
  session_t : 0..SESSION_NUMBERS;
  ring_t    : 0..RING_SLOTS - 1;
  depth_t   : 0..LINK_DEPTH;
  position_t: 0..LINK_DEPTH - 1;

  card_kind_t : enum { LOG, STATUS };
  host_kind_t : enum { CREDIT, OPEN };

  card_datagram_t : record
    kind     : card_kind_t;
    session  : session_t;
    sequence : index_t;
    slot_id  : slot_id_t;
  end;

  host_datagram_t : record
    kind    : host_kind_t;
    session : session_t;
    next    : index_t;
    limit   : limit_t;
    resend  : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- card, ring pointers are absolute within one card life
  card_life    : life_t;
  card_session : session_t;
  card_base    : index_t;
  card_written : index_t;
  card_sent    : index_t;
  card_replay  : index_t;
  card_acked   : index_t;
  card_limit   : limit_t;
  card_ring    : array [ring_t] of slot_id_t;

  -- host, in-order receiver
  host_session : session_t;
  host_next    : index_t;

  -- links, oldest datagram at position 0
  to_host       : array [position_t] of card_datagram_t;
  to_host_count : depth_t;
  to_card       : array [position_t] of host_datagram_t;
  to_card_count : depth_t;

  -- checker state
  session_base_id   : array [session_t] of slot_id_t;
  session_delivered : array [session_t] of index_t;
  host_seen_any     : boolean;
  host_highest_id   : slot_id_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function slot_id(life : life_t; position : index_t) : slot_id_t;
begin
  return life * SLOTS_PER_LIFE + position;
end;

function card_may_send_log() : boolean;
begin
  return !SESSIONS_ENABLED | card_session != 0;
end;

procedure send_to_host(kind : card_kind_t; session : session_t;
                       sequence : index_t; id : slot_id_t);
begin
  if to_host_count < LINK_DEPTH then
    to_host[to_host_count].kind    := kind;
    to_host[to_host_count].session := session;
    if kind = LOG then
      to_host[to_host_count].sequence := sequence;
      to_host[to_host_count].slot_id  := id;
    end;
    to_host_count := to_host_count + 1;
  end;
end;

procedure send_status();
begin
  if to_host_count < LINK_DEPTH then
    to_host[to_host_count].kind    := STATUS;
    to_host[to_host_count].session := card_session;
    to_host_count := to_host_count + 1;
  end;
end;

procedure send_to_card(kind : host_kind_t; session : session_t;
                       next : index_t; resend : boolean);
begin
  if to_card_count < LINK_DEPTH then
    to_card[to_card_count].kind    := kind;
    to_card[to_card_count].session := session;
    to_card[to_card_count].next    := next;
    to_card[to_card_count].limit   := next + HOST_WINDOW;
    to_card[to_card_count].resend  := resend;
    to_card_count := to_card_count + 1;
  end;
end;

procedure remove_to_host(position : position_t);
begin
  for i : position_t do
    if i >= position & i + 1 < to_host_count then
      to_host[i] := to_host[i + 1];
    end;
  end;
  to_host_count := to_host_count - 1;
  undefine to_host[to_host_count];
end;

procedure remove_to_card(position : position_t);
begin
  for i : position_t do
    if i >= position & i + 1 < to_card_count then
      to_card[i] := to_card[i + 1];
    end;
  end;
  to_card_count := to_card_count - 1;
  undefine to_card[to_card_count];
end;

-- A number that appears nowhere in the state can stand for a fresh 16-bit
-- session, so reuse of such a number is sound. Returns 0 when none is free.
function free_session() : session_t;
var in_use : boolean;
begin
  for candidate : 1..SESSION_NUMBERS do
    in_use := candidate = card_session | candidate = host_session;
    for i : position_t do
      if i < to_host_count then
        if to_host[i].session = candidate then in_use := true; end;
      end;
      if i < to_card_count then
        if to_card[i].session = candidate then in_use := true; end;
      end;
    end;
    if !in_use then return candidate; end;
  end;
  return 0;
end;

procedure host_open_session();
var session : session_t;
begin
  session := free_session();
  if session != 0 then
    host_session := session;
    host_next    := 0;
    undefine session_base_id[session];
    session_delivered[session] := 0;
    send_to_card(OPEN, session, 0, false);
  end;
end;

procedure release_acked(from : index_t; upto : index_t);
begin
  for position : index_t do
    if position >= from & position < upto then
      undefine card_ring[position % RING_SLOTS];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "power on"
  undefine card_ring;
  undefine to_host;
  undefine to_card;
  undefine session_base_id;
  undefine host_highest_id;

  card_life     := 0;
  card_session  := 0;
  card_base     := 0;
  card_written  := 0;
  card_sent     := 0;
  card_replay   := 0;
  card_acked    := 0;
  card_limit    := 0;
  host_session  := 0;
  host_next     := 0;
  to_host_count := 0;
  to_card_count := 0;
  host_seen_any := false;

  for s : session_t do
    session_delivered[s] := 0;
  end;
  if !SESSIONS_ENABLED then
    session_base_id[0] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Card
-- ----------------------------------------------------------------------------

rule "slot builder writes a slot"
  card_written < SLOTS_PER_LIFE & card_written - card_acked < RING_SLOTS
==>
begin
  assert isundefined(card_ring[card_written % RING_SLOTS]) "overwrite of an unacknowledged slot";
  card_ring[card_written % RING_SLOTS] := slot_id(card_life, card_written);
  card_written := card_written + 1;
end;

rule "card sends a log datagram"
  card_may_send_log() & card_replay < card_written & card_replay < card_limit
  & to_host_count < LINK_DEPTH
==>
begin
  send_to_host(LOG, card_session, card_replay - card_base,
               card_ring[card_replay % RING_SLOTS]);
  card_replay := card_replay + 1;
  if card_replay > card_sent then
    card_sent := card_replay;
  end;
end;

rule "status interval while slots wait for credit"
  card_written > card_replay & (card_replay >= card_limit | !card_may_send_log())
  & to_host_count < LINK_DEPTH
==>
begin
  send_status();
end;

rule "resend timeout"
  card_acked < card_sent & card_replay > card_acked
==>
begin
  card_replay := card_acked;
end;

rule "card takes a host datagram"
  to_card_count > 0
==>
var datagram : host_datagram_t;
    acked    : index_t;
begin
  datagram := to_card[0];
  remove_to_card(0);

  if datagram.kind = OPEN then
    if SESSIONS_ENABLED & datagram.session != 0 & datagram.session != card_session then
      -- a new session must not skip a slot the host has not seen
      assert !host_seen_any
             | slot_id(card_life, card_acked) <= host_highest_id + 1
             | card_acked = 0
             "session open skips undelivered slots";
      card_session := datagram.session;
      card_base    := card_acked;
      card_sent    := card_acked;
      card_replay  := card_acked;
      card_limit   := card_acked + datagram.limit;
      session_base_id[card_session] := slot_id(card_life, card_acked);
    end;

  elsif SESSIONS_ENABLED & datagram.session != card_session then
    send_status();

  elsif card_base + datagram.next >= card_acked & card_base + datagram.next <= card_sent then
    acked := card_base + datagram.next;

    -- every slot acknowledged now was delivered in order in this session
    for position : index_t do
      if position >= card_acked & position < acked then
        assert position - card_base < session_delivered[card_session]
               "acknowledged a slot the host did not receive in this session";
        assert card_ring[position % RING_SLOTS]
               = session_base_id[card_session] + (position - card_base)
               "acknowledged slot differs from the one the host received";
      end;
    end;

    release_acked(card_acked, acked);
    card_acked := acked;
    card_limit := card_base + datagram.limit;
    if datagram.resend | card_replay < card_acked then
      card_replay := card_acked;
    end;
  end;
end;

rule "card restart"
  card_life < CARD_RESTARTS
==>
begin
  card_life    := card_life + 1;
  card_session := 0;
  card_base    := 0;
  card_written := 0;
  card_sent    := 0;
  card_replay  := 0;
  card_acked   := 0;
  card_limit   := 0;
  undefine card_ring;
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

rule "host takes a card datagram"
  to_host_count > 0
==>
var datagram : card_datagram_t;
begin
  datagram := to_host[0];
  remove_to_host(0);

  if datagram.kind = STATUS then
    if SESSIONS_ENABLED & (datagram.session != host_session | host_session = 0) then
      host_open_session();
    elsif host_session != 0 | !SESSIONS_ENABLED then
      send_to_card(CREDIT, host_session, host_next, false);
    end;

  elsif datagram.session = host_session then
    if datagram.sequence = host_next then
      -- Without sessions the first slot of a new card life may follow any
      -- slot, because the slots lost in a restart are counted, not resent.
      if !SESSIONS_ENABLED & datagram.slot_id % SLOTS_PER_LIFE = 0
         & datagram.slot_id >= host_next then
        session_base_id[host_session] := datagram.slot_id - host_next;
      end;
      assert datagram.slot_id = session_base_id[host_session] + host_next
             "host received a slot out of order";
      if !host_seen_any then
        host_highest_id := datagram.slot_id;
      elsif datagram.slot_id > host_highest_id then
        host_highest_id := datagram.slot_id;
      end;
      host_seen_any := true;
      host_next := host_next + 1;
      session_delivered[host_session] := host_next;
    elsif datagram.sequence > host_next then
      send_to_card(CREDIT, host_session, host_next, true);
    end;
  end;
end;

rule "host periodic credit"
  (host_session != 0 | !SESSIONS_ENABLED) & to_card_count < LINK_DEPTH
==>
begin
  send_to_card(CREDIT, host_session, host_next, false);
end;

rule "host opens a session"
  SESSIONS_ENABLED & to_card_count < LINK_DEPTH & free_session() != 0
==>
begin
  host_open_session();
end;

-- ----------------------------------------------------------------------------
-- Links, any datagram may be lost
-- ----------------------------------------------------------------------------

ruleset position : position_t do
  rule "datagram to host lost"
    position < to_host_count
  ==>
  begin
    remove_to_host(position);
  end;

  rule "datagram to card lost"
    position < to_card_count
  ==>
  begin
    remove_to_card(position);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ring pointers ordered"
  card_acked <= card_replay & card_replay <= card_written
  & card_acked <= card_sent & card_sent <= card_written
  & card_base <= card_acked
  & card_written - card_acked <= RING_SLOTS;

invariant "unacknowledged slots intact"
  forall position : index_t do
    (position >= card_acked & position < card_written)
    -> card_ring[position % RING_SLOTS] = slot_id(card_life, position)
  end;

invariant "host never ahead of the card in its session"
  (host_session = card_session & host_session != 0)
  -> card_base + host_next <= card_sent;

liveness "every written slot is delivered and acknowledged"
  card_written = SLOTS_PER_LIFE & card_acked = card_written
  & (!SESSIONS_ENABLED | (card_session != 0 & card_session = host_session));
