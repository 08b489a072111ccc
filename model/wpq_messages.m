-- WPQ message model

const
  LINE_COUNT: 3;
  SLOT_COUNT: 4;
  BYTE_COUNT: 2;
  FULL_MASK: 3;
  ENTRY_COUNT: 2;
  REQUEST_LIMIT: 4;
  READ_TAG_COUNT: 2;
  BARRIER_LIMIT: 2;
  EPOCH_COUNT: 4;
  COMMAND_LIMIT: 3;
  ACK_LIMIT: 3;
  MEDIA_LIMIT: 3;
  OWED_LIMIT: 2;
  COUNT_LIMIT: 7;
  MOVE_COUNT: 2;
  REGION_EPOCH_COUNT: 3;

  -- Rules checked by this model. model.mk also runs each alternative and
  -- expects it to fail.
  HOLD_RESERVED_LINE: true;
  WRITES_IN_ORDER: true;
  CLEAN_WAITS_AHEAD: true;

type
  line_t: 0..LINE_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  byte_t: 0..BYTE_COUNT-1;
  mask_t: 0..FULL_MASK;
  value_t: 0..1;
  data_t: array [byte_t] of value_t;
  entry_index_t: 0..ENTRY_COUNT-1;
  read_tag_t: 0..READ_TAG_COUNT-1;
  epoch_t: 0..EPOCH_COUNT-1;
  region_epoch_t: 0..REGION_EPOCH_COUNT-1;
  move_index_t: 0..MOVE_COUNT-1;
  ahead_t: 0..MOVE_COUNT;
  count_t: 0..COUNT_LIMIT;
  marks_t: array [epoch_t] of boolean;

  -- Pending entry, kept in age order
  entry_t: record
    line: line_t;
    valid: mask_t;
    data: data_t;
    epoch: epoch_t;
    marks: marks_t;
  end;

  -- Media command, read return or acknowledgment
  kind_t: enum { HOST_READ, PARTIAL_READ, DRAIN_WRITE, MOVE_READ, MOVE_WRITE };
  message_t: record
    kind: kind_t;
    slot: slot_t;
    tag: read_tag_t;
    enables: mask_t;
    data: data_t;
    epoch: epoch_t;
    region_epoch: region_epoch_t;
    line: line_t;
    move_index: move_index_t;
    marks: marks_t;
  end;

  wait_state_t: enum { WAIT_MISS, WAIT_PARTIAL };
  read_wait_t: record
    state: wait_state_t;
    mask: mask_t;
    valid: mask_t;
    data: data_t;
  end;

  host_read_t: record
    mask: mask_t;
    expected: data_t;
  end;

  -- A move that follows another of the region keeps its index in ahead.
  -- Clean is kept for the next move: no command was translated to its source
  -- line since this move started.
  move_state_t: enum { MOVE_IDLE, MOVE_WAIT_DRAINS, MOVE_READ_READY, MOVE_READING,
                       MOVE_WRITE_READY, MOVE_WRITING, MOVE_DONE };
  move_t: record
    state: move_state_t;
    line: line_t;
    source: slot_t;
    destination: slot_t;
    wrap: boolean;
    old_epoch: region_epoch_t;
    ahead: ahead_t;
    next_source: slot_t;
    clean: boolean;
    buffer: data_t;
  end;

var
  -- host side and reference memory
  requests_sent: 0..REQUEST_LIMIT;
  reference: array [line_t] of data_t;
  mark_used: boolean;
  host_reads: array [read_tag_t] of host_read_t;
  host_barriers: 0..BARRIER_LIMIT;

  -- queue
  entries: array [entry_index_t] of entry_t;
  entry_count: 0..ENTRY_COUNT;
  read_waits: array [read_tag_t] of read_wait_t;
  current_epoch: epoch_t;
  epoch_count: array [epoch_t] of count_t;
  barriers: array [0..BARRIER_LIMIT-1] of epoch_t;
  barrier_count: 0..BARRIER_LIMIT;

  -- mapper and move engine
  start: line_t;
  gap: slot_t;
  plan_start: line_t;
  plan_gap: slot_t;
  region_epoch: region_epoch_t;
  region_count: array [region_epoch_t] of count_t;
  moves_owed: 0..OWED_LIMIT;
  moves: array [move_index_t] of move_t;
  youngest: ahead_t;

  -- media
  commands: array [0..COMMAND_LIMIT-1] of message_t;
  command_count: 0..COMMAND_LIMIT;
  memory: array [slot_t] of data_t;
  acks: array [0..ACK_LIMIT-1] of message_t;
  ack_count: 0..ACK_LIMIT;

