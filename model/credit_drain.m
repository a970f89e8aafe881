-- Lane credits, in-flight count and drain

const
  FIFO_DEPTH: 2;
  BANK_QUEUE_DEPTH: 2;
  PIPELINE_STAGES: 3;
  STOP_DELAY: 2;
  COUNT_DELAY: 2;
  CREDIT_DELAY: 2;
  DONE_DELAY: 2;
  COMMAND_DELAY: 2;
  FLAG_DELAY: 2;
  SCAN_WORDS: 2;
  QUEUE_DEPTH: 1;
  MAX_COUNT: 15;
  DIRTY_WORDS: 16;

  -- Set by the Makefile to check that a known bug is caught:
  -- 1 tests the count as soon as the stop is raised, 2 leaves the bit-set buffer out of the idle flag,
  -- 3 stops acceptance before waiting for the scan, 4 clears the scan wait on the first low flag,
  -- 5 returns a lane credit when the update enters the FIFO.
  FAULT: 0;

  -- Wait until the stop has reached the ready flop and the last acceptance has reached the counter.
  STOP_WAIT: STOP_DELAY + 1 + COUNT_DELAY;

  -- Sample a partition flag only after a command has gone out and the flag has come back.
  FLAG_ROUND_TRIP: COMMAND_DELAY + 1 + FLAG_DELAY;

type
  Region: 0..1;
  Count: 0..MAX_COUNT;
  Command: enum { NO_COMMAND, ITERATION_START, MAINTENANCE };
  Request: enum { START, ACCESS };
  Phase: enum { IDLE, WAIT_SCAN, STOPPING, WAIT_COUNT, WAIT_IDLE, MAINTAIN };
  TileAction: enum { TILE_WAIT, TILE_TAKE_WORD, TILE_OTHER_WORK, TILE_SEND };

  Slot: record
    valid: boolean;
    region: Region;
  end;

var
  -- edge port and counter
  ready: boolean;
  stop: boolean;
  stop_pipe: array [1..STOP_DELAY] of boolean;
  edge_buffer: Slot;
  increment_pipe: array [1..COUNT_DELAY] of boolean;
  count: Count;

  -- crossbar, transport and credits
  crossbar: Slot;
  transport: Slot;
  credits: 0..FIFO_DEPTH;
  credit_pipe: array [1..CREDIT_DELAY] of boolean;

  -- partition lane, bank and bit-set buffer
  lane_fifo: array [0..FIFO_DEPTH-1] of Region;
  lane_count: 0..FIFO_DEPTH;
  bank_queue: array [0..BANK_QUEUE_DEPTH-1] of Region;
  bank_count: 0..BANK_QUEUE_DEPTH;
  pipeline: array [1..PIPELINE_STAGES] of Slot;
  dirty: 0..DIRTY_WORDS;
  partition_region: Region;
  maintenance_busy: boolean;

  -- partition flags and pulses towards the spine
  done_pipe: array [1..DONE_DELAY] of boolean;
  idle_pipe: array [1..FLAG_DELAY] of boolean;
  scan_pipe: array [1..FLAG_DELAY] of boolean;
  maintenance_done_pipe: array [1..FLAG_DELAY] of boolean;
  command_pipe: array [1..COMMAND_DELAY] of Command;

  -- scanner, queue and edge tile
  scan_words: 0..SCAN_WORDS;
  queue_count: 0..QUEUE_DEPTH;
  tile_pending: boolean;

  -- drain control
  phase: Phase;
  request: Request;
  timer: 0..STOP_WAIT + FLAG_ROUND_TRIP;
  region: Region;
  scan_active: boolean;
  scan_timer: 0..FLAG_ROUND_TRIP;

function PartitionEmpty(): boolean;
begin
  return lane_count = 0
       & bank_count = 0
       & !pipeline[1].valid
       & !pipeline[2].valid
       & !pipeline[3].valid
       & !maintenance_busy;
end;

function IdleFlag(): boolean;
begin
  return PartitionEmpty() & (FAULT = 2 | dirty = 0);
end;

procedure ClearSlot(var slot: Slot);
begin
  slot.valid := false;
  undefine slot.region;
end;

-- Advance the partition side by one edge

