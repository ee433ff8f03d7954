-- Operation engine passes of the command tree manager, one rule per cmd_clk cycle.
-- Operation numbers and child tags are reused across commands, and every message
-- that names a child can be stale by the time its pass runs.

const
  OpCount: 1;
  TagCount: 2;
  PositionCount: 2;
  StripeCount: 1;
  CommandMax: 2;
  FaultMax: 1;
  GrantDelay: 4;
  ReleaseDepth: 2;
  WireDepth: 2;

  -- sweep items of a position: cancel the open drive transfer, cancel the
  -- descriptor in the drive TX and abort it if it was given, and with Broken 7
  -- read the answer of that cancel in a later pass
  SweepItems: 3;

  -- A tag is freed once per child, so its generation never wraps in a run.
  GenMax: CommandMax * PositionCount;

  -- Negative checks: 0 keeps every rule, 1 drops the revalidation in the pass,
  -- 2 drops the mask bit from it, 3 lets the grant come 2 cycles after the
  -- acquire, 4 sends the operation-done message with the first finish pass,
  -- 5 drops the generation compare of wire pulses, 6 leaves the mask bit of a
  -- freed child set, 7 reads the answer of a drive TX cancel in the next sweep
  -- pass instead of the pass that sent it, 8 leaves out the check of reads cut by
  -- a drive link loss, 9 does not arm a progress pass again when the drive epoch
  -- moved while it was in flight.
  Broken: 0;

type
  op_t: scalarset(OpCount);
  tag_t: scalarset(TagCount);
  stripe_t: scalarset(StripeCount);
  position_t: 0..PositionCount-1;
  count_t: 0..PositionCount;
  tag_count_t: 0..TagCount;
  op_count_t: 0..OpCount;
  gen_t: 0..GenMax;
  command_t: 0..CommandMax;
  sweep_t: 0..PositionCount*SweepItems;
  kind_t: enum { READ, WRITE };
  status_t: enum { GOOD, FAILED, ABORTED };
  pass_kind_t: enum { SETUP, WIRE, EVENT, COMPLETION, PROGRESS };
  far_state_t: enum { F_IDLE, F_QUEUED, F_WIRE, F_CLOSED };

  -- DRIVE_IN of a read child or DRIVE_OUT of a write child, as the data path
  -- sees it. X_READY is a DRIVE_IN whose data has all landed, X_LATE one whose
  -- child has completed while its last frames are still in the link, and X_CUT
  -- one whose frames a drive link loss dropped, which only a cancel ends.
  transfer_t: enum { X_IDLE, X_OPEN, X_LATE, X_READY, X_CANCEL, X_CUT };

  record_t: record
    kind: kind_t;
    count: count_t;
  end;

  context_t: record
    cursor: count_t;
    reserve_left: count_t;
    made: array [position_t] of boolean;
    open: array [position_t] of boolean;
    landed: array [position_t] of boolean;
    sent: array [position_t] of boolean;
    out: array [position_t] of boolean;
    all_sent: array [position_t] of boolean;
    done: array [position_t] of boolean;
    aborted: array [position_t] of boolean;
    asked: array [position_t] of boolean;
    failing: boolean;
    swept: boolean;
    sweep: sweep_t;
    finishing: boolean;
    finish: count_t;
  end;

  child_entry_t: record
    busy: boolean;
    gen: gen_t;
    op: op_t;
    position: position_t;
    write: boolean;
  end;

  -- an input of the lookup stage with the record it found
  input_t: record
    valid: boolean;
    looked: boolean;
    tag: tag_t;
    gen: gen_t;
    status: status_t;
    all_sent: boolean;
    found: child_entry_t;
    command: command_t;
  end;

  pass_t: record
    valid: boolean;
    stage: 1..5;
    kind: pass_kind_t;
    op: op_t;
    first: boolean;
    message: input_t;
    operation: record_t;
    answer: boolean;
    answer_tag: tag_t;
    epoch: 0..FaultMax;
  end;

  -- queue engine, drive TX, link and drive bridge, as one child sees them
  far_t: record
    state: far_state_t;
    write: boolean;
    gen: gen_t;
    op: op_t;
    position: position_t;
    data: boolean;
    abort: boolean;
    pending: boolean;
    status: status_t;
    command: command_t;
  end;

  pulse_t: record
    tag: tag_t;
    gen: gen_t;
    command: command_t;
  end;

