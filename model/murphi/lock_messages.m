const
  TAGS: 4;
  STRIPES: 2;
  PORTS: 2;
  RETRY_LIMIT: 1;
  REQUEUE_PLACES: 4;
  REQUEUE_BYPASS: true;     -- a requeue on its way is a request candidate
  STALE_VIEW_BYPASS: true;  -- a compare not yet written counts at the commit

type
  tag_t: 0..TAGS-1;
  stripe_t: scalarset(STRIPES);
  port_t: scalarset(PORTS);
  pair_t: 0..1;
  retry_t: 0..RETRY_LIMIT;
  outstanding_t: 0..TAGS;
  requeue_count_t: 0..REQUEUE_PLACES;
  tag_mask_t: array [tag_t] of boolean;

  request_t: record
    stripe: stripe_t;
    retry: retry_t;
  end;

  fill_t: enum { WAITING, FILLING, ENDED };

  entry_t: record
    valid: boolean;
    stale: boolean;
    stripe: stripe_t;
    retry: retry_t;
    fill: fill_t;
    hit_seen: boolean;      -- a notify found this entry
  end;

  pair_state_t: enum { FREE, PAIR_FILLING, FULL, BUSY };

  pair_rec_t: record
    state: pair_state_t;
    owner: tag_t;
  end;

  port_state_t: enum { IDLE, COMPARED, WRITING };

  port_rec_t: record
    state: port_state_t;
    stripe: stripe_t;
    match: tag_mask_t;
    hit: boolean;
    held: boolean;          -- an entry held the stripe at acceptance
  end;

var
  -- LOCK TABLE
  entry: array [tag_t] of entry_t;

  -- STRIPE QUEUE
  requeue: array [0..REQUEUE_PLACES-1] of request_t;
  requeue_count: requeue_count_t;
  requeue_msg_valid: boolean;
  requeue_msg: request_t;
  fr_valid: boolean;
  fr_req: request_t;
  fr_tag: tag_t;
  tag_next: tag_t;

  -- BUFFER PAIRS AND EGRESS
  pair: array [pair_t] of pair_rec_t;
  loc_next: tag_t;
  egress_busy: boolean;
  egress_pair: pair_t;

  -- HOST PORTS
  port: array [port_t] of port_rec_t;

  -- REQUEST ORDER
  oldest: tag_t;
  outstanding: outstanding_t;

-- FUNCTIONS

function position(t: tag_t): tag_t;
begin
  return (t + TAGS - oldest) % TAGS;
end;

function write_pending(s: stripe_t): boolean;
begin
  return exists k: port_t do port[k].state != IDLE & port[k].stripe = s end;
end;

function pending_match(t: tag_t): boolean;
begin
  return exists k: port_t do port[k].state = COMPARED & port[k].match[t] end;
end;

procedure clear_entry(t: tag_t);
begin
  entry[t].valid := false;
  entry[t].stale := false;
  entry[t].hit_seen := false;
  undefine entry[t].stripe;
  undefine entry[t].retry;
  undefine entry[t].fill;
end;

procedure clear_port(k: port_t);
begin
  port[k].state := IDLE;
  undefine port[k].stripe;
  undefine port[k].hit;
  undefine port[k].held;
  for t: tag_t do
    port[k].match[t] := false;
  end;
end;

startstate "reset"
begin
  for t: tag_t do
    clear_entry(t);
  end;
  for i: 0..REQUEUE_PLACES-1 do
    undefine requeue[i];
  end;
  requeue_count := 0;
  requeue_msg_valid := false;
  undefine requeue_msg;
  fr_valid := false;
  undefine fr_req;
  undefine fr_tag;
  tag_next := 0;
  for p: pair_t do
    pair[p].state := FREE;
    undefine pair[p].owner;
  end;
  loc_next := 0;
  egress_busy := false;
  undefine egress_pair;
  for k: port_t do
    clear_port(k);
  end;
  oldest := 0;
  outstanding := 0;
end;

-- REQUEUE ENTERS ITS QUEUE

rule "requeue arrives"
  requeue_msg_valid
==>
begin
  if requeue_count = REQUEUE_PLACES then
    error "requeue queue full";
  end;
  requeue[requeue_count] := requeue_msg;
  requeue_count := requeue_count + 1;
  requeue_msg_valid := false;
  undefine requeue_msg;
end;

-- FETCH REQUEST RAISED

-- Firmware descriptors are always at hand, with either stripe number, so the
-- descriptor queue is left out.
ruleset s: stripe_t do
  rule "request raised"
    !fr_valid & !entry[tag_next].valid
  ==>
  begin
    if requeue_count > 0 then
      fr_req := requeue[0];
      for i: 0..REQUEUE_PLACES-1 do
        if i + 1 < requeue_count then
          requeue[i] := requeue[i+1];
        else
          undefine requeue[i];
        end;
      end;
      requeue_count := requeue_count - 1;
    elsif REQUEUE_BYPASS & requeue_msg_valid then
      fr_req := requeue_msg;
      requeue_msg_valid := false;
      undefine requeue_msg;
    else
      if requeue_msg_valid then
        error "firmware descriptor raised ahead of a committed requeue";
      end;
      fr_req.stripe := s;
      fr_req.retry := 0;
    end;
    fr_valid := true;
    fr_tag := tag_next;
    tag_next := (tag_next + 1) % TAGS;
  end;
end;

-- FETCH REQUEST ACCEPTED, ENTRY ALLOCATED

