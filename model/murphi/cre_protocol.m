-- SIZES
const
  TAG_COUNT: 1;
  LEAF_COUNT: 2;
  LOCAL_PORTS: 2;
  PORT_COUNT: 4;          -- LEAF_COUNT * LOCAL_PORTS
  MASK_VALUES: 16;        -- 2 ^ PORT_COUNT
  ING_DEPTH: 2;           -- leaf FIFO entries and sender credits per port
  FWD_DEPTH: 2;           -- spine input buffer and forward credits per leaf
  FWDQ_DEPTH: 1;          -- leaf forward queue
  CONSUMER_DEPTH: 1;      -- result slots downstream

-- TYPES
type
  tag_t: 0..TAG_COUNT-1;
  leaf_t: 0..LEAF_COUNT-1;
  local_t: 0..LOCAL_PORTS-1;
  port_t: 0..PORT_COUNT-1;

  portset_t: array [port_t] of boolean;
  localset_t: array [local_t] of boolean;
  leafset_t: array [leaf_t] of boolean;

  flit_t: record
    tag: tag_t;
    duplicate: boolean;   -- illegal second copy sent by a faulty port
  end;

  partial_t: record
    tag: tag_t;
    ports: portset_t;     -- fwd_ports, global order
    sum: portset_t;       -- contributions held in the data
  end;

  result_t: record
    tag: tag_t;
    mask: portset_t;      -- res_mask
    sum: portset_t;
    stale: boolean;       -- held downstream across a core reset
  end;

  fifo_t: record
    count: 0..ING_DEPTH;
    entry: array [0..ING_DEPTH-1] of flit_t;
  end;

  fwdq_t: record
    count: 0..FWDQ_DEPTH;
    entry: array [0..FWDQ_DEPTH-1] of partial_t;
  end;

  inbuf_t: record
    count: 0..FWD_DEPTH;
    entry: array [0..FWD_DEPTH-1] of partial_t;
  end;

  egress_t: record
    count: 0..TAG_COUNT;
    entry: array [0..TAG_COUNT-1] of tag_t;
  end;

  consumer_t: record
    count: 0..CONSUMER_DEPTH;
    entry: array [0..CONSUMER_DEPTH-1] of result_t;
  end;

  sender_state_t: enum { SENDER_IDLE, WAITING, REMOVED };

  sender_t: record
    credits: 0..ING_DEPTH;
    state: array [tag_t] of sender_state_t;
  end;

  leaf_meta_t: record
    mask: localset_t;
    arrived: localset_t;
    forwarded: boolean;
    sum: portset_t;       -- undefined while nothing has arrived
  end;

  leaf_state_t: record
    fifo: array [local_t] of fifo_t;
    meta: array [tag_t] of leaf_meta_t;
    fwdq: fwdq_t;
    fwd_credits: 0..FWD_DEPTH;
    done_pending: array [tag_t] of boolean;
    cfg_valid: boolean;
    cfg_tag: tag_t;
    cfg_mask: localset_t;
  end;

  round_t: enum { ROUND_IDLE, ROUND_OPEN, ROUND_DONE };

  spine_meta_t: record
    mask: portset_t;
    arrived: leafset_t;
    ports: portset_t;
    sum: portset_t;       -- undefined while idle
    state: round_t;
  end;

  spine_t: record
    inbuf: array [leaf_t] of inbuf_t;
    meta: array [tag_t] of spine_meta_t;
    egress: egress_t;
    res_credits: 0..CONSUMER_DEPTH;
    cfg_valid: boolean;
    cfg_tag: tag_t;
    cfg_mask: portset_t;
  end;

-- STATE
var
  sender: array [port_t] of sender_t;
  leaf: array [leaf_t] of leaf_state_t;
  spine: spine_t;
  consumer: consumer_t;

  core_ready: boolean;
  reset_allowed: boolean;
  duplicate_allowed: boolean;

  cfg_busy: boolean;                        -- AHB write not yet applied everywhere
  mask_issued: array [tag_t] of portset_t;  -- last mask written by software
  mask_applied: array [tag_t] of portset_t; -- last mask every partition has applied