var
  -- head of the front end queue
  command_valid: boolean;
  command_kind: kind_t;
  command_count: count_t;
  command_stripe: stripe_t;
  issued: command_t;

  -- walk stage
  walk_valid: boolean;
  walk_cycle: 1..3;
  walk_new: boolean;
  walk_op: op_t;
  walk_kind: kind_t;
  walk_count: count_t;
  op_free: array [0..OpCount-1] of op_t;
  op_free_count: op_count_t;
  done_queue: array [0..OpCount-1] of op_t;
  done_count: op_count_t;
  finished: command_t;
  acquire_valid: boolean;
  acquire_op: op_t;

  -- lock merge and lock manager
  release_queue: array [0..ReleaseDepth-1] of op_t;
  release_count: 0..ReleaseDepth;
  lock_stripe: array [op_t] of stripe_t;
  lock_queue: array [stripe_t] of array [0..OpCount-1] of op_t;
  lock_count: array [stripe_t] of op_count_t;
  grant_due: array [op_t] of 0..GrantDelay;

  -- engine tables
  operation: array [op_t] of record_t;
  start_need: array [op_t] of count_t;
  context: array [op_t] of context_t;
  position_tag: array [op_t] of array [position_t] of tag_t;
  position_gen: array [op_t] of array [position_t] of gen_t;
  child: array [tag_t] of child_entry_t;
  live: array [op_t] of boolean;
  in_setup: array [op_t] of boolean;
  pending: array [op_t] of boolean;
  start_queue: array [0..OpCount-1] of op_t;
  start_count: op_count_t;
  free_tags: array [0..TagCount-1] of tag_t;
  free_count: tag_count_t;
  tag_gen: array [tag_t] of gen_t;
  reserved: tag_count_t;

  -- registered pickers
  progress_seen: array [op_t] of boolean;
  setup_seen: array [op_t] of boolean;

  -- pass in flight and lookup stage
  pass: pass_t;
  wire_input: input_t;
  event_input: input_t;
  completion_input: input_t;
  lookup_turn: 0..2;

  -- cancel to the drive TX and its answer
  cancel_valid: boolean;
  cancel_tag: tag_t;
  cancel_given: boolean;
  cancel_for: tag_t;

  -- far side
  far: array [tag_t] of far_t;
  wire_queue: array [0..WireDepth-1] of pulse_t;
  wire_count: 0..WireDepth;
  transfer: array [op_t] of array [position_t] of transfer_t;
  host_data: array [op_t] of boolean;
  host_lost: array [op_t] of boolean;
  faults: 0..FaultMax;
  drive_epoch: 0..FaultMax;
  read_epoch: array [op_t] of array [position_t] of 0..FaultMax;

  -- command served by each operation number and tag, for the checks only
  op_command: array [op_t] of command_t;
  tag_command: array [tag_t] of command_t;

  -- what the commit of the current cycle did
  child_written: boolean;
  child_written_tag: tag_t;
  start_pushed: boolean;
  committed_valid: boolean;
  committed_op: op_t;

-- queues of operation numbers
procedure push_op(var queue: array [0..OpCount-1] of op_t; var count: op_count_t; o: op_t);
begin
  assert count < OpCount "operation queue overflow";
  queue[count] := o;
  count := count + 1;
end;

procedure pop_op(var queue: array [0..OpCount-1] of op_t; var count: op_count_t);
begin
  for i: 0..OpCount-1 do
    if i + 1 < count then queue[i] := queue[i + 1]; endif;
  endfor;
  count := count - 1;
  undefine queue[count];
end;

procedure clear_input(var input: input_t);
begin
  undefine input;
  input.valid := false;
end;

procedure clear_pass();
begin
  undefine pass;
  pass.valid := false;
end;

procedure clear_cycle();
begin
  child_written := false;
  undefine child_written_tag;
  start_pushed := false;
  committed_valid := false;
  undefine committed_op;
end;

procedure push_start(o: op_t);
begin
  assert !start_pushed "first-start queue written twice in one cycle";
  start_pushed := true;
  push_op(start_queue, start_count, o);
end;

procedure mark_commit(o: op_t);
begin
  committed_valid := true;
  committed_op := o;
end;

function fresh_context(need: count_t): context_t;
var
  c: context_t;
begin
  c.cursor := 0;
  c.reserve_left := need;
  for p: position_t do
    c.made[p] := false;
    c.open[p] := false;
    c.landed[p] := false;
    c.sent[p] := false;
    c.out[p] := false;
    c.all_sent[p] := false;
    c.done[p] := false;
    c.aborted[p] := false;
    c.asked[p] := false;
  endfor;
  c.failing := false;
  c.swept := false;
  c.sweep := 0;
  c.finishing := false;
  c.finish := 0;
  return c;
end;

-- The pass acts only if the operation is live, the position holds a child of that
-- direction, and the position entry names the same child and generation.
function revalidated(found: child_entry_t; tag: tag_t; gen: gen_t; write: boolean): boolean;
var
  o: op_t;
  p: position_t;
begin
  if Broken = 1 then return true; endif;
  o := found.op;
  p := found.position;
  if !live[o] then return false; endif;
  if Broken != 2 then
    if !context[o].made[p] then return false; endif;
    if (operation[o].kind = WRITE) != write then return false; endif;
  endif;
  if isundefined(position_tag[o][p]) then return false; endif;
  if position_tag[o][p] != tag then return false; endif;
  if Broken = 5 then return true; endif;
  return position_gen[o][p] = gen;
end;

-- the message belongs to a child that is still open
function current_child(tag: tag_t; gen: gen_t; command: command_t): boolean;
begin
  return tag_command[tag] = command & child[tag].busy & child[tag].gen = gen;
