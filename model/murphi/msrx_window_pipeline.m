-- ----------------------------------------------------------------------------
-- msrx_window_pipeline.m
-- Cycle model of the verdict pipeline and fences
-- ----------------------------------------------------------------------------

-- One rule firing is one clock edge. The model was cut down to run within
-- five minutes. It leaves out lookup stages 1 to 4 and XPN recovery, failed
-- tags, window writes of values other than 0, REPLAY_PROTECT = 0, counter
-- updates and results. Heads enter stage 5 with the PN of a 32-bit suite. The
-- descriptor queue and the engine are one queue, and its almost-full flag is
-- the only lookup stall.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- include msrx_sizes.m

const
  QUEUE_DEPTH   : 3;
  QUEUE_SLACK   : 2;
  DRAIN_STAGES  : 3;
  FORWARD_DEPTH : 3;
  HEADS         : 3;
  CFG_REQUESTS  : 2;
  COUNT_START   : 5;
  CAN_REFUSE    : CFG_REQUESTS > FENCE_ENTRIES;

type
  queue_count_t : 0..QUEUE_DEPTH;
  queue_index_t : 0..QUEUE_DEPTH - 1;
  drain_t       : 0..DRAIN_STAGES;
  stage_t       : 5..8;
  vstage_t      : 1..4;
  history_t     : 1..2;

  kind_t        : enum { VERDICT, WINDOW_WRITE, WINDOW_READ };
  phase_t       : enum { OPENING, DRAINING, FROZEN };

  -- old: ghost, the head read copy A before a window write to its SA
  head_t : record
    valid : boolean;
    sa    : sa_t;
    pn    : pn_t;
    lapn  : lapn_t;
    old   : boolean;
  end;

  descriptor_t : record
    sa  : sa_t;
    pn  : pn_t;
    old : boolean;
  end;

  op_t : record
    valid    : boolean;
    kind     : kind_t;
    sa       : sa_t;
    pn       : pn_t;
    ok       : boolean;
    number   : count_t;
    value    : lapn_t;
    read     : lapn_t;
    old      : boolean;
    write    : boolean;
    refused  : boolean;
  end;

  result_t : record
    valid : boolean;
    sa    : sa_t;
    value : lapn_t;
  end;

  fence_t : record
    valid : boolean;
    sa    : sa_t;
    phase : phase_t;
    drain : drain_t;
    count : count_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  replay_window : window_t;
  copy_a        : array [sa_t] of lapn_t;
  copy_b        : array [sa_t] of lapn_t;
  lookup        : array [stage_t] of head_t;
  queue         : array [queue_index_t] of descriptor_t;
  queue_count   : queue_count_t;
  queue_full    : boolean;
  pipe          : array [vstage_t] of op_t;
  written       : array [history_t] of result_t;
  fence         : array [fence_index_t] of fence_t;
  desc_count    : count_t;
  vrd_count     : count_t;
  handled_count : count_t;
  cfg_busy      : boolean;
  heads_left    : 0..HEADS;
  cfg_left      : 0..CFG_REQUESTS;
  reference     : array [sa_t] of lapn_t;

-- ----------------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------------

function max_lapn(a: lapn_t; b: lapn_t): lapn_t;
begin
  if a > b then return a; else return b; endif;
end;

procedure clear_head(var head: head_t);
begin
  undefine head;
  head.valid := false;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_result(var result: result_t);
begin
  undefine result;
  result.valid := false;
end;

procedure clear_fence(var entry: fence_t);
begin
  undefine entry;
  entry.valid := false;
end;

function fence_counting(f: fence_index_t): boolean;
begin
  return fence[f].phase != FROZEN;
end;

-- include msrx_common.m

function fence_open(sa: sa_t): boolean;
begin
  for f: fence_index_t do
    if fence[f].valid & fence[f].sa = sa & fence_counting(f) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Forward the newest result of the same SA that the V1 read missed. These are
