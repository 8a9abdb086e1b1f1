-- Line fills, invalidation and feedback write-backs between the slices, the top and memory

-- FAULT selects a broken variant for the model-bad run (0 is the design):
--   1 a stale miss register takes new waiters
--   2 a stale miss register writes the L2 array
--   3 after a core reset the fabric side counts responses off instead of draining first
--   4 the write-back writes without the exclusive monitor and never retries
--   5 no reissue after a fabric reset
--   6 a write-back merges into a slot whose read is already issued
--   7 an invalidate returns its result before ctl_inv_ack
--   8 the top acknowledges a write-back when it takes it, not when memory has it
const
  FAULT : 0;
  LINES : true;
  FEEDBACK : true;
  SLICES : 2;
  REGS : 2;
  SLOTS : 2;
  LAST_VERSION : 1;
  WB_LIMIT : 1;
  RESETS : 2;
  NONE : 1;

type
  slice_t : scalarset(SLICES);
  reg_t : 0..REGS-1;
  slot_t : 0..SLOTS-1;
  id_t : 0..REGS+SLOTS-1;
  version_t : 0..LAST_VERSION;
  epoch_t : 0..3;
  nibble_t : 0..NONE;
  region_t : 0..1;
  feedback_t : array [region_t] of nibble_t;
  count_t : 0..2*(REGS+SLOTS);
  wb_count_t : 0..WB_LIMIT;

  slice_op_t : enum { S_IDLE, S_MISS, S_INV, S_FLUSH };

  slice_r : record
    op : slice_op_t;
    line_valid : boolean;
    line_version : version_t;
    epoch : epoch_t;
    floor : version_t;
    field : feedback_t;
    wb_open : wb_count_t;
    miss_msg : boolean;
    miss_epoch : epoch_t;
    inv_msg : boolean;
    inv_wait : boolean;
    wb_msg : boolean;
    wb_data : feedback_t;
  end;

  reg_r : record
    busy : boolean;
    stale : boolean;
    issued : boolean;
    waiting : array [slice_t] of boolean;
    waiting_epoch : array [slice_t] of epoch_t;
  end;

  slot_state_t : enum { W_FREE, W_WAIT, W_ISSUED };

  slot_r : record
    state : slot_state_t;
    data : feedback_t;
    acks : array [slice_t] of wb_count_t;
  end;

  txn_kind_t : enum { T_IDLE, T_READ, T_XREAD, T_XWRITE };

  txn_r : record
    kind : txn_kind_t;
    data : feedback_t;
    write : feedback_t;
  end;

  beat_r : record
    kind : txn_kind_t;
    version : version_t;
    value : feedback_t;
    exokay : boolean;
  end;

  bus_r : record
    count : 0..2;
    entry : array [0..1] of beat_r;
  end;

var
  -- slices and top (clk_core)
  slices : array [slice_t] of slice_r;
  l2_valid : boolean;
  l2_version : version_t;
  regs : array [reg_t] of reg_r;
  slots : array [slot_t] of slot_r;

  -- crossing FIFOs, one place per miss register and slot
  req_fill : array [reg_t] of boolean;
  req_wb : array [slot_t] of boolean;
  req_wb_data : array [slot_t] of feedback_t;
  rsp_fill : array [reg_t] of boolean;
  rsp_fill_version : array [reg_t] of version_t;
  rsp_wb : array [slot_t] of boolean;

  -- fabric engine (clk_fabric)
  fabric_reset : boolean;
  draining : boolean;
  discard : count_t;
  outstanding : count_t;
  txns : array [id_t] of txn_r;

  -- AXI slave: per-ID queues, map word, feedback entry, exclusive monitor
  bus : array [id_t] of bus_r;
  map_version : version_t;
  memory_fb : feedback_t;
  reserved : array [slot_t] of boolean;

  -- minimum of every write-back acknowledged and every other master's write
  acked : feedback_t;

  -- resets still allowed; liveness is judged once they are used up
  resets_left : 0..RESETS;

-- feedback arithmetic
function fb_min(a : feedback_t; b : feedback_t) : feedback_t;
var r : feedback_t;
begin
  for n : region_t do
    if a[n] < b[n] then r[n] := a[n]; else r[n] := b[n]; end;
  end;
  return r;
end;

