-- Bank read-modify-write pipeline

-- Cut down to run in under five minutes: every property starts at the largest value, updates are
-- limited to min 0, min 1 and add 1, at most five are accepted, and the liveness check is left to the
-- drain bound below. Maintenance and BIST access to the bank are not modelled.

const
  QUEUE_DEPTH: 2;
  UPDATES: 5;
  VALUES: 3;
  DRAIN_BOUND: QUEUE_DEPTH + 4;

  -- Set by the Makefile to check that a known bug is caught:
  -- 1 forwards from the array, 2 forwards over two earlier updates only,
  -- 3 forwards by vertex, 4 drops a bit set in the write-back cycle,
  -- 5 merges a masked write into a word whose valid flop is clear.
  FAULT: 0;

type
  Value: 0..VALUES-1;
  Increment: 0..1;
  Vertex: 0..2;
  Word: 0..1;
  Half: 0..1;
  FrontierBit: 0..2;
  Tag: 0..UPDATES;
  Operation: enum { MIN, ADD };
  WordData: array [Half] of Value;
  FrontierData: array [FrontierBit] of boolean;

  Request: record
    vertex: Vertex;
    operation: Operation;
    value: Value;
    tag: Tag;
  end;

  ReadStage: record
    valid: boolean;
    request: Request;
    undefined_data: boolean;
    data: WordData;
  end;

  ResultStage: record
    valid: boolean;
    request: Request;
    result: WordData;
    changed: boolean;
  end;

  History: record
    valid: boolean;
    word: Word;
    data: WordData;
  end;

var
  -- bank queue and pipeline
  queue: array [0..QUEUE_DEPTH-1] of Request;
  queue_count: 0..QUEUE_DEPTH;
  address_stage: ReadStage;
  data_stage: ReadStage;
  result_stage: ResultStage;
  history: array [1..2] of History;

  -- property macro
  property: array [Word] of WordData;
  last_write_tag: Tag;

  -- frontier macro and bit-set buffer
  frontier: array [Word] of FrontierData;
  frontier_valid: array [Word] of boolean;
  dirty: array [Word] of FrontierData;
  writeback_pointer: Word;

  -- reference in acceptance order
  accepted: Tag;
  reference: array [Vertex] of Value;
  reference_frontier: array [Word] of FrontierData;
  quiet_cycles: 0..DRAIN_BOUND;

-- Map vertices to words and bits

function WordOf(vertex: Vertex): Word;
begin
  if vertex = 2 then
    return 1;
  endif;
  return 0;
end;

function HalfOf(vertex: Vertex): Half;
begin
  if vertex = 1 then
    return 1;
  endif;
  return 0;
end;

-- Vertex 2 sits in another frontier word; bit 2 of word 0 belongs to another bank of the group.
function FrontierBitOf(vertex: Vertex): FrontierBit;
begin
  if vertex = 1 then
    return 1;
  endif;
  return 0;
end;

function Apply(operation: Operation; old: Value; value: Value): Value;
begin
  if operation = ADD then
    return (old + value) % VALUES;
  endif;
  if value < old then
    return value;
  endif;
  return old;
end;

-- Leave out add 0, an update that never changes a value
function Useful(operation: Operation; value: Increment): boolean;
begin
  return operation = MIN | value != 0;
end;

function PipelineEmpty(): boolean;
begin
  return queue_count = 0
       & !address_stage.valid
       & !data_stage.valid
       & !result_stage.valid;
end;

function BitsetEmpty(): boolean;
begin
  for w: Word do
    for b: FrontierBit do
      if dirty[w][b] then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

-- Clear idle fields

procedure ClearReadStage(var stage: ReadStage);
begin
  stage.valid := false;
  undefine stage.request;
  undefine stage.undefined_data;
  undefine stage.data;
end;

procedure ClearResultStage(var stage: ResultStage);
begin
  stage.valid := false;
  undefine stage.request;
  undefine stage.result;
  undefine stage.changed;
end;

procedure ClearHistory(var entry: History);
begin
  entry.valid := false;
  undefine entry.word;
  undefine entry.data;
end;

-- Accept one update into the bank queue and the reference