-- the result in V4 and the two written since, the older one on the edge of
-- the read itself. Source 0 is the read value.
function forward_source(op: op_t): 0..3;
begin
  if pipe[4].valid & pipe[4].write & pipe[4].sa = op.sa then
    return 1;
  endif;
  for h: history_t do
    if h < FORWARD_DEPTH then
      if written[h].valid & written[h].sa = op.sa then
        return h + 1;
      endif;
    endif;
  endfor;
  return 0;
end;

function forwarded(op: op_t): lapn_t;
var source: 0..3;
begin
  source := forward_source(op);
  if source = 1 then
    return pipe[4].value;
  elsif source > 1 then
    return written[source - 1].value;
  endif;
  return op.read;
end;

procedure mark_old(sa: sa_t);
begin
  for s: stage_t do
    if s != 5 & lookup[s].valid & lookup[s].sa = sa then
      lookup[s].old := true;
    endif;
  endfor;
  for i: queue_index_t do
    if i < queue_count & queue[i].sa = sa then
      queue[i].old := true;
    endif;
  endfor;
  for v: vstage_t do
    if v < 4 & pipe[v].valid & pipe[v].kind = VERDICT & pipe[v].sa = sa then
      pipe[v].old := true;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure step(head_in: boolean; head_sa: sa_t; head_pn: pn_t;
               stall: boolean;
               verdict_in: boolean; verdict_ok: boolean;
               cfg_in: boolean; cfg_kind: kind_t; cfg_sa: sa_t;
               cfg_value: lapn_t);
var
  advance     : boolean;
  old_a       : array [sa_t] of lapn_t;
  old_b       : array [sa_t] of lapn_t;
  v3          : op_t;
  v4          : op_t;
  current     : lapn_t;
  stale       : boolean;
  incoming    : op_t;
  popped      : descriptor_t;
  allocated   : boolean;
  armed       : boolean;
  slot        : 0..FENCE_ENTRIES;
  entering    : head_t;
  queue_was   : queue_count_t;
  settled     : array [sa_t] of lapn_t;