function has_byte(mask: mask_t; b: byte_t): boolean;
begin
  return ((mask >> b) & 1) = 1;
end;

function mask_or(first: mask_t; second: mask_t): mask_t;
var result: mask_t;
begin
  result := 0;
  for b: byte_t do
    if has_byte(first, b) | has_byte(second, b) then
      result := result + (1 << b);
    end;
  end;
  return result;
end;

function covers(valid: mask_t; mask: mask_t): boolean;
begin
  for b: byte_t do
    if has_byte(mask, b) & !has_byte(valid, b) then
      return false;
    end;
  end;
  return true;
end;

function physical(line: line_t): slot_t;
var rotated: line_t;
begin
  rotated := (line + start) % LINE_COUNT;
  if rotated >= gap then
    return rotated + 1;
  end;
  return rotated;
end;

-- Logical line held in a physical line under the mapping that the moves in
-- flight will leave
function planned_logical(slot: slot_t): line_t;
var rotated: line_t;
begin
  assert slot != plan_gap "logical line of the gap";
  if slot > plan_gap then
    rotated := slot - 1;
  else
    rotated := slot;
  end;
  return (rotated + LINE_COUNT - plan_start) % LINE_COUNT;
end;

-- Source line of the move that follows a planned gap
function source_after(planned_gap: slot_t): slot_t;
begin
  if planned_gap = 0 then
    return LINE_COUNT;
  end;
  return planned_gap - 1;
end;

function move_busy(): boolean;
begin
  return exists m: move_index_t do moves[m].state != MOVE_IDLE end;
end;

-- Moves of the region that have not left their drain wait
function moves_waiting(): 0..MOVE_COUNT;
var count: 0..MOVE_COUNT;
begin
  count := 0;
  for m: move_index_t do
    if moves[m].state = MOVE_WAIT_DRAINS then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Clear the clean flag of a move whose next source line is translated
procedure watch(slot: slot_t);
begin
  for m: move_index_t do
    if moves[m].state != MOVE_IDLE & moves[m].next_source = slot then
      moves[m].clean := false;
    end;
  end;
end;

function drain_in_flight(line: line_t): boolean;
begin
  for i: 0..COMMAND_LIMIT-1 do
    if i < command_count & commands[i].kind = DRAIN_WRITE then
      if commands[i].line = line then
        return true;
      end;
    end;
  end;
  for i: 0..ACK_LIMIT-1 do
    if i < ack_count & acks[i].kind = DRAIN_WRITE then
      if acks[i].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function find_pending(line: line_t): 0..ENTRY_COUNT;
begin
  for i: entry_index_t do
    if i < entry_count & entries[i].line = line then
      return i;
    end;
  end;
  return ENTRY_COUNT;
end;

function reserved(line: line_t): boolean;
begin
  return HOLD_RESERVED_LINE
       & exists m: move_index_t do moves[m].state != MOVE_IDLE & moves[m].line = line end;
end;

-- Oldest Pending entry that the drain may select
function drain_choice(): 0..ENTRY_COUNT;
begin
  if moves_owed = OWED_LIMIT then
    return ENTRY_COUNT;
  end;
  for i: entry_index_t do
    if i < entry_count & !reserved(entries[i].line) then
      return i;
    end;
  end;
  return ENTRY_COUNT;
end;

function free_read_tag(): 0..READ_TAG_COUNT;
begin
  for t: read_tag_t do
    if isundefined(host_reads[t].mask) then
      return t;
    end;
  end;
  return READ_TAG_COUNT;
end;

function media_space(): boolean;
begin
  return command_count + ack_count < MEDIA_LIMIT;
end;

procedure push_command(message: message_t);
begin
  assert media_space() "command queue overflow";
  commands[command_count] := message;
  command_count := command_count + 1;
end;

procedure remove_entry(index: entry_index_t);
begin
  for i: entry_index_t do
    if i >= index & i + 1 < entry_count then
      entries[i] := entries[i + 1];
    end;
  end;
  entry_count := entry_count - 1;
  undefine entries[entry_count];
end;