procedure Accept(vertex: Vertex; operation: Operation; value: Value);
var
  old: Value;
  new: Value;
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  accepted := accepted + 1;
  old := reference[vertex];
  new := Apply(operation, old, value);
  reference[vertex] := new;
  if new != old then
    reference_frontier[WordOf(vertex)][FrontierBitOf(vertex)] := true;
  endif;
  queue[queue_count].vertex := vertex;
  queue[queue_count].operation := operation;
  queue[queue_count].value := value;
  queue[queue_count].tag := accepted;
  queue_count := queue_count + 1;
  quiet_cycles := 0;
end;

-- Select the old word for the compute stage

function SameSource(word: Word; half: Half; entry_word: Word; entry_vertex: Vertex): boolean;
begin
  if FAULT = 3 then
    return word = entry_word & half = HalfOf(entry_vertex);
  endif;
  return word = entry_word;
end;

function ComputeSource(): WordData;
var
  word: Word;
  half: Half;
begin
  word := WordOf(data_stage.request.vertex);
  half := HalfOf(data_stage.request.vertex);
  if FAULT != 1 then
    if result_stage.valid then
      if SameSource(word, half, WordOf(result_stage.request.vertex), result_stage.request.vertex) then
        return result_stage.result;
      endif;
    endif;
    if history[1].valid then
      if history[1].word = word then
        return history[1].data;
      endif;
    endif;
    if FAULT != 2 & history[2].valid then
      if history[2].word = word then
        return history[2].data;
      endif;
    endif;
  endif;
  assert !data_stage.undefined_data "read data from a same-word read and write consumed";
  return data_stage.data;
end;

-- Advance every register by one clock edge

procedure Clock(other_bank_set: boolean);
var
  source: WordData;
  next_result: ResultStage;
  next_address: ReadStage;
  head_word: Word;
  write_valid: boolean;
  write_word: Word;
  written: array [Word] of 0..2;
  sets: array [Word] of FrontierData;
  target: Word;
  found: boolean;
  mask: FrontierData;
begin
  -- Compute the merged word from the newest copy
  ClearResultStage(next_result);
  if data_stage.valid then
    source := ComputeSource();
    next_result.valid := true;
    next_result.request := data_stage.request;
    next_result.result := source;
    next_result.result[HalfOf(data_stage.request.vertex)] :=
      Apply(data_stage.request.operation, source[HalfOf(data_stage.request.vertex)], data_stage.request.value);
    next_result.changed := next_result.result[HalfOf(data_stage.request.vertex)] != source[HalfOf(data_stage.request.vertex)];
  endif;

  -- Collect frontier set requests of this edge
  for w: Word do
    for b: FrontierBit do
      sets[w][b] := false;
    endfor;
  endfor;
  if other_bank_set then
    sets[0][2] := true;
  endif;

  -- Write the property word and shift the history
  for w: Word do
    written[w] := 0;
  endfor;
  write_valid := result_stage.valid;
  if write_valid then
    write_word := WordOf(result_stage.request.vertex);
    assert last_write_tag < result_stage.request.tag "property writes out of acceptance order";
    last_write_tag := result_stage.request.tag;
    if result_stage.changed then
      sets[write_word][FrontierBitOf(result_stage.request.vertex)] := true;
    endif;
  endif;

  -- Latch the read address of the queue head
  ClearReadStage(next_address);
  if queue_count > 0 then
    head_word := WordOf(queue[0].vertex);
    next_address.valid := true;
    next_address.request := queue[0];
    next_address.undefined_data := write_valid & write_word = head_word;
    if next_address.undefined_data then
      undefine next_address.data;
    else
      next_address.data := property[head_word];
    endif;
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  endif;

  if write_valid then
    property[write_word] := result_stage.result;
    written[write_word] := written[write_word] + 1;
    history[2] := history[1];
    history[1].valid := true;
    history[1].word := write_word;
    history[1].data := result_stage.result;
  else
    history[2] := history[1];
    ClearHistory(history[1]);
  endif;
  for w: Word do
    assert written[w] <= 1 "two writers on one property word";
  endfor;

  -- Shift the pipeline
  result_stage := next_result;
  data_stage := address_stage;
  address_stage := next_address;

  -- Write back one dirty frontier word, round robin
  found := false;
  target := writeback_pointer;
  for i: 0..1 do
    if !found then
      target := (writeback_pointer + i) % 2;
      for b: FrontierBit do
        if dirty[target][b] then
          found := true;
        endif;
      endfor;
    endif;
  endfor;
  if found then
    mask := dirty[target];
    for b: FrontierBit do
      if mask[b] then
        frontier[target][b] := true;
      elsif !frontier_valid[target] & FAULT != 5 then
        frontier[target][b] := false;
      endif;
      if mask[b] & !sets[target][b] then
        dirty[target][b] := false;
      endif;
      if FAULT = 4 then
        dirty[target][b] := false;
      endif;
    endfor;
    frontier_valid[target] := true;
    writeback_pointer := (target + 1) % 2;
  endif;

  -- Merge set requests into the dirty masks
  for w: Word do
    for b: FrontierBit do
      if sets[w][b] & !(FAULT = 4 & found & w = target) then
        dirty[w][b] := true;
      endif;
    endfor;
  endfor;
  if other_bank_set then
    reference_frontier[0][2] := true;
    quiet_cycles := 0;
  elsif quiet_cycles < DRAIN_BOUND then
    quiet_cycles := quiet_cycles + 1;
  endif;