begin
  advance   := !stall & !queue_full;
  old_a     := copy_a;
  old_b     := copy_b;
  queue_was := queue_count;
  settled   := reference;
  allocated := false;
  armed     := false;

  -- V3: forwarding, fence check, advance
  v3 := pipe[3];
  if v3.valid then
    if v3.kind = VERDICT then
      current := forwarded(v3);
      cover "verdict forwarded from V4" forward_source(v3) = 1;
      cover "verdict forwarded from the last write" forward_source(v3) = 2;
      cover "verdict forwarded from the write on its read edge" forward_source(v3) = 3;
      assert current = reference[v3.sa] "forwarded LAPN differs from one-at-a-time";
      assert v3.number = handled_count "verdict numbered out of order";
      stale := covered(v3.sa, v3.number);
      assert stale = v3.old "fence does not match the descriptors of the old window";
      cover "stale verdict" stale;
      cover "late verdict" !stale & v3.ok & v3.pn < current;
      v3.write := false;
      if !stale & v3.ok & v3.pn >= current then
        v3.value := max_lapn(current, candidate(v3.pn));
        v3.write := true;
        reference[v3.sa] := v3.value;
      endif;
      handled_count := (handled_count + 1) % COUNT_MOD;
    elsif v3.kind = WINDOW_READ then
      current := forwarded(v3);
      assert current = reference[v3.sa] "window read misses an earlier verdict";
      v3.value := current;
      v3.write := false;
    else
      v3.refused := fences_active() = FENCE_ENTRIES;
      -- At a size with too few writes to fill the table, any write will do
      cover "window write refused" v3.refused | !CAN_REFUSE;
      v3.write := !v3.refused;
      if !v3.refused then
        reference[v3.sa] := v3.value;
        allocated := true;
      endif;
    endif;
  endif;

  -- V4: write both copies, arm the fence
  v4 := pipe[4];
  if v4.valid then
    if v4.write then
      copy_a[v4.sa] := v4.value;
      copy_b[v4.sa] := v4.value;
    endif;
    if v4.kind = WINDOW_WRITE & !v4.refused then
      armed := true;
    endif;
    if v4.kind != VERDICT then
      cfg_busy := false;
    endif;
  endif;

  -- Result history for forwarding
  written[2] := written[1];
  if v4.valid & v4.write then
    written[1].valid := true;
    written[1].sa    := v4.sa;
    written[1].value := v4.value;
  else
    clear_result(written[1]);
  endif;

  -- Fence drain counts lookup advances after the copy A write
  for f: fence_index_t do
    if fence[f].valid & fence[f].phase = DRAINING & advance then
      fence[f].drain := fence[f].drain - 1;
    endif;
  endfor;
  if armed then
    for f: fence_index_t do
      if fence[f].valid & fence[f].phase = OPENING then
        fence[f].phase := DRAINING;
        fence[f].drain := DRAIN_STAGES;
      endif;
    endfor;
  endif;

  -- Verdict input and queue pop
  clear_op(incoming);
  if cfg_in then
    incoming.valid := true;
    incoming.kind  := cfg_kind;
    incoming.sa    := cfg_sa;
    if cfg_kind = WINDOW_WRITE then
      incoming.value := cfg_value;
    endif;
    cfg_busy := true;
  elsif verdict_in then
    popped := queue[0];
    for i: queue_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
    incoming.valid  := true;
    incoming.kind   := VERDICT;
    incoming.sa     := popped.sa;
    incoming.pn     := popped.pn;
    incoming.ok     := verdict_ok;
    incoming.old    := popped.old;
    incoming.number := vrd_count;
    vrd_count := (vrd_count + 1) % COUNT_MOD;
  endif;

  -- Lookup: stage 8 late check and queue write, stage 5 copy A read
  if advance then
    if lookup[8].valid then
      assert lookup[8].old = fence_open(lookup[8].sa) "head from the old window leaves stage 8 with no open fence";
      if lookup[8].pn < lookup[8].lapn then
        cover "head late from an old window" lookup[8].old;
        if !lookup[8].old then
          assert lookup[8].pn < settled[lookup[8].sa] "good frame dropped by a stale copy A read";
        endif;
      else
        assert queue_count < QUEUE_DEPTH "descriptor queue overflow";
        queue[queue_count].sa  := lookup[8].sa;
        queue[queue_count].pn  := lookup[8].pn;
        queue[queue_count].old := lookup[8].old;
        queue_count := queue_count + 1;
        desc_count := (desc_count + 1) % COUNT_MOD;
      endif;
    endif;
    lookup[8] := lookup[7];
    lookup[7] := lookup[6];
    entering := lookup[5];
    if entering.valid then
      entering.lapn := old_a[entering.sa];
    endif;
    lookup[6] := entering;
    if head_in then
      lookup[5].valid := true;
      lookup[5].sa    := head_sa;
      lookup[5].pn    := head_pn;
      lookup[5].old   := false;
      undefine lookup[5].lapn;
    else
      clear_head(lookup[5]);
    endif;
  endif;

  -- Fences freeze at the descriptor count once the old heads are out
  for f: fence_index_t do
    if fence[f].valid & fence[f].phase = DRAINING & fence[f].drain = 0 then
      fence[f].phase := FROZEN;
      fence[f].count := desc_count;
      cover "fence frozen over outstanding verdicts" desc_count != handled_count;
      undefine fence[f].drain;
    endif;
  endfor;

  -- Verdict pipeline shift
  pipe[4] := v3;
  if pipe[4].valid then
    undefine pipe[4].pn;
    undefine pipe[4].ok;
    undefine pipe[4].number;
    undefine pipe[4].read;
    undefine pipe[4].old;
    if !pipe[4].write & pipe[4].kind = VERDICT then
      undefine pipe[4].value;
    endif;
  endif;
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  if pipe[2].valid then
    pipe[2].read := old_b[pipe[2].sa];
  endif;
  pipe[1] := incoming;

  -- Fence allocation when a window write leaves V3
  if allocated then
    slot := 0;
    for f: fence_index_t do
      if slot = 0 & !fence[f].valid then slot := f; endif;
    endfor;
    assert slot != 0 "fence table full after the check";
    fence[slot].valid := true;
    fence[slot].sa    := v3.sa;
    fence[slot].phase := OPENING;
    undefine fence[slot].drain;
    undefine fence[slot].count;
    mark_old(v3.sa);
  endif;
  if armed then
    mark_old(v4.sa);
  endif;

  -- Fence expiry
  for f: fence_index_t do
    if fence[f].valid & fence[f].phase = FROZEN & fence[f].count = handled_count then
      clear_fence(fence[f]);
    endif;
  endfor;

  queue_full := QUEUE_DEPTH - queue_was <= QUEUE_SLACK;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset w: window_t do
  startstate "reset"
    replay_window := w;
    for s: sa_t do
      copy_a[s]    := 0;
      copy_b[s]    := 0;
      reference[s] := 0;
    endfor;
    for s: stage_t do clear_head(lookup[s]); endfor;
    for i: queue_index_t do undefine queue[i]; endfor;
    for v: vstage_t do clear_op(pipe[v]); endfor;
    for h: history_t do clear_result(written[h]); endfor;
    for f: fence_index_t do clear_fence(fence[f]); endfor;
    queue_count   := 0;
    queue_full    := false;
    desc_count    := COUNT_START;
    vrd_count     := COUNT_START;
    handled_count := COUNT_START;
    cfg_busy      := false;
    heads_left    := HEADS;
    cfg_left      := CFG_REQUESTS;
  endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- Clock edges