-- PROCEDURES
function port_of(l: leaf_t; i: local_t): port_t;
begin
  return l * LOCAL_PORTS + i;
end;

function leaf_of(p: port_t): leaf_t;
begin
  return p / LOCAL_PORTS;
end;

function local_of(p: port_t): local_t;
begin
  return p % LOCAL_PORTS;
end;

function mask_bit(value: 0..MASK_VALUES-1; p: port_t): boolean;
begin
  return ((value >> p) % 2) = 1;
end;

function local_covers(a: localset_t; m: localset_t): boolean;
begin
  for i: local_t do
    if m[i] & !a[i] then return false; end;
  end;
  return true;
end;

function local_empty(a: localset_t): boolean;
begin
  for i: local_t do
    if a[i] then return false; end;
  end;
  return true;
end;

function leaves_of(m: portset_t): leafset_t;
var s: leafset_t;
begin
  for l: leaf_t do s[l] := false; end;
  for p: port_t do
    if m[p] then s[leaf_of(p)] := true; end;
  end;
  return s;
end;

function leaf_covers(a: leafset_t; m: leafset_t): boolean;
begin
  for l: leaf_t do
    if m[l] & !a[l] then return false; end;
  end;
  return true;
end;

function no_ports(): portset_t;
var s: portset_t;
begin
  for p: port_t do s[p] := false; end;
  return s;
end;

function single_port(p: port_t): portset_t;
var s: portset_t;
begin
  s := no_ports();
  s[p] := true;
  return s;
end;

function no_local(): localset_t;
var s: localset_t;
begin
  for i: local_t do s[i] := false; end;
  return s;
end;

function no_leaves(): leafset_t;
var s: leafset_t;
begin
  for l: leaf_t do s[l] := false; end;
  return s;
end;

-- Ground truth used as the software rule for adding ports: nothing sent for
-- the tag is still inside the block or waiting downstream.
function tag_idle(t: tag_t): boolean;
begin
  for p: port_t do
    if sender[p].state[t] != SENDER_IDLE then return false; end;
  end;
  for l: leaf_t do
    for i: local_t do
      for k: 0..ING_DEPTH-1 do
        if k < leaf[l].fifo[i].count & leaf[l].fifo[i].entry[k].tag = t then return false; end;
      end;
    end;
    if !local_empty(leaf[l].meta[t].arrived) | leaf[l].meta[t].forwarded then return false; end;
    if leaf[l].done_pending[t] then return false; end;
    for k: 0..FWDQ_DEPTH-1 do
      if k < leaf[l].fwdq.count & leaf[l].fwdq.entry[k].tag = t then return false; end;
    end;
    for k: 0..FWD_DEPTH-1 do
      if k < spine.inbuf[l].count & spine.inbuf[l].entry[k].tag = t then return false; end;
    end;
  end;
  if spine.meta[t].state != ROUND_IDLE then return false; end;
  for k: 0..CONSUMER_DEPTH-1 do
    if k < consumer.count & consumer.entry[k].tag = t then return false; end;
  end;
  return true;
end;

function port_in_block(p: port_t; t: tag_t): boolean;
var l: leaf_t;
begin
  l := leaf_of(p);
  for k: 0..ING_DEPTH-1 do
    if k < leaf[l].fifo[local_of(p)].count & leaf[l].fifo[local_of(p)].entry[k].tag = t then return true; end;
  end;
  if leaf[l].meta[t].arrived[local_of(p)] then return true; end;
  for k: 0..FWDQ_DEPTH-1 do
    if k < leaf[l].fwdq.count & leaf[l].fwdq.entry[k].tag = t & leaf[l].fwdq.entry[k].sum[p] then return true; end;
  end;
  for k: 0..FWD_DEPTH-1 do
    if k < spine.inbuf[l].count & spine.inbuf[l].entry[k].tag = t & spine.inbuf[l].entry[k].sum[p] then return true; end;
  end;
  if spine.meta[t].state != ROUND_IDLE & spine.meta[t].ports[p] then return true; end;
  for k: 0..CONSUMER_DEPTH-1 do
    if k < consumer.count & consumer.entry[k].tag = t & consumer.entry[k].sum[p] then return true; end;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  if cfg_busy | !core_ready then return false; end;
  for t: tag_t do
    if !tag_idle(t) then return false; end;
  end;
  return true;