end;

function finish_ready(c: context_t; write: boolean): boolean;
begin
  for p: position_t do
    if c.made[p] then
      if !c.done[p] | c.open[p] then return false; endif;
      if !write & !c.failing & !c.landed[p] then return false; endif;
    endif;
  endfor;
  return !c.failing | c.swept;
end;

procedure free_child(o: op_t; p: position_t);
var
  t: tag_t;
begin
  t := position_tag[o][p];
  assert child[t].busy & child[t].op = o & child[t].position = p "child freed twice";
  assert tag_command[t] = op_command[o] "child freed by another incarnation";
  child[t].busy := false;
  child_written := true;
  child_written_tag := t;
  undefine read_epoch[o][p];
  tag_gen[t] := child[t].gen + 1;
  tag_command[t] := 0;
  free_tags[free_count] := t;
  free_count := free_count + 1;
end;

procedure cancel_transfer(o: op_t; p: position_t);
begin
  if transfer[o][p] = X_OPEN | transfer[o][p] = X_LATE | transfer[o][p] = X_CUT then
    transfer[o][p] := X_CANCEL;
  endif;
end;

-- an ABORT reaches the bridge behind its descriptor, or is dropped after a loss
procedure send_abort(t: tag_t);
begin
  if far[t].state = F_WIRE then
    far[t].abort := true;
  endif;
end;

-- setup pass: one child at the cursor, or the end of a failing setup
procedure commit_setup(job_ready: boolean; var ok: boolean);
var
  o: op_t;
  c: context_t;
  p: position_t;
  t: tag_t;
  write: boolean;
begin
  o := pass.op;
  ok := true;
  assert !isundefined(pass.operation.kind) "pass reads an operation record before it is written";
  if pass.first then
    assert !live[o] "first setup of a live operation";
    c := fresh_context(pass.operation.count);
  else
    if !in_setup[o] then
      mark_commit(o);
      return;
    endif;
    c := context[o];
  endif;

  if c.failing then
    mark_commit(o);
    reserved := reserved - c.reserve_left;
    c.reserve_left := 0;
    context[o] := c;
    in_setup[o] := false;
    pending[o] := true;
    return;
  endif;

  if !job_ready then
    ok := false;
    return;
  endif;
  mark_commit(o);
  if pass.first then
    reserved := reserved + pass.operation.count;
    host_data[o] := false;
  endif;

  -- take the offered tag
  p := c.cursor;
  assert free_count > 0 "no tag offered to a reserved setup";
  t := free_tags[0];
  cover "tag handed out again with a stale wire pulse waiting"
    exists i: 0..WireDepth-1 do i < wire_count & wire_queue[i].tag = t endexists
    | (wire_input.valid & wire_input.tag = t);
  for i: 0..TagCount-1 do
    if i + 1 < free_count then free_tags[i] := free_tags[i + 1]; endif;
  endfor;
  free_count := free_count - 1;
  undefine free_tags[free_count];
  assert !child[t].busy "tag offered while busy";
  write := pass.operation.kind = WRITE;

  -- child and position entries
  child[t].busy := true;
  child[t].gen := tag_gen[t];
  child[t].op := o;
  child[t].position := p;
  child[t].write := write;
  child_written := true;
  child_written_tag := t;
  tag_command[t] := op_command[o];
  position_tag[o][p] := t;
  position_gen[o][p] := tag_gen[t];

  -- descriptor push, with the DRIVE_IN of a read
  far[t].state := F_QUEUED;
  far[t].write := write;
  far[t].gen := tag_gen[t];
  far[t].op := o;
  far[t].position := p;
  far[t].data := false;
  far[t].abort := false;
  far[t].pending := false;
  far[t].command := op_command[o];
  if !write then
    assert transfer[o][p] = X_IDLE "transfer opened twice";
    transfer[o][p] := X_OPEN;
    read_epoch[o][p] := drive_epoch;
    c.open[p] := true;
  endif;

  c.made[p] := true;
  c.cursor := c.cursor + 1;
  c.reserve_left := c.reserve_left - 1;
  reserved := reserved - 1;
  live[o] := true;
  in_setup[o] := c.cursor < pass.operation.count;
  if c.cursor = pass.operation.count then
    pending[o] := true;
  endif;
  context[o] := c;
end;

-- wire pulse, event or completion pass
procedure commit_message();
var
  o: op_t;
  c: context_t;
  m: input_t;
  f: child_entry_t;
  p: position_t;
  gen: gen_t;
  write: boolean;
