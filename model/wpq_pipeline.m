-- WPQ pipeline model

const
  LINE_COUNT: 2;
  SLOT_COUNT: 3;
  BYTE_COUNT: 2;
  FULL_MASK: 3;
  ENTRY_COUNT: 3;
  REQUEST_LIMIT: 3;
  ISSUE_DEPTH: 4;
  MEDIA_LIMIT: 2;
  ACK_LIMIT: 3;
  BARRIER_LIMIT: 2;
  EPOCH_COUNT: 4;
  OWED_LIMIT: 2;
  MOVE_LIMIT: 1;
  COUNT_LIMIT: 7;

  -- Rules checked by this model. model.mk also runs each alternative and
  -- expects it to fail.
  READ_PIN: true;
  ROW_READ_EDGES: 2;
  READS_AHEAD_OF_DRAIN: true;
  HOLD_RESERVED_LINE: true;

type
  line_t: 0..LINE_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  byte_t: 0..BYTE_COUNT-1;
  mask_t: 0..FULL_MASK;
  value_t: 0..1;
  data_t: array [byte_t] of value_t;
  entry_index_t: 0..ENTRY_COUNT-1;
  request_t: 0..REQUEST_LIMIT-1;
  epoch_t: 0..EPOCH_COUNT-1;
  region_epoch_t: 0..1;
  count_t: 0..COUNT_LIMIT;
  marks_t: array [epoch_t] of boolean;

  -- Tag CAM entry and its SRAM row
  entry_state_t: enum { FREE, PENDING, DRAINING };
  entry_t: record
    state: entry_state_t;
    line: line_t;
    birth: request_t;
    epoch: epoch_t;
    marks: marks_t;
    since_select: 1..2;
    valid: mask_t;
    data: data_t;
  end;

  -- Request in stage M, S or D
  op_t: enum { READ, WRITE, BARRIER };
  stage_t: record
    op: op_t;
    request: request_t;
    line: line_t;
    mask: mask_t;
    value: value_t;
    hit: boolean;
    entry: entry_index_t;
    row_valid: mask_t;
    row_data: data_t;
  end;

  -- Command in the issue order, the media queue or the acknowledgment bag
  kind_t: enum { HOST_READ, PARTIAL_READ, DRAIN_WRITE, MOVE_READ, MOVE_WRITE };
  command_t: record
    kind: kind_t;
    request: request_t;
    line: line_t;
    slot: slot_t;
    entry: entry_index_t;
    filled: boolean;
    enables: mask_t;
    data: data_t;
    epoch: epoch_t;
    region_epoch: region_epoch_t;
    marks: marks_t;
  end;

  read_state_t: enum { WAIT_MISS, WAIT_PARTIAL };
  host_read_t: record
    mask: mask_t;
    expected: data_t;
    state: read_state_t;
    valid: mask_t;
    data: data_t;
  end;

  move_state_t: enum { MOVE_IDLE, MOVE_RESERVE, MOVE_HELD_FIRST, MOVE_WAIT_DRAINS,
                       MOVE_READING, MOVE_WRITE_READY, MOVE_WRITING };
  move_t: record
    state: move_state_t;
    line: line_t;
    source: slot_t;
    destination: slot_t;
    old_epoch: region_epoch_t;
    buffer: data_t;
  end;

  host_choice_t: 0..11;
  drain_choice_t: enum { DRAIN_IDLE, DRAIN_SELECT, DRAIN_SELECT_EXPIRE };

