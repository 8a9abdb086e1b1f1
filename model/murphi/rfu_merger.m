-- Feedback merger of one slice, one clk_core edge per rule firing

-- FAULT selects a broken variant for the model-bad run (0 is the design):
--   1 an eviction reads the store at once and leaves accumulator and queue alone
--   2 no forwarding from the write made at the read's own edge
--   3 no forwarding from the write stage
--   4 forwarding takes the minimum instead of replacing the read field
--   5 forwarding compares the word but not the field
--   6 the coalescer stalls only when the queue is full, so two more beats arrive
--   7 an eviction copies the accumulator but leaves it valid
--
-- Both L1 indexes of the model are even, so they share feedback bank 0 and
-- stand for its words 0 and 1. Each L1 bank owns one 16-bit field of a word.
const
  FAULT : 0;
  BANKS : 2;
  INDEXES : 2;
  DEPTH : 2;
  NONE : 1;

type
  bank_t : 0..BANKS-1;
  index_t : 0..INDEXES-1;
  value_t : 0..NONE;
  lane_t : 0..NONE*INDEXES;
  count_t : 0..DEPTH;

  op_kind_t : enum { UPDATE, EVICT };

  op_r : record
    kind : op_kind_t;
    index : index_t;
    bank : bank_t;
    value : value_t;
    expect : value_t;
  end;

  read_r : record
    valid : boolean;
    op : op_r;
    field : value_t;
  end;

  write_r : record
    valid : boolean;
    op : op_r;
    result : value_t;
    field : value_t;
  end;

  written_r : record
    valid : boolean;
    index : index_t;
    bank : bank_t;
    field : value_t;
  end;

  accumulator_r : record
    valid : boolean;
    index : index_t;
    value : value_t;
  end;

  lane_r : record
    present : boolean;
    index : index_t;
    value : value_t;
  end;

  stage_t : enum { EMPTY, BEAT, FILL, FLUSH };

var
  -- merger state
  accumulators : array [bank_t] of accumulator_r;
  store : array [index_t] of array [bank_t] of value_t;
  queue : array [count_t] of op_r;
  queued : count_t;
  read_stage : read_r;
  write_stage : write_r;
  written : written_r;
  look_ready : boolean;
  coalescer_ready : array [0..1] of boolean;

  -- slice bank stage
  stage : stage_t;
  lanes : array [bank_t] of lane_r;
  fill_bank : bank_t;
  fill_index : index_t;
  flush_index : index_t;
  flush_draining : boolean;

  -- minimum requested of each resident line since its last write-back
  ghost : array [bank_t] of array [index_t] of value_t;

function vmin(a : value_t; b : value_t) : value_t;
begin
  if a < b then return a; end;
  return b;
end;

procedure push(op : op_r);
begin
  if queued = DEPTH then error "update queue overflow"; end;
  queue[queued] := op;
  queued := queued + 1;
end;

-- eviction op of one line, carrying the accumulator if it holds that line
function evict_op(b : bank_t; i : index_t) : op_r;
var op : op_r;
begin
  op.kind := EVICT;
  op.index := i;
  op.bank := b;
  op.expect := ghost[b][i];
  op.value := NONE;
  if FAULT != 1 & accumulators[b].valid & accumulators[b].index = i then
    op.value := accumulators[b].value;
    if FAULT != 7 then
      accumulators[b].valid := false;
      undefine accumulators[b].index;
      undefine accumulators[b].value;
    end;
  end;
  return op;
end;

function idle() : boolean;
begin
  return queued = 0 & !read_stage.valid & !write_stage.valid;
end;

-- The queue gives its head to the read stage at every edge, so one entry
-- frees as the beat's updates arrive.
function beat_fits() : boolean;
var updates : 0..BANKS;
var free : 0..DEPTH;
begin
  if FAULT = 6 then return look_ready; end;
  updates := 0;
  for b : bank_t do
    if lanes[b].present & accumulators[b].valid & accumulators[b].index != lanes[b].index
       & accumulators[b].value != NONE then
      updates := updates + 1;
    end;
  end;
  free := DEPTH - queued;
  if queued > 0 then free := free + 1; end;
  return updates <= free;