-- ----------------------------------------------------------------------------

-- Inputs of one edge. Head 0 is none and 1 to 6 give SA and PN. Verdict 1 is
-- a verdict with a good tag. Cfg 1 and 2 read SA 0 and 1, and 3 and 4 write
-- 0 to SA 0 and 1, taking the verdict slot.
ruleset head: 0..2 * (PN_MAX + 1); verdict: 0..1; cfg: 0..4 do
  rule "clock edge"
    (head = 0 | (!queue_full & heads_left > 0)) &
    (verdict = 0 | (queue_count > 0 & cfg = 0)) &
    (cfg = 0 | (!cfg_busy & cfg_left > 0))
  ==>
  var
    cfg_kind : kind_t;
    cfg_sa   : sa_t;
    cfg_value: lapn_t;
    head_sa  : sa_t;
    head_pn  : pn_t;
  begin
    head_sa := 0;
    head_pn := 0;
    if head != 0 then
      head_sa := (head - 1) / (PN_MAX + 1);
      head_pn := (head - 1) % (PN_MAX + 1);
    endif;
    cfg_kind  := WINDOW_READ;
    cfg_sa    := 0;
    cfg_value := 0;
    if cfg = 2 then
      cfg_sa := 1;
    elsif cfg > 2 then
      cfg_kind  := WINDOW_WRITE;
      cfg_sa    := cfg - 3;
      cfg_value := 0;
    endif;
    if head != 0 then heads_left := heads_left - 1; endif;
    if cfg != 0 then cfg_left := cfg_left - 1; endif;
    step(head != 0, head_sa, head_pn, false, verdict != 0, verdict = 1,
         cfg != 0, cfg_kind, cfg_sa, cfg_value);
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "copies differ"
  forall s: sa_t do copy_a[s] = copy_b[s] endforall;

invariant "window differs from one-at-a-time"
  forall s: sa_t do
    (pipe[4].valid & pipe[4].write & pipe[4].sa = s)
      ? pipe[4].value = reference[s]
      : copy_b[s] = reference[s]
  endforall;

invariant "verdict without descriptor"
  (desc_count + COUNT_MOD - vrd_count) % COUNT_MOD = queue_count;