var
  -- host and reference memory
  requests_sent: 0..REQUEST_LIMIT;
  reference: array [line_t] of data_t;
  mark_used: boolean;
  host_reads: array [request_t] of host_read_t;

  -- pipeline
  stage_m: stage_t;
  stage_s: stage_t;
  stage_d: stage_t;

  -- tag CAM, SRAM rows, barrier epochs
  entries: array [entry_index_t] of entry_t;
  current_epoch: epoch_t;
  epoch_count: array [epoch_t] of count_t;
  barriers: array [0..BARRIER_LIMIT-1] of epoch_t;
  barrier_count: 0..BARRIER_LIMIT;

  -- issue order in front of the address pipeline
  issue: array [0..ISSUE_DEPTH-1] of command_t;
  issue_count: 0..ISSUE_DEPTH;

  -- mapper
  start: line_t;
  gap: slot_t;
  region_epoch: region_epoch_t;
  region_count: array [region_epoch_t] of count_t;
  moves_owed: 0..OWED_LIMIT;
  moves_counted: 0..MOVE_LIMIT;
  move: move_t;

  -- media
  media: array [0..MEDIA_LIMIT-1] of command_t;
  media_count: 0..MEDIA_LIMIT;
  memory: array [slot_t] of data_t;
  acks: array [0..ACK_LIMIT-1] of command_t;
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

function logical(slot: slot_t): line_t;
var rotated: line_t;
begin
  assert slot != gap "logical line of the gap";
  if slot > gap then
    rotated := slot - 1;
  else
    rotated := slot;
  end;
  return (rotated + LINE_COUNT - start) % LINE_COUNT;
end;

function stage_busy(stage: stage_t): boolean;
begin
  return !isundefined(stage.op);
end;

function is_read(stage: stage_t): boolean;
begin
  return !isundefined(stage.op) & stage.op = READ;
end;

function is_write(stage: stage_t): boolean;
begin
  return !isundefined(stage.op) & stage.op = WRITE;
end;

function find_pending(line: line_t): 0..ENTRY_COUNT;
begin
  for i: entry_index_t do
    if entries[i].state = PENDING & entries[i].line = line then
      return i;
    end;
  end;
  return ENTRY_COUNT;
end;

function free_entry(): 0..ENTRY_COUNT;
begin
  for i: entry_index_t do
    if entries[i].state = FREE then
      return i;
    end;
  end;
  return ENTRY_COUNT;
end;

function free_count(): 0..ENTRY_COUNT;
var result: 0..ENTRY_COUNT;
begin
  result := 0;
  for i: entry_index_t do
    if entries[i].state = FREE then
      result := result + 1;
    end;
  end;
  return result;
end;

-- A read hit in stage S or D pins its entry against selection
function pinned(index: entry_index_t): boolean;
begin
  return READ_PIN
       & ((is_read(stage_s) & stage_s.hit & stage_s.entry = index)
          | (is_read(stage_d) & stage_d.hit & stage_d.entry = index));
end;

function line_held(line: line_t): boolean;
begin
  return HOLD_RESERVED_LINE & move.state != MOVE_IDLE & move.state != MOVE_RESERVE
       & move.line = line;
end;

function selectable(index: entry_index_t): boolean;
begin
  return entries[index].state = PENDING & !pinned(index) & !line_held(entries[index].line)
       & moves_owed < OWED_LIMIT;
end;

-- Oldest selectable entry by the age order
function oldest_selectable(): 0..ENTRY_COUNT;
var result: 0..ENTRY_COUNT;
begin
  result := ENTRY_COUNT;
  for i: entry_index_t do
    if selectable(i) then
      if result = ENTRY_COUNT then
        result := i;
      elsif entries[i].birth < entries[result].birth then
        result := i;
      end;
    end;
  end;
  return result;
end;

-- Reads in the pipeline that may still need an issue slot
function reads_in_flight(): 0..3;
var result: 0..3;
begin
  result := 0;
  if is_read(stage_m) then
    result := result + 1;
  end;
  if is_read(stage_s) then
    result := result + 1;
  end;
  if is_read(stage_d) then
    result := result + 1;
  end;
  return result;
end;

function writes_undecided(): 0..1;
begin
  if is_write(stage_m) then
    return 1;
  end;
  return 0;
end;

function barriers_in_flight(): 0..1;
begin
  if !isundefined(stage_m.op) & stage_m.op = BARRIER then
    return 1;
  end;
  return 0;
end;

