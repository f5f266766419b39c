-- ----------------------------------------------------------------------------
-- msrx_messages.m
-- Message model of one port, engine, counters, table port
-- ----------------------------------------------------------------------------

-- Each rule is one message or one atomic step of an agent, in any order.
-- The model was cut down to run within five minutes. It handles a verdict in
-- one step, because the pipeline's cycles are checked in
-- msrx_window_pipeline.m, and writes copy A and copy B together, so the
-- lookup's lag is only a copy A read used some steps later. It keeps no key,
-- policy or counter values, and window writes install LAPN 1 only.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- include msrx_sizes.m

const
  HEADS          : 2;
  CFG_REQUESTS   : 3;
  LOOKUP_DEPTH   : 2;
  QUEUE_DEPTH    : 2;
  VERDICT_DEPTH  : 1;
  CNT_DEPTH      : 2;
  CNT_NEAR_FULL  : 1;
  CREDITS        : 2;
  EPOCH_MOD      : 4;
  FULL_WAITS     : false;
  INSTALL_LAPN   : 1;

type
  epoch_t   : 0..EPOCH_MOD - 1;
  credit_t  : 0..CREDITS;

  cfg_kind_t  : enum { WINDOW_WRITE, SC_CLEAR, SC_SET };
  cfg_state_t : enum { CFG_IDLE, CFG_SENT, CFG_HELD, CFG_DONE, CFG_ERROR };
  top_state_t : enum { CLEARING, RUNNING };

  head_t : record
    sa     : sa_t;
    pn     : pn_t;
    number : 0..HEADS;
    read   : boolean;
    hit    : boolean;
    lapn   : lapn_t;
    epoch  : epoch_t;
  end;

  descriptor_t : record
    sa     : sa_t;
    pn     : pn_t;
    head   : 0..HEADS;
    number : count_t;
    epoch  : epoch_t;
  end;

  verdict_t : record
    sa     : sa_t;
    pn     : pn_t;
    ok     : boolean;
    number : count_t;
    epoch  : epoch_t;
  end;

  fence_t : record
    valid   : boolean;
    sa      : sa_t;
    pending : 0..LOOKUP_DEPTH;
    count   : count_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  replay_window : window_t;
  heads_left    : 0..HEADS;
  cfg_left      : 0..CFG_REQUESTS;

  lookup        : array [0..LOOKUP_DEPTH - 1] of head_t;
  lookup_count  : 0..LOOKUP_DEPTH;
  queue         : array [0..QUEUE_DEPTH - 1] of descriptor_t;
  queue_count   : 0..QUEUE_DEPTH;
  engine        : array [0..VERDICT_DEPTH - 1] of verdict_t;
  engine_count  : 0..VERDICT_DEPTH;
  pipe          : array [0..VERDICT_DEPTH - 1] of verdict_t;
  pipe_count    : 0..VERDICT_DEPTH;

  copy_a        : array [sa_t] of lapn_t;
  copy_b        : array [sa_t] of lapn_t;
  sc_valid      : boolean;
  fence         : array [fence_index_t] of fence_t;
  desc_count    : count_t;
  vrd_count     : count_t;
  handled_count : count_t;

  cnt_count     : 0..CNT_DEPTH;
  credits       : credit_t;
  link_count    : 0..CREDITS;
  credit_wire   : 0..CREDITS;
  top_state     : top_state_t;
  top_queue     : 0..CREDITS;

  cfg_state     : cfg_state_t;
  cfg_kind      : cfg_kind_t;
  cfg_sa        : sa_t;
  sc_set_done   : boolean;

  -- Ghost state for the checks
  epoch         : array [sa_t] of epoch_t;
  highest       : array [sa_t] of 0..PN_MAX + 1;
  released      : array [sa_t] of array [pn_t] of boolean;
  next_head     : 0..HEADS;
  last_head     : 0..HEADS;
  results_seen  : count_t;
  updates_made  : 0..2 * HEADS;
  updates_taken : 0..2 * HEADS;

-- ----------------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------------

function fence_counting(f: fence_index_t): boolean;
begin
  return fence[f].pending > 0;
end;

-- include msrx_common.m