end;

-- DROPS
-- A contribution may be lost only if software removed its port while it was
-- in flight. The sender was released by that removal.
procedure drop_contributions(ports: portset_t; t: tag_t);
begin
  for p: port_t do
    if ports[p] then
      assert sender[p].state[t] = REMOVED "contribution of a participating port dropped";
      sender[p].state[t] := SENDER_IDLE;
    end;
  end;
end;

-- CONFIGURATION
procedure check_cfg_complete();
begin
  if cfg_busy & !spine.cfg_valid then
    for l: leaf_t do
      if leaf[l].cfg_valid then return; end;
    end;
    mask_applied := mask_issued;
    cfg_busy := false;
  end;
end;

-- LEAF
procedure leaf_forward(l: leaf_t; t: tag_t);
var n: 0..FWDQ_DEPTH;
begin
  n := leaf[l].fwdq.count;
  assert n < FWDQ_DEPTH "leaf forward queue overflow";
  leaf[l].fwdq.entry[n].tag := t;
  leaf[l].fwdq.entry[n].ports := no_ports();
  for i: local_t do
    leaf[l].fwdq.entry[n].ports[port_of(l, i)] := leaf[l].meta[t].arrived[i];
  end;
  leaf[l].fwdq.entry[n].sum := leaf[l].meta[t].sum;
  leaf[l].fwdq.count := n + 1;
  leaf[l].meta[t].forwarded := true;
end;

procedure leaf_take_flit(l: leaf_t; i: local_t);
var f: flit_t;
    t: tag_t;
    p: port_t;
begin
  f := leaf[l].fifo[i].entry[0];
  for k: 0..ING_DEPTH-1 do
    if k + 1 < leaf[l].fifo[i].count then leaf[l].fifo[i].entry[k] := leaf[l].fifo[i].entry[k + 1]; end;
  end;
  undefine leaf[l].fifo[i].entry[leaf[l].fifo[i].count - 1];
  leaf[l].fifo[i].count := leaf[l].fifo[i].count - 1;

  p := port_of(l, i);
  t := f.tag;
  sender[p].credits := sender[p].credits + 1;

  if !leaf[l].meta[t].mask[i] then
    -- OUTSIDE_MASK
    cover "leaf drops a contribution of a removed port" !f.duplicate;
    if !f.duplicate then
      drop_contributions(single_port(p), t);
    end;
  elsif leaf[l].meta[t].forwarded | leaf[l].meta[t].arrived[i] then
    -- DUPLICATE
    cover "leaf drops a repeat after forwarding" f.duplicate & leaf[l].meta[t].forwarded;
    if !f.duplicate then
      drop_contributions(single_port(p), t);
    end;
  else
    assert !f.duplicate "duplicate contribution summed";
    if local_empty(leaf[l].meta[t].arrived) then
      leaf[l].meta[t].sum := no_ports();
    end;
    assert !leaf[l].meta[t].sum[p] "contribution summed twice";
    leaf[l].meta[t].sum[p] := true;
    leaf[l].meta[t].arrived[i] := true;
    if local_covers(leaf[l].meta[t].arrived, leaf[l].meta[t].mask) then
      leaf_forward(l, t);
    end;
  end;
end;

procedure leaf_apply_cfg(l: leaf_t);
var t: tag_t;
begin
  t := leaf[l].cfg_tag;
  leaf[l].meta[t].mask := leaf[l].cfg_mask;
  if !leaf[l].meta[t].forwarded
     & !local_empty(leaf[l].meta[t].arrived)
     & local_covers(leaf[l].meta[t].arrived, leaf[l].meta[t].mask) then
    leaf_forward(l, t);
  end;
  leaf[l].cfg_valid := false;
  undefine leaf[l].cfg_tag;
  undefine leaf[l].cfg_mask;
end;

-- SPINE
procedure send_done(l: leaf_t; t: tag_t);
begin
  assert !leaf[l].done_pending[t] "second done message for one partial";
  leaf[l].done_pending[t] := true;