procedure ClockPartition(collision: boolean; group_burst: boolean; var write_pulse: boolean; var credit_pulse: boolean);
var
  arriving: Command;
  pop: boolean;
  push_region: Region;
begin
  -- Write back one dirty frontier word
  if dirty > 0 then
    dirty := dirty - 1;
  endif;

  -- Write the property and queue the frontier bit, with the other banks of the group in a burst
  write_pulse := pipeline[PIPELINE_STAGES].valid;
  if write_pulse then
    assert pipeline[PIPELINE_STAGES].region = partition_region "update accepted before the swap wrote after it";
    if !group_burst then
      dirty := dirty + 1;
    elsif dirty + 4 <= DIRTY_WORDS then
      dirty := dirty + 4;
    else
      dirty := DIRTY_WORDS;
    endif;
  endif;

  -- Shift the pipeline and issue the bank queue head
  for i := PIPELINE_STAGES to 2 by -1 do
    pipeline[i] := pipeline[i - 1];
  endfor;
  if bank_count > 0 then
    pipeline[1].valid := true;
    pipeline[1].region := bank_queue[0];
    for i := 0 to BANK_QUEUE_DEPTH - 2 do
      if i + 1 < bank_count then
        bank_queue[i] := bank_queue[i + 1];
      endif;
    endfor;
    bank_count := bank_count - 1;
    undefine bank_queue[bank_count];
  else
    ClearSlot(pipeline[1]);
  endif;

  -- Move the lane head into the bank queue unless the other lane won the bank
  pop := lane_count > 0 & !collision & bank_count < BANK_QUEUE_DEPTH;
  if pop then
    assert !maintenance_busy "update reached a bank during a maintenance access";
    push_region := lane_fifo[0];
    bank_queue[bank_count] := push_region;
    bank_count := bank_count + 1;
    for i := 0 to FIFO_DEPTH - 2 do
      if i + 1 < lane_count then
        lane_fifo[i] := lane_fifo[i + 1];
      endif;
    endfor;
    lane_count := lane_count - 1;
    undefine lane_fifo[lane_count];
  endif;
  credit_pulse := pop;

  -- Take the transport register into the lane FIFO
  if transport.valid then
    assert lane_count < FIFO_DEPTH "lane FIFO overflow";
    lane_fifo[lane_count] := transport.region;
    lane_count := lane_count + 1;
    if FAULT = 5 then
      credit_pulse := true;
    endif;
  endif;

  -- Finish a maintenance access
  if maintenance_busy then
    maintenance_busy := false;
  endif;

  -- Act on a command from the spine
  arriving := command_pipe[COMMAND_DELAY];
  if arriving = ITERATION_START then
    assert PartitionEmpty() & dirty = 0 & !write_pulse "iteration start while updates remain in the partition";
    assert scan_words = 0 "iteration start during a scan";
    partition_region := 1 - partition_region;
    scan_words := SCAN_WORDS;
  elsif arriving = MAINTENANCE then
    assert PartitionEmpty() & dirty = 0 & !write_pulse "maintenance access while updates remain in the partition";
    maintenance_busy := true;
  endif;
end;

-- Advance the whole cluster by one edge

procedure Clock(collision: boolean; group_burst: boolean; tile_action: TileAction; new_request: boolean; kind: Request);
var
  write_pulse: boolean;
  credit_pulse: boolean;
  old_idle: boolean;
  old_scan_busy: boolean;
  old_maintenance_done: boolean;
  old_maintenance_busy: boolean;
  accepted: boolean;
  increment: boolean;
  decrement: boolean;
  returned: boolean;
  scan_push: boolean;
  grant: boolean;
  old_count: Count;
  idle_seen: boolean;
  scan_seen: boolean;