-- Check a read response against the host's expectation
procedure respond(tag: read_tag_t; data: data_t);
begin
  if isundefined(host_reads[tag].mask) then
    error "read response for a tag that is not outstanding";
  end;
  for b: byte_t do
    if has_byte(host_reads[tag].mask, b) then
      assert data[b] = host_reads[tag].expected[b] "read returned a byte other than the newest older write";
    end;
  end;
  undefine host_reads[tag];
  undefine read_waits[tag];
end;

procedure mark_barrier(epoch: epoch_t);
begin
  for i: entry_index_t do
    if i < entry_count then
      entries[i].marks[epoch] := true;
    end;
  end;
  for i: 0..COMMAND_LIMIT-1 do
    if i < command_count & commands[i].kind = DRAIN_WRITE then
      commands[i].marks[epoch] := true;
    end;
  end;
  for i: 0..ACK_LIMIT-1 do
    if i < ack_count & acks[i].kind = DRAIN_WRITE then
      acks[i].marks[epoch] := true;
    end;
  end;
end;

function marked(epoch: epoch_t): boolean;
begin
  for i: entry_index_t do
    if i < entry_count & entries[i].marks[epoch] then
      return true;
    end;
  end;
  for i: 0..COMMAND_LIMIT-1 do
    if i < command_count & commands[i].kind = DRAIN_WRITE then
      if commands[i].marks[epoch] then
        return true;
      end;
    end;
  end;
  for i: 0..ACK_LIMIT-1 do
    if i < ack_count & acks[i].kind = DRAIN_WRITE then
      if acks[i].marks[epoch] then
        return true;
      end;
    end;
  end;
  return false;
end;

function clear_marks(): marks_t;
var marks: marks_t;
begin
  for e: epoch_t do
    marks[e] := false;
  end;
  return marks;
end;

startstate
begin
  for l: line_t do
    for b: byte_t do
      reference[l][b] := 0;
    end;
  end;
  undefine host_reads;
  requests_sent := 0;
  mark_used := false;
  host_barriers := 0;

  undefine entries;
  entry_count := 0;
  undefine read_waits;
  current_epoch := 0;
  for e: epoch_t do
    epoch_count[e] := 0;
  end;
  undefine barriers;
  barrier_count := 0;

  start := 0;
  gap := LINE_COUNT;
  plan_start := 0;
  plan_gap := LINE_COUNT;
  region_epoch := 0;
  for e: region_epoch_t do
    region_count[e] := 0;
  end;
  moves_owed := 0;
  undefine moves;
  for m: move_index_t do
    moves[m].state := MOVE_IDLE;
  end;
  youngest := MOVE_COUNT;

  undefine commands;
  command_count := 0;
  for s: slot_t do
    for b: byte_t do
      memory[s][b] := 0;
    end;
  end;
  undefine acks;
  ack_count := 0;
end;

-- Host write: coalesce into the Pending entry of its line or allocate
--
-- Data is 0 except in one write per run, chosen freely, which writes 1. A
-- read that returns the wrong write is caught in the run that marks either
-- of the two writes, so two values are enough. Writes carry byte 0 or both
-- bytes, because the two bytes are symmetric.
ruleset line: line_t; wide: boolean; value: value_t do
  rule "host write"
    requests_sent < REQUEST_LIMIT
    & (find_pending(line) < ENTRY_COUNT | entry_count < ENTRY_COUNT)
    & (value = 0 | !mark_used)
  ==>
  var index: 0..ENTRY_COUNT;
      mask: mask_t;
  begin
    requests_sent := requests_sent + 1;
    mask := 1;
    if wide then
      mask := FULL_MASK;
    end;
    if value = 1 then
      mark_used := true;
    end;

    for b: byte_t do
      if has_byte(mask, b) then
        reference[line][b] := value;
      end;
    end;

    index := find_pending(line);
    if index = ENTRY_COUNT then
      index := entry_count;
      entries[index].line := line;
      entries[index].valid := 0;
      entries[index].epoch := current_epoch;
      entries[index].marks := clear_marks();
      entry_count := entry_count + 1;
      epoch_count[current_epoch] := epoch_count[current_epoch] + 1;
    end;

    for b: byte_t do
      if has_byte(mask, b) then
        entries[index].data[b] := value;
      end;
    end;
    entries[index].valid := mask_or(entries[index].valid, mask);
  end;
end;