end;

procedure spine_close(t: tag_t);
var n: 0..TAG_COUNT;
begin
  spine.meta[t].state := ROUND_DONE;
  n := spine.egress.count;
  assert n < TAG_COUNT "egress FIFO overflow";
  spine.egress.entry[n] := t;
  spine.egress.count := n + 1;
end;

procedure spine_take_partial(l: leaf_t);
var d: partial_t;
    t: tag_t;
    members: leafset_t;
begin
  d := spine.inbuf[l].entry[0];
  for k: 0..FWD_DEPTH-1 do
    if k + 1 < spine.inbuf[l].count then spine.inbuf[l].entry[k] := spine.inbuf[l].entry[k + 1]; end;
  end;
  undefine spine.inbuf[l].entry[spine.inbuf[l].count - 1];
  spine.inbuf[l].count := spine.inbuf[l].count - 1;
  leaf[l].fwd_credits := leaf[l].fwd_credits + 1;

  t := d.tag;
  members := leaves_of(spine.meta[t].mask);
  if !members[l] then
    -- MASK_DROP
    cover "spine drops a partial of a removed leaf" true;
    drop_contributions(d.sum, t);
    send_done(l, t);
  elsif spine.meta[t].state = ROUND_DONE | spine.meta[t].arrived[l] then
    -- Legal senders and software never reach this. The hardware still drops
    -- such a partial, counts it as DUPLICATE and sends the done message.
    error "late partial at the spine";
  else
    if spine.meta[t].state = ROUND_IDLE then
      spine.meta[t].sum := no_ports();
      spine.meta[t].state := ROUND_OPEN;
    end;
    for p: port_t do
      if d.sum[p] then
        assert !spine.meta[t].sum[p] "contribution merged twice";
        spine.meta[t].sum[p] := true;
      end;
      if d.ports[p] then
        spine.meta[t].ports[p] := true;
      end;
    end;
    spine.meta[t].arrived[l] := true;
    if leaf_covers(spine.meta[t].arrived, leaves_of(spine.meta[t].mask)) then
      spine_close(t);
    end;
  end;
end;

procedure spine_apply_cfg();
var t: tag_t;
begin
  t := spine.cfg_tag;
  spine.meta[t].mask := spine.cfg_mask;
  if spine.meta[t].state = ROUND_OPEN
     & leaf_covers(spine.meta[t].arrived, leaves_of(spine.meta[t].mask)) then
    cover "mask write closes a round" true;
    spine_close(t);
  end;
  spine.cfg_valid := false;
  undefine spine.cfg_tag;
  undefine spine.cfg_mask;
end;

-- RESET
procedure core_reset();
begin
  for l: leaf_t do
    for i: local_t do
      leaf[l].fifo[i].count := 0;
      undefine leaf[l].fifo[i].entry;
    end;
    for t: tag_t do
      leaf[l].meta[t].mask := no_local();
      leaf[l].meta[t].arrived := no_local();
      leaf[l].meta[t].forwarded := false;
      undefine leaf[l].meta[t].sum;
      leaf[l].done_pending[t] := false;
    end;
    leaf[l].fwdq.count := 0;
    undefine leaf[l].fwdq.entry;
    leaf[l].fwd_credits := FWD_DEPTH;
    leaf[l].cfg_valid := false;
    undefine leaf[l].cfg_tag;
    undefine leaf[l].cfg_mask;

    spine.inbuf[l].count := 0;
    undefine spine.inbuf[l].entry;
  end;
  for t: tag_t do
    spine.meta[t].mask := no_ports();
    spine.meta[t].arrived := no_leaves();
    spine.meta[t].ports := no_ports();
    undefine spine.meta[t].sum;
    spine.meta[t].state := ROUND_IDLE;
    mask_issued[t] := no_ports();
    mask_applied[t] := no_ports();
  end;
  spine.egress.count := 0;
  undefine spine.egress.entry;
  spine.res_credits := 0;
  spine.cfg_valid := false;
  undefine spine.cfg_tag;
  undefine spine.cfg_mask;
  cfg_busy := false;