-- Ready: a write needs a Free entry, a read an issue slot, a barrier a slot
function host_ready(host: host_choice_t): boolean;
begin
  if host = 0 then
    return true;
  end;
  if requests_sent = REQUEST_LIMIT then
    return false;
  end;
  if host <= 2 then
    return issue_count + reads_in_flight() < ISSUE_DEPTH;
  elsif host <= 10 then
    return free_count() > writes_undecided();
  end;
  return barrier_count + barriers_in_flight() < BARRIER_LIMIT;
end;

-- A drain or move command leaves room for every read still in the pipeline
function issue_space(next_m: stage_t; next_s: stage_t; next_d: stage_t): boolean;
var future: 0..3;
begin
  future := 0;
  if is_read(next_m) then
    future := future + 1;
  end;
  if is_read(next_s) & next_s.hit then
    future := future + 1;
  end;
  if is_read(next_d) & next_d.hit then
    future := future + 1;
  end;
  return issue_count + future < ISSUE_DEPTH;
end;

procedure push_issue(command: command_t);
begin
  assert issue_count < ISSUE_DEPTH "issue order overflow";
  issue[issue_count] := command;
  issue_count := issue_count + 1;
end;

procedure respond(request: request_t; data: data_t);
begin
  if isundefined(host_reads[request].mask) then
    error "read response for a request that is not outstanding";
  end;
  for b: byte_t do
    if has_byte(host_reads[request].mask, b) then
      assert data[b] = host_reads[request].expected[b] "read returned a byte other than the newest older write";
    end;
  end;
  undefine host_reads[request];
end;

procedure mark_barrier(epoch: epoch_t);
begin
  for i: entry_index_t do
    if entries[i].state != FREE then
      entries[i].marks[epoch] := true;
    end;
  end;
  for i: 0..ISSUE_DEPTH-1 do
    if i < issue_count & issue[i].kind = DRAIN_WRITE then
      issue[i].marks[epoch] := true;
    end;
  end;
  for i: 0..MEDIA_LIMIT-1 do
    if i < media_count & media[i].kind = DRAIN_WRITE then
      media[i].marks[epoch] := true;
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
    if entries[i].state != FREE & entries[i].marks[epoch] then
      return true;
    end;
  end;
  for i: 0..ISSUE_DEPTH-1 do
    if i < issue_count & issue[i].kind = DRAIN_WRITE then
      if issue[i].marks[epoch] then
        return true;
      end;
    end;
  end;
  for i: 0..MEDIA_LIMIT-1 do
    if i < media_count & media[i].kind = DRAIN_WRITE then
      if media[i].marks[epoch] then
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

function no_marks(): marks_t;
var marks: marks_t;
begin
  for e: epoch_t do
    marks[e] := false;
  end;
  return marks;
end;

procedure free_entry_row(index: entry_index_t);
begin
  undefine entries[index];
  entries[index].state := FREE;
end;

-- Any start and gap, because the media begins with every byte 0
ruleset initial_start: line_t; initial_gap: slot_t do
startstate
begin
  requests_sent := 0;
  for l: line_t do
    for b: byte_t do
      reference[l][b] := 0;
    end;
  end;
  mark_used := false;
  undefine host_reads;

  undefine stage_m;
  undefine stage_s;
  undefine stage_d;

  for i: entry_index_t do
    free_entry_row(i);
  end;
  current_epoch := 0;
  for e: epoch_t do
    epoch_count[e] := 0;
  end;
  undefine barriers;
  barrier_count := 0;

  undefine issue;
  issue_count := 0;

  start := initial_start;
  gap := initial_gap;
  region_epoch := 0;
  region_count[0] := 0;
  region_count[1] := 0;
  moves_owed := 0;
  moves_counted := 0;
  undefine move;
  move.state := MOVE_IDLE;

  undefine media;
  media_count := 0;
  for s: slot_t do
    for b: byte_t do
      memory[s][b] := 0;
    end;
  end;
  undefine acks;
  ack_count := 0;
end;
end;