function one_at_a_time(sa: sa_t): lapn_t;
var value: lapn_t;
begin
  value := INSTALL_LAPN;
  if highest[sa] > 0 & candidate(highest[sa] - 1) > value then
    value := candidate(highest[sa] - 1);
  endif;
  return value;
end;

function nearly_full(): boolean;
begin
  return cnt_count >= CNT_NEAR_FULL;
end;

procedure push_update(sa: sa_t; ok: boolean);
begin
  assert cnt_count < CNT_DEPTH "counter update FIFO overflow";
  cover "update into the nearly-full FIFO" cnt_count >= CNT_NEAR_FULL;
  cnt_count    := cnt_count + 1;
  updates_made := updates_made + 1;
end;

procedure expire_fences();
begin
  for f: fence_index_t do
    if fence[f].valid & fence[f].pending = 0 & fence[f].count = handled_count then
      undefine fence[f];
      fence[f].valid := false;
    endif;
  endfor;
end;

-- A head that read copy A has left the lookup
procedure lookup_left(was_read: boolean);
begin
  for f: fence_index_t do
    if fence[f].valid & fence[f].pending > 0 & was_read then
      fence[f].pending := fence[f].pending - 1;
      if fence[f].pending = 0 then
        fence[f].count := desc_count;
      endif;
    endif;
  endfor;
  expire_fences();
end;

procedure pop_lookup();
begin
  for i: 0..LOOKUP_DEPTH - 2 do
    lookup[i] := lookup[i + 1];
  endfor;
  undefine lookup[LOOKUP_DEPTH - 1];
  lookup_count := lookup_count - 1;
end;

function drained(): boolean;
begin
  return heads_left = 0 & cfg_left = 0 & lookup_count = 0 & queue_count = 0
       & engine_count = 0 & pipe_count = 0 & cnt_count = 0 & link_count = 0
       & top_queue = 0 & cfg_state = CFG_IDLE & top_state = RUNNING;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset w: window_t do
  startstate "reset"
    replay_window := w;
    heads_left    := HEADS;
    cfg_left      := CFG_REQUESTS;
    undefine lookup;
    undefine queue;
    undefine engine;
    undefine pipe;
    lookup_count  := 0;
    queue_count   := 0;
    engine_count  := 0;
    pipe_count    := 0;
    for s: sa_t do
      copy_a[s]    := INSTALL_LAPN;
      copy_b[s]    := INSTALL_LAPN;
      epoch[s]     := 0;
      highest[s]   := 0;
      for p: pn_t do released[s][p] := false; endfor;
    endfor;
    sc_valid      := true;
    for f: fence_index_t do
      undefine fence[f];
      fence[f].valid := false;
    endfor;
    desc_count    := COUNT_MOD - 2;
    vrd_count     := COUNT_MOD - 2;
    handled_count := COUNT_MOD - 2;
    cnt_count     := 0;
    credits       := 0;
    link_count    := 0;
    credit_wire   := 0;
    top_state     := CLEARING;
    top_queue     := 0;
    cfg_state     := CFG_IDLE;
    undefine cfg_kind;
    undefine cfg_sa;
    sc_set_done   := false;
    next_head     := 0;
    last_head     := 0;
    results_seen  := COUNT_MOD - 2;
    updates_made  := 0;
    updates_taken := 0;
  endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- MAC and lookup
-- ----------------------------------------------------------------------------

ruleset sa: sa_t; pn: pn_t do
  rule "head accepted"
    heads_left > 0 & lookup_count < LOOKUP_DEPTH & queue_count < QUEUE_DEPTH
    & !nearly_full()
  ==>
    heads_left := heads_left - 1;
    next_head  := next_head + 1;
    lookup[lookup_count].sa     := sa;
    lookup[lookup_count].pn     := pn;
    lookup[lookup_count].number := next_head;
    lookup[lookup_count].read   := false;
    lookup_count := lookup_count + 1;
  endrule;
endruleset;

-- Heads read the tables in order, so the first unread head is next
ruleset i: 0..LOOKUP_DEPTH - 1 do
  rule "lookup reads tables"
    i < lookup_count & !lookup[i].read & (i = 0 | lookup[i - 1].read)
  ==>
    lookup[i].read  := true;
    lookup[i].hit   := sc_valid;
    if sc_set_done then
      assert sc_valid "head after a table write's response misses the entry";
    endif;
    lookup[i].lapn  := copy_a[lookup[i].sa];
    lookup[i].epoch := epoch[lookup[i].sa];
  endrule;