function fb_le(a : feedback_t; b : feedback_t) : boolean;
begin
  return forall n : region_t do a[n] <= b[n] end;
end;

function fb_none(a : feedback_t) : boolean;
begin
  return forall n : region_t do a[n] = NONE end;
end;

function fb_all_none() : feedback_t;
var r : feedback_t;
begin
  for n : region_t do r[n] := NONE; end;
  return r;
end;

-- slice side
procedure clear_slice(s : slice_t);
begin
  slices[s].op := S_IDLE;
  slices[s].line_valid := false;
  undefine slices[s].line_version;
  slices[s].epoch := 0;
  slices[s].floor := map_version;
  slices[s].field := fb_all_none();
  slices[s].wb_open := 0;
  slices[s].miss_msg := false;
  undefine slices[s].miss_epoch;
  slices[s].inv_msg := false;
  slices[s].inv_wait := false;
  slices[s].wb_msg := false;
  undefine slices[s].wb_data;
end;

procedure deliver_fill(s : slice_t; version : version_t; epoch : epoch_t);
begin
  if slices[s].op != S_MISS then error "fill for a slice with no miss outstanding"; end;
  if epoch != slices[s].epoch then error "fill with an old epoch reached a waiting slice"; end;
  slices[s].line_valid := true;
  slices[s].line_version := version;
  slices[s].op := S_IDLE;
end;

procedure send_wb(s : slice_t);
begin
  slices[s].wb_msg := true;
  slices[s].wb_data := slices[s].field;
  slices[s].wb_open := slices[s].wb_open + 1;
  slices[s].field := fb_all_none();
end;

-- top side
procedure free_reg(r : reg_t);
begin
  regs[r].busy := false;
  undefine regs[r].stale;
  undefine regs[r].issued;
  for s : slice_t do
    regs[r].waiting[s] := false;
    undefine regs[r].waiting_epoch[s];
  end;
end;

procedure free_slot(k : slot_t);
begin
  slots[k].state := W_FREE;
  undefine slots[k].data;
  for s : slice_t do slots[k].acks[s] := 0; end;
end;

-- fabric side
procedure bus_push(id : id_t; kind : txn_kind_t);
var n : 0..2;
begin
  n := bus[id].count;
  if n = 2 then error "more than two transactions on one AXI ID"; end;
  bus[id].entry[n].kind := kind;
  switch kind
  case T_READ:
    bus[id].entry[n].version := map_version;
  case T_XREAD:
    bus[id].entry[n].value := memory_fb;
    reserved[id - REGS] := true;
  case T_XWRITE:
    if FAULT = 4 then
      bus[id].entry[n].exokay := true;
      memory_fb := txns[id].write;
    else
      bus[id].entry[n].exokay := reserved[id - REGS];
      if reserved[id - REGS] then
        memory_fb := txns[id].write;
        for k : slot_t do reserved[k] := false; end;
      end;
    end;
  end;
  bus[id].count := n + 1;
  outstanding := outstanding + 1;
end;

procedure bus_pop(id : id_t);
begin
  bus[id].entry[0] := bus[id].entry[1];
  undefine bus[id].entry[1];
  bus[id].count := bus[id].count - 1;
  outstanding := outstanding - 1;
end;

procedure clear_txn(id : id_t);
begin
  txns[id].kind := T_IDLE;
  undefine txns[id].data;
  undefine txns[id].write;
end;

function response_blocked(id : id_t) : boolean;
begin
  if id < REGS then return rsp_fill[id]; end;
  return rsp_wb[id - REGS];
end;

function quiescent() : boolean;
begin
  return (forall s : slice_t do
            slices[s].op = S_IDLE & !slices[s].miss_msg & !slices[s].inv_msg &
            !slices[s].inv_wait & !slices[s].wb_msg & slices[s].wb_open = 0 end)
       & (forall r : reg_t do !regs[r].busy & !req_fill[r] & !rsp_fill[r] end)
       & (forall k : slot_t do slots[k].state = W_FREE & !req_wb[k] & !rsp_wb[k] end)
       & (forall id : id_t do bus[id].count = 0 end)
       & !fabric_reset & !draining & discard = 0;
end;