-- Host read of the whole line: full hit, partial hit or miss
ruleset line: line_t; mask: FULL_MASK..FULL_MASK do
  rule "host read"
    requests_sent < REQUEST_LIMIT & free_read_tag() < READ_TAG_COUNT & media_space()
  ==>
  var tag: read_tag_t;
      index: 0..ENTRY_COUNT;
      command: message_t;
  begin
    requests_sent := requests_sent + 1;
    tag := free_read_tag();
    host_reads[tag].mask := mask;
    for b: byte_t do
      host_reads[tag].expected[b] := reference[line][b];
    end;

    index := find_pending(line);
    undefine command;
    command.slot := physical(line);
    command.tag := tag;
    watch(command.slot);
    if index = ENTRY_COUNT then
      read_waits[tag].state := WAIT_MISS;
      read_waits[tag].mask := mask;
      command.kind := HOST_READ;
      push_command(command);
    elsif covers(entries[index].valid, mask) then
      respond(tag, entries[index].data);
    else
      read_waits[tag].state := WAIT_PARTIAL;
      read_waits[tag].mask := mask;
      read_waits[tag].valid := entries[index].valid;
      for b: byte_t do
        if has_byte(entries[index].valid, b) then
          read_waits[tag].data[b] := entries[index].data[b];
        end;
      end;
      command.kind := PARTIAL_READ;
      push_command(command);
    end;
  end;
end;

-- Persist barrier: take the current epoch and advance it
rule "host barrier"
  requests_sent < REQUEST_LIMIT & barrier_count < BARRIER_LIMIT
==>
var next: epoch_t;
begin
  requests_sent := requests_sent + 1;
  next := (current_epoch + 1) % EPOCH_COUNT;
  assert epoch_count[next] = 0 "barrier epoch reused while counted";
  mark_barrier(current_epoch);
  barriers[barrier_count] := current_epoch;
  barrier_count := barrier_count + 1;
  host_barriers := host_barriers + 1;
  current_epoch := next;
end;

-- Answer the oldest barrier once its epoch is acknowledged
rule "barrier answer"
  barrier_count > 0 & epoch_count[barriers[0]] = 0
==>
begin
  if host_barriers = 0 then
    error "barrier response with no barrier outstanding";
  end;
  assert !marked(barriers[0]) "barrier answered before an older write was acknowledged";
  for i: 0..BARRIER_LIMIT-1 do
    if i + 1 < barrier_count then
      barriers[i] := barriers[i + 1];
    end;
  end;
  barrier_count := barrier_count - 1;
  undefine barriers[barrier_count];
  host_barriers := host_barriers - 1;
end;

-- Drain the oldest eligible entry, which may make the region owe a move
ruleset interval_expired: boolean do
  rule "drain select"
    drain_choice() < ENTRY_COUNT & media_space()
  ==>
  var index: entry_index_t;
      command: message_t;
  begin
    index := drain_choice();
    undefine command;
    command.kind := DRAIN_WRITE;
    command.slot := physical(entries[index].line);
    command.enables := entries[index].valid;
    command.data := entries[index].data;
    command.epoch := entries[index].epoch;
    command.region_epoch := region_epoch;
    command.line := entries[index].line;
    command.marks := entries[index].marks;
    watch(command.slot);
    push_command(command);
    region_count[region_epoch] := region_count[region_epoch] + 1;
    remove_entry(index);

    if interval_expired & moves_owed < OWED_LIMIT then
      moves_owed := moves_owed + 1;
    end;
  end;
end;

-- Start a gap move: reserve the moving line and flip the region epoch. Its
-- source follows the moves already in flight.
ruleset m: move_index_t do
  rule "move start"
    moves[m].state = MOVE_IDLE & moves_owed > moves_waiting()
  ==>
  var next: region_epoch_t;
  begin
    undefine moves[m];
    moves[m].source := source_after(plan_gap);
    moves[m].destination := plan_gap;
    moves[m].wrap := plan_gap = 0;
    moves[m].line := planned_logical(moves[m].source);
    if plan_gap = 0 then
      plan_gap := LINE_COUNT;
      plan_start := (plan_start + 1) % LINE_COUNT;
    else
      plan_gap := plan_gap - 1;
    end;
    moves[m].next_source := source_after(plan_gap);
    moves[m].clean := true;
    moves[m].ahead := youngest;
    youngest := m;
    next := (region_epoch + 1) % REGION_EPOCH_COUNT;
    assert region_count[next] = 0 "region epoch reused while counted";
    moves[m].old_epoch := region_epoch;
    region_epoch := next;
    moves[m].state := MOVE_WAIT_DRAINS;
  end;
