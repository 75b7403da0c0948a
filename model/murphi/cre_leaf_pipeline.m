-- SIZES
const
  TAG_COUNT: 3;
  LOCAL_PORTS: 2;
  MASK_VALUES: 4;         -- 2 ^ LOCAL_PORTS
  ID_COUNT: 6;            -- TAG_COUNT * LOCAL_PORTS
  PIPE_DEPTH: 4;          -- cycles from the take to the last sum write
  FWDQ_DEPTH: 2;
  FWD_DEPTH: 2;           -- forward credits

-- TYPES
type
  tag_t: 0..TAG_COUNT-1;
  local_t: 0..LOCAL_PORTS-1;
  id_t: 0..ID_COUNT-1;
  stage_t: 1..PIPE_DEPTH;

  localset_t: array [local_t] of boolean;
  sum_t: array [id_t] of boolean;     -- contributions held in one half of the sums

  meta_t: record
    mask: localset_t;
    arrived: localset_t;
    count: 0..LOCAL_PORTS;
    forwarded: boolean;
  end;

  kind_t: enum { CONTRIBUTION, MASK_WRITE };
  action_t: enum { ACCEPT, OUTSIDE_MASK, DUPLICATE, MASK_ONLY };

  op_t: record
    valid: boolean;
    kind: kind_t;
    tag: tag_t;
    port: local_t;
    new_mask: localset_t;
    id: id_t;

    read_meta: meta_t;                -- u_meta and u_sum0/1, read in the take cycle
    read_sum0: sum_t;
    read_sum1: sum_t;                 -- u_sum2/3, read one cycle later

    action: action_t;
    forward: boolean;
    first: boolean;
    write_meta: meta_t;
    write_mask_field: boolean;        -- bit write mask groups of u_meta
    write_round_fields: boolean;
    result0: sum_t;
    result1: sum_t;

    expect_meta: meta_t;              -- reference word before this op
    expect_sum: sum_t;
    expect_result: sum_t;
    expect_after: meta_t;
    expect_action: action_t;
    expect_forward: boolean;
  end;

  partial_t: record
    tag: tag_t;
    arrived: localset_t;
    count: 0..LOCAL_PORTS;
    sum0: sum_t;
    sum1: sum_t;
  end;

-- STATE
var
  phase: 0..1;                        -- 0 in take cycles
  pipe: array [stage_t] of op_t;      -- pipe[k] was taken k cycles ago

  meta_ram: array [tag_t] of meta_t;
  sum0_ram: array [tag_t] of sum_t;   -- values 0 to 3
  sum1_ram: array [tag_t] of sum_t;   -- values 4 to 7

  cfg_valid: boolean;
  cfg_tag: tag_t;
  cfg_mask: localset_t;

  done_in_last_cycle: boolean;
  done_valid: boolean;                -- one-entry register behind the port register
  done_tag: tag_t;

  fwdq_count: 0..FWDQ_DEPTH;
  fwdq: array [0..FWDQ_DEPTH-1] of partial_t;
  fwd_credits: 0..FWD_DEPTH;

  reference: array [tag_t] of meta_t;
  reference_sum: array [tag_t] of sum_t;
  awaiting_done: array [tag_t] of boolean;

-- PROCEDURES
function no_local(): localset_t;
var s: localset_t;
begin
  for i: local_t do s[i] := false; end;
  return s;
end;

function no_ids(): sum_t;
var s: sum_t;
begin
  for k: id_t do s[k] := false; end;
  return s;
end;

function local_empty(a: localset_t): boolean;
begin
  for i: local_t do
    if a[i] then return false; end;
  end;
  return true;
end;

function local_covers(a: localset_t; m: localset_t): boolean;
begin
  for i: local_t do
    if m[i] & !a[i] then return false; end;
  end;
  return true;
end;

function mask_of(value: 0..MASK_VALUES-1): localset_t;
var s: localset_t;
begin
  for i: local_t do s[i] := ((value >> i) % 2) = 1; end;
  return s;
end;

function same_meta(a: meta_t; b: meta_t): boolean;
begin
  return a.mask = b.mask & a.arrived = b.arrived & a.count = b.count & a.forwarded = b.forwarded;
end;

-- ROUND RULES
-- Applied to the reference word when an op reads u_meta, and to the word the
-- pipeline sees after its bypass.
procedure apply_op(op: op_t; var word: meta_t; var sum: sum_t;
                   var action: action_t; var forward: boolean; var first: boolean);