end;

-- START
-- One start state has no core reset to use. A reset reaches the quiet state
-- from anywhere, so only there does the liveness check say anything, and
-- every state after a reset is also reached from it.
ruleset with_reset: boolean do
startstate "core ready"
begin
  core_reset();
  for p: port_t do
    sender[p].credits := ING_DEPTH;
    for t: tag_t do
      sender[p].state[t] := SENDER_IDLE;
    end;
  end;
  consumer.count := 0;
  undefine consumer.entry;
  spine.res_credits := CONSUMER_DEPTH;
  core_ready := true;
  reset_allowed := with_reset;
  duplicate_allowed := true;
end;
end;

-- SENDERS
ruleset p: port_t; t: tag_t do
rule "sender sends a contribution"
  core_ready
  & sender[p].credits > 0
  & sender[p].state[t] = SENDER_IDLE
  & mask_applied[t][p]
  & mask_issued[t][p]
==>
var l: leaf_t;
    i: local_t;
begin
  assert !port_in_block(p, t) "earlier contribution of this port still in the block";
  l := leaf_of(p);
  i := local_of(p);
  sender[p].credits := sender[p].credits - 1;
  sender[p].state[t] := WAITING;
  assert leaf[l].fifo[i].count < ING_DEPTH "ingress FIFO overflow";
  leaf[l].fifo[i].entry[leaf[l].fifo[i].count].tag := t;
  leaf[l].fifo[i].entry[leaf[l].fifo[i].count].duplicate := false;
  leaf[l].fifo[i].count := leaf[l].fifo[i].count + 1;
end;

-- The only illegal sender kept in the model: a second copy sent after the
-- leaf took the first and before its done message, which the leaf must drop.
rule "faulty sender repeats a contribution"
  core_ready
  & duplicate_allowed
  & sender[p].credits > 0
  & sender[p].state[t] = WAITING
  & leaf[leaf_of(p)].meta[t].arrived[local_of(p)]
==>
var l: leaf_t;
    i: local_t;
begin
  l := leaf_of(p);
  i := local_of(p);
  duplicate_allowed := false;
  sender[p].credits := sender[p].credits - 1;
  assert leaf[l].fifo[i].count < ING_DEPTH "ingress FIFO overflow";
  leaf[l].fifo[i].entry[leaf[l].fifo[i].count].tag := t;
  leaf[l].fifo[i].entry[leaf[l].fifo[i].count].duplicate := true;
  leaf[l].fifo[i].count := leaf[l].fifo[i].count + 1;
end;
end;

-- LEAF RULES
ruleset l: leaf_t do
rule "leaf takes a mask write"
  leaf[l].cfg_valid & leaf[l].fwdq.count < FWDQ_DEPTH
==>
begin
  leaf_apply_cfg(l);
  check_cfg_complete();
end;

ruleset i: local_t do
rule "leaf takes a flit"
  !leaf[l].cfg_valid
  & leaf[l].fifo[i].count > 0
  & leaf[l].fwdq.count < FWDQ_DEPTH
==>
begin
  leaf_take_flit(l, i);
end;
end;

rule "leaf sends a partial"
  leaf[l].fwdq.count > 0 & leaf[l].fwd_credits > 0
==>
var n: 0..FWD_DEPTH;
begin
  n := spine.inbuf[l].count;
  assert n < FWD_DEPTH "spine input buffer overflow";
  spine.inbuf[l].entry[n] := leaf[l].fwdq.entry[0];
  spine.inbuf[l].count := n + 1;
  leaf[l].fwd_credits := leaf[l].fwd_credits - 1;
  for k: 0..FWDQ_DEPTH-1 do
    if k + 1 < leaf[l].fwdq.count then leaf[l].fwdq.entry[k] := leaf[l].fwdq.entry[k + 1]; end;
  end;
  undefine leaf[l].fwdq.entry[leaf[l].fwdq.count - 1];
  leaf[l].fwdq.count := leaf[l].fwdq.count - 1;
end;