begin
  m := pass.message;
  f := m.found;

  -- Events carry no generation, so they are checked against the one found.
  if pass.kind = WIRE then
    gen := m.gen;
    write := true;
  elsif pass.kind = EVENT then
    gen := f.gen;
    write := f.write;
  else
    gen := m.gen;
    write := f.write;
  endif;

  if !revalidated(f, m.tag, gen, write) then
    if pass.kind = WIRE then
      assert !current_child(m.tag, gen, m.command) "wire pulse of an open child dropped";
      cover "stale wire pulse dropped in the pass" true;
    elsif pass.kind = EVENT then
      assert !current_child(m.tag, gen, m.command) "event of an open transfer dropped";
    else
      assert !current_child(m.tag, gen, m.command) "completion of an open child dropped";
    endif;
    return;
  endif;

  o := f.op;
  p := f.position;
  assert op_command[o] = m.command "pass acts on a message of an earlier incarnation";
  assert tag_command[m.tag] = m.command "pass acts on a message of a freed child";
  mark_commit(o);

  c := context[o];
  if pass.kind = WIRE then
    assert !c.sent[p] "wire pulse that the child does not expect";
    c.sent[p] := true;
  elsif pass.kind = COMPLETION then
    assert !c.done[p] "completion that the child does not expect";
    c.done[p] := true;
    if m.status = FAILED then c.failing := true; endif;
  else
    assert c.open[p] "event that the transfer does not expect";
    c.open[p] := false;
    if write then
      c.all_sent[p] := m.all_sent;
    elsif m.status = GOOD then
      c.landed[p] := true;
    endif;
    if m.status = FAILED then c.failing := true; endif;
  endif;
  context[o] := c;
  pending[o] := true;
end;

-- progress pass: one sweep item, one DRIVE_OUT or ABORT, or one finish step
procedure commit_progress(job_ready: boolean; var ok: boolean);
var
  o: op_t;
  c: context_t;
  write: boolean;
  did: boolean;
  item: sweep_t;
  p: position_t;
  k: 0..SweepItems-1;
begin
  o := pass.op;
  ok := true;
  if !live[o] | in_setup[o] then
    mark_commit(o);
    pending[o] := false;
    return;
  endif;
  assert !isundefined(pass.operation.kind) "pass reads an operation record before it is written";
  c := context[o];
  write := pass.operation.kind = WRITE;
  did := false;

  -- failure sweep from its cursor
  if c.failing & !c.swept then
    item := c.sweep;
    while !did & item < PositionCount * SweepItems do
      p := item / SweepItems;
      k := item % SweepItems;
      if c.made[p] then
        if k = 0 & c.open[p] then
          if !job_ready then ok := false; return; endif;
          cancel_transfer(o, p);
          did := true;
        elsif k = 1 & write & !c.done[p] & !c.out[p] & Broken != 7 then
          assert pass.answer_tag = position_tag[o][p] "cancel answer read for another child";
          if pass.answer then
            send_abort(position_tag[o][p]);
            c.aborted[p] := true;
          endif;
          did := true;
        elsif k = 1 & write & !c.done[p] & !c.out[p] then
          cancel_valid := true;
          cancel_tag := position_tag[o][p];
          c.asked[p] := true;
          did := true;
        elsif k = 2 & c.asked[p] then
          assert pass.answer_tag = position_tag[o][p] "cancel answer read for another child";
          if pass.answer then
            send_abort(position_tag[o][p]);
            c.aborted[p] := true;
          endif;
          did := true;
        endif;
      endif;
      item := item + 1;
    endwhile;
    c.sweep := item;
    if !did then c.swept := true; endif;
  endif;

  -- a write still waiting for host data fails when its host is lost
  if !did & host_lost[o] & write & !host_data[o] & !c.failing then
    c.failing := true;
    did := true;
  endif;

  -- a DRIVE_IN of an earlier drive epoch that is still open fails its operation,
  -- judged against the epoch that the choose stage saw
  if !did & !c.failing & Broken != 8 then
    if exists q: position_t do c.made[q] & !write & c.open[q] & read_epoch[o][q] != pass.epoch endexists then
      c.failing := true;
      did := true;
    endif;
  endif;

  -- DRIVE_OUT or ABORT
  if !did & !c.finishing then
    for q: position_t do
      if !did & c.made[q] & write then
        if !c.failing & c.sent[q] & !c.out[q] & host_data[o] then
          if !job_ready then ok := false; return; endif;
          assert transfer[o][q] = X_IDLE "transfer opened twice";
          transfer[o][q] := X_OPEN;
          c.out[q] := true;
          c.open[q] := true;
          did := true;
        elsif c.failing & c.swept & c.out[q] & !c.open[q] & !c.all_sent[q]
              & !c.aborted[q] & !c.done[q] then
          send_abort(position_tag[o][q]);
          c.aborted[q] := true;
          did := true;
        endif;
      endif;
    endfor;
    if !did & finish_ready(c, write) then
      c.finishing := true;
    endif;
  endif;

  -- finish, one child a pass
  if !did & c.finishing then
    if c.finish = 0 & write & release_count = ReleaseDepth then
      ok := false;
      return;
    endif;
    if c.finish = 0 & write then
      release_queue[release_count] := o;
      release_count := release_count + 1;
    endif;

    -- The mask bit goes with the child. A stale wire pulse of a freed child would
    -- otherwise pass the revalidation while the rest of the operation finishes.
    free_child(o, c.finish);
    if Broken != 6 then c.made[c.finish] := false; endif;
    c.finish := c.finish + 1;
    did := true;
    if Broken = 4 & c.finish = 1 then
      push_op(done_queue, done_count, o);
    endif;
    if c.finish = c.cursor then
      assert forall q: tag_t do tag_command[q] != op_command[o] endforall
        "operation finished with a child still open";
      live[o] := false;
      if Broken != 4 then
        push_op(done_queue, done_count, o);
      endif;
    endif;
  endif;

  mark_commit(o);
  context[o] := c;
  pending[o] := (did | (pass.epoch != drive_epoch & Broken != 9)) & live[o];