end;

-- the bank stage takes a new occupant at this edge
function stage_frees() : boolean;
begin
  switch stage
  case EMPTY: return true;
  case BEAT: return beat_fits();
  case FILL: return queued < DEPTH;
  case FLUSH: return flush_draining & idle();
  end;
end;

startstate
begin
  for b : bank_t do
    accumulators[b].valid := false;
    undefine accumulators[b].index;
    undefine accumulators[b].value;
    for i : index_t do
      store[i][b] := NONE;
      ghost[b][i] := NONE;
    end;
    lanes[b].present := false;
    undefine lanes[b].index;
    undefine lanes[b].value;
  end;
  undefine queue;
  queued := 0;
  read_stage.valid := false;
  undefine read_stage.op;
  undefine read_stage.field;
  write_stage.valid := false;
  undefine write_stage.op;
  undefine write_stage.result;
  undefine write_stage.field;
  written.valid := false;
  undefine written.index;
  undefine written.bank;
  undefine written.field;
  look_ready := true;
  for d : 0..1 do coalescer_ready[d] := true; end;
  stage := EMPTY;
  undefine fill_bank;
  undefine fill_index;
  undefine flush_index;
  flush_draining := false;
end;

-- next: 0 bubble, 1 beat, 2 fill, 3 flush; lane codes 0 none, else index and value
procedure edge(next : 0..3; lane0 : lane_t; lane1 : lane_t; fb : bank_t; fi : index_t);
var
  old_store : array [index_t] of array [bank_t] of value_t;
  old_write : write_r;
  old_written : written_r;
  old_queued : count_t;
  base : value_t;
  op : op_r;
  leaves : boolean;
  fits : boolean;
