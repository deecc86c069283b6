-- cut down to three tags: with four the search passed eight million states
-- without finishing in five minutes. so at most three results are live at once
-- (a load, its consumer and that consumer's consumer, for example), and two
-- loads in flight with a consumer each are not covered. also left out: a second
-- and third load port, more than one uop presented a cycle, queue depth beyond
-- two, queue disable, and in-order mode switched in mid-traffic.

const
  TAGS: 3;
  PIPES: 2;
  DEPTH: 2;
  DUE_LOAD: 2;
  DUE_ALU: 3;
  LOAD_WAKE: PIPES;

type
  tag_t: scalarset(TAGS);
  pipe_t: 0..PIPES-1;
  slot_t: 0..DEPTH-1;
  operand_t: 1..2;
  stage_t: 1..3;
  wake_index_t: 0..PIPES;
  age_t: 0..3;
  mask_t: array[age_t] of boolean;
  credit_t: 0..DEPTH;
  rename_state_t: enum { FREE, NOT_BROADCAST, SPECULATIVE, READY };
  kind_t: enum { ALU_OP, LOAD_OP };
  load_state_t: enum { LOAD_PENDING, LOAD_FLIGHT, LOAD_REFILL, LOAD_HIT };
  producer_t: enum { PRODUCER_RF, PRODUCER_ALU, PRODUCER_LOAD };
  select_t: enum { SELECT_RF, SELECT_RS1, SELECT_RS2, SELECT_LOAD };

  source_rec: record
    used: boolean;
    tag: tag_t;
    ready: boolean;
    producer: producer_t;
    producer_pipe: pipe_t;
    age: 1..2;
    mask: mask_t;
  end;

  entry_rec: record
    valid: boolean;
    issued: boolean;
    since_pick: 1..3;
    dest: tag_t;
    source: array[operand_t] of source_rec;
  end;

  operand_rec: record
    used: boolean;
    tag: tag_t;
    select: select_t;
    select_pipe: pipe_t;
    rf_ok: boolean;
  end;

  op_rec: record
    valid: boolean;
    slot: slot_t;
    dest: tag_t;
    mask: mask_t;
    operand: array[operand_t] of operand_rec;
  end;

  value_rec: record
    valid: boolean;
    tag: tag_t;
  end;

  wake_rec: record
    valid: boolean;
    tag: tag_t;
    producer: producer_t;
    producer_pipe: pipe_t;
    mask: mask_t;
  end;

  uop_rec: record
    valid: boolean;
    queue: pipe_t;
    dest: tag_t;
    source: array[operand_t] of record
      used: boolean;
      tag: tag_t;
      ready: boolean;
    end;
  end;

  load_stage_rec: record
    valid: boolean;
    tag: tag_t;
    hit: boolean;
  end;

  pick_rec: record
    ok: boolean;
    select: select_t;
    select_pipe: pipe_t;
    mask: mask_t;
  end;

var
  rename_state: array[tag_t] of rename_state_t;
  rename_due: array[tag_t] of 1..3;
  rename_kind: array[tag_t] of kind_t;
  rename_done: array[tag_t] of boolean;
  rename_credit: array[pipe_t] of credit_t;
  load_state: array[tag_t] of load_state_t;
  rf_current: array[tag_t] of boolean;
  written_back: array[tag_t] of boolean;

  in_order: array[pipe_t] of boolean;
  entries: array[pipe_t] of array[slot_t] of entry_rec;
  older: array[pipe_t] of array[slot_t] of array[slot_t] of boolean;
  dispatch_reg: uop_rec;
  wake_copy: array[wake_index_t] of wake_rec;
  pipe: array[pipe_t] of array[stage_t] of op_rec;
  rs1: array[pipe_t] of value_rec;
  rs2: array[pipe_t] of value_rec;
  load_return: value_rec;
  load: array[1..4] of load_stage_rec;
  credit_pending: array[pipe_t] of 0..DEPTH;
  credit_pulse: array[pipe_t] of boolean;

  phase: 0..2;
  input_uop: uop_rec;
  input_load: boolean;
  input_load_tag: tag_t;
  input_hit: boolean;

-- masks

function empty(m: mask_t): boolean;
begin
  return !m[0] & !m[1] & !m[2] & !m[3];
end;

procedure age_mask(var m: mask_t);
begin
  m[3] := m[2];
  m[2] := m[1];
  m[1] := m[0];
  m[0] := false;
end;

procedure merge(var m: mask_t; other: mask_t);
begin
  for a: age_t do
    m[a] := m[a] | other[a];
  end;
end;

function kill_now(): boolean;
begin
  return load[4].valid & !load[4].hit;
end;

function killed(m: mask_t): boolean;
begin
  return kill_now() & m[3];
end;

-- idle records

procedure clear_source(var s: source_rec);
begin
  undefine s;
  s.used := false;
end;

procedure clear_entry(var e: entry_rec);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_op(var o: op_rec);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_value(var v: value_rec);
begin
  undefine v;
  v.valid := false;
end;

procedure clear_wake(var w: wake_rec);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_uop(var u: uop_rec);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_load(var l: load_stage_rec);
begin
  undefine l;
  l.valid := false;
end;

-- wake buses

function live_wake(i: wake_index_t): wake_rec;
var w: wake_rec;
begin
  clear_wake(w);
  if i = LOAD_WAKE then
    if load[1].valid then
      w.valid := true;
      w.tag := load[1].tag;
      w.producer := PRODUCER_LOAD;
      clear w.mask;
      w.mask[0] := true;
    end;
  elsif pipe[i][1].valid then
    w.valid := true;
    w.tag := pipe[i][1].dest;
    w.producer := PRODUCER_ALU;
    w.producer_pipe := i;
    w.mask := pipe[i][1].mask;
  end;
  return w;
end;

function wake_hits(w: wake_rec; t: tag_t): boolean;
begin
  return w.valid & w.tag = t & !killed(w.mask);
end;

-- readiness of one source for pick in this cycle
function source_pick(s: source_rec): pick_rec;
var
  r: pick_rec;
  w: wake_rec;
begin
  undefine r;
  r.ok := false;
  if !s.used then
    r.ok := true;
    clear r.mask;
    return r;
  end;
  if s.ready then
    if killed(s.mask) then
      return r;
    end;
    r.mask := s.mask;
    if s.producer = PRODUCER_RF then
      r.ok := true;
      r.select := SELECT_RF;
    elsif s.age = 1 then
      r.ok := true;
      r.select := SELECT_RS2;
      r.select_pipe := s.producer_pipe;
    end;
    r.mask[3] := false;
    return r;
  end;
  for i: wake_index_t do
    w := live_wake(i);
    if wake_hits(w, s.tag) then
      r.ok := true;
      r.mask := w.mask;
      r.mask[3] := false;
      if w.producer = PRODUCER_LOAD then
        r.select := SELECT_LOAD;
      else
        r.select := SELECT_RS1;
        r.select_pipe := w.producer_pipe;
      end;
    end;
  end;
  return r;
end;

function entry_ready(q: pipe_t; e: slot_t): boolean;
var r: pick_rec;
begin
  if !entries[q][e].valid | entries[q][e].issued then
    return false;
  end;
  for k: operand_t do
    r := source_pick(entries[q][e].source[k]);
    if !r.ok then
      return false;
    end;
  end;
  return true;
end;

function waiting(q: pipe_t; e: slot_t): boolean;
begin
  return entries[q][e].valid & !entries[q][e].issued;
end;

-- oldest ready first; in-order mode looks at the oldest waiting entry only
function choose(q: pipe_t): 0..DEPTH;
var best: 0..DEPTH;
begin
  best := DEPTH;
  for e: slot_t do
    if waiting(q, e) & (in_order[q] | entry_ready(q, e)) then
      if best = DEPTH then
        best := e;
      elsif older[q][e][best] then
        best := e;
      end;
    end;
  end;
  if best != DEPTH then
    if !entry_ready(q, best) then
      best := DEPTH;
    end;
  end;
  return best;
end;

function tag_in_use(t: tag_t): boolean;
begin
  if input_uop.valid & (input_uop.dest = t
      | exists k: operand_t do input_uop.source[k].used & input_uop.source[k].tag = t end) then
    return true;
  end;
  if dispatch_reg.valid & (dispatch_reg.dest = t
      | exists k: operand_t do dispatch_reg.source[k].used & dispatch_reg.source[k].tag = t end) then
    return true;
  end;
  for q: pipe_t do
    for e: slot_t do
      if entries[q][e].valid & (entries[q][e].dest = t
          | exists k: operand_t do entries[q][e].source[k].used & entries[q][e].source[k].tag = t end) then
        return true;
      end;
    end;
    for s: stage_t do
      if pipe[q][s].valid & (pipe[q][s].dest = t
          | exists k: operand_t do pipe[q][s].operand[k].used & pipe[q][s].operand[k].tag = t end) then
        return true;
      end;
    end;
    if (rs1[q].valid & rs1[q].tag = t) | (rs2[q].valid & rs2[q].tag = t) then
      return true;
    end;
  end;
  for i: wake_index_t do
    if wake_copy[i].valid & wake_copy[i].tag = t then
      return true;
    end;
  end;
  for s: 1..4 do
    if load[s].valid & load[s].tag = t then
      return true;
    end;
  end;
  return (load_return.valid & load_return.tag = t) | (input_load & input_load_tag = t);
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

-- rename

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

function source_allowed(used: boolean; t: tag_t; d: tag_t): boolean;
begin
  return !used | (t != d & rename_state[t] != FREE & rename_state[t] != SPECULATIVE);
end;

-- environment inputs, one phase each

ruleset q: pipe_t; d: tag_t; use1: boolean; s1: tag_t; use2: boolean; s2: tag_t do
rule "rename presents a uop"
  phase = 0 & rename_credit[q] > 0 & rename_state[d] = FREE
  & source_allowed(use1, s1, d) & source_allowed(use2, s2, d)
==>
begin
  input_uop.valid := true;
  input_uop.queue := q;
  input_uop.dest := d;
  input_uop.source[1].used := use1;
  input_uop.source[2].used := use2;
  if use1 then
    input_uop.source[1].tag := s1;
    input_uop.source[1].ready := rename_state[s1] = READY;
  end;
  if use2 then
    input_uop.source[2].tag := s2;
    input_uop.source[2].ready := rename_state[s2] = READY;
  end;
  phase := 1;
end;
end;

ruleset d: tag_t do
rule "rename sends a load"
  phase = 0 & rename_state[d] = FREE
==>
begin
  rename_state[d] := NOT_BROADCAST;
  rename_kind[d] := LOAD_OP;
  rename_done[d] := false;
  load_state[d] := LOAD_PENDING;
  rf_current[d] := false;
  phase := 1;
end;
end;

rule "rename idle"
  phase = 0
==>
begin
  phase := 1;
end;

ruleset t: tag_t do
rule "rename frees a tag"
  phase = 0 & rename_state[t] != FREE & rename_done[t] & !tag_in_use(t)
==>
begin
  rename_state[t] := FREE;
  undefine rename_due[t];
  undefine rename_kind[t];
  undefine rename_done[t];
  undefine load_state[t];
  undefine rf_current[t];
  undefine written_back[t];
end;
end;

ruleset on: boolean; t: tag_t; hit: boolean do
rule "load unit"
  phase = 1 & (!on | load_may_wake(t)) & (load[2].valid | !hit)
==>
begin
  input_load := on;
  if on then
    input_load_tag := t;
  end;
  input_hit := hit;
  phase := 2;
end;
end;

rule "clock"
  phase = 2
==>
var
  kill: boolean;
  wake: array[wake_index_t] of wake_rec;
  picked: array[pipe_t] of 0..DEPTH;
  pick_info: array[pipe_t] of array[operand_t] of pick_rec;
  op: op_rec;
  frees: array[pipe_t] of 0..DEPTH;
  placed: boolean;
  source: source_rec;
  m: mask_t;
  ready_bits: array[operand_t] of boolean;
  result: array[pipe_t] of value_rec;
  read_ok: array[pipe_t] of array[operand_t] of boolean;
begin
  kill := kill_now();

  -- register read in P+1 sees write-backs of earlier cycles only
  for q: pipe_t do
    for k: operand_t do
      read_ok[q][k] := false;
      if pipe[q][1].valid & pipe[q][1].operand[k].used then
        if pipe[q][1].operand[k].select = SELECT_RF then
          read_ok[q][k] := rf_current[pipe[q][1].operand[k].tag];
        end;
      end;
    end;
  end;
  for i: wake_index_t do
    wake[i] := live_wake(i);
  end;

  for q: pipe_t do
    picked[q] := choose(q);
    undefine pick_info[q];
    if picked[q] != DEPTH then
      for k: operand_t do
        pick_info[q][k] := source_pick(entries[q][picked[q]].source[k]);
      end;
    end;
  end;

  -- in-order pick
  for q: pipe_t do
    if in_order[q] & picked[q] != DEPTH then
      for e: slot_t do
        assert e = picked[q] | !waiting(q, e) | !older[q][e][picked[q]] "in-order queue passed an older entry";
      end;
    end;
  end;

  -- execute: operands against the producers' values
  for q: pipe_t do
    clear_value(result[q]);
    if pipe[q][3].valid & !killed(pipe[q][3].mask) then
      for k: operand_t do
        if pipe[q][3].operand[k].used then
          switch pipe[q][3].operand[k].select
          case SELECT_RF:
            assert pipe[q][3].operand[k].rf_ok "register read returned an old value";
          case SELECT_RS1:
            assert rs1[pipe[q][3].operand[k].select_pipe].valid
                 & rs1[pipe[q][3].operand[k].select_pipe].tag = pipe[q][3].operand[k].tag
                 "RS1 does not hold the producer's result";
          case SELECT_RS2:
            assert rs2[pipe[q][3].operand[k].select_pipe].valid
                 & rs2[pipe[q][3].operand[k].select_pipe].tag = pipe[q][3].operand[k].tag
                 "RS2 does not hold the producer's result";
          case SELECT_LOAD:
            assert load_return.valid & load_return.tag = pipe[q][3].operand[k].tag
                 "load return does not hold the load data";
          end;
        end;
      end;
      assert !pipe[q][3].mask[0] & !pipe[q][3].mask[1] & !pipe[q][3].mask[2]
           "op reaches write-back before its loads resolve";
      result[q].valid := true;
      result[q].tag := pipe[q][3].dest;
    end;
  end;

  -- reports to rename
  for q: pipe_t do
    if pipe[q][1].valid then
      report_wake(pipe[q][1].dest, !empty(pipe[q][1].mask), DUE_ALU);
    end;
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
  for q: pipe_t do
    if pipe[q][1].valid & !empty(pipe[q][1].mask) then
      rename_state[pipe[q][1].dest] := SPECULATIVE;
      rename_due[pipe[q][1].dest] := DUE_ALU;
    end;
  end;
  if load[1].valid then
    rename_state[load[1].tag] := SPECULATIVE;
    rename_due[load[1].tag] := DUE_LOAD;
  end;
  for q: pipe_t do
    if rs1[q].valid then
      report_done(rs1[q].tag);
    end;
  end;
  if load[3].valid & load[3].hit then
    report_done(load[3].tag);
  end;

  -- write-back, one per op
  for q: pipe_t do
    if rs1[q].valid then
      assert !written_back[rs1[q].tag] "second write-back for one op";
      written_back[rs1[q].tag] := true;
      rf_current[rs1[q].tag] := true;
    end;
  end;
  if load[2].valid then
    if input_hit then
      rf_current[load[2].tag] := true;
      load_state[load[2].tag] := LOAD_HIT;
    else
      load_state[load[2].tag] := LOAD_REFILL;
    end;
  end;

  -- result stages and load return
  for q: pipe_t do
    rs2[q] := rs1[q];
    rs1[q] := result[q];
  end;
  clear_value(load_return);
  if load[3].valid & load[3].hit then
    load_return.valid := true;
    load_return.tag := load[3].tag;
  end;

  -- pipe advance with cancel; the register read is presented in P+1
  for q: pipe_t do
    for s: stage_t do
      if pipe[q][s].valid & killed(pipe[q][s].mask) then
        clear_op(pipe[q][s]);
      end;
    end;
    pipe[q][3] := pipe[q][2];
    pipe[q][2] := pipe[q][1];
    for k: operand_t do
      if pipe[q][2].valid & pipe[q][2].operand[k].used then
        if pipe[q][2].operand[k].select = SELECT_RF then
          pipe[q][2].operand[k].rf_ok := read_ok[q][k];
        end;
      end;
    end;
    for s: 2..3 do
      if pipe[q][s].valid then
        age_mask(pipe[q][s].mask);
      end;
    end;
  end;

  -- entries: kill, free, age and wake
  for q: pipe_t do
    frees[q] := 0;
    for e: slot_t do
      if entries[q][e].valid then
        for k: operand_t do
          if entries[q][e].source[k].used & entries[q][e].source[k].ready then
            if killed(entries[q][e].source[k].mask) then
              entries[q][e].source[k].ready := false;
              undefine entries[q][e].source[k].producer;
              undefine entries[q][e].source[k].producer_pipe;
              undefine entries[q][e].source[k].age;
              undefine entries[q][e].source[k].mask;
              if entries[q][e].issued then
                entries[q][e].issued := false;
                undefine entries[q][e].since_pick;
              end;
            end;
          end;
        end;
      end;
      if entries[q][e].valid & entries[q][e].issued then
        if entries[q][e].since_pick = 3 then
          for k: operand_t do
            if entries[q][e].source[k].used then
              m := entries[q][e].source[k].mask;
              age_mask(m);
              assert empty(m) "entry freed while its op can still be killed";
            end;
          end;
          clear_entry(entries[q][e]);
          for f: slot_t do
            undefine older[q][e][f];
            undefine older[q][f][e];
          end;
          frees[q] := frees[q] + 1;
        else
          entries[q][e].since_pick := entries[q][e].since_pick + 1;
        end;
      end;
      if entries[q][e].valid then
        for k: operand_t do
          source := entries[q][e].source[k];
          if source.used & source.ready then
            age_mask(source.mask);
            if source.producer = PRODUCER_ALU then
              if source.age = 2 then
                source.producer := PRODUCER_RF;
                undefine source.producer_pipe;
                undefine source.age;
              else
                source.age := source.age + 1;
              end;
            end;
          elsif source.used then
            for i: wake_index_t do
              if wake_hits(wake[i], source.tag) then
                source.ready := true;
                source.mask := wake[i].mask;
                age_mask(source.mask);
                if wake[i].producer = PRODUCER_LOAD then
                  source.producer := PRODUCER_RF;
                else
                  source.producer := PRODUCER_ALU;
                  source.producer_pipe := wake[i].producer_pipe;
                  source.age := 1;
                end;
              end;
            end;
          end;
          entries[q][e].source[k] := source;
        end;
      end;
    end;
  end;

  -- pick
  for q: pipe_t do
    clear_op(pipe[q][1]);
    if picked[q] != DEPTH then
      clear_op(op);
      op.valid := true;
      op.slot := picked[q];
      op.dest := entries[q][picked[q]].dest;
      clear op.mask;
      for k: operand_t do
        op.operand[k].used := entries[q][picked[q]].source[k].used;
        if op.operand[k].used then
          op.operand[k].tag := entries[q][picked[q]].source[k].tag;
          op.operand[k].select := pick_info[q][k].select;
          if pick_info[q][k].select = SELECT_RS1 | pick_info[q][k].select = SELECT_RS2 then
            op.operand[k].select_pipe := pick_info[q][k].select_pipe;
          end;
        end;
        merge(op.mask, pick_info[q][k].mask);
      end;
      if empty(op.mask) then
        clear_entry(entries[q][picked[q]]);
        for f: slot_t do
          undefine older[q][picked[q]][f];
          undefine older[q][f][picked[q]];
        end;
        frees[q] := frees[q] + 1;
      else
        entries[q][picked[q]].issued := true;
        entries[q][picked[q]].since_pick := 1;
      end;
      age_mask(op.mask);
      pipe[q][1] := op;
    end;
  end;

  -- dispatch write: rename ready bit, wake copy of D, live wake of D+1
  if dispatch_reg.valid then
    placed := false;
    for e: slot_t do
      if !placed & !entries[dispatch_reg.queue][e].valid then
        placed := true;
        clear_entry(entries[dispatch_reg.queue][e]);
        entries[dispatch_reg.queue][e].valid := true;
        entries[dispatch_reg.queue][e].issued := false;
        entries[dispatch_reg.queue][e].dest := dispatch_reg.dest;
        for k: operand_t do
          clear_source(source);
          if dispatch_reg.source[k].used then
            source.used := true;
            source.tag := dispatch_reg.source[k].tag;
            source.ready := dispatch_reg.source[k].ready;
            if source.ready then
              source.producer := PRODUCER_RF;
              clear source.mask;
            else
              for i: wake_index_t do
                if wake_hits(wake_copy[i], source.tag) then
                  source.ready := true;
                  source.mask := wake_copy[i].mask;
                  age_mask(source.mask);
                  if wake_copy[i].producer = PRODUCER_ALU then
                    source.producer := PRODUCER_ALU;
                    source.producer_pipe := wake_copy[i].producer_pipe;
                    source.age := 2;
                  else
                    source.producer := PRODUCER_RF;
                  end;
                end;
                if wake_hits(wake[i], source.tag) then
                  source.ready := true;
                  source.mask := wake[i].mask;
                  age_mask(source.mask);
                  if wake[i].producer = PRODUCER_ALU then
                    source.producer := PRODUCER_ALU;
                    source.producer_pipe := wake[i].producer_pipe;
                    source.age := 1;
                  else
                    source.producer := PRODUCER_RF;
                  end;
                end;
              end;
            end;
          end;
          entries[dispatch_reg.queue][e].source[k] := source;
        end;
        for f: slot_t do
          if f != e & entries[dispatch_reg.queue][f].valid then
            older[dispatch_reg.queue][f][e] := true;
            older[dispatch_reg.queue][e][f] := false;
          end;
        end;
      end;
    end;
    if !placed then
      error "uop arrived at a full queue";
    end;
  end;

  -- wake copy holds only wakes that survived the kill
  for i: wake_index_t do
    if wake[i].valid & !killed(wake[i].mask) then
      wake_copy[i] := wake[i];
      age_mask(wake_copy[i].mask);
    else
      clear_wake(wake_copy[i]);
    end;
  end;

  -- credits
  for q: pipe_t do
    if credit_pulse[q] then
      if rename_credit[q] = DEPTH then
        error "credit beyond the queue depth";
      end;
      rename_credit[q] := rename_credit[q] + 1;
    end;
    frees[q] := frees[q] + credit_pending[q];
    credit_pulse[q] := frees[q] > 0;
    if frees[q] > 0 then
      credit_pending[q] := frees[q] - 1;
    end;
  end;

  -- load port
  load[4] := load[3];
  load[3] := load[2];
  if load[3].valid then
    load[3].hit := input_hit;
  end;
  load[2] := load[1];
  clear_load(load[1]);
  if input_load then
    load[1].valid := true;
    load[1].tag := input_load_tag;
    load_state[input_load_tag] := LOAD_FLIGHT;
  end;

  -- rename presents the uop chosen this cycle
  dispatch_reg := input_uop;
  if input_uop.valid then
    rename_state[input_uop.dest] := NOT_BROADCAST;
    rename_kind[input_uop.dest] := ALU_OP;
    rename_done[input_uop.dest] := false;
    rf_current[input_uop.dest] := false;
    written_back[input_uop.dest] := false;
    rename_credit[input_uop.queue] := rename_credit[input_uop.queue] - 1;
  end;

  clear_uop(input_uop);
  input_load := false;
  undefine input_load_tag;
  undefine input_hit;
  phase := 0;
end;

ruleset order0: boolean do
startstate
begin
  undefine rename_due;
  undefine rename_kind;
  undefine rename_done;
  undefine load_state;
  undefine rf_current;
  undefine written_back;
  undefine older;
  for t: tag_t do
    rename_state[t] := FREE;
  end;
  for q: pipe_t do
    rename_credit[q] := DEPTH;
    credit_pending[q] := 0;
    credit_pulse[q] := false;
    in_order[q] := false;
    for e: slot_t do
      clear_entry(entries[q][e]);
    end;
    for s: stage_t do
      clear_op(pipe[q][s]);
    end;
    clear_value(rs1[q]);
    clear_value(rs2[q]);
  end;
  in_order[0] := order0;
  for i: wake_index_t do
    clear_wake(wake_copy[i]);
  end;
  for s: 1..4 do
    clear_load(load[s]);
  end;
  clear_value(load_return);
  clear_uop(dispatch_reg);
  clear_uop(input_uop);
  input_load := false;
  undefine input_load_tag;
  undefine input_hit;
  phase := 0;
end;
end;

function entry_count(q: pipe_t): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for e: slot_t do
    if entries[q][e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "credits never exceed the depth"
  forall q: pipe_t do
    rename_credit[q] + credit_pending[q] + (credit_pulse[q] ? 1 : 0) + entry_count(q)
      + ((dispatch_reg.valid & dispatch_reg.queue = q) ? 1 : 0) = DEPTH
  end;

invariant "age order is total"
  forall q: pipe_t do forall e: slot_t do forall f: slot_t do
    (e != f & entries[q][e].valid & entries[q][f].valid) -> (older[q][e][f] != older[q][f][e])
  end end end;

liveness "all work drains"
  forall t: tag_t do rename_state[t] = FREE end;

cover "consumer takes RS1"
  exists q: pipe_t do pipe[q][3].valid & exists k: operand_t do
    pipe[q][3].operand[k].used & pipe[q][3].operand[k].select = SELECT_RS1 end end;

cover "consumer takes RS2"
  exists q: pipe_t do pipe[q][3].valid & exists k: operand_t do
    pipe[q][3].operand[k].used & pipe[q][3].operand[k].select = SELECT_RS2 end end;

cover "consumer takes the load return"
  exists q: pipe_t do pipe[q][3].valid & exists k: operand_t do
    pipe[q][3].operand[k].used & pipe[q][3].operand[k].select = SELECT_LOAD end end;

cover "source held out in the hole"
  exists q: pipe_t do exists e: slot_t do entries[q][e].valid & exists k: operand_t do
    entries[q][e].source[k].used & entries[q][e].source[k].ready
    & entries[q][e].source[k].producer = PRODUCER_ALU & entries[q][e].source[k].age = 2 end end end;

cover "kill cancels an op in flight"
  exists q: pipe_t do exists s: stage_t do pipe[q][s].valid & killed(pipe[q][s].mask) end end;

cover "kill meets the wake copy"
  exists i: wake_index_t do wake_copy[i].valid & killed(wake_copy[i].mask) end;

cover "kill meets a dispatch write that took the copy"
  dispatch_reg.valid & exists i: wake_index_t do wake_copy[i].valid & killed(wake_copy[i].mask)
    & exists k: operand_t do dispatch_reg.source[k].used & !dispatch_reg.source[k].ready
      & dispatch_reg.source[k].tag = wake_copy[i].tag end end;

cover "killed entry goes back to waiting after pick"
  exists q: pipe_t do exists e: slot_t do entries[q][e].valid & entries[q][e].issued
    & exists k: operand_t do entries[q][e].source[k].used & entries[q][e].source[k].ready
      & killed(entries[q][e].source[k].mask) end end end;

cover "in-order queue holds a ready younger entry"
  in_order[0] & exists e: slot_t do entry_ready(0, e) & choose(0) = DEPTH end;
