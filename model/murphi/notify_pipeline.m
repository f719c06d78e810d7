const
  TAGS: 4;
  STRIPES: 2;
  PORTS: 2;
  STALE_VIEW_BYPASS: true;  -- entry_stale_view includes the compare stage
  LATE_STAGE_RESET: false;  -- the stages after the first take the core reset

type
  tag_t: 0..TAGS-1;
  count_t: 0..TAGS;
  stripe_t: scalarset(STRIPES);
  port_t: 0..PORTS-1;
  mask_t: array [tag_t] of boolean;

  entry_t: record
    valid: boolean;
    stale: boolean;
    stripe: stripe_t;
  end;

  answer_t: record
    valid: boolean;
    hit: boolean;
  end;

  port_rec_t: record
    ready: boolean;                    -- wnK_ready
    sample_valid: boolean;             -- loaded at t
    sample_stripe: stripe_t;
    compare_valid: boolean;            -- loaded at t+1
    compare_hit: boolean;
    ack: boolean;                      -- loaded at t+2
    hit: boolean;
    expect: array [0..2] of answer_t;  -- answers due for the notifies at t, t-1, t-2
  end;

var
  rst_q: boolean;                      -- registered core reset, high while running
  entry: array [tag_t] of entry_t;
  port: array [port_t] of port_rec_t;

  -- REFERENCE
  spec_stale: mask_t;
  oldest: tag_t;
  outstanding: count_t;

startstate "power-up in reset"
begin
  rst_q := false;
  for t: tag_t do
    entry[t].valid := false;
    entry[t].stale := false;
    undefine entry[t].stripe;
    spec_stale[t] := false;
  end;
  for k: port_t do
    port[k].ready := false;
    port[k].sample_valid := false;
    undefine port[k].sample_stripe;
    port[k].compare_valid := false;
    port[k].compare_hit := false;
    port[k].ack := false;
    port[k].hit := false;
    for i: 0..2 do
      port[k].expect[i].valid := false;
      port[k].expect[i].hit := false;
    end;
  end;
  oldest := 0;
  outstanding := 0;
end;

-- CLOCK EDGE

-- Each firing is one rising edge. The ruleset picks the inputs of the cycle
-- that ends there: the reset pin, a notify on each port, an allocation of the
-- next tag and a commit of the oldest entry. Allocation and commit come from
-- the queue and the egress, which only act while their logic runs.
ruleset
  pin: boolean;
  notify0: boolean; stripe0: stripe_t;
  notify1: boolean; stripe1: stripe_t;
  alloc: boolean; alloc_stripe: stripe_t;
  commit: boolean
do
  rule "edge"
    (!alloc | (rst_q & outstanding < TAGS))
    & (!commit | (rst_q & outstanding > 0))
    & (notify0 | stripe0 = stripe1)
    & (notify1 | stripe0 = stripe1)
    & (alloc | alloc_stripe = stripe0)
  ==>
  var
    valid_in: array [port_t] of boolean;
    stripe_in: array [port_t] of stripe_t;
    accept: array [port_t] of boolean;
    match: array [port_t] of mask_t;
    view: mask_t;
    alloc_tag: tag_t;
    commit_tag: tag_t;
    after: array [tag_t] of entry_t;
    spec_hit: boolean;
    any_match: boolean;
  begin
    valid_in[0] := notify0;
    stripe_in[0] := stripe0;
    valid_in[1] := notify1;
    stripe_in[1] := stripe1;
    alloc_tag := (oldest + outstanding) % TAGS;
    commit_tag := oldest;

    -- COMPARE STAGE, BEFORE THE EDGE
    for k: port_t do
      accept[k] := valid_in[k] & port[k].ready;
      for t: tag_t do
        match[k][t] := port[k].sample_valid & entry[t].valid
                       & entry[t].stripe = port[k].sample_stripe;
      end;
    end;
    for t: tag_t do
      view[t] := entry[t].stale
                 | (STALE_VIEW_BYPASS & (match[0][t] | match[1][t]));
    end;

    -- CHECKS AT THE EDGE
    if commit then
      if view[commit_tag] != spec_stale[commit_tag] then
        error "record stale bit disagrees with the meeting rule";
      end;
    end;
    for k: port_t do
      if port[k].ack != port[k].expect[2].valid then
        error "answer strobe not exactly 3 cycles after the notify";
      end;
      if port[k].ack & port[k].hit != port[k].expect[2].hit then
        error "answer disagrees with the meeting rule";
      end;
      if accept[k] & !rst_q then
        error "notify accepted while the lock table is in reset";
      end;
    end;

    -- LOCK TABLE AFTER THE EDGE
    for t: tag_t do
      after[t] := entry[t];
      if !rst_q then
        after[t].valid := false;
        after[t].stale := false;
        undefine after[t].stripe;
      elsif alloc & t = alloc_tag then
        after[t].valid := true;
        after[t].stale := false;
        after[t].stripe := alloc_stripe;
      elsif commit & t = commit_tag then
        after[t].valid := false;
        after[t].stale := false;
        undefine after[t].stripe;
      elsif match[0][t] | match[1][t] then
        after[t].stale := true;
      end;
    end;

    -- REFERENCE: A NOTIFY AT THIS EDGE HITS THE TABLE AFTER IT
    for t: tag_t do
      if !after[t].valid | (alloc & t = alloc_tag) then
        spec_stale[t] := false;
      end;
    end;
    for k: port_t do
      spec_hit := false;
      for t: tag_t do
        if accept[k] & after[t].valid & after[t].stripe = stripe_in[k] then
          spec_stale[t] := true;
          spec_hit := true;
        end;
      end;
      port[k].expect[2] := port[k].expect[1];
      port[k].expect[1] := port[k].expect[0];
      port[k].expect[0].valid := accept[k];
      port[k].expect[0].hit := spec_hit;
    end;
    if !rst_q then
      oldest := 0;
      outstanding := 0;
    else
      if commit then
        oldest := (oldest + 1) % TAGS;
        outstanding := outstanding - 1;
      end;
      if alloc then
        outstanding := outstanding + 1;
      end;
    end;

    -- NOTIFY PIPELINES
    for k: port_t do
      any_match := false;
      for t: tag_t do
        any_match := any_match | match[k][t];
      end;
      if LATE_STAGE_RESET & !rst_q then
        port[k].ack := false;
        port[k].hit := false;
        port[k].compare_valid := false;
        port[k].compare_hit := false;
      else
        port[k].ack := port[k].compare_valid;
        port[k].hit := port[k].compare_hit;
        port[k].compare_valid := port[k].sample_valid;
        port[k].compare_hit := any_match;
      end;
      port[k].sample_valid := accept[k];
      if accept[k] then
        port[k].sample_stripe := stripe_in[k];
      else
        undefine port[k].sample_stripe;
      end;
      port[k].ready := pin;
    end;

    entry := after;
    rst_q := pin;
  end;
end;

-- PROPERTIES

invariant "a notify port is ready only while the lock table runs"
  forall k: port_t do
    port[k].ready -> rst_q
  end;

invariant "the stale bit of a free entry is clear"
  forall t: tag_t do
    !entry[t].valid -> !entry[t].stale
  end;