startstate
begin
  map_version := 0;
  memory_fb := fb_all_none();
  resets_left := RESETS;
  acked := fb_all_none();
  for s : slice_t do clear_slice(s); end;
  l2_valid := false;
  undefine l2_version;
  for r : reg_t do
    free_reg(r);
    req_fill[r] := false;
    rsp_fill[r] := false;
    undefine rsp_fill_version[r];
  end;
  for k : slot_t do
    free_slot(k);
    req_wb[k] := false;
    undefine req_wb_data[k];
    rsp_wb[k] := false;
    reserved[k] := false;
  end;
  fabric_reset := false;
  draining := false;
  discard := 0;
  outstanding := 0;
  for id : id_t do
    clear_txn(id);
    bus[id].count := 0;
    undefine bus[id].entry;
  end;
end;

-- slice: lookups, evictions, configuration beats
ruleset s : slice_t do

  ruleset lo : nibble_t; hi : nibble_t do
    rule "slice hit records feedback"
      FEEDBACK & slices[s].op = S_IDLE & (slices[s].line_valid | !LINES) & (lo != NONE | hi != NONE)
    ==>
    var v : feedback_t;
    begin
      v[0] := lo;
      v[1] := hi;
      slices[s].field := fb_min(slices[s].field, v);
    end;
  end;

  rule "slice miss"
    LINES & slices[s].op = S_IDLE & !slices[s].line_valid
  ==>
  begin
    slices[s].op := S_MISS;
    slices[s].miss_msg := true;
    slices[s].miss_epoch := slices[s].epoch;
  end;

  -- a fill of another line replaces X, valid or not, because the field follows the tag
  rule "slice evicts line"
    slices[s].op = S_IDLE & (slices[s].line_valid | !fb_none(slices[s].field))
    & !slices[s].wb_msg & slices[s].wb_open < WB_LIMIT
  ==>
  begin
    slices[s].line_valid := false;
    undefine slices[s].line_version;
    if !fb_none(slices[s].field) then send_wb(s); end;
  end;

  rule "slice invalidate"
    LINES & slices[s].op = S_IDLE & !slices[s].inv_wait
  ==>
  begin
    slices[s].line_valid := false;
    undefine slices[s].line_version;
    slices[s].epoch := (slices[s].epoch + 1) % 4;
    slices[s].floor := map_version;
    slices[s].inv_msg := true;
    slices[s].inv_wait := true;
    if FAULT != 7 then slices[s].op := S_INV; end;
  end;

  rule "slice flush"
    FEEDBACK & slices[s].op = S_IDLE & !slices[s].wb_msg & slices[s].wb_open < WB_LIMIT
  ==>
  begin
    if !fb_none(slices[s].field) then send_wb(s); end;
    slices[s].op := S_FLUSH;
  end;

  rule "slice flush result"
    slices[s].op = S_FLUSH & !slices[s].wb_msg & slices[s].wb_open = 0
  ==>
  begin
    slices[s].op := S_IDLE;
  end;

end;