begin
  forward := false;
  first := false;
  if op.kind = MASK_WRITE then
    action := MASK_ONLY;
    word.mask := op.new_mask;
    if !word.forwarded & !local_empty(word.arrived) & local_covers(word.arrived, word.mask) then
      forward := true;
      word.forwarded := true;
    end;
  elsif !word.mask[op.port] then
    action := OUTSIDE_MASK;
  elsif word.forwarded | word.arrived[op.port] then
    action := DUPLICATE;
  else
    action := ACCEPT;
    if local_empty(word.arrived) then
      first := true;
      sum := no_ids();
    end;
    sum[op.id] := true;
    word.arrived[op.port] := true;
    word.count := word.count + 1;
    if local_covers(word.arrived, word.mask) then
      forward := true;
      word.forwarded := true;
    end;
  end;
end;

function writes_sums(op: op_t): boolean;
begin
  return op.valid & op.kind = CONTRIBUTION & op.action = ACCEPT;
end;

function uses_sum(op: op_t): boolean;
begin
  return (op.action = ACCEPT & !op.first) | op.forward;
end;

-- Every op in flight has its decision registered by the next take cycle,
-- so the arbiter counts exactly the partials that are held or on their way.
function queue_reserved(): 0..FWDQ_DEPTH+2;
var n: 0..FWDQ_DEPTH+2;
begin
  n := fwdq_count;
  if pipe[2].valid & pipe[2].forward then n := n + 1; end;
  if pipe[4].valid & pipe[4].forward then n := n + 1; end;
  return n;
end;

function can_take(): boolean;
begin
  return phase = 0 & queue_reserved() < FWDQ_DEPTH;
end;

-- START
startstate
begin
  phase := 0;
  for k: stage_t do
    undefine pipe[k];
    pipe[k].valid := false;
  end;
  for t: tag_t do
    meta_ram[t].mask := no_local();
    meta_ram[t].arrived := no_local();
    meta_ram[t].count := 0;
    meta_ram[t].forwarded := false;
    undefine sum0_ram[t];
    undefine sum1_ram[t];
    if t > 0 then
      meta_ram[t].mask[0] := true;
    end;
    reference[t] := meta_ram[t];
    undefine reference_sum[t];
    awaiting_done[t] := false;
  end;
  cfg_valid := false;
  undefine cfg_tag;
  undefine cfg_mask;
  done_in_last_cycle := false;
  done_valid := false;
  undefine done_tag;
  fwdq_count := 0;
  undefine fwdq;
  fwd_credits := FWD_DEPTH;
end;

-- CLOCK
-- Inputs of one cycle: a flit offered to the arbiter, a mask write from the
-- top, a done message in the port register and a forward credit pulse.
-- Flits 1 to LOCAL_PORTS are for tag 0 from that port plus one, the others
-- for the other tags from port 0, and mask writes go to tag 0 only. The
-- other tags keep mask {0}, so each of their flits opens and forwards a
-- round. They are there to sit next to tag 0 ops in the pipeline and to
-- fill the forward queue, at a fraction of the states.
ruleset flit: 0..LOCAL_PORTS+TAG_COUNT-1;
        cfg: 0..MASK_VALUES;
        done: 0..TAG_COUNT;
        credit: boolean do
rule "core clock"
  (flit = 0 | (can_take() & !cfg_valid))
  & (cfg = 0 | !cfg_valid)
  & (done = 0 | (!done_in_last_cycle & awaiting_done[done - 1]))
  & (!credit | fwd_credits < FWD_DEPTH)
==>
var t: tag_t;
    view: meta_t;
    source: sum_t;
    action: action_t;
    forward: boolean;
    first: boolean;
    scratch: sum_t;
    taken: op_t;
    forward_out: partial_t;
    forward_load: boolean;
    meta_written: boolean;