begin
  -- Read the spine registers before the edge
  accepted := false;
  old_count := count;
  idle_seen := idle_pipe[FLAG_DELAY];
  scan_seen := scan_pipe[FLAG_DELAY];

  -- Register the partition flags from the state before the edge
  old_idle := IdleFlag();
  old_scan_busy := scan_words > 0;
  old_maintenance_busy := maintenance_busy;
  old_maintenance_done := maintenance_done_pipe[FLAG_DELAY];
  increment := increment_pipe[COUNT_DELAY];
  decrement := done_pipe[DONE_DELAY];
  returned := credit_pipe[CREDIT_DELAY];

  -- Push a scanned word while the queue has room
  scan_push := scan_words > 0 & queue_count < QUEUE_DEPTH;

  ClockPartition(collision, group_burst, write_pulse, credit_pulse);

  -- Let the tile take a queue word or other work, then offer its update
  if tile_action = TILE_TAKE_WORD & queue_count > 0 & !tile_pending then
    queue_count := queue_count - 1;
    tile_pending := true;
  elsif tile_action = TILE_OTHER_WORK & !tile_pending then
    tile_pending := true;
  elsif tile_action = TILE_SEND & tile_pending & ready then
    accepted := true;
  endif;
  if scan_push then
    queue_count := queue_count + 1;
    scan_words := scan_words - 1;
  endif;

  -- Shift the pulse and flag registers
  for i := DONE_DELAY to 2 by -1 do
    done_pipe[i] := done_pipe[i - 1];
  endfor;
  done_pipe[1] := write_pulse;
  for i := FLAG_DELAY to 2 by -1 do
    idle_pipe[i] := idle_pipe[i - 1];
    scan_pipe[i] := scan_pipe[i - 1];
    maintenance_done_pipe[i] := maintenance_done_pipe[i - 1];
  endfor;
  idle_pipe[1] := old_idle;
  scan_pipe[1] := old_scan_busy;
  maintenance_done_pipe[1] := old_maintenance_busy;
  for i := CREDIT_DELAY to 2 by -1 do
    credit_pipe[i] := credit_pipe[i - 1];
  endfor;
  credit_pipe[1] := credit_pulse;
  for i := COMMAND_DELAY to 2 by -1 do
    command_pipe[i] := command_pipe[i - 1];
  endfor;
  command_pipe[1] := NO_COMMAND;

  -- Update the in-flight count
  if increment then
    assert phase != WAIT_IDLE & phase != MAINTAIN "acceptance reached the counter after the zero test";
    count := count + 1;
  endif;
  if decrement then
    assert count > 0 "write pulse without a counted update";
    count := count - 1;
  endif;

  -- Grant the lane on a registered credit, then take returned credits
  grant := edge_buffer.valid & credits > 0;
  transport := crossbar;
  if grant then
    crossbar := edge_buffer;
    credits := credits - 1;
    ClearSlot(edge_buffer);
  else
    ClearSlot(crossbar);
  endif;
  if returned then
    assert credits < FIFO_DEPTH "credit above the FIFO depth";
    credits := credits + 1;
  endif;

  -- Accept at the edge port
  for i := COUNT_DELAY to 2 by -1 do
    increment_pipe[i] := increment_pipe[i - 1];
  endfor;
  increment_pipe[1] := accepted;
  if accepted then
    assert phase != WAIT_COUNT & phase != WAIT_IDLE & phase != MAINTAIN "update accepted after the stop reached the port";
    assert !edge_buffer.valid "edge buffer overflow";
    edge_buffer.valid := true;
    edge_buffer.region := region;
    tile_pending := false;
  endif;
  ready := !stop_pipe[STOP_DELAY] & !edge_buffer.valid;
  for i := STOP_DELAY to 2 by -1 do
    stop_pipe[i] := stop_pipe[i - 1];
  endfor;
  stop_pipe[1] := stop;

  -- Follow the scan that the last iteration start began
  if scan_active then
    if scan_timer < FLAG_ROUND_TRIP & FAULT != 4 then
      scan_timer := scan_timer + 1;
    elsif !scan_seen then
      scan_active := false;
      undefine scan_timer;
    endif;
  endif;

  -- Step the drain
  if old_maintenance_done then
    assert phase = MAINTAIN "maintenance done outside a maintenance access";
  endif;
  switch phase
  case IDLE:
    if new_request then
      request := kind;
      if kind = START & FAULT != 3 then
        phase := WAIT_SCAN;
      else
        phase := STOPPING;
        stop := true;
        timer := 0;
      endif;
    endif;
  case WAIT_SCAN:
    if !scan_active then
      phase := STOPPING;
      stop := true;
      timer := 0;
    endif;
  case STOPPING:
    if timer < STOP_WAIT & FAULT != 1 then
      timer := timer + 1;
    elsif !(FAULT = 3 & request = START & scan_active) then
      phase := WAIT_COUNT;
      undefine timer;
    endif;
  case WAIT_COUNT:
    if old_count = 0 then
      phase := WAIT_IDLE;
      timer := 0;
    endif;
  case WAIT_IDLE:
    if timer < FLAG_ROUND_TRIP then
      timer := timer + 1;
    elsif idle_seen then
      undefine timer;
      if request = START then
        command_pipe[1] := ITERATION_START;
        region := 1 - region;
        scan_active := true;
        scan_timer := 0;
        stop := false;
        phase := IDLE;
        undefine request;
      else
        command_pipe[1] := MAINTENANCE;
        phase := MAINTAIN;
      endif;
    endif;
  case MAINTAIN:
    if old_maintenance_done then
      stop := false;
      phase := IDLE;
      undefine request;
    endif;
  endswitch;