-- top: line requests, L2, miss registers
ruleset s : slice_t do

  rule "top miss hits L2"
    slices[s].miss_msg & l2_valid
  ==>
  begin
    slices[s].miss_msg := false;
    deliver_fill(s, l2_version, slices[s].miss_epoch);
    undefine slices[s].miss_epoch;
  end;

  ruleset r : reg_t do

    rule "top miss joins a miss register"
      slices[s].miss_msg & !l2_valid & regs[r].busy & (!regs[r].stale | FAULT = 1)
    ==>
    begin
      slices[s].miss_msg := false;
      regs[r].waiting[s] := true;
      regs[r].waiting_epoch[s] := slices[s].miss_epoch;
      undefine slices[s].miss_epoch;
    end;

    rule "top miss allocates a miss register"
      slices[s].miss_msg & !l2_valid & !regs[r].busy
      & !(exists q : reg_t do regs[q].busy & !regs[q].stale end)
    ==>
    begin
      slices[s].miss_msg := false;
      regs[r].busy := true;
      regs[r].stale := false;
      regs[r].issued := false;
      regs[r].waiting[s] := true;
      regs[r].waiting_epoch[s] := slices[s].miss_epoch;
      undefine slices[s].miss_epoch;
    end;

  end;

  rule "top invalidates L2"
    slices[s].inv_msg
  ==>
  begin
    slices[s].inv_msg := false;
    l2_valid := false;
    undefine l2_version;
    for r : reg_t do
      if regs[r].busy then regs[r].stale := true; end;
    end;
    if !slices[s].inv_wait then error "ctl_inv_ack for a slice with no invalidate outstanding"; end;
    slices[s].inv_wait := false;
    if slices[s].op = S_INV then slices[s].op := S_IDLE; end;
  end;

  ruleset k : slot_t do

    rule "top merges a write-back"
      slices[s].wb_msg
      & (slots[k].state = W_WAIT | (FAULT = 6 & slots[k].state = W_ISSUED))
    ==>
    begin
      slots[k].data := fb_min(slots[k].data, slices[s].wb_data);
      if FAULT = 8 then
        assert fb_le(memory_fb, slices[s].wb_data) "wb_ack before memory holds the minimum";
        slices[s].wb_open := slices[s].wb_open - 1;
      else
        slots[k].acks[s] := slots[k].acks[s] + 1;
      end;
      slices[s].wb_msg := false;
      undefine slices[s].wb_data;
    end;

    rule "top takes a write-back slot"
      slices[s].wb_msg & slots[k].state = W_FREE
      & !(exists q : slot_t do slots[q].state = W_WAIT end)
    ==>
    begin
      slots[k].state := W_WAIT;
      slots[k].data := slices[s].wb_data;
      if FAULT = 8 then
        assert fb_le(memory_fb, slices[s].wb_data) "wb_ack before memory holds the minimum";
        slices[s].wb_open := slices[s].wb_open - 1;
      else
        slots[k].acks[s] := 1;
      end;
      slices[s].wb_msg := false;
      undefine slices[s].wb_data;
    end;

  end;

end;

ruleset r : reg_t do

  rule "top issues a fill read"
    regs[r].busy & !regs[r].issued & !req_fill[r]
  ==>
  begin
    regs[r].issued := true;
    req_fill[r] := true;
  end;

  rule "top takes a fill response"
    rsp_fill[r]
  ==>
  begin
    if !regs[r].busy then error "fill response for a free miss register"; end;
    for s : slice_t do
      if regs[r].waiting[s] then
        deliver_fill(s, rsp_fill_version[r], regs[r].waiting_epoch[s]);
      end;
    end;
    if !regs[r].stale | FAULT = 2 then
      l2_valid := true;
      l2_version := rsp_fill_version[r];
    end;
    free_reg(r);
    rsp_fill[r] := false;
    undefine rsp_fill_version[r];
  end;

end;

ruleset k : slot_t do

  rule "top issues a write-back"
    slots[k].state = W_WAIT & !req_wb[k]
  ==>
  begin
    slots[k].state := W_ISSUED;
    req_wb[k] := true;
    req_wb_data[k] := slots[k].data;
  end;

  rule "top takes a write-back completion"
    rsp_wb[k]
  ==>
  begin
    if slots[k].state != W_ISSUED then error "write-back completion for a slot with nothing issued"; end;
    assert fb_le(memory_fb, slots[k].data) "wb_ack before memory holds the minimum";
    for s : slice_t do
      if slots[k].acks[s] > slices[s].wb_open then error "wb_ack with no write-back open"; end;
      slices[s].wb_open := slices[s].wb_open - slots[k].acks[s];
    end;
    acked := fb_min(acked, slots[k].data);
    free_slot(k);
    rsp_wb[k] := false;
  end;

end;

rule "L2 replaces line X"
  l2_valid
==>
begin
  l2_valid := false;
  undefine l2_version;
end;

-- fabric engine
ruleset r : reg_t do
  rule "fabric issues a fill read"
    !fabric_reset & req_fill[r] & (!draining | FAULT = 3)
  ==>
  begin
    if FAULT != 3 & txns[r].kind != T_IDLE then error "fill command on a busy AXI ID"; end;
    req_fill[r] := false;
    txns[r].kind := T_READ;
    bus_push(r, T_READ);
  end;
end;

ruleset k : slot_t do
  rule "fabric starts a write-back"
    !fabric_reset & req_wb[k] & (!draining | FAULT = 3)
  ==>
  begin
    if FAULT != 3 & txns[REGS + k].kind != T_IDLE then error "write-back command on a busy AXI ID"; end;
    req_wb[k] := false;
    txns[REGS + k].kind := T_XREAD;
    txns[REGS + k].data := req_wb_data[k];
    undefine req_wb_data[k];
    bus_push(REGS + k, T_XREAD);
  end;