begin
  -- TAKE, cycle 0: arbiter, u_meta and u_sum0/1 read at the end of the cycle
  undefine taken;
  taken.valid := false;
  if can_take() then
    if cfg_valid then
      taken.valid := true;
      taken.kind := MASK_WRITE;
      taken.tag := cfg_tag;
      taken.new_mask := cfg_mask;
      cfg_valid := false;
      undefine cfg_tag;
      undefine cfg_mask;
    elsif flit > 0 then
      taken.valid := true;
      taken.kind := CONTRIBUTION;
      if flit > LOCAL_PORTS then
        taken.tag := flit - LOCAL_PORTS;
        taken.port := 0;
      else
        taken.tag := 0;
        taken.port := flit - 1;
      end;
    end;
  end;

  -- Reads see the macros before this cycle's writes.
  if taken.valid then
    t := taken.tag;
    taken.read_meta := meta_ram[t];
    if !isundefined(sum0_ram[t][0]) then
      taken.read_sum0 := sum0_ram[t];
    end;
    if taken.kind = CONTRIBUTION then
      taken.id := t * LOCAL_PORTS + taken.port;
    end;
    taken.expect_meta := reference[t];
    if !local_empty(reference[t].arrived) then
      taken.expect_sum := reference_sum[t];
    end;
    apply_op(taken, reference[t], reference_sum[t], action, forward, first);
    taken.expect_after := reference[t];
    taken.expect_action := action;
    taken.expect_forward := forward;
    if action = ACCEPT | forward then
      taken.expect_result := reference_sum[t];
    end;
  end;

  -- DECIDE, cycle 1: bypass, round rules, half 0 into the adder, u_sum2/3 read
  if pipe[1].valid then
    t := pipe[1].tag;
    if !isundefined(sum1_ram[t][0]) then
      pipe[1].read_sum1 := sum1_ram[t];
    end;

    -- The op one slot ahead wrote u_meta at the edge at which this op read
    -- it, so its write is merged in by field group.
    view := pipe[1].read_meta;
    if pipe[3].valid & pipe[3].tag = t then
      if pipe[3].write_mask_field then
        view.mask := pipe[3].write_meta.mask;
      end;
      if pipe[3].write_round_fields then
        view.arrived := pipe[3].write_meta.arrived;
        view.count := pipe[3].write_meta.count;
        view.forwarded := pipe[3].write_meta.forwarded;
      end;
    end;
    assert same_meta(view, pipe[1].expect_meta) "op sees a stale meta word";

    if pipe[3].valid & pipe[3].tag = t & writes_sums(pipe[3]) then
      source := pipe[3].result0;
    else
      undefine source;
      if !isundefined(pipe[1].read_sum0[0]) then
        source := pipe[1].read_sum0;
      end;
    end;

    scratch := source;
    apply_op(pipe[1], view, scratch, action, forward, first);
    assert action = pipe[1].expect_action & forward = pipe[1].expect_forward
      "op takes a different round decision";
    pipe[1].action := action;
    pipe[1].forward := forward;
    pipe[1].first := first;
    if uses_sum(pipe[1]) then
      assert source = pipe[1].expect_sum "op sees a stale sum in half 0";
    end;
    pipe[1].write_meta := view;
    pipe[1].write_mask_field := pipe[1].kind = MASK_WRITE;
    pipe[1].write_round_fields := action = ACCEPT | forward;
    if action = ACCEPT | forward then
      pipe[1].result0 := scratch;
    end;
    undefine pipe[1].read_meta;
    undefine pipe[1].read_sum0;
    undefine pipe[1].expect_meta;
    undefine pipe[1].expect_action;
    undefine pipe[1].expect_forward;
    undefine pipe[1].port;
    undefine pipe[1].new_mask;
  end;

  -- WRITE, cycle 2: u_meta write by field group, half 1 into the adder
  meta_written := false;
  if pipe[2].valid then
    t := pipe[2].tag;
    if pipe[2].write_mask_field | pipe[2].write_round_fields then
      meta_written := true;
      if pipe[2].write_mask_field then
        meta_ram[t].mask := pipe[2].write_meta.mask;
      end;
      if pipe[2].write_round_fields then
        meta_ram[t].arrived := pipe[2].write_meta.arrived;
        meta_ram[t].count := pipe[2].write_meta.count;
        meta_ram[t].forwarded := pipe[2].write_meta.forwarded;
      end;
    end;

    if pipe[2].action = ACCEPT | pipe[2].forward then
      -- The op one slot ahead writes half 1 at the end of this cycle, after
      -- this op read it, so its adder output is taken instead.
      if pipe[4].valid & pipe[4].tag = t & writes_sums(pipe[4]) then
        source := pipe[4].result1;
      else
        undefine source;
        if !isundefined(pipe[2].read_sum1[0]) then
          source := pipe[2].read_sum1;
        end;
      end;
      if pipe[2].first then
        source := no_ids();
      else
        assert source = pipe[2].expect_sum "op sees a stale sum in half 1";
      end;
      if pipe[2].kind = CONTRIBUTION then
        source[pipe[2].id] := true;
      end;
      pipe[2].result1 := source;
    end;
    undefine pipe[2].read_sum1;
    undefine pipe[2].expect_sum;
    undefine pipe[2].id;
    undefine pipe[2].first;
  end;

  -- SUM WRITES, cycles 3 and 4, and the forward register
  if writes_sums(pipe[3]) then
    sum0_ram[pipe[3].tag] := pipe[3].result0;
  end;

  forward_load := false;
  if pipe[4].valid then
    t := pipe[4].tag;
    if pipe[4].action = ACCEPT | pipe[4].forward then
      assert pipe[4].result0 = pipe[4].expect_result & pipe[4].result1 = pipe[4].expect_result
        "sum differs from the contributions taken";
    end;
    if writes_sums(pipe[4]) then
      sum1_ram[t] := pipe[4].result1;
    end;
    if pipe[4].forward then
      assert pipe[4].write_meta.arrived = pipe[4].expect_after.arrived
        & pipe[4].write_meta.count = pipe[4].expect_after.count "partial with a wrong arrived set";
      forward_load := true;
      forward_out.tag := t;
      forward_out.arrived := pipe[4].write_meta.arrived;
      forward_out.count := pipe[4].write_meta.count;
      forward_out.sum0 := pipe[4].result0;
      forward_out.sum1 := pipe[4].result1;
    end;
  end;

  -- DONE MESSAGE, free u_meta write slot
  -- A done message in the port register is written at once in a free slot,
  -- else from the one-entry register in the next cycle. The model marks the
  -- sums of a finished round as unknown, so that an op which adds to them
  -- fails on the read.
  if done > 0 then
    assert !done_valid "done register overflow";
    done_valid := true;
    done_tag := done - 1;
    awaiting_done[done - 1] := false;
  end;
  done_in_last_cycle := done > 0;
  if phase = 1 & done_valid then
    t := done_tag;
    assert !meta_written "u_meta write port used twice";
    assert reference[t].forwarded "done message for a tag that has not forwarded";
    meta_ram[t].arrived := no_local();
    meta_ram[t].count := 0;
    meta_ram[t].forwarded := false;
    reference[t].arrived := no_local();
    reference[t].count := 0;
    reference[t].forwarded := false;
    undefine reference_sum[t];
    undefine sum0_ram[t];
    undefine sum1_ram[t];
    done_valid := false;
    undefine done_tag;
  end;

  -- FORWARD PORT
  if fwdq_count > 0 & fwd_credits > 0 then
    assert !awaiting_done[fwdq[0].tag] "second partial of one round";
    awaiting_done[fwdq[0].tag] := true;
    fwd_credits := fwd_credits - 1;
    for k: 0..FWDQ_DEPTH-1 do
      if k + 1 < fwdq_count then fwdq[k] := fwdq[k + 1]; end;
    end;
    undefine fwdq[fwdq_count - 1];
    fwdq_count := fwdq_count - 1;
  end;
  if forward_load then
    assert fwdq_count < FWDQ_DEPTH "forward queue overflow";
    fwdq[fwdq_count] := forward_out;
    fwdq_count := fwdq_count + 1;
  end;
  if credit then
    fwd_credits := fwd_credits + 1;
  end;

  -- MASK WRITE FROM THE TOP
  if cfg > 0 then
    cfg_valid := true;
    cfg_tag := 0;
    cfg_mask := mask_of(cfg - 1);
  end;

  -- SHIFT
  for k := PIPE_DEPTH to 2 by -1 do
    pipe[k] := pipe[k - 1];
  end;
  pipe[1] := taken;
  phase := 1 - phase;
end;
end;

-- INVARIANTS
invariant "idle table matches the reference"
  (exists k: stage_t do pipe[k].valid end) | done_valid
  | forall t: tag_t do
      same_meta(meta_ram[t], reference[t])
      & (local_empty(reference[t].arrived)
         | (sum0_ram[t] = reference_sum[t] & sum1_ram[t] = reference_sum[t]))
    end;

-- COVERS
cover "back-to-back ops on one tag"
  pipe[1].valid & pipe[3].valid & pipe[1].tag = pipe[3].tag & writes_sums(pipe[3]);

cover "done message lands between the read and write of an op"
  phase = 1 & done_valid & pipe[1].valid & pipe[1].tag = done_tag;

cover "arbiter holds back for the forward queue"
  phase = 0 & !can_take() & cfg_valid;