-- One core_clk cycle, ending at its rising edge
--
-- Host choice 0 is an idle port, 1 and 2 are whole-line reads, 3 to 10 are
-- writes of byte 0 or of both bytes, and 11 is a barrier. The two bytes are
-- symmetric. Data is 0 except in one write per run, chosen freely, which
-- writes 1, so a read of the wrong write is caught with two values. The drain
-- may select or wait in any cycle. Every update below reads the state at the
-- start of the cycle, as the flops and SRAMs see it at the edge.
ruleset host: host_choice_t; drain: drain_choice_t do
  rule "cycle"
    host_ready(host)
    & (host < 3 | host > 10 | (host - 3) % 2 = 0 | !mark_used)
  ==>
  var next_m: stage_t;
      next_s: stage_t;
      next_d: stage_t;
      next_entries: array [entry_index_t] of entry_t;
      index: 0..ENTRY_COUNT;
      selected: 0..ENTRY_COUNT;
      row_reader: 0..ENTRY_COUNT;
      command: command_t;
      next_epoch: epoch_t;
      read_port_busy: boolean;
      old_issue_count: 0..ISSUE_DEPTH;
      head: command_t;
      pops: boolean;
      owed_before: 0..OWED_LIMIT;
  begin
    next_entries := entries;
    undefine next_m;
    undefine next_s;
    undefine next_d;
    old_issue_count := issue_count;
    owed_before := moves_owed;

    -- Accept a request in stage A
    if host > 0 then
      requests_sent := requests_sent + 1;
      next_m.request := requests_sent - 1;
      if host <= 2 then
        next_m.op := READ;
        next_m.line := host - 1;
        next_m.mask := FULL_MASK;
        host_reads[next_m.request].mask := next_m.mask;
        host_reads[next_m.request].expected := reference[next_m.line];
      elsif host <= 10 then
        next_m.op := WRITE;
        next_m.line := (host - 3) / 4;
        next_m.mask := 1 + 2 * (((host - 3) / 2) % 2);
        next_m.value := (host - 3) % 2;
        if next_m.value = 1 then
          mark_used := true;
        end;
        for b: byte_t do
          if has_byte(next_m.mask, b) then
            reference[next_m.line][b] := next_m.value;
          end;
        end;
      else
        next_m.op := BARRIER;
      end;
    end;

    -- Check the head of the issue order against the media credits
    pops := false;
    if issue_count > 0 & media_count < MEDIA_LIMIT then
      head := issue[0];
      if head.kind != DRAIN_WRITE | head.filled then
        pops := true;
      end;
    end;

    -- Answer a full hit in stage D, or queue the partial hit's media read
    if is_read(stage_d) & stage_d.hit then
      if covers(stage_d.row_valid, stage_d.mask) then
        respond(stage_d.request, stage_d.row_data);
      else
        host_reads[stage_d.request].state := WAIT_PARTIAL;
        host_reads[stage_d.request].valid := stage_d.row_valid;
        host_reads[stage_d.request].data := stage_d.row_data;
        undefine command;
        command.kind := PARTIAL_READ;
        command.request := stage_d.request;
        command.line := stage_d.line;
        push_issue(command);
      end;
    end;

    -- Write or read the SRAM row in stage S
    read_port_busy := false;
    if stage_busy(stage_s) then
      next_d := stage_s;
      if stage_s.op = WRITE then
        index := stage_s.entry;
        if stage_s.hit then
          next_entries[index].valid := mask_or(entries[index].valid, stage_s.mask);
        else
          next_entries[index].valid := stage_s.mask;
        end;
        for b: byte_t do
          if has_byte(stage_s.mask, b) then
            next_entries[index].data[b] := stage_s.value;
          end;
        end;
      elsif stage_s.op = READ & stage_s.hit then
        read_port_busy := true;
        assert entries[stage_s.entry].state != FREE "read hit on a freed row";
        next_d.row_valid := entries[stage_s.entry].valid;
        next_d.row_data := entries[stage_s.entry].data;
      end;
    end;

    -- Match tags in stage M, then coalesce, allocate, queue a miss or take an epoch
    if stage_busy(stage_m) then
      next_s := stage_m;
      switch stage_m.op
      case WRITE:
        index := find_pending(stage_m.line);
        if index < ENTRY_COUNT then
          next_s.hit := true;
          next_s.entry := index;
        else
          index := free_entry();
          assert index < ENTRY_COUNT "write allocated with no Free entry";
          next_s.hit := false;
          next_s.entry := index;
          next_entries[index].state := PENDING;
          next_entries[index].line := stage_m.line;
          next_entries[index].birth := stage_m.request;
          next_entries[index].epoch := current_epoch;
          next_entries[index].marks := no_marks();
          epoch_count[current_epoch] := epoch_count[current_epoch] + 1;
        end;
      case READ:
        index := find_pending(stage_m.line);
        if index < ENTRY_COUNT then
          next_s.hit := true;
          next_s.entry := index;
        else
          next_s.hit := false;
          host_reads[stage_m.request].state := WAIT_MISS;
          undefine command;
          command.kind := HOST_READ;
          command.request := stage_m.request;
          command.line := stage_m.line;
          push_issue(command);
        end;
      case BARRIER:
        next_epoch := (current_epoch + 1) % EPOCH_COUNT;
        assert epoch_count[next_epoch] = 0 "barrier epoch reused while counted";
        assert barrier_count < BARRIER_LIMIT "barrier accepted with no slot";
        mark_barrier(current_epoch);
        barriers[barrier_count] := current_epoch;
        barrier_count := barrier_count + 1;
        current_epoch := next_epoch;
        undefine next_s;
      end;
    end;

    -- Select the oldest eligible entry for drain
    --
    -- The command is queued behind the reads of this cycle. A partial hit
    -- queued in stage D must precede the drain of a younger write's new
    -- entry to the same line, which can be selected in that same cycle.
    selected := ENTRY_COUNT;
    if drain != DRAIN_IDLE & issue_space(next_m, next_s, next_d) then
      selected := oldest_selectable();
    end;
    if selected < ENTRY_COUNT then
      if is_read(stage_m) then
        cover "read in stage M meets a selection" stage_m.line = entries[selected].line;
      end;
      if move.state = MOVE_RESERVE then
        cover "selection in the reservation cycle" move.line = entries[selected].line;
      end;
      cover "partial-hit read and selection of its line queued together"
        exists i: 0..ISSUE_DEPTH-1 do
          i >= old_issue_count & i < issue_count & issue[i].kind = PARTIAL_READ
          & issue[i].line = entries[selected].line
        end;
      next_entries[selected].state := DRAINING;
      next_entries[selected].since_select := 1;
      undefine command;
      command.kind := DRAIN_WRITE;
      command.line := entries[selected].line;
      command.entry := selected;
      command.filled := false;
      command.epoch := entries[selected].epoch;
      command.region_epoch := region_epoch;
      command.marks := entries[selected].marks;
      push_issue(command);
      if !READS_AHEAD_OF_DRAIN then
        for i: 0..ISSUE_DEPTH-1 do
          if i >= old_issue_count & i + 1 < issue_count then
            command := issue[i];
            issue[i] := issue[issue_count - 1];
            issue[issue_count - 1] := command;
          end;
        end;
      end;
      region_count[region_epoch] := region_count[region_epoch] + 1;
      if drain = DRAIN_SELECT_EXPIRE & moves_owed < OWED_LIMIT & moves_counted < MOVE_LIMIT then
        moves_owed := moves_owed + 1;
        moves_counted := moves_counted + 1;
      end;
    end;

    -- Read the oldest Draining row on a free read port
    --
    -- The row is read no earlier than two edges after selection, so a write
    -- that coalesced in the selection cycle is in the row. One row waits in
    -- the write-data register until its command leaves.
    row_reader := ENTRY_COUNT;
    if !read_port_busy & !(exists i: 0..ISSUE_DEPTH-1 do
                              i < issue_count & issue[i].kind = DRAIN_WRITE & issue[i].filled end) then
      for i: 0..ISSUE_DEPTH-1 do
        if row_reader = ENTRY_COUNT & i < old_issue_count then
          if issue[i].kind = DRAIN_WRITE then
            row_reader := issue[i].entry;
            if entries[row_reader].since_select >= ROW_READ_EDGES then
              issue[i].filled := true;
              issue[i].enables := entries[row_reader].valid;
              issue[i].data := entries[row_reader].data;
              undefine next_entries[row_reader];
              next_entries[row_reader].state := FREE;
            end;
          end;
        end;
      end;
    end;

    -- Age the Draining entries
    for i: entry_index_t do
      if entries[i].state = DRAINING & next_entries[i].state = DRAINING then
        next_entries[i].since_select := 2;
      end;
    end;

    -- Step the move engine
    switch move.state
    case MOVE_IDLE:
      if owed_before > 0 then
        if gap = 0 then
          move.source := LINE_COUNT;
        else
          move.source := gap - 1;
        end;
        move.destination := gap;
        move.line := logical(move.source);
        move.state := MOVE_RESERVE;
      end;
    case MOVE_RESERVE:
      move.state := MOVE_HELD_FIRST;
    case MOVE_HELD_FIRST:
      move.old_epoch := region_epoch;
      region_epoch := 1 - region_epoch;
      move.state := MOVE_WAIT_DRAINS;
    case MOVE_WAIT_DRAINS:
      if region_count[move.old_epoch] = 0 & issue_space(next_m, next_s, next_d) then
        undefine command;
        command.kind := MOVE_READ;
        command.slot := move.source;
        push_issue(command);
        move.state := MOVE_READING;
      end;
    case MOVE_WRITE_READY:
      if issue_space(next_m, next_s, next_d) then
        undefine command;
        command.kind := MOVE_WRITE;
        command.slot := move.destination;
        command.enables := FULL_MASK;
        command.data := move.buffer;
        push_issue(command);
        undefine move.buffer;
        move.state := MOVE_WRITING;
      end;
    end;

    -- Translate the head with this cycle's mapping and send it
    --
    -- Take the head again here, because a barrier in stage M may have
    -- marked it during this cycle.
    if pops then
      head := issue[0];
      if head.kind != MOVE_READ & head.kind != MOVE_WRITE then
        head.slot := physical(head.line);
      end;
      media[media_count] := head;
      media_count := media_count + 1;
      for i: 0..ISSUE_DEPTH-1 do
        if i + 1 < issue_count then
          issue[i] := issue[i + 1];
        end;
      end;
      issue_count := issue_count - 1;
      undefine issue[issue_count];
    end;

    -- Answer the oldest barrier once its epoch is acknowledged
    if barrier_count > 0 then
      if epoch_count[barriers[0]] = 0 then
        assert !marked(barriers[0]) "barrier answered before an older write was acknowledged";
        for i: 0..BARRIER_LIMIT-1 do
          if i + 1 < barrier_count then
            barriers[i] := barriers[i + 1];
          end;
        end;
        barrier_count := barrier_count - 1;
        undefine barriers[barrier_count];
      end;
    end;

    entries := next_entries;
    stage_d := next_d;
    stage_s := next_s;
    stage_m := next_m;
  end;
