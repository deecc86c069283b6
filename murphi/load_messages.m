-- one queue of two entries on one ALU pipe, one load port and three tags.
-- operand timing inside the queue (producer stage, the P+3 hole) is checked in
-- issue_pipeline.m. here a woken source only needs a producer that has executed
-- by the time the consumer executes.

const
  TAGS: 3;
  DEPTH: 2;
  DUE_LOAD: 2;
  DUE_ALU: 3;

type
  tag_t: scalarset(TAGS);
  entry_t: scalarset(DEPTH);
  age_t: 0..3;
  mask_t: array[age_t] of boolean;
  credit_t: 0..DEPTH;
  rename_state_t: enum { FREE, NOT_BROADCAST, SPECULATIVE, READY };
  kind_t: enum { ALU_OP, LOAD_OP };
  load_state_t: enum { LOAD_PENDING, LOAD_FLIGHT, LOAD_REFILL, LOAD_HIT };

  uop_t: record
    valid: boolean;
    dest: tag_t;
    has_source: boolean;
    source: tag_t;
    ready: boolean;
  end;

  entry_rec: record
    valid: boolean;
    issued: boolean;
    since_pick: 1..3;
    dest: tag_t;
    has_source: boolean;
    source: tag_t;
    ready: boolean;
    from_rename: boolean;
    mask: mask_t;
  end;

  op_t: record
    valid: boolean;
    entry: entry_t;
    dest: tag_t;
    has_source: boolean;
    source: tag_t;
    from_rename: boolean;
    mask: mask_t;
  end;

  wake_t: record
    valid: boolean;
    tag: tag_t;
    mask: mask_t;
  end;

  load_stage_t: record
    valid: boolean;
    tag: tag_t;
    hit: boolean;
  end;

var
  rename_state: array[tag_t] of rename_state_t;
  rename_due: array[tag_t] of 1..3;
  rename_kind: array[tag_t] of kind_t;
  rename_done: array[tag_t] of boolean;
  rename_credit: credit_t;

  load_state: array[tag_t] of load_state_t;
  produced: array[tag_t] of boolean;
  rf_written: array[tag_t] of boolean;

  dispatch_reg: uop_t;
  wake_copy_alu: wake_t;
  wake_copy_load: wake_t;
  entries: array[entry_t] of entry_rec;
  pipe: array[1..4] of op_t;
  load: array[1..4] of load_stage_t;
  credit_pending: 0..DEPTH;
  credit_pulse: boolean;

function killed(kill: boolean; m: mask_t): boolean;
begin
  return kill & m[3];
end;

function empty(m: mask_t): boolean;
begin
  return !m[0] & !m[1] & !m[2] & !m[3];
end;

-- shift one cycle; a bit leaving age 3 is resolved
procedure age_mask(var m: mask_t);
begin
  m[3] := m[2];
  m[2] := m[1];
  m[1] := m[0];
  m[0] := false;
end;

procedure clear_wake(var w: wake_t);
begin
  w.valid := false;
  undefine w.tag;
  undefine w.mask;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_entry(var e: entry_rec);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_load(var l: load_stage_t);
begin
  undefine l;
  l.valid := false;
end;

function live_wake_hits(w: wake_t; t: tag_t; kill: boolean): boolean;
begin
  return w.valid & w.tag = t & !killed(kill, w.mask);
end;

function tag_in_use(t: tag_t): boolean;
begin
  if dispatch_reg.valid & (dispatch_reg.dest = t | (dispatch_reg.has_source & dispatch_reg.source = t)) then
    return true;
  end;
  for e: entry_t do
    if entries[e].valid & (entries[e].dest = t | (entries[e].has_source & entries[e].source = t)) then
      return true;
    end;
  end;
  for s: 1..4 do
    if pipe[s].valid & (pipe[s].dest = t | (pipe[s].has_source & pipe[s].source = t)) then
      return true;
    end;
    if load[s].valid & load[s].tag = t then
      return true;
    end;
  end;
  if wake_copy_alu.valid & wake_copy_alu.tag = t then
    return true;
  end;
  if wake_copy_load.valid & wake_copy_load.tag = t then
    return true;
  end;
  return false;