endruleset;

rule "lookup finishes head"
  lookup_count > 0 & lookup[0].read & !nearly_full()
  & queue_count < QUEUE_DEPTH
==>
var head: head_t;
begin
  head := lookup[0];
  pop_lookup();
  if !head.hit then
  elsif head.pn < head.lapn then
    cover "head late from an old window" head.epoch != epoch[head.sa];
    if head.epoch = epoch[head.sa] then
      assert head.pn < one_at_a_time(head.sa) "good frame dropped by a stale copy A read";
    endif;
    push_update(head.sa, false);
  else
    queue[queue_count].sa     := head.sa;
    queue[queue_count].pn     := head.pn;
    queue[queue_count].head   := head.number;
    queue[queue_count].number := desc_count;
    queue[queue_count].epoch  := head.epoch;
    queue_count := queue_count + 1;
    desc_count  := (desc_count + 1) % COUNT_MOD;
  endif;
  lookup_left(true);
endrule;

-- ----------------------------------------------------------------------------
-- Cipher engine
-- ----------------------------------------------------------------------------

ruleset ok: boolean do
  rule "engine takes descriptor"
    queue_count > 0 & engine_count < VERDICT_DEPTH
  ==>
    assert queue[0].head > last_head "descriptors out of head order";
    last_head := queue[0].head;
    engine[engine_count].sa     := queue[0].sa;
    engine[engine_count].pn     := queue[0].pn;
    engine[engine_count].ok     := ok;
    engine[engine_count].number := queue[0].number;
    engine[engine_count].epoch  := queue[0].epoch;
    engine_count := engine_count + 1;
    for i: 0..QUEUE_DEPTH - 2 do
      queue[i] := queue[i + 1];
    endfor;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
  endrule;
endruleset;

-- A held window write owns the verdict slot, so no verdict enters then
rule "verdict accepted"
  engine_count > 0 & pipe_count < VERDICT_DEPTH & !nearly_full()
  & cfg_state != CFG_HELD
==>
  assert engine[0].number = vrd_count "verdict does not belong to its descriptor";
  pipe[pipe_count] := engine[0];
  pipe_count := pipe_count + 1;
  vrd_count  := (vrd_count + 1) % COUNT_MOD;
  for i: 0..VERDICT_DEPTH - 1 do
    if i + 1 < VERDICT_DEPTH then engine[i] := engine[i + 1]; endif;
  endfor;
  undefine engine[VERDICT_DEPTH - 1];
  engine_count := engine_count - 1;
endrule;

-- ----------------------------------------------------------------------------
-- Verdict handling and result
-- ----------------------------------------------------------------------------

rule "verdict handled"
  pipe_count > 0
==>
var
  v     : verdict_t;
  stale : boolean;
begin
  v := pipe[0];
  for i: 0..VERDICT_DEPTH - 1 do
    if i + 1 < VERDICT_DEPTH then pipe[i] := pipe[i + 1]; endif;
  endfor;
  undefine pipe[VERDICT_DEPTH - 1];
  pipe_count := pipe_count - 1;

  assert v.number = results_seen "result out of verdict order";
  results_seen := (results_seen + 1) % COUNT_MOD;
  stale := covered(v.sa, v.number);
  cover "stale verdict" stale;
  if stale then
    assert v.epoch != epoch[v.sa] "verdict of the current installation marked stale";
  else
    assert v.epoch = epoch[v.sa] "verdict of an old installation updates the SA";
    assert copy_b[v.sa] = one_at_a_time(v.sa) "window differs from one-at-a-time";
    if !v.ok then
      push_update(v.sa, false);
    elsif v.pn < copy_b[v.sa] then
      cover "replay caught at the verdict" released[v.sa][v.pn];
      push_update(v.sa, false);
    else
      push_update(v.sa, true);
      if replay_window = 0 then
        assert !released[v.sa][v.pn] "replay released";
      endif;
      released[v.sa][v.pn] := true;
      if candidate(v.pn) > copy_b[v.sa] then
        copy_a[v.sa] := candidate(v.pn);
        copy_b[v.sa] := candidate(v.pn);
      endif;
      if v.pn + 1 > highest[v.sa] then
        highest[v.sa] := v.pn + 1;
      endif;
    endif;
  endif;
  handled_count := (handled_count + 1) % COUNT_MOD;
  expire_fences();