end;

-- Media: execute any command with no older command to its line
--
-- The media runs on its own time, so any number of these rules can fire
-- between two core_clk edges. A read return is delivered as it executes.
ruleset i: 0..MEDIA_LIMIT-1 do
  rule "media execute"
    i < media_count
    & forall j: 0..MEDIA_LIMIT-1 do j >= i | media[j].slot != media[i].slot end
    & ack_count < ACK_LIMIT
  ==>
  var command: command_t;
      merged: data_t;
  begin
    command := media[i];
    for j: 0..MEDIA_LIMIT-1 do
      if j >= i & j + 1 < media_count then
        media[j] := media[j + 1];
      end;
    end;
    media_count := media_count - 1;
    undefine media[media_count];

    switch command.kind
    case DRAIN_WRITE, MOVE_WRITE:
      for b: byte_t do
        if has_byte(command.enables, b) then
          memory[command.slot][b] := command.data[b];
        end;
      end;
      undefine command.data;
      undefine command.enables;
      undefine command.slot;
      undefine command.line;
      undefine command.entry;
      undefine command.filled;
      acks[ack_count] := command;
      ack_count := ack_count + 1;
    case HOST_READ:
      if isundefined(host_reads[command.request].state) then
        error "miss return for a read that is not waiting";
      elsif host_reads[command.request].state != WAIT_MISS then
        error "miss return for a read that is not waiting";
      end;
      respond(command.request, memory[command.slot]);
    case PARTIAL_READ:
      if isundefined(host_reads[command.request].state) then
        error "partial-hit return for a read that is not waiting";
      elsif host_reads[command.request].state != WAIT_PARTIAL then
        error "partial-hit return for a read that is not waiting";
      end;
      cover "partial hit merged with media data" true;
      for b: byte_t do
        if has_byte(host_reads[command.request].valid, b) then
          merged[b] := host_reads[command.request].data[b];
        else
          merged[b] := memory[command.slot][b];
        end;
      end;
      respond(command.request, merged);
    case MOVE_READ:
      if move.state != MOVE_READING then
        error "move return while no move read is outstanding";
      end;
      move.buffer := memory[command.slot];
      move.state := MOVE_WRITE_READY;
    end;
  end;