begin
  fits := stage = BEAT & beat_fits();
  old_store := store;
  old_write := write_stage;
  old_written := written;
  old_queued := queued;

  -- write stage
  if write_stage.valid then
    store[write_stage.op.index][write_stage.op.bank] := write_stage.field;
    if write_stage.op.kind = EVICT then
      assert write_stage.result = write_stage.op.expect "write-back differs from the line's requests";
    end;
    written.valid := true;
    written.index := write_stage.op.index;
    written.bank := write_stage.op.bank;
    written.field := write_stage.field;
  else
    written.valid := false;
    undefine written.index;
    undefine written.bank;
    undefine written.field;
  end;

  -- read data to write stage, forwarding from the two writes the read did not see
  if read_stage.valid then
    base := read_stage.field;
    if FAULT != 2 & old_written.valid & old_written.index = read_stage.op.index
       & (old_written.bank = read_stage.op.bank | FAULT = 5) then
      if FAULT = 4 then base := vmin(base, old_written.field); else base := old_written.field; end;
    end;
    if FAULT != 3 & old_write.valid & old_write.op.index = read_stage.op.index
       & (old_write.op.bank = read_stage.op.bank | FAULT = 5) then
      if FAULT = 4 then base := vmin(base, old_write.field); else base := old_write.field; end;
    end;
    write_stage.valid := true;
    write_stage.op := read_stage.op;
    write_stage.result := vmin(base, read_stage.op.value);
    if read_stage.op.kind = EVICT then
      write_stage.field := NONE;
    else
      write_stage.field := write_stage.result;
    end;
  else
    write_stage.valid := false;
    undefine write_stage.op;
    undefine write_stage.result;
    undefine write_stage.field;
  end;

  -- queue head to read stage; the register file returns the word before this edge's write
  read_stage.valid := false;
  undefine read_stage.op;
  undefine read_stage.field;
  if FAULT = 1 & stage = FILL & old_queued < DEPTH then
    op := evict_op(fill_bank, fill_index);
    read_stage.valid := true;
    read_stage.op := op;
    read_stage.field := old_store[op.index][op.bank];
  elsif queued > 0 then
    read_stage.valid := true;
    read_stage.op := queue[0];
    read_stage.field := old_store[queue[0].index][queue[0].bank];
    for q : count_t do
      if q + 1 < queued then queue[q] := queue[q + 1]; end;
    end;
    queued := queued - 1;
    undefine queue[queued];
  end;

  -- bank stage
  leaves := false;
  switch stage
  case BEAT:
    if fits then
      for b : bank_t do
        if lanes[b].present then
          ghost[b][lanes[b].index] := vmin(ghost[b][lanes[b].index], lanes[b].value);
          if accumulators[b].valid & accumulators[b].index = lanes[b].index then
            accumulators[b].value := vmin(accumulators[b].value, lanes[b].value);
          else
            if accumulators[b].valid & accumulators[b].value != NONE then
              op.kind := UPDATE;
              op.index := accumulators[b].index;
              op.bank := b;
              op.value := accumulators[b].value;
              undefine op.expect;
              push(op);
            end;
            accumulators[b].valid := true;
            accumulators[b].index := lanes[b].index;
            accumulators[b].value := lanes[b].value;
          end;
        end;
        lanes[b].present := false;
        undefine lanes[b].index;
        undefine lanes[b].value;
      end;
      leaves := true;
    end;
  case FILL:
    if old_queued < DEPTH then
      if FAULT != 1 then
        push(evict_op(fill_bank, fill_index));
      end;
      ghost[fill_bank][fill_index] := NONE;
      undefine fill_bank;
      undefine fill_index;
      leaves := true;
    end;
  case FLUSH:
    if flush_draining then
      if idle() then
        for b : bank_t do
          assert !accumulators[b].valid | accumulators[b].value = NONE "flush left feedback in an accumulator";
          for i : index_t do
            assert store[i][b] = NONE "flush left feedback in the store";
          end;
        end;
        flush_draining := false;
        leaves := true;
      end;
    elsif old_queued + BANKS <= DEPTH then
      for b : bank_t do
        push(evict_op(b, flush_index));
        ghost[b][flush_index] := NONE;
      end;
      if flush_index = INDEXES - 1 then
        undefine flush_index;
        flush_draining := true;
      else
        flush_index := flush_index + 1;
      end;
    end;
  end;

  if FAULT = 6 then
    look_ready := coalescer_ready[1];
    coalescer_ready[1] := coalescer_ready[0];
    coalescer_ready[0] := queued < DEPTH;
  end;

  -- next occupant of the bank stage
  if stage = EMPTY | leaves then
    stage := EMPTY;
    switch next
    case 1:
      if lane0 != 0 | lane1 != 0 then
        stage := BEAT;
        for b : bank_t do
          if (b = 0 & lane0 != 0) | (b = 1 & lane1 != 0) then
            lanes[b].present := true;
            if b = 0 then
              lanes[b].index := (lane0 - 1) / NONE;
              lanes[b].value := (lane0 - 1) % NONE;
            else
              lanes[b].index := (lane1 - 1) / NONE;
              lanes[b].value := (lane1 - 1) % NONE;
            end;
          end;
        end;
      end;
    case 2:
      stage := FILL;
      fill_bank := fb;
      fill_index := fi;
    case 3:
      stage := FLUSH;
      flush_index := 0;
    end;
  end;
end;

rule "clk_core edge, bank stage gets nothing"
  true
==>
begin
  edge(0, 0, 0, 0, 0);
end;

ruleset lane0 : lane_t; lane1 : lane_t do
  rule "clk_core edge, bank stage gets a beat"
    stage_frees() & (lane0 != 0 | lane1 != 0)
  ==>
  begin
    edge(1, lane0, lane1, 0, 0);
  end;
end;

ruleset fb : bank_t; fi : index_t do
  rule "clk_core edge, bank stage gets a fill"
    stage_frees()
  ==>
  begin
    edge(2, 0, 0, fb, fi);
  end;
end;

rule "clk_core edge, bank stage gets a flush"
  stage_frees()
==>
begin
  edge(3, 0, 0, 0, 0);
end;

invariant "queue within its depth"
  queued <= DEPTH;

liveness "merger drains"
  stage = EMPTY & idle();