end;

-- Leave the drain wait in region order. A move whose source line was not
-- translated since the move ahead started waits only for that move's counts.
function drains_done(m: move_index_t): boolean;
var ahead: move_index_t;
begin
  if moves[m].ahead = MOVE_COUNT then
    return region_count[moves[m].old_epoch] = 0;
  end;
  ahead := moves[m].ahead;
  return moves[ahead].state != MOVE_WAIT_DRAINS
       & (!CLEAN_WAITS_AHEAD | region_count[moves[ahead].old_epoch] = 0)
       & (moves[ahead].clean | region_count[moves[m].old_epoch] = 0);
end;

ruleset m: move_index_t do
  rule "move drain wait"
    moves[m].state = MOVE_WAIT_DRAINS & drains_done(m)
  ==>
  begin
    assert !drain_in_flight(moves[m].line) "gap move reads while its line has a drain in flight";
    moves[m].state := MOVE_READ_READY;
    moves_owed := moves_owed - 1;
  end;
end;

-- The move ahead, if any, has sent its read or its write
function ahead_read_sent(m: move_index_t): boolean;
var state: move_state_t;
begin
  if moves[m].ahead = MOVE_COUNT then
    return true;
  end;
  state := moves[moves[m].ahead].state;
  return state = MOVE_READING | state = MOVE_WRITE_READY | state = MOVE_WRITING | state = MOVE_DONE;
end;

function ahead_write_sent(m: move_index_t): boolean;
var state: move_state_t;
begin
  if moves[m].ahead = MOVE_COUNT then
    return true;
  end;
  state := moves[moves[m].ahead].state;
  return state = MOVE_WRITING | state = MOVE_DONE;
end;

ruleset m: move_index_t do
  rule "move read"
    moves[m].state = MOVE_READ_READY & media_space() & ahead_read_sent(m)
  ==>
  var command: message_t;
  begin
    undefine command;
    command.kind := MOVE_READ;
    command.slot := moves[m].source;
    command.move_index := m;
    push_command(command);
    moves[m].state := MOVE_READING;
  end;
end;

-- The write moves the mapping, in region order
ruleset m: move_index_t do
  rule "move write"
    moves[m].state = MOVE_WRITE_READY & media_space() & (!WRITES_IN_ORDER | ahead_write_sent(m))
  ==>
  var command: message_t;
  begin
    undefine command;
    command.kind := MOVE_WRITE;
    command.slot := moves[m].destination;
    command.enables := FULL_MASK;
    command.data := moves[m].buffer;
    command.move_index := m;
    push_command(command);
    undefine moves[m].buffer;
    if moves[m].wrap then
      gap := LINE_COUNT;
      start := (start + 1) % LINE_COUNT;
    else
      gap := moves[m].source;
    end;
    assert physical(moves[m].line) = moves[m].destination "move changed the wrong line";
    moves[m].state := MOVE_WRITING;
  end;
end;

procedure finish_move(m: move_index_t);
begin
  for other: move_index_t do
    if moves[other].state != MOVE_IDLE & moves[other].ahead = m then
      moves[other].ahead := MOVE_COUNT;
    end;
  end;
  if youngest = m then
    youngest := MOVE_COUNT;
  end;
  undefine moves[m];
  moves[m].state := MOVE_IDLE;
end;

-- Keep an acknowledged move until its own epoch count is zero
ruleset m: move_index_t do
  rule "move done"
    moves[m].state = MOVE_DONE & region_count[moves[m].old_epoch] = 0
  ==>
  begin
    finish_move(m);
  end;
end;