end;

-- Write acknowledgment, in any order
ruleset i: 0..ACK_LIMIT-1 do
  rule "write acknowledgment"
    i < ack_count
  ==>
  var command: command_t;
  begin
    command := acks[i];
    for j: 0..ACK_LIMIT-1 do
      if j >= i & j + 1 < ack_count then
        acks[j] := acks[j + 1];
      end;
    end;
    ack_count := ack_count - 1;
    undefine acks[ack_count];

    switch command.kind
    case DRAIN_WRITE:
      if epoch_count[command.epoch] = 0 | region_count[command.region_epoch] = 0 then
        error "drain acknowledgment with nothing counted";
      end;
      epoch_count[command.epoch] := epoch_count[command.epoch] - 1;
      region_count[command.region_epoch] := region_count[command.region_epoch] - 1;
    case MOVE_WRITE:
      if move.state != MOVE_WRITING then
        error "move acknowledgment while no move write is outstanding";
      end;
      if gap = 0 then
        gap := LINE_COUNT;
        start := (start + 1) % LINE_COUNT;
        cover "start advanced by a wrap" true;
      else
        gap := gap - 1;
      end;
      assert physical(move.line) = move.destination "move changed the wrong line";
      undefine move;
      move.state := MOVE_IDLE;
      moves_owed := moves_owed - 1;
    else
      error "acknowledgment for a read";
    end;
  end;
end;

invariant "at most one Pending entry per line"
  forall i: entry_index_t do
    forall j: entry_index_t do
      i = j | entries[i].state != PENDING | entries[j].state != PENDING
      | entries[i].line != entries[j].line
    end
  end;

liveness "every request completes"
  isundefined(stage_m.op) & isundefined(stage_s.op) & isundefined(stage_d.op)
  & issue_count = 0 & media_count = 0 & ack_count = 0 & barrier_count = 0
  & move.state = MOVE_IDLE & moves_owed = 0
  & forall i: entry_index_t do entries[i].state = FREE end
  & forall r: request_t do isundefined(host_reads[r].mask) end;

cover "barrier waits on a drain in flight"
  barrier_count > 0 & ack_count > 0;

cover "read of the line under move in the media queue"
  move.state = MOVE_WRITING
  & exists i: 0..MEDIA_LIMIT-1 do
      i < media_count & (media[i].kind = HOST_READ | media[i].kind = PARTIAL_READ)
    end;