end;

-- AXI responses: any ID may go next, one ID in order
ruleset id : id_t do
  rule "AXI response"
    !fabric_reset & bus[id].count > 0
    & (draining | discard > 0 | !response_blocked(id))
  ==>
  var head : beat_r;
  var fell : feedback_t;
  begin
    head := bus[id].entry[0];
    bus_pop(id);

    if draining then
      if outstanding = 0 then draining := false; end;
    elsif discard > 0 then
      discard := discard - 1;
    else
      if txns[id].kind != head.kind then error "AXI response for no transaction on its ID"; end;
      switch head.kind
      case T_READ:
        rsp_fill[id] := true;
        rsp_fill_version[id] := head.version;
        clear_txn(id);
      case T_XREAD:
        fell := fb_min(head.value, txns[id].data);
        if fell = head.value then
          rsp_wb[id - REGS] := true;
          clear_txn(id);
        else
          txns[id].kind := T_XWRITE;
          txns[id].write := fell;
          bus_push(id, T_XWRITE);
        end;
      case T_XWRITE:
        if head.exokay then
          rsp_wb[id - REGS] := true;
          clear_txn(id);
        else
          txns[id].kind := T_XREAD;
          undefine txns[id].write;
          bus_push(id, T_XREAD);
        end;
      end;
    end;
  end;
end;

-- another master performs its own minimum on the feedback entry
ruleset lo : nibble_t; hi : nibble_t do
  rule "other master writes the feedback entry"
    FEEDBACK
  ==>
  var v : feedback_t;
  begin
    v[0] := lo;
    v[1] := hi;
    memory_fb := fb_min(memory_fb, v);
    for k : slot_t do reserved[k] := false; end;
    acked := fb_min(acked, v);
  end;
end;

rule "driver updates the map word"
  LINES & map_version < LAST_VERSION
==>
begin
  map_version := map_version + 1;
end;

-- resets
rule "rst_core_n alone"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for s : slice_t do clear_slice(s); end;
  l2_valid := false;
  undefine l2_version;
  for r : reg_t do
    free_reg(r);
    req_fill[r] := false;
    rsp_fill[r] := false;
    undefine rsp_fill_version[r];
  end;
  for k : slot_t do
    free_slot(k);
    req_wb[k] := false;
    undefine req_wb_data[k];
    rsp_wb[k] := false;
  end;
  for id : id_t do clear_txn(id); end;
  if FAULT = 3 then
    discard := outstanding;
  else
    draining := outstanding > 0;
  end;
end;

rule "rst_fabric_n asserted"
  resets_left > 0 & !fabric_reset
==>
begin
  resets_left := resets_left - 1;
  fabric_reset := true;
  draining := false;
  discard := 0;
  outstanding := 0;
  for id : id_t do
    clear_txn(id);
    bus[id].count := 0;
    undefine bus[id].entry;
  end;
  for k : slot_t do reserved[k] := false; end;
end;

rule "core side sees rst_fabric_n"
  fabric_reset
==>
begin
  for r : reg_t do
    req_fill[r] := false;
    rsp_fill[r] := false;
    undefine rsp_fill_version[r];
    if regs[r].busy & FAULT != 5 then regs[r].issued := false; end;
  end;
  for k : slot_t do
    if req_wb[k] then undefine req_wb_data[k]; end;
    req_wb[k] := false;
    rsp_wb[k] := false;
    if slots[k].state = W_ISSUED & FAULT != 5 then slots[k].state := W_WAIT; end;
  end;
  fabric_reset := false;
end;

rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- properties
invariant "no line older than the last invalidate"
  forall s : slice_t do
    slices[s].line_valid -> slices[s].line_version >= slices[s].floor
  end;

invariant "memory holds every acknowledged minimum"
  fb_le(memory_fb, acked);

invariant "one live miss register per line"
  forall p : reg_t do forall q : reg_t do
    (p != q & regs[p].busy & regs[q].busy) -> (regs[p].stale | regs[q].stale)
  end end;

invariant "one transaction per AXI ID"
  FAULT = 3 | (forall id : id_t do bus[id].count <= 1 end);

liveness "every request completes"
  resets_left > 0 | quiescent();