end;

-- rename view of one report
procedure report_wake(t: tag_t; spec: boolean; due: 1..3);
begin
  if rename_state[t] = FREE then
    error "wake for a free tag";
  end;
  if rename_done[t] then
    error "wake after the done report";
  end;
  if spec then
    rename_state[t] := SPECULATIVE;
    rename_due[t] := due;
  else
    rename_state[t] := READY;
    undefine rename_due[t];
  end;
end;

procedure report_done(t: tag_t);
begin
  if rename_state[t] = FREE then
    error "done for a free tag";
  end;
  if rename_done[t] then
    error "second done report for one op";
  end;
  rename_done[t] := true;
  rename_state[t] := READY;
  undefine rename_due[t];
end;

function source_ok(has_source: boolean; source: tag_t): boolean;
begin
  return !has_source | rename_state[source] != SPECULATIVE;
end;

function kill_now(): boolean;
begin
  return load[4].valid & !load[4].hit;
end;

function alu_wake_now(): wake_t;
var w: wake_t;
begin
  undefine w;
  w.valid := pipe[1].valid;
  if pipe[1].valid then
    w.tag := pipe[1].dest;
    w.mask := pipe[1].mask;
  end;
  return w;
end;

function load_wake_now(): wake_t;
var w: wake_t;
begin
  undefine w;
  w.valid := load[1].valid;
  if load[1].valid then
    w.tag := load[1].tag;
    clear w.mask;
    w.mask[0] := true;
  end;
  return w;
end;

-- pick sees the kill and this cycle's wakes
function ready_for_pick(e: entry_t; kill: boolean; alu_wake: wake_t; load_wake: wake_t): boolean;
begin
  if !entries[e].valid | entries[e].issued then
    return false;
  end;
  if !entries[e].has_source then
    return true;
  end;
  if entries[e].ready then
    return !killed(kill, entries[e].mask);
  end;
  return live_wake_hits(alu_wake, entries[e].source, kill) | live_wake_hits(load_wake, entries[e].source, kill);
end;

-- age 3 is resolved in this cycle once the source is ready
function pick_mask(e: entry_t; alu_wake: wake_t; load_wake: wake_t): mask_t;
var m: mask_t;
begin
  clear m;
  if !entries[e].has_source then
    return m;
  end;
  if entries[e].ready then
    m := entries[e].mask;
  elsif alu_wake.valid & alu_wake.tag = entries[e].source then
    m := alu_wake.mask;
  else
    m := load_wake.mask;
  end;
  m[3] := false;
  return m;
end;

-- a refill wakes again no earlier than W+4
function load_may_wake(t: tag_t): boolean;
begin
  if rename_state[t] = FREE then
    return false;
  end;
  if rename_kind[t] != LOAD_OP then
    return false;
  end;
  if load_state[t] = LOAD_PENDING then
    return true;
  end;
  if load_state[t] != LOAD_REFILL then
    return false;
  end;
  for s: 1..3 do
    if load[s].valid & load[s].tag = t then
      return false;
    end;
  end;
  return true;
end;