ruleset t: tag_t do
rule "leaf takes a done message"
  leaf[l].done_pending[t]
  & forall i: local_t do
      forall k: 0..ING_DEPTH-1 do
        k >= leaf[l].fifo[i].count
        | !(leaf[l].fifo[i].entry[k].tag = t & leaf[l].fifo[i].entry[k].duplicate)
      end
    end
==>
begin
  assert leaf[l].meta[t].forwarded "done message for a tag that has not forwarded";
  leaf[l].meta[t].arrived := no_local();
  leaf[l].meta[t].forwarded := false;
  undefine leaf[l].meta[t].sum;
  leaf[l].done_pending[t] := false;
end;
end;
end;

-- SPINE RULES
rule "spine takes a mask write"
  spine.cfg_valid
==>
begin
  spine_apply_cfg();
  check_cfg_complete();
end;

ruleset l: leaf_t do
rule "spine takes a partial"
  !spine.cfg_valid & spine.inbuf[l].count > 0
==>
begin
  spine_take_partial(l);
end;
end;

rule "spine sends a result"
  spine.egress.count > 0 & spine.res_credits > 0
==>
var t: tag_t;
    r: result_t;
begin
  t := spine.egress.entry[0];
  for k: 0..TAG_COUNT-1 do
    if k + 1 < spine.egress.count then spine.egress.entry[k] := spine.egress.entry[k + 1]; end;
  end;
  undefine spine.egress.entry[spine.egress.count - 1];
  spine.egress.count := spine.egress.count - 1;
  spine.res_credits := spine.res_credits - 1;

  r.tag := t;
  r.mask := spine.meta[t].ports;
  r.sum := spine.meta[t].sum;
  r.stale := false;
  assert exists p: port_t do r.sum[p] end "result without contributions";
  assert r.mask = r.sum "res_mask differs from the contributions in the sum";
  cover "result merges both leaves" forall l: leaf_t do spine.meta[t].arrived[l] end;
  cover "result keeps a contribution of a removed port"
    exists p: port_t do r.sum[p] & !mask_issued[t][p] end;
  assert consumer.count < CONSUMER_DEPTH "result consumer overflow";
  consumer.entry[consumer.count] := r;
  consumer.count := consumer.count + 1;

  for l: leaf_t do
    if spine.meta[t].arrived[l] then
      send_done(l, t);
    end;
  end;
  spine.meta[t].arrived := no_leaves();
  spine.meta[t].ports := no_ports();
  undefine spine.meta[t].sum;
  spine.meta[t].state := ROUND_IDLE;
end;

-- CONSUMER
-- A port can act on a result only after every leaf has written the done
-- message of that round. The hardware meets this by timing, with two cycles
-- to spare even if the outside world answers a result in zero cycles.
rule "consumer takes a result"
  consumer.count > 0
  & (consumer.entry[0].stale
     | forall l: leaf_t do !leaf[l].done_pending[consumer.entry[0].tag] end)
==>
var r: result_t;
begin
  r := consumer.entry[0];
  for k: 0..CONSUMER_DEPTH-1 do
    if k + 1 < consumer.count then consumer.entry[k] := consumer.entry[k + 1]; end;
  end;
  undefine consumer.entry[consumer.count - 1];
  consumer.count := consumer.count - 1;
  if core_ready then
    spine.res_credits := spine.res_credits + 1;
  end;

  if !r.stale then
    for p: port_t do
      if r.sum[p] then
        assert sender[p].state[r.tag] != SENDER_IDLE "result holds a contribution that no port is waiting for";
        sender[p].state[r.tag] := SENDER_IDLE;
      elsif sender[p].state[r.tag] = WAITING then
        error "result leaves out a participating port that is waiting for it";
      end;
    end;
  end;
end;

-- SOFTWARE
ruleset t: tag_t; value: 0..MASK_VALUES-1 do
rule "software writes a mask"
  core_ready & !cfg_busy
  & exists p: port_t do mask_bit(value, p) != mask_issued[t][p] end
  & (tag_idle(t) | forall p: port_t do !mask_bit(value, p) | mask_issued[t][p] end)