end;

-- Start with stale bits in an invalidated next region

startstate "reset"
  queue_count := 0;
  undefine queue;
  ClearReadStage(address_stage);
  ClearReadStage(data_stage);
  ClearResultStage(result_stage);
  ClearHistory(history[1]);
  ClearHistory(history[2]);
  for w: Word do
    for h: Half do
      property[w][h] := VALUES - 1;
    endfor;
    for b: FrontierBit do
      frontier[w][b] := true;
      dirty[w][b] := false;
      reference_frontier[w][b] := false;
    endfor;
    frontier_valid[w] := false;
  endfor;
  last_write_tag := 0;
  writeback_pointer := 0;
  accepted := 0;
  for v: Vertex do
    reference[v] := VALUES - 1;
  endfor;
  quiet_cycles := 0;
endstartstate;

-- Clock without a new update

ruleset other_bank_set: boolean do
  rule "clock"
    true
  ==>
    Clock(other_bank_set);
  endrule;
endruleset;

-- Clock with one lane pushing into the bank

ruleset vertex: Vertex; operation: Operation; value: Increment; other_bank_set: boolean do
  rule "clock, one push"
    Useful(operation, value) & accepted < UPDATES & queue_count < QUEUE_DEPTH
  ==>
    Clock(other_bank_set);
    Accept(vertex, operation, value);
  endrule;
endruleset;

-- Clock with both lanes pushing into the bank

ruleset first_vertex: Vertex; first_operation: Operation; first_value: Increment;
        second_vertex: Vertex; second_operation: Operation; second_value: Increment do
  rule "clock, two pushes"
    Useful(first_operation, first_value) & Useful(second_operation, second_value)
    & accepted + 1 < UPDATES & queue_count + 1 < QUEUE_DEPTH
  ==>
    Clock(false);
    Accept(first_vertex, first_operation, first_value);
    Accept(second_vertex, second_operation, second_value);
  endrule;
endruleset;

-- Check data once the bank has drained

invariant "property equals reference after drain"
  PipelineEmpty() ->
    (property[0][0] = reference[0] & property[0][1] = reference[1] & property[1][0] = reference[2]);

invariant "next frontier equals reference after drain"
  (PipelineEmpty() & BitsetEmpty()) ->
    forall w: Word do
      forall b: FrontierBit do
        (frontier_valid[w] & frontier[w][b]) = reference_frontier[w][b]
      endforall
    endforall;

invariant "no frontier bit without a changed update"
  forall w: Word do
    forall b: FrontierBit do
      ((frontier_valid[w] & frontier[w][b]) | dirty[w][b]) -> reference_frontier[w][b]
    endforall
  endforall;

invariant "bank drains within the bound"
  quiet_cycles = DRAIN_BOUND -> (PipelineEmpty() & BitsetEmpty());