end;

-- The sweep item that cancels a descriptor in the drive TX raises the cancel from
-- the position entry in cycle 3 and takes the answer in cycle 4, so the answer is
-- read in the pass that asked.
function cancel_position(var position: position_t): boolean;
var
  o: op_t;
  c: context_t;
  item: sweep_t;
  p: position_t;
  k: 0..SweepItems-1;
begin
  if Broken = 7 | pass.kind != PROGRESS then return false; endif;
  o := pass.op;
  if !live[o] | in_setup[o] then return false; endif;
  c := context[o];
  if !c.failing | c.swept | pass.operation.kind != WRITE then return false; endif;
  item := c.sweep;
  while item < PositionCount * SweepItems do
    p := item / SweepItems;
    k := item % SweepItems;
    if c.made[p] then
      if k = 0 & c.open[p] then return false; endif;
      if k = 1 & !c.done[p] & !c.out[p] then
        position := p;
        return true;
      endif;
    endif;
    item := item + 1;
  endwhile;
  return false;
end;

-- select priority of the engine
procedure select(choice: op_t);
var
  o: op_t;
begin
  if start_count > 0 then
    o := start_queue[0];
    if start_need[o] <= free_count - reserved then
      pop_op(start_queue, start_count);
      pass.valid := true;
      pass.kind := SETUP;
      pass.op := o;
      pass.first := true;
      pass.stage := 1;
      return;
    endif;
  endif;
  if wire_input.valid & wire_input.looked then
    pass.valid := true;
    pass.kind := WIRE;
    pass.message := wire_input;
    clear_input(wire_input);
  elsif event_input.valid & event_input.looked then
    pass.valid := true;
    pass.kind := EVENT;
    pass.message := event_input;
    clear_input(event_input);
  elsif completion_input.valid & completion_input.looked then
    pass.valid := true;
    pass.kind := COMPLETION;
    pass.message := completion_input;
    clear_input(completion_input);
  elsif progress_seen[choice] then
    pass.valid := true;
    pass.kind := PROGRESS;
    pass.op := choice;
  elsif setup_seen[choice] then
    pass.valid := true;
    pass.kind := SETUP;
    pass.op := choice;
    pass.first := false;
  endif;
  if pass.valid then pass.stage := 1; endif;
end;

-- The pickers are registered first-ones over operation numbers. The model lets
-- them take any flagged operation, which covers every fixed order.
function choice_allowed(choice: op_t): boolean;
begin
  if pass.valid then return true; endif;
  if start_count > 0 then
    if start_need[start_queue[0]] <= free_count - reserved then return true; endif;
  endif;
  if wire_input.valid & wire_input.looked then return true; endif;
  if event_input.valid & event_input.looked then return true; endif;
  if completion_input.valid & completion_input.looked then return true; endif;
  if exists q: op_t do progress_seen[q] endexists then return progress_seen[choice]; endif;
  if exists q: op_t do setup_seen[q] endexists then return setup_seen[choice]; endif;
  return true;
end;

-- one read of the child table a cycle, shared in turn by the three inputs
function lookup_wanted(i: 0..2): boolean;
begin
  if i = 0 then return wire_input.valid & !wire_input.looked; endif;
  if i = 1 then return event_input.valid & !event_input.looked; endif;
  return completion_input.valid & !completion_input.looked;
end;

function lookup_tag(i: 0..2): tag_t;
begin
  if i = 0 then return wire_input.tag; endif;
  if i = 1 then return event_input.tag; endif;
  return completion_input.tag;
end;

procedure lookup_apply(i: 0..2; found: child_entry_t);
begin
  if i = 0 then
    wire_input.found := found;
    wire_input.looked := true;
    -- pulses of read children and of earlier generations end here
    if !found.write then
      clear_input(wire_input);
    elsif Broken != 5 & found.gen != wire_input.gen then
      cover "wire pulse of an earlier generation dropped in the lookup" true;
      clear_input(wire_input);
    endif;
  elsif i = 1 then
    event_input.found := found;
    event_input.looked := true;
  else
    completion_input.found := found;
    completion_input.looked := true;
  endif;
end;

procedure cycle(choice: op_t; job_ready: boolean);
var
  granted: array [op_t] of boolean;
  ok: boolean;
  s: stripe_t;
  o: op_t;
  looked: boolean;
  look_index: 0..2;
  look_tag: tag_t;
  found: child_entry_t;
  pending_before: array [op_t] of boolean;
  setup_before: array [op_t] of boolean;
  n: op_count_t;
  cancel_at: position_t;