function entry_count(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for e: entry_t do
    if entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- kind: 0 idle, 1 ALU uop, 2 load
ruleset kind: 0..2; dest: tag_t; use_source: boolean; source: tag_t;
        wake_on: boolean; wake_tag: tag_t; hit: boolean; pick_on: boolean; pick: entry_t do
rule "cycle"
  (kind = 0 | rename_state[dest] = FREE)
  & (kind != 1 | rename_credit > 0)
  & (kind = 1 | !use_source)
  & (!use_source | (source != dest & rename_state[source] != FREE))
  & (kind != 1 | source_ok(use_source, source))
  & (!wake_on | load_may_wake(wake_tag))
  & (load[2].valid | !hit)
  & (pick_on ? ready_for_pick(pick, kill_now(), alu_wake_now(), load_wake_now())
             : !exists e: entry_t do ready_for_pick(e, kill_now(), alu_wake_now(), load_wake_now()) end)
==>
var
  kill: boolean;
  alu_wake: wake_t;
  load_wake: wake_t;
  pick_bits: mask_t;
  frees: 0..DEPTH;
  op: op_t;
  placed: boolean;
  window_ready: boolean;
  window_mask: mask_t;
  copy_mask: mask_t;
  source_ready: boolean;
begin
  source_ready := use_source & rename_state[source] = READY;
  kill := kill_now();
  alu_wake := alu_wake_now();
  load_wake := load_wake_now();

  if pick_on then
    pick_bits := pick_mask(pick, alu_wake, load_wake);
  end;

  -- pipeline checks
  if pipe[1].valid & !killed(kill, pipe[1].mask) & pipe[1].has_source & pipe[1].from_rename then
    assert rf_written[pipe[1].source] "register read before the value is readable";
  end;
  if pipe[3].valid & !killed(kill, pipe[3].mask) & pipe[3].has_source & !pipe[3].from_rename then
    assert produced[pipe[3].source] "woken op executed before its producer";
  end;
  assert !pipe[4].valid | empty(pipe[4].mask) "unresolved op at write-back";

  -- reports to rename
  if pipe[1].valid then
    report_wake(pipe[1].dest, !empty(pipe[1].mask), DUE_ALU);
  end;
  if load[1].valid then
    report_wake(load[1].tag, true, DUE_LOAD);
  end;
  for t: tag_t do
    if rename_state[t] = SPECULATIVE then
      if rename_due[t] = 1 then
        rename_state[t] := NOT_BROADCAST;
        undefine rename_due[t];
      else
        rename_due[t] := rename_due[t] - 1;
      end;
    end;
  end;
  if pipe[1].valid & !empty(pipe[1].mask) then
    rename_state[pipe[1].dest] := SPECULATIVE;
    rename_due[pipe[1].dest] := DUE_ALU;
  end;
  if load[1].valid then
    rename_state[load[1].tag] := SPECULATIVE;
    rename_due[load[1].tag] := DUE_LOAD;
  end;
  if pipe[4].valid then
    report_done(pipe[4].dest);
  end;
  if load[3].valid & load[3].hit then
    report_done(load[3].tag);
  end;

  -- write-back and load data
  if pipe[4].valid then
    rf_written[pipe[4].dest] := true;
  end;
  if pipe[3].valid & !killed(kill, pipe[3].mask) then
    produced[pipe[3].dest] := true;
  end;
  if load[2].valid then
    if hit then
      rf_written[load[2].tag] := true;
      produced[load[2].tag] := true;
      load_state[load[2].tag] := LOAD_HIT;
    else
      load_state[load[2].tag] := LOAD_REFILL;
    end;
  end;

  -- pipe advance with cancel
  for s: 1..3 do
    if pipe[s].valid & killed(kill, pipe[s].mask) then
      clear_op(pipe[s]);
    end;
  end;
  pipe[4] := pipe[3];
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  for s: 2..4 do
    if pipe[s].valid then
      age_mask(pipe[s].mask);
    end;
  end;

  -- entries: kill, then wake
  frees := 0;
  for e: entry_t do
    if entries[e].valid & entries[e].has_source & entries[e].ready & killed(kill, entries[e].mask) then
      entries[e].ready := false;
      entries[e].issued := false;
      undefine entries[e].since_pick;
      undefine entries[e].mask;
    end;
    if entries[e].valid & entries[e].issued then
      if entries[e].since_pick = 3 then
        age_mask(entries[e].mask);
        assert empty(entries[e].mask) "entry freed while its op can still be killed";
        clear_entry(entries[e]);
        frees := frees + 1;
      else
        entries[e].since_pick := entries[e].since_pick + 1;
        age_mask(entries[e].mask);
      end;
    elsif entries[e].valid & entries[e].has_source & !entries[e].ready then
      if live_wake_hits(alu_wake, entries[e].source, kill) then
        entries[e].ready := true;
        entries[e].mask := alu_wake.mask;
        age_mask(entries[e].mask);
      elsif live_wake_hits(load_wake, entries[e].source, kill) then
        entries[e].ready := true;
        entries[e].mask := load_wake.mask;
        age_mask(entries[e].mask);
      end;
    elsif entries[e].valid & entries[e].has_source then
      age_mask(entries[e].mask);
    end;
  end;

  -- pick
  clear_op(pipe[1]);
  if pick_on then
    op.valid := true;
    op.entry := pick;
    op.dest := entries[pick].dest;
    op.has_source := entries[pick].has_source;
    if op.has_source then
      op.source := entries[pick].source;
    else
      undefine op.source;
    end;
    op.from_rename := entries[pick].from_rename;
    op.mask := pick_bits;
    age_mask(op.mask);
    pipe[1] := op;
    if empty(pick_bits) then
      clear_entry(entries[pick]);
      frees := frees + 1;
    else
      entries[pick].ready := true;
      entries[pick].issued := true;
      entries[pick].since_pick := 1;
      entries[pick].mask := op.mask;
    end;
  end;

  -- dispatch write with the window
  if dispatch_reg.valid then
    window_ready := dispatch_reg.ready | !dispatch_reg.has_source;
    clear window_mask;
    if !window_ready then
      if wake_copy_alu.valid & wake_copy_alu.tag = dispatch_reg.source & !killed(kill, wake_copy_alu.mask) then
        window_ready := true;
        window_mask := wake_copy_alu.mask;
      elsif wake_copy_load.valid & wake_copy_load.tag = dispatch_reg.source & !killed(kill, wake_copy_load.mask) then
        window_ready := true;
        window_mask := wake_copy_load.mask;
      elsif live_wake_hits(alu_wake, dispatch_reg.source, kill) then
        window_ready := true;
        window_mask := alu_wake.mask;
      elsif live_wake_hits(load_wake, dispatch_reg.source, kill) then
        window_ready := true;
        window_mask := load_wake.mask;
      end;
    end;
    age_mask(window_mask);
    placed := false;
    for e: entry_t do
      if !placed & !entries[e].valid then
        placed := true;
        entries[e].valid := true;
        entries[e].issued := false;
        undefine entries[e].since_pick;
        entries[e].dest := dispatch_reg.dest;
        entries[e].has_source := dispatch_reg.has_source;
        if dispatch_reg.has_source then
          entries[e].source := dispatch_reg.source;
          entries[e].ready := window_ready;
          entries[e].from_rename := dispatch_reg.ready;
          if window_ready then
            entries[e].mask := window_mask;
          else
            undefine entries[e].mask;
          end;
        else
          undefine entries[e].source;
          entries[e].ready := true;
          entries[e].from_rename := false;
          clear entries[e].mask;
        end;
      end;
    end;
    if !placed then
      error "uop arrived at a full queue";
    end;
  end;

  -- wake copy keeps only wakes that survived the kill
  if alu_wake.valid & !killed(kill, alu_wake.mask) then
    copy_mask := alu_wake.mask;
    age_mask(copy_mask);
    wake_copy_alu.valid := true;
    wake_copy_alu.tag := alu_wake.tag;
    wake_copy_alu.mask := copy_mask;
  else
    clear_wake(wake_copy_alu);
  end;
  if load_wake.valid then
    copy_mask := load_wake.mask;
    age_mask(copy_mask);
    wake_copy_load.valid := true;
    wake_copy_load.tag := load_wake.tag;
    wake_copy_load.mask := copy_mask;
  else
    clear_wake(wake_copy_load);
  end;

  -- credits
  if credit_pulse then
    if rename_credit = DEPTH then
      error "credit beyond the queue depth";
    end;
    rename_credit := rename_credit + 1;
  end;
  frees := frees + credit_pending;
  credit_pulse := frees > 0;
  if frees > 0 then
    credit_pending := frees - 1;
  else
    credit_pending := 0;
  end;

  -- load port
  load[4] := load[3];
  load[3] := load[2];
  if load[3].valid then
    load[3].hit := hit;
  end;
  load[2] := load[1];
  clear_load(load[1]);
  if wake_on then
    load[1].valid := true;
    load[1].tag := wake_tag;
    undefine load[1].hit;
    load_state[wake_tag] := LOAD_FLIGHT;
  end;

  -- rename presents a uop or sends a load
  undefine dispatch_reg;
  dispatch_reg.valid := false;
  if kind != 0 then
    rename_state[dest] := NOT_BROADCAST;
    rename_done[dest] := false;
    produced[dest] := false;
    rf_written[dest] := false;
  end;
  if kind = 1 then
    rename_kind[dest] := ALU_OP;
    rename_credit := rename_credit - 1;
    dispatch_reg.valid := true;
    dispatch_reg.dest := dest;
    dispatch_reg.has_source := use_source;
    if use_source then
      dispatch_reg.source := source;
      dispatch_reg.ready := source_ready;
    else
      dispatch_reg.ready := true;
    end;
  elsif kind = 2 then
    rename_kind[dest] := LOAD_OP;
    load_state[dest] := LOAD_PENDING;
  end;
end;
end;

-- rename frees a tag once its op has completed and nothing reads it
ruleset t: tag_t do
rule "free tag"
  rename_state[t] != FREE & rename_done[t] & !tag_in_use(t)
==>
begin
  rename_state[t] := FREE;
  undefine rename_due[t];
  undefine rename_kind[t];
  undefine rename_done[t];
  undefine load_state[t];
  undefine produced[t];
  undefine rf_written[t];
end;
end;

startstate
begin
  undefine rename_due;
  undefine rename_kind;
  undefine rename_done;
  undefine load_state;
  undefine produced;
  undefine rf_written;
  for t: tag_t do
    rename_state[t] := FREE;
  end;
  rename_credit := DEPTH;
  undefine dispatch_reg;
  dispatch_reg.valid := false;
  clear_wake(wake_copy_alu);
  clear_wake(wake_copy_load);
  for e: entry_t do
    clear_entry(entries[e]);
  end;
  for s: 1..4 do
    clear_op(pipe[s]);
    clear_load(load[s]);
  end;
  credit_pending := 0;
  credit_pulse := false;
end;

invariant "credits are conserved"
  rename_credit + credit_pending + (credit_pulse ? 1 : 0) + (dispatch_reg.valid ? 1 : 0)
    + entry_count() = DEPTH;

liveness "all work drains"
  forall t: tag_t do rename_state[t] = FREE end;

cover "kill reaches a ready entry"
  kill_now() & exists e: entry_t do entries[e].valid & entries[e].has_source & entries[e].ready & entries[e].mask[3] end;

cover "kill cancels an op in flight"
  kill_now() & exists s: 1..3 do pipe[s].valid & pipe[s].mask[3] end;

cover "window takes the registered wake copy"
  dispatch_reg.valid & !dispatch_reg.ready
  & ((wake_copy_alu.valid & wake_copy_alu.tag = dispatch_reg.source)
     | (wake_copy_load.valid & wake_copy_load.tag = dispatch_reg.source));

cover "missed load timed out in rename"
  exists t: tag_t do rename_state[t] = NOT_BROADCAST & rename_kind[t] = LOAD_OP & load_state[t] = LOAD_REFILL end;

cover "consumer of a missed load waits in the queue"
  exists e: entry_t do entries[e].valid & entries[e].has_source & !entries[e].ready
    & rename_kind[entries[e].source] = LOAD_OP & load_state[entries[e].source] = LOAD_REFILL end;