endrule;

-- ----------------------------------------------------------------------------
-- Counter link and banks
-- ----------------------------------------------------------------------------

rule "counters cleared"
  top_state = CLEARING
==>
  top_state   := RUNNING;
  credit_wire := CREDITS;
endrule;

rule "credit returned"
  credit_wire > 0
==>
  assert credits < CREDITS "credit beyond the top's queue";
  credits     := credits + 1;
  credit_wire := credit_wire - 1;
endrule;

rule "update sent"
  cnt_count > 0 & credits > 0 & link_count < CREDITS
==>
  link_count := link_count + 1;
  credits    := credits - 1;
  cnt_count  := cnt_count - 1;
endrule;

rule "update reaches top"
  link_count > 0
==>
  assert top_state = RUNNING "update before the counters are cleared";
  assert top_queue < CREDITS "top input queue overflow";
  top_queue  := top_queue + 1;
  link_count := link_count - 1;
endrule;

rule "bank takes update"
  top_queue > 0 & credit_wire < CREDITS
==>
  top_queue     := top_queue - 1;
  updates_taken := updates_taken + 1;
  credit_wire   := credit_wire + 1;
endrule;

-- ----------------------------------------------------------------------------
-- Table port
-- ----------------------------------------------------------------------------

ruleset kind: cfg_kind_t; sa: sa_t do
  rule "cfg request"
    cfg_left > 0 & cfg_state = CFG_IDLE & (kind = WINDOW_WRITE | sa = 0)
  ==>
    cfg_left  := cfg_left - 1;
    cfg_state := CFG_SENT;
    cfg_kind  := kind;
    cfg_sa    := sa;
    if kind != WINDOW_WRITE then
      undefine cfg_sa;
    endif;
    if kind = SC_CLEAR then
      sc_set_done := false;
    endif;
  endrule;
endruleset;

rule "port takes cfg request"
  cfg_state = CFG_SENT | (cfg_state = CFG_HELD & fences_active() < FENCE_ENTRIES)
==>
var slot: 0..FENCE_ENTRIES;
begin
  if cfg_kind = SC_CLEAR then
    sc_valid  := false;
    cfg_state := CFG_DONE;
  elsif cfg_kind = SC_SET then
    sc_valid  := true;
    cfg_state := CFG_DONE;
  elsif fences_active() = FENCE_ENTRIES then
    cover "window write refused" true;
    if FULL_WAITS then
      cfg_state := CFG_HELD;
    else
      cfg_state := CFG_ERROR;
    endif;
  else
    slot := 0;
    for f: fence_index_t do
      if slot = 0 & !fence[f].valid then slot := f; endif;
    endfor;
    fence[slot].valid   := true;
    fence[slot].sa      := cfg_sa;
    fence[slot].pending := 0;
    for i: 0..LOOKUP_DEPTH - 1 do
      if i < lookup_count & lookup[i].read then
        fence[slot].pending := fence[slot].pending + 1;
      endif;
    endfor;
    fence[slot].count := desc_count;
    copy_a[cfg_sa]    := INSTALL_LAPN;
    copy_b[cfg_sa]    := INSTALL_LAPN;
    epoch[cfg_sa]     := (epoch[cfg_sa] + 1) % EPOCH_MOD;
    highest[cfg_sa]   := 0;
    for p: pn_t do released[cfg_sa][p] := false; endfor;
    expire_fences();
    cfg_state := CFG_DONE;
  endif;
endrule;

rule "cfg response"
  cfg_state = CFG_DONE | cfg_state = CFG_ERROR
==>
  if cfg_state = CFG_DONE & cfg_kind = SC_SET then
    sc_set_done := true;
  endif;
  cfg_state := CFG_IDLE;
  undefine cfg_kind;
  undefine cfg_sa;
endrule;

rule "drained"
  drained()
==>
  assert updates_taken = updates_made "counter update lost";
endrule;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "credits exceed the top's queue"
  credits + link_count + top_queue + credit_wire <= CREDITS;

invariant "copies differ"
  forall s: sa_t do copy_a[s] = copy_b[s] endforall;

liveness "port drains"
  drained();