-- Media: execute any command with no older command to its line
--
-- A read return is delivered as the read executes. Returns therefore come
-- in any order across lines, and acknowledgments wait in a bag of their own.
ruleset i: 0..COMMAND_LIMIT-1 do
  rule "media execute"
    i < command_count
    & forall j: 0..COMMAND_LIMIT-1 do j >= i | commands[j].slot != commands[i].slot end
  ==>
  var message: message_t;
      merged: data_t;
  begin
    message := commands[i];
    for j: 0..COMMAND_LIMIT-2 do
      if j >= i then
        commands[j] := commands[j + 1];
      end;
    end;
    command_count := command_count - 1;
    undefine commands[command_count];

    switch message.kind
    case DRAIN_WRITE, MOVE_WRITE:
      for b: byte_t do
        if has_byte(message.enables, b) then
          memory[message.slot][b] := message.data[b];
        end;
      end;
      undefine message.data;
      undefine message.enables;
      undefine message.slot;
      acks[ack_count] := message;
      ack_count := ack_count + 1;
    case HOST_READ:
      if isundefined(read_waits[message.tag].state) then
        error "miss return for a read that is not waiting";
      elsif read_waits[message.tag].state != WAIT_MISS then
        error "miss return for a read that is not waiting";
      end;
      respond(message.tag, memory[message.slot]);
    case PARTIAL_READ:
      if isundefined(read_waits[message.tag].state) then
        error "partial-hit return for a read that is not waiting";
      elsif read_waits[message.tag].state != WAIT_PARTIAL then
        error "partial-hit return for a read that is not waiting";
      end;
      for b: byte_t do
        if has_byte(read_waits[message.tag].valid, b) then
          merged[b] := read_waits[message.tag].data[b];
        else
          merged[b] := memory[message.slot][b];
        end;
      end;
      respond(message.tag, merged);
    case MOVE_READ:
      if moves[message.move_index].state != MOVE_READING then
        error "move return while no move read is outstanding";
      end;
      moves[message.move_index].buffer := memory[message.slot];
      moves[message.move_index].state := MOVE_WRITE_READY;
    end;
  end;
end;

-- Write acknowledgment, in any order
ruleset i: 0..ACK_LIMIT-1 do
  rule "write acknowledgment"
    i < ack_count
  ==>
  var message: message_t;
  begin
    message := acks[i];
    for j: 0..ACK_LIMIT-2 do
      if j >= i then
        acks[j] := acks[j + 1];
      end;
    end;
    ack_count := ack_count - 1;
    undefine acks[ack_count];

    switch message.kind
    case DRAIN_WRITE:
      if epoch_count[message.epoch] = 0 | region_count[message.region_epoch] = 0 then
        error "drain acknowledgment with nothing counted";
      end;
      epoch_count[message.epoch] := epoch_count[message.epoch] - 1;
      region_count[message.region_epoch] := region_count[message.region_epoch] - 1;
    case MOVE_WRITE:
      if moves[message.move_index].state != MOVE_WRITING then
        error "move acknowledgment while no move write is outstanding";
      end;
      if region_count[moves[message.move_index].old_epoch] = 0 then
        finish_move(message.move_index);
      else
        moves[message.move_index].state := MOVE_DONE;
      end;
    else
      error "acknowledgment for a read";
    end;
  end;
end;

function quiescent(): boolean;
begin
  return entry_count = 0 & command_count = 0 & ack_count = 0
       & barrier_count = 0 & !move_busy() & moves_owed = 0
       & forall t: read_tag_t do isundefined(host_reads[t].mask) end;
end;

-- Keep the finished state from reading as a deadlock
rule "host finished"
  requests_sent = REQUEST_LIMIT & quiescent()
==>
begin
end;

invariant "at most one Pending entry per line"
  forall i: entry_index_t do
    forall j: entry_index_t do
      i >= entry_count | j >= entry_count | i = j | entries[i].line != entries[j].line
    end
  end;

invariant "media holds every line that has no Pending entry or drain in flight"
  command_count > 0 | ack_count > 0 | move_busy()
  | forall l: line_t do
      find_pending(l) < ENTRY_COUNT | memory[physical(l)] = reference[l]
    end;

liveness "every request completes"
  quiescent();

cover "partial hit merged with media data"
  exists t: read_tag_t do
    !isundefined(read_waits[t].state) & read_waits[t].state = WAIT_PARTIAL
  end;

cover "barrier waits on a drain in flight"
  barrier_count > 0 & ack_count > 0;

cover "read queued while a move writes"
  (exists m: move_index_t do moves[m].state = MOVE_WRITING end)
  & exists i: 0..COMMAND_LIMIT-1 do
      i < command_count & commands[i].kind = HOST_READ
    end;

cover "start advanced by a wrap"
  start = 1;

cover "two moves in flight"
  forall m: move_index_t do moves[m].state != MOVE_IDLE end;

cover "move leaves its drain wait on the clean line"
  exists m: move_index_t do
    moves[m].state = MOVE_READ_READY & moves[m].ahead != MOVE_COUNT
    & region_count[moves[m].old_epoch] > 0
  end;