==>
var m: portset_t;
begin
  for p: port_t do
    m[p] := mask_bit(value, p);
    if !m[p] & sender[p].state[t] = WAITING then
      sender[p].state[t] := REMOVED;
    end;
  end;
  mask_issued[t] := m;
  cfg_busy := true;
  for l: leaf_t do
    leaf[l].cfg_valid := true;
    leaf[l].cfg_tag := t;
    for i: local_t do
      leaf[l].cfg_mask[i] := m[port_of(l, i)];
    end;
  end;
  spine.cfg_valid := true;
  spine.cfg_tag := t;
  spine.cfg_mask := m;
end;
end;

-- CORE RESET
rule "core reset"
  reset_allowed & core_ready
==>
begin
  cover "core reset with a result held downstream" consumer.count > 0;
  cover "core reset with a round open" exists t: tag_t do spine.meta[t].state = ROUND_OPEN end;
  core_reset();
  for p: port_t do
    sender[p].credits := 0;
    for t: tag_t do
      sender[p].state[t] := SENDER_IDLE;
    end;
  end;

  -- Results held downstream answer contributions that the senders have just
  -- cancelled. No sender may take one for the answer to a later contribution.
  for k: 0..CONSUMER_DEPTH-1 do
    if k < consumer.count then
      consumer.entry[k].stale := true;
    end;
  end;
  core_ready := false;
  reset_allowed := false;
end;

rule "core ready rises"
  !core_ready
==>
begin
  for p: port_t do
    sender[p].credits := ING_DEPTH;
  end;
  spine.res_credits := CONSUMER_DEPTH - consumer.count;
  core_ready := true;
end;

-- INVARIANTS
invariant "ingress credits balance"
  forall p: port_t do
    !core_ready
    | sender[p].credits + leaf[leaf_of(p)].fifo[local_of(p)].count = ING_DEPTH
  end;

invariant "forward credits balance"
  forall l: leaf_t do
    leaf[l].fwd_credits + spine.inbuf[l].count = FWD_DEPTH
  end;

invariant "result credits balance"
  !core_ready | spine.res_credits + consumer.count = CONSUMER_DEPTH;

invariant "leaf sum matches its arrived set"
  forall l: leaf_t do
    forall t: tag_t do
      local_empty(leaf[l].meta[t].arrived)
      | forall i: local_t do
          leaf[l].meta[t].sum[port_of(l, i)] = leaf[l].meta[t].arrived[i]
        end
    end
  end;

-- The flag is redundant while software keeps the interface rules, because
-- the arrived set is kept until the done message.
invariant "forwarded exactly when the arrived set covers the mask"
  forall l: leaf_t do
    forall t: tag_t do
      leaf[l].meta[t].forwarded
      = (!local_empty(leaf[l].meta[t].arrived)
         & local_covers(leaf[l].meta[t].arrived, leaf[l].meta[t].mask))
    end
  end;

-- COVERS
-- Each size reaches only some of these, so the others are written off by the
-- size condition in front.
cover "repeat queued before the leaf forwards"
  LOCAL_PORTS = 1
  | exists l: leaf_t do
      exists i: local_t do
        leaf[l].fifo[i].count > 0
        & leaf[l].fifo[i].entry[0].duplicate
        & !leaf[l].meta[leaf[l].fifo[i].entry[0].tag].forwarded
      end
    end;

cover "mask write waiting that will forward a partial"
  LOCAL_PORTS = 1
  | exists l: leaf_t do
      leaf[l].cfg_valid
      & !leaf[l].meta[leaf[l].cfg_tag].forwarded
      & !local_empty(leaf[l].meta[leaf[l].cfg_tag].arrived)
      & local_covers(leaf[l].meta[leaf[l].cfg_tag].arrived, leaf[l].cfg_mask)
    end;

cover "result from before a core reset held after core_ready rises"
  core_ready & consumer.count > 0 & consumer.entry[0].stale;

cover "round open while the consumer is full"
  TAG_COUNT = 1
  | (core_ready & spine.res_credits = 0
     & exists t: tag_t do spine.meta[t].state = ROUND_OPEN end);

cover "result waits for a credit"
  TAG_COUNT = 1 | (spine.egress.count > 0 & spine.res_credits = 0);

liveness "every round can finish" quiescent();