begin
  clear_cycle();

  -- grants due in this cycle
  for q: op_t do
    granted[q] := grant_due[q] = 1;
    if grant_due[q] > 0 then grant_due[q] := grant_due[q] - 1; endif;
  endfor;

  -- drive TX answers the cancel of the previous cycle
  if cancel_valid then
    if far[cancel_tag].state = F_QUEUED then
      far[cancel_tag].state := F_CLOSED;
      far[cancel_tag].pending := true;
      far[cancel_tag].status := ABORTED;
      cancel_given := false;
    else
      cancel_given := true;
    endif;
    cancel_for := cancel_tag;
    cancel_valid := false;
    undefine cancel_tag;
  endif;

  -- lock merge, releases first
  if release_count > 0 then
    o := release_queue[0];
    s := lock_stripe[o];
    assert lock_count[s] > 0 & lock_queue[s][0] = o "release by an operation that does not hold";
    for i: 0..OpCount-1 do
      if i + 1 < lock_count[s] then lock_queue[s][i] := lock_queue[s][i + 1]; endif;
    endfor;
    lock_count[s] := lock_count[s] - 1;
    undefine lock_queue[s][lock_count[s]];
    if lock_count[s] > 0 then
      grant_due[lock_queue[s][0]] := GrantDelay;
    endif;
    undefine lock_stripe[o];
    for i: 0..ReleaseDepth-1 do
      if i + 1 < release_count then release_queue[i] := release_queue[i + 1]; endif;
    endfor;
    release_count := release_count - 1;
    undefine release_queue[release_count];
  elsif acquire_valid then
    o := acquire_op;
    s := lock_stripe[o];
    assert !exists q: stripe_t do exists i: 0..OpCount-1 do
      i < lock_count[q] & lock_queue[q][i] = o endexists endexists
      "acquire from an operation that still holds or waits";
    n := lock_count[s];
    lock_queue[s][n] := o;
    lock_count[s] := n + 1;
    if n = 0 then
      grant_due[o] := (Broken = 3) ? 2 : GrantDelay;
    endif;
    acquire_valid := false;
    undefine acquire_op;
  endif;

  -- lookup read, before this cycle's commit
  looked := false;
  for step: 0..2 do
    if !looked & lookup_wanted((lookup_turn + step) % 3) then
      look_index := (lookup_turn + step) % 3;
      look_tag := lookup_tag(look_index);
      found := child[look_tag];
      looked := true;
    endif;
  endfor;

  for q: op_t do
    pending_before[q] := pending[q];
    setup_before[q] := in_setup[q];
  endfor;

  -- engine
  if !pass.valid then
    select(choice);
  elsif pass.stage < 5 then
    if pass.stage = 1 then
      if pass.kind = SETUP | pass.kind = PROGRESS then
        pass.operation := operation[pass.op];
      endif;
    endif;
    if pass.stage = 2 & pass.kind = PROGRESS then
      pass.epoch := drive_epoch;
    endif;
    if pass.stage = 3 & cancel_position(cancel_at) then
      cancel_valid := true;
      cancel_tag := position_tag[pass.op][cancel_at];
    endif;
    if (Broken = 7 & pass.stage = 1 & !isundefined(cancel_given))
       | (pass.stage = 4 & cancel_position(cancel_at)) then
      pass.answer := cancel_given;
      pass.answer_tag := cancel_for;
    endif;
    pass.stage := pass.stage + 1;
  else
    ok := true;
    if pass.kind = SETUP then
      commit_setup(job_ready, ok);
    elsif pass.kind = PROGRESS then
      commit_progress(job_ready, ok);
    else
      commit_message();
    endif;
    if ok then clear_pass(); endif;
  endif;

  -- The RAM gives no defined data when the commit writes the entry that the lookup
  -- reads. Only a stale wire pulse can meet such a write, and the pass compares the
  -- position entry with the pulse itself, so the model keeps the old entry.
  if looked then
    if child_written & child_written_tag = look_tag then
      assert look_index = 0 "lookup of an event or completion meets a write of its child";
      cover "stale wire pulse looked up in the cycle its tag is written" true;
    endif;
    lookup_apply(look_index, found);
    lookup_turn := (look_index + 1) % 3;
  endif;

  -- registered pickers, the committing operation masked out
  for q: op_t do
    progress_seen[q] := pending_before[q];
    setup_seen[q] := setup_before[q];
    if committed_valid then
      if q = committed_op then
        progress_seen[q] := false;
        setup_seen[q] := false;
      endif;
    endif;
  endfor;

  -- grant loader
  for q: op_t do
    if granted[q] then
      assert !isundefined(start_need[q]) "grant before the operation start entry is written";
      push_start(q);
    endif;
  endfor;

  -- walk stage, new command T P R C or operation done
  if walk_valid then
    if walk_cycle < 3 then
      walk_cycle := walk_cycle + 1;
    else
      o := walk_op;
      if walk_new then
        operation[o].kind := walk_kind;
        operation[o].count := walk_count;
        start_need[o] := walk_count;
        if walk_kind = READ then push_start(o); endif;
      else
        -- the number is free again, and its record means nothing until rewritten
        undefine operation[o];
        undefine start_need[o];
        undefine context[o];
        undefine host_data[o];
        undefine host_lost[o];
        push_op(op_free, op_free_count, o);
        finished := finished + 1;
      endif;
      walk_valid := false;
      undefine walk_cycle;
      undefine walk_new;
      undefine walk_op;
      undefine walk_kind;
      undefine walk_count;
    endif;
  elsif command_valid & op_free_count > 0 then
    o := op_free[0];
    pop_op(op_free, op_free_count);
    issued := issued + 1;
    op_command[o] := issued;
    host_lost[o] := false;
    if command_kind = WRITE then
      assert !acquire_valid "lock request register overwritten";
      acquire_valid := true;
      acquire_op := o;
      lock_stripe[o] := command_stripe;
    endif;
    walk_valid := true;
    walk_cycle := 1;
    walk_new := true;
    walk_op := o;
    walk_kind := command_kind;
    walk_count := command_count;
    command_valid := false;
    undefine command_kind;
    undefine command_count;
    undefine command_stripe;
  elsif done_count > 0 then
    walk_valid := true;
    walk_cycle := 1;
    walk_new := false;
    walk_op := done_queue[0];
    pop_op(done_queue, done_count);
  endif;

  clear_cycle();