end;

-- Reset with both regions empty

startstate "reset"
  ready := false;
  stop := false;
  for i: 1..STOP_DELAY do
    stop_pipe[i] := false;
  endfor;
  ClearSlot(edge_buffer);
  for i: 1..COUNT_DELAY do
    increment_pipe[i] := false;
  endfor;
  count := 0;
  ClearSlot(crossbar);
  ClearSlot(transport);
  credits := FIFO_DEPTH;
  for i: 1..CREDIT_DELAY do
    credit_pipe[i] := false;
  endfor;
  undefine lane_fifo;
  lane_count := 0;
  undefine bank_queue;
  bank_count := 0;
  for i: 1..PIPELINE_STAGES do
    ClearSlot(pipeline[i]);
  endfor;
  dirty := 0;
  partition_region := 0;
  maintenance_busy := false;
  for i: 1..DONE_DELAY do
    done_pipe[i] := false;
  endfor;
  for i: 1..FLAG_DELAY do
    idle_pipe[i] := false;
    scan_pipe[i] := false;
    maintenance_done_pipe[i] := false;
  endfor;
  for i: 1..COMMAND_DELAY do
    command_pipe[i] := NO_COMMAND;
  endfor;
  scan_words := 0;
  queue_count := 0;
  tile_pending := false;
  phase := IDLE;
  undefine request;
  undefine timer;
  region := 0;
  scan_active := false;
  undefine scan_timer;
endstartstate;

-- Offer only the choices that can matter in this state

function Relevant(collision: boolean; group_burst: boolean; tile_action: TileAction): boolean;
begin
  return (!collision | lane_count > 0)
       & (!group_burst | pipeline[PIPELINE_STAGES].valid)
       & (tile_action != TILE_TAKE_WORD | (queue_count > 0 & !tile_pending))
       & (tile_action != TILE_OTHER_WORK | !tile_pending)
       & (tile_action != TILE_SEND | (tile_pending & ready));
end;

-- Clock with the environment's choices

ruleset collision: boolean; group_burst: boolean; tile_action: TileAction do
  rule "clock"
    Relevant(collision, group_burst, tile_action)
  ==>
    Clock(collision, group_burst, tile_action, false, START);
  endrule;
endruleset;

ruleset group_burst: boolean; tile_action: TileAction; kind: Request do
  rule "clock, command"
    phase = IDLE & Relevant(false, group_burst, tile_action)
  ==>
    Clock(false, group_burst, tile_action, true, kind);
  endrule;
endruleset;

-- Check the credit loop and the count

invariant "credits cover the FIFO"
  credits + lane_count
    + (transport.valid ? 1 : 0)
    + (crossbar.valid ? 1 : 0)
    + (credit_pipe[1] ? 1 : 0)
    + (credit_pipe[2] ? 1 : 0) = FIFO_DEPTH;

invariant "no update in flight while the spine waits for idle"
  (phase = WAIT_IDLE | phase = MAINTAIN) -> (count = 0 & !edge_buffer.valid & !crossbar.valid & !transport.valid);

liveness "every command completes"
  phase = IDLE;