rule "request accepted"
  fr_valid & !write_pending(fr_req.stripe)
==>
begin
  if entry[fr_tag].valid then
    error "allocation of an entry that is held";
  end;
  if outstanding = TAGS | fr_tag != (oldest + outstanding) % TAGS then
    error "tag out of request order";
  end;
  if pending_match(fr_tag) then
    error "allocation meets a compare of the previous owner";
  end;
  entry[fr_tag].valid := true;
  entry[fr_tag].stale := false;
  entry[fr_tag].stripe := fr_req.stripe;
  entry[fr_tag].retry := fr_req.retry;
  entry[fr_tag].fill := WAITING;
  entry[fr_tag].hit_seen := false;
  outstanding := outstanding + 1;
  fr_valid := false;
  undefine fr_req;
  undefine fr_tag;
end;

-- BEATS

ruleset t: tag_t do
  rule "first beat"
    entry[t].valid
    & entry[t].fill = WAITING
    & (position(t) < 1 | entry[(t + TAGS - 1) % TAGS].fill != WAITING)
    & (position(t) < 2 | entry[(t + TAGS - 2) % TAGS].fill = ENDED)
    & pair[t % 2].state != FULL
    & pair[t % 2].state != BUSY
  ==>
  begin
    if pair[t % 2].state = PAIR_FILLING then
      error "first beat while the pair fills another stripe";
    end;
    pair[t % 2].state := PAIR_FILLING;
    pair[t % 2].owner := t;
    entry[t].fill := FILLING;
  end;

  rule "fill end"
    entry[t].valid & entry[t].fill = FILLING
  ==>
  begin
    if pair[t % 2].state != PAIR_FILLING | pair[t % 2].owner != t then
      error "fill end for a pair that the stripe does not own";
    end;
    pair[t % 2].state := FULL;
    entry[t].fill := ENDED;
  end;
end;

-- COMMIT POINT

-- The localizer takes full pairs in tag order and the egress commits its
-- results in that order, so both are one step here. At most one requeue is on
-- its way, because the queue takes it in the cycle after the commit and
-- commits are at least a cycle apart.
ruleset p: pair_t do
  rule "commit"
    pair[p].state = FULL & pair[p].owner = loc_next
    & !egress_busy & !requeue_msg_valid
  ==>
  var
    t: tag_t;
    stale: boolean;
  begin
    t := pair[p].owner;
    if !entry[t].valid then
      error "commit for a free entry";
    end;
    if outstanding = 0 | t != oldest then
      error "record out of request order";
    end;
    stale := entry[t].stale | (STALE_VIEW_BYPASS & pending_match(t));
    if stale != entry[t].hit_seen then
      error "record stale bit disagrees with the notifies";
    end;
    if stale & entry[t].retry < RETRY_LIMIT then
      requeue_msg_valid := true;
      requeue_msg.stripe := entry[t].stripe;
      requeue_msg.retry := entry[t].retry + 1;
    end;
    if STALE_VIEW_BYPASS then
      for k: port_t do
        port[k].match[t] := false;
      end;
    end;
    clear_entry(t);
    oldest := (oldest + 1) % TAGS;
    outstanding := outstanding - 1;
    loc_next := (loc_next + 1) % TAGS;
    pair[p].state := BUSY;
    egress_busy := true;
    egress_pair := p;
  end;
end;

rule "egress done"
  egress_busy
==>
begin
  pair[egress_pair].state := FREE;
  undefine pair[egress_pair].owner;
  egress_busy := false;
  undefine egress_pair;
end;

-- WRITE NOTIFY

ruleset k: port_t; s: stripe_t do
  rule "notify accepted"
    port[k].state = IDLE
  ==>
  begin
    port[k].state := COMPARED;
    port[k].stripe := s;
    port[k].held := false;
    for t: tag_t do
      port[k].match[t] := entry[t].valid & entry[t].stripe = s;
      if port[k].match[t] then
        entry[t].hit_seen := true;
        port[k].held := true;
      end;
    end;
    port[k].hit := port[k].held;
  end;
end;

ruleset k: port_t do
  rule "stale written, answered"
    port[k].state = COMPARED
  ==>
  begin
    for t: tag_t do
      if port[k].match[t] & entry[t].valid then
        entry[t].stale := true;
      end;
      port[k].match[t] := false;
    end;
    if port[k].hit != port[k].held then
      error "answer disagrees with the table at acceptance";
    end;
    port[k].state := WRITING;
    undefine port[k].hit;
    undefine port[k].held;
  end;

  rule "host write finished"
    port[k].state = WRITING
  ==>
  begin
    clear_port(k);
  end;
end;

-- PROPERTIES

invariant "a host write overlaps only a stale entry"
  forall t: tag_t do
    forall k: port_t do
      (entry[t].valid & port[k].state != IDLE & port[k].stripe = entry[t].stripe)
      -> entry[t].hit_seen
    end
  end;

invariant "outstanding entries are the valid ones"
  forall t: tag_t do
    entry[t].valid = ((t + TAGS - oldest) % TAGS < outstanding)
  end;

invariant "a pair belongs to a valid entry while it fills"
  forall p: pair_t do
    (pair[p].state = PAIR_FILLING | pair[p].state = FULL)
    -> (entry[pair[p].owner].valid & pair[p].owner % 2 = p)
  end;

liveness "everything drains"
  outstanding = 0 & !fr_valid & !requeue_msg_valid & requeue_count = 0 & !egress_busy
  & (forall k: port_t do port[k].state = IDLE end);