end;

function work_left(): boolean;
begin
  return finished < CommandMax;
end;

startstate
var
  n: op_count_t;
  m: tag_count_t;
begin
  command_valid := false;
  undefine command_kind;
  undefine command_count;
  undefine command_stripe;
  issued := 0;

  walk_valid := false;
  undefine walk_cycle;
  undefine walk_new;
  undefine walk_op;
  undefine walk_kind;
  undefine walk_count;
  n := 0;
  undefine op_free;
  for o: op_t do
    op_free[n] := o;
    n := n + 1;
  endfor;
  op_free_count := OpCount;
  undefine done_queue;
  done_count := 0;
  finished := 0;
  acquire_valid := false;
  undefine acquire_op;

  undefine release_queue;
  release_count := 0;
  undefine lock_stripe;
  undefine lock_queue;
  for s: stripe_t do lock_count[s] := 0; endfor;

  undefine operation;
  undefine start_need;
  undefine context;
  undefine position_tag;
  undefine position_gen;
  undefine child;
  undefine far;
  m := 0;
  undefine free_tags;
  for t: tag_t do
    child[t].busy := false;
    tag_gen[t] := 0;
    free_tags[m] := t;
    m := m + 1;
    tag_command[t] := 0;
    far[t].state := F_IDLE;
  endfor;
  free_count := TagCount;
  reserved := 0;
  for o: op_t do
    grant_due[o] := 0;
    live[o] := false;
    in_setup[o] := false;
    pending[o] := false;
    progress_seen[o] := false;
    setup_seen[o] := false;
    op_command[o] := 0;
    for p: position_t do
      transfer[o][p] := X_IDLE;
    endfor;
    undefine host_data[o];
    undefine host_lost[o];
  endfor;
  undefine start_queue;
  start_count := 0;

  clear_pass();
  clear_input(wire_input);
  clear_input(event_input);
  clear_input(completion_input);
  lookup_turn := 0;

  cancel_valid := false;
  undefine cancel_tag;
  undefine cancel_given;
  undefine cancel_for;

  undefine wire_queue;
  wire_count := 0;
  faults := 0;
  drive_epoch := 0;
  undefine read_epoch;

  clear_cycle();
end;

-- the clock, with the job port taking the job or not
ruleset choice: op_t; job_ready: boolean do
  rule "cycle"
    work_left() & choice_allowed(choice) & (job_ready | (pass.valid & pass.stage = 5)) ==>
  begin
    cycle(choice, job_ready);
  end;
end;

rule "all commands finished"
  !work_left() ==>
begin
end;

-- host commands
ruleset k: kind_t; n: 1..PositionCount; s: stripe_t do
  rule "command reaches the walk stage"
    !command_valid & issued < CommandMax ==>
  begin
    command_valid := true;
    command_kind := k;
    command_count := n;
    command_stripe := s;
  end;
end;

-- drive TX, link and bridge
procedure deliver_completion(t: tag_t);
begin
  completion_input.valid := true;
  completion_input.looked := false;
  completion_input.tag := t;
  completion_input.gen := far[t].gen;
  completion_input.status := far[t].status;
  completion_input.command := far[t].command;
  undefine far[t];
  far[t].state := F_IDLE;
end;

ruleset t: tag_t do
  -- A frame given and lost before it reaches the wire is reported as a queued one
  -- is, so giving and sending are one step here.
  rule "descriptor on the wire"
    far[t].state = F_QUEUED & wire_count < WireDepth ==>
  begin
    far[t].state := F_WIRE;
    if !wire_input.valid & wire_count = 0 then
      wire_input.valid := true;
      wire_input.looked := false;
      wire_input.tag := t;
      wire_input.gen := far[t].gen;
      wire_input.command := far[t].command;
    else
      wire_queue[wire_count].tag := t;
      wire_queue[wire_count].gen := far[t].gen;
      wire_queue[wire_count].command := far[t].command;
      wire_count := wire_count + 1;
    endif;
  end;

  -- Read data and completion leave the bridge together and reach us in any order,
  -- and the last data frames can still be in the link when the completion arrives.
  -- Once the one fault of the run has come, late data is only a delay.
  ruleset late: boolean do
  rule "bridge completes the child"
    far[t].state = F_WIRE & (far[t].write -> (far[t].data | far[t].abort))
    & (late -> (!far[t].write & faults < FaultMax)) ==>
  begin
    if !far[t].write & transfer[far[t].op][far[t].position] = X_OPEN then
      transfer[far[t].op][far[t].position] := late ? X_LATE : X_READY;
    endif;
    far[t].state := F_CLOSED;
    far[t].status := (far[t].write & !far[t].data) ? ABORTED : GOOD;
    if completion_input.valid then
      far[t].pending := true;
    else
      deliver_completion(t);
    endif;
  end;
  end;

  rule "completion merge"
    far[t].state = F_CLOSED & far[t].pending & !completion_input.valid ==>
  begin
    deliver_completion(t);
  end;
end;

rule "wire pulse reaches the lookup stage"
  wire_count > 0 & !wire_input.valid ==>
begin
  wire_input.valid := true;
  wire_input.looked := false;
  wire_input.tag := wire_queue[0].tag;
  wire_input.gen := wire_queue[0].gen;
  wire_input.command := wire_queue[0].command;
  for i: 0..WireDepth-1 do
    if i + 1 < wire_count then wire_queue[i] := wire_queue[i + 1]; endif;
  endfor;
  wire_count := wire_count - 1;
  undefine wire_queue[wire_count];
end;

-- The queue engines report every child they hold as not ready, and frames not yet
-- on the wire are forgotten. Read data still in the link is dropped, and the
-- DRIVE_IN that waits for it stays open. The epoch change arms every operation.
rule "drive link loss"
  faults < FaultMax ==>
begin
  faults := faults + 1;
  drive_epoch := drive_epoch + 1;
  for t: tag_t do
    if far[t].state = F_QUEUED | far[t].state = F_WIRE then
      far[t].state := F_CLOSED;
      far[t].pending := true;
      far[t].status := FAILED;
    endif;
  endfor;
  for o: op_t do
    for p: position_t do
      if transfer[o][p] = X_LATE
         | (transfer[o][p] = X_OPEN & operation[o].kind = READ) then
        transfer[o][p] := X_CUT;
      endif;
    endfor;
    if live[o] then pending[o] := true; endif;
  endfor;
end;

-- the last frames of a read that has completed
ruleset o: op_t; p: position_t do
  rule "late read data lands"
    transfer[o][p] = X_LATE ==>
  begin
    transfer[o][p] := X_READY;
  end;
end;

-- All HOST_IN transfers of a write end together. Their passes are left out, and
-- the data arms progress as the last of them would.
ruleset o: op_t do
  rule "host data arrives"
    live[o] & operation[o].kind = WRITE & !host_data[o] & !host_lost[o] ==>
  begin
    host_data[o] := true;
    pending[o] := true;
  end;
end;

-- Every parent with a record loses its host, and every live operation is armed.
rule "host link loss"
  faults < FaultMax ==>
begin
  faults := faults + 1;
  for o: op_t do
    if !isundefined(start_need[o]) then
      host_lost[o] := true;
      if live[o] then pending[o] := true; endif;
    endif;
  endfor;
end;

-- a drive transfer ends with one event
ruleset o: op_t; p: position_t; good: boolean do
  rule "drive transfer ends"
    transfer[o][p] != X_IDLE & !event_input.valid
    & (good -> (transfer[o][p] = X_READY
                | (operation[o].kind = WRITE
                   & (transfer[o][p] = X_OPEN | transfer[o][p] = X_CANCEL))))
    & (!good -> transfer[o][p] = X_CANCEL) ==>
  var
    t: tag_t;
  begin
    t := position_tag[o][p];
    event_input.valid := true;
    event_input.looked := false;
    event_input.tag := t;
    event_input.command := op_command[o];
    event_input.all_sent := good;
    if good then
      event_input.status := GOOD;
      if operation[o].kind = WRITE & far[t].state = F_WIRE then far[t].data := true; endif;
    else
      event_input.status := ABORTED;
    endif;
    transfer[o][p] := X_IDLE;
  end;
end;

invariant "reservation within the free tags"
  reserved <= free_count;

invariant "every open tag is busy in the child table"
  forall t: tag_t do tag_command[t] != 0 -> child[t].busy endforall;

liveness "every command finishes"
  finished = CommandMax;
