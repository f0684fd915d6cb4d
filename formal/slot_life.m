-- Askim-RRE slot life, one message at a time

-- Sizes
const
  SLOTS: 2;
  MEMBERS: 2;
  OFFSETS: 1;
  MEMBER_DEPTH: 1;
  HOST_DEPTH: 2;
  CPL_DEPTH: 3;
  OUT_DEPTH: 1;
  FOLD_DEPTH: 2;
  MAX_COUNT: 7;
  TARGETS: 2;

type
  slot_t: scalarset(SLOTS);
  member_t: scalarset(MEMBERS);
  offset_t: 0 .. OFFSETS - 1;
  count_t: 0 .. MAX_COUNT;
  mask_t: array [member_t] of boolean;

  slot_state_t: enum { FREE, RECV_REBUILD, RECV_PARITY, DRAINING, PASSES };
  job_kind_t: enum { JOB_RELOCATE, JOB_FLUSH, JOB_ABANDON };
  pass_t: enum { PASS_VERIFY, PASS_RELOCATE, PASS_DISCARD, PASS_FLUSH };
  item_kind_t: enum { ITEM_BEAT, CMD_OPEN_REBUILD, CMD_OPEN_PARITY, CMD_FLUSH, CMD_DISCARD };
  record_kind_t: enum { REC_COMMAND, REC_RELOCATED, REC_CRC_FAILED, REC_FLUSHED, REC_ABANDONED };
  env_slot_t: enum { ENV_IDLE, ENV_REBUILD, ENV_PARITY, ENV_CLOSED };

  -- Member port: beats and configuration packets in port order
  member_item_t: record
    kind: item_kind_t;
    slot: slot_t;
    member: member_t;
    offset: offset_t;
    last: boolean;
    mask: mask_t;
    dest: slot_t;
    known_busy: boolean;
  end;

  host_item_t: record
    slot: slot_t;
    offset: offset_t;
    must_take: boolean;
  end;

  fold_t: record
    dest: slot_t;
    offset: offset_t;
  end;

  slot_entry_t: record
    state: slot_state_t;
    job: job_kind_t;
    expected: mask_t;
    complete: mask_t;
    dest: slot_t;
    dest_open: boolean;
    dest_alive: boolean;
    row: array [offset_t] of count_t;
    accepted: array [offset_t] of count_t;
    in_flight: array [offset_t] of count_t;
  end;

  out_beat_t: record
    slot: slot_t;
    last: boolean;
  end;

  completion_t: record
    kind: record_kind_t;
    slot: slot_t;
    code: item_kind_t;
    refused: boolean;
    known_busy: boolean;
    alive: boolean;
    dest: slot_t;
    dest_alive: boolean;
    folds_dropped: boolean;
  end;

var
  -- Engine
  slots: array [slot_t] of slot_entry_t;
  member_port: array [0 .. MEMBER_DEPTH - 1] of member_item_t;
  member_count: 0 .. MEMBER_DEPTH;
  host_port: array [0 .. HOST_DEPTH - 1] of host_item_t;
  host_count: 0 .. HOST_DEPTH;
  flush_armed: boolean;
  flush_wait: 0 .. HOST_DEPTH;
  folds: array [0 .. FOLD_DEPTH - 1] of fold_t;
  fold_count: 0 .. FOLD_DEPTH;
  command_queue: array [0 .. SLOTS - 1] of slot_t;
  command_count: 0 .. SLOTS;
  seq_busy: boolean;
  seq_slot: slot_t;
  seq_pass: pass_t;
  seq_row: offset_t;
  seq_folds_dropped: boolean;
  out_buffer: array [0 .. OUT_DEPTH - 1] of out_beat_t;
  out_count: 0 .. OUT_DEPTH;
  chunk_open: boolean;
  cpl_queue: array [0 .. CPL_DEPTH - 1] of completion_t;
  cpl_count: 0 .. CPL_DEPTH;

  -- Firmware, fabric and host, as far as they need to remember
  env_slot: array [slot_t] of env_slot_t;
  packet_outstanding: boolean;
  env_targets: array [slot_t] of 0 .. TARGETS;
  member_next: array [slot_t] of array [member_t] of 0 .. OFFSETS;
  host_next: array [slot_t] of 0 .. OFFSETS;
  host_must: array [slot_t] of boolean;

-- Counts and tests

function bump(c: count_t; n: count_t): count_t;
begin
  if c + n > MAX_COUNT then
    error "model bound: MAX_COUNT too small";
  end;
  return c + n;
end;

function folds_pending(s: slot_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0 .. FOLD_DEPTH - 1 do
    if i < fold_count then
      if folds[i].dest = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Outstanding: accepted but not yet landed, pending folds included
function outstanding(s: slot_t): count_t;
var total: count_t;
begin
  total := 0;
  for o: offset_t do
    total := bump(total, slots[s].in_flight[o]);
  end;
  return bump(total, folds_pending(s));
end;

function slot_is_zero(s: slot_t): boolean;
begin
  return forall o: offset_t do
    slots[s].row[o] = 0 & slots[s].accepted[o] = 0 & slots[s].in_flight[o] = 0
  end;
end;

function receiving(s: slot_t): boolean;
begin
  return slots[s].state = RECV_REBUILD | slots[s].state = RECV_PARITY;
end;

function is_rebuild(s: slot_t): boolean;
begin
  switch slots[s].state
  case RECV_REBUILD:
    return true;
  case DRAINING, PASSES:
    return slots[s].job != JOB_FLUSH;
  else
    return false;
  end;
end;

-- Slots whose job record can come without another packet: a receiving
-- parity slot needs a FLUSH first
function records_owed(): 0 .. SLOTS;
var n: 0 .. SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state != FREE & slots[s].state != RECV_PARITY then
      n := n + 1;
    end;
  end;
  return n;
end;

function not_free_slots(): 0 .. SLOTS;
var n: 0 .. SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Completion queue room for a packet
function packet_room(): boolean;
begin
  return CPL_DEPTH - cpl_count >= SLOTS + 1;
end;

function flush_queued(p: slot_t): boolean;
begin
  return exists i: 0 .. MEMBER_DEPTH - 1 do
    i < member_count & member_port[i].kind = CMD_FLUSH & member_port[i].slot = p
  end;
end;

procedure push_record(kind: record_kind_t; s: slot_t);
begin
  if cpl_count = CPL_DEPTH then
    error "completion queue overflow";
  end;
  undefine cpl_queue[cpl_count];
  cpl_queue[cpl_count].kind := kind;
  cpl_queue[cpl_count].slot := s;
  cpl_queue[cpl_count].refused := false;
  cpl_queue[cpl_count].known_busy := false;
  cpl_queue[cpl_count].alive := true;
  cpl_count := cpl_count + 1;
end;

procedure push_command_record(item: member_item_t; refused: boolean);
begin
  push_record(REC_COMMAND, item.slot);
  cpl_queue[cpl_count - 1].code := item.kind;
  cpl_queue[cpl_count - 1].refused := refused;
  cpl_queue[cpl_count - 1].known_busy := item.known_busy;
end;

-- A flush snapshots the host beats that wait ahead of host D
procedure arm_flush();
begin
  flush_armed := false;
  undefine flush_wait;
  if member_count > 0 then
    if member_port[0].kind = CMD_FLUSH then
      flush_armed := true;
      flush_wait := host_count;
      cover "flush waits for host beats" flush_wait > 0;
    end;
  end;
end;

procedure push_member(item: member_item_t);
begin
  member_port[member_count] := item;
  member_count := member_count + 1;
  if member_count = 1 then
    arm_flush();
  end;
end;

procedure pop_member();
begin
  for i: 0 .. MEMBER_DEPTH - 1 do
    if i + 1 < member_count then
      member_port[i] := member_port[i + 1];
    else
      undefine member_port[i];
    end;
  end;
  member_count := member_count - 1;
  arm_flush();
end;

procedure pop_host();
begin
  for i: 0 .. HOST_DEPTH - 1 do
    if i + 1 < host_count then
      host_port[i] := host_port[i + 1];
    else
      undefine host_port[i];
    end;
  end;
  host_count := host_count - 1;
  if flush_armed & flush_wait > 0 then
    flush_wait := flush_wait - 1;
  end;
end;

procedure remove_fold(i: 0 .. FOLD_DEPTH - 1);
begin
  for j: 0 .. FOLD_DEPTH - 1 do
    if j >= i then
      if j + 1 < fold_count then
        folds[j] := folds[j + 1];
      else
        undefine folds[j];
      end;
    end;
  end;
  fold_count := fold_count - 1;
end;

procedure free_slot(s: slot_t);
begin
  if !slot_is_zero(s) then
    error "slot freed with rows not zero";
  end;
  slots[s].state := FREE;

  -- End of this life
  for r: slot_t do
    if is_rebuild(r) then
      if slots[r].dest = s then
        slots[r].dest_alive := false;
      end;
    end;
  end;
  for i: 0 .. CPL_DEPTH - 1 do
    if i < cpl_count then
      if cpl_queue[i].slot = s then
        cpl_queue[i].alive := false;
      end;
      if cpl_queue[i].kind = REC_RELOCATED then
        if cpl_queue[i].dest = s then
          cpl_queue[i].dest_alive := false;
        end;
      end;
    end;
  end;

  undefine slots[s].job;
  undefine slots[s].expected;
  undefine slots[s].complete;
  undefine slots[s].dest;
  undefine slots[s].dest_open;
  undefine slots[s].dest_alive;
end;

procedure open_slot(s: slot_t; state: slot_state_t);
begin
  if !slot_is_zero(s) then
    error "free slot does not read zero at open";
  end;
  slots[s].state := state;
end;

-- Member D: beats and packets

procedure member_beat(item: member_item_t);
var s: slot_t;
    m: member_t;
begin
  s := item.slot;
  m := item.member;

  -- Errors in the specified order, beat dropped
  if slots[s].state != RECV_REBUILD then
    cover "member beat for a draining slot" slots[s].state = DRAINING;
    return;
  end;
  if !slots[s].expected[m] then
    cover "member beat from a member not in the mask" true;
    return;
  end;
  if slots[s].complete[m] then
    return;
  end;

  slots[s].in_flight[item.offset] := bump(slots[s].in_flight[item.offset], 1);
  slots[s].accepted[item.offset] := bump(slots[s].accepted[item.offset], 1);
  if item.last then
    slots[s].complete[m] := true;
  end;
  if forall k: member_t do slots[s].complete[k] | !slots[s].expected[k] end then
    slots[s].state := DRAINING;
    slots[s].job := JOB_RELOCATE;
  end;
end;

procedure member_packet(item: member_item_t);
var s: slot_t;
    p: slot_t;
begin
  s := item.slot;
  switch item.kind
  case CMD_OPEN_REBUILD:
    p := item.dest;
    if slots[s].state != FREE then
      push_command_record(item, true);
    elsif p = s | slots[p].state != RECV_PARITY then
      cover "open refused, destination not a receiving parity slot" true;
      push_command_record(item, true);
    else
      open_slot(s, RECV_REBUILD);
      slots[s].expected := item.mask;
      for m: member_t do
        slots[s].complete[m] := false;
      end;
      slots[s].dest := p;
      slots[s].dest_open := true;
      slots[s].dest_alive := true;
      push_command_record(item, false);
    end;

  case CMD_OPEN_PARITY:
    if slots[s].state != FREE then
      cover "open refused while the slot runs its passes" slots[s].state = PASSES;
      push_command_record(item, true);
    else
      cover "open taken just after the slot freed" item.known_busy;
      open_slot(s, RECV_PARITY);
      push_command_record(item, false);
    end;

  case CMD_FLUSH:
    if slots[s].state != RECV_PARITY then
      push_command_record(item, true);
    else
      slots[s].state := DRAINING;
      slots[s].job := JOB_FLUSH;
      -- Close the destination of every rebuild aimed at this life
      for r: slot_t do
        if is_rebuild(r) then
          if slots[r].dest = s then
            slots[r].dest_open := false;
          end;
        end;
      end;
      push_command_record(item, false);
    end;

  case CMD_DISCARD:
    if slots[s].state != RECV_REBUILD then
      cover "discard refused after the last member" true;
      push_command_record(item, true);
    else
      slots[s].state := DRAINING;
      slots[s].job := JOB_ABANDON;
      push_command_record(item, false);
    end;

  else
    error "member D: unexpected item";
  end;
end;

-- Startstate

startstate "reset"
begin
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
    for o: offset_t do
      slots[s].row[o] := 0;
      slots[s].accepted[o] := 0;
      slots[s].in_flight[o] := 0;
    end;
    env_slot[s] := ENV_IDLE;
    env_targets[s] := 0;
    host_next[s] := OFFSETS;
    host_must[s] := false;
    for m: member_t do
      member_next[s][m] := OFFSETS;
    end;
  end;
  packet_outstanding := false;
  undefine member_port;
  member_count := 0;
  undefine host_port;
  host_count := 0;
  flush_armed := false;
  undefine flush_wait;
  undefine folds;
  fold_count := 0;
  undefine command_queue;
  command_count := 0;
  seq_busy := false;
  undefine seq_slot;
  undefine seq_pass;
  undefine seq_row;
  undefine seq_folds_dropped;
  undefine out_buffer;
  out_count := 0;
  chunk_open := false;
  undefine cpl_queue;
  cpl_count := 0;
end;

-- Firmware packets, one at a time until its COMMAND record is back

procedure send_packet(kind: item_kind_t; s: slot_t; known_busy: boolean);
var item: member_item_t;
begin
  undefine item;
  item.kind := kind;
  item.slot := s;
  item.known_busy := known_busy;
  push_member(item);
  packet_outstanding := true;
end;

procedure open_rebuild(s: slot_t; p: slot_t; mask: mask_t);
begin
  send_packet(CMD_OPEN_REBUILD, s, false);
  member_port[member_count - 1].dest := p;
  member_port[member_count - 1].mask := mask;
  env_slot[s] := ENV_REBUILD;
  env_targets[p] := env_targets[p] + 1;
  for k: member_t do
    member_next[s][k] := 0;
  end;
end;

ruleset s: slot_t; p: slot_t do
  rule "firmware sends OPEN_REBUILD"
    member_count < MEMBER_DEPTH & !packet_outstanding
    & env_slot[s] = ENV_IDLE & env_targets[p] < TARGETS & p != s
  ==>
  var mask: mask_t;
  begin
    for k: member_t do
      mask[k] := true;
    end;
    open_rebuild(s, p, mask);
  end;
end;

ruleset s: slot_t; p: slot_t; m: member_t do
  -- Single-member stripe, the other member's beats are strays
  rule "firmware sends OPEN_REBUILD with one member"
    member_count < MEMBER_DEPTH & !packet_outstanding
    & env_slot[s] = ENV_IDLE & env_targets[p] < TARGETS & p != s
  ==>
  var mask: mask_t;
  begin
    for k: member_t do
      mask[k] := (k = m);
    end;
    open_rebuild(s, p, mask);
  end;
end;

ruleset s: slot_t do
  rule "firmware sends OPEN_PARITY"
    member_count < MEMBER_DEPTH & !packet_outstanding & env_slot[s] = ENV_IDLE
  ==>
  begin
    send_packet(CMD_OPEN_PARITY, s, false);
    env_slot[s] := ENV_PARITY;
    env_targets[s] := 0;
    host_next[s] := 0;
  end;

  -- Open of a slot that firmware last saw busy, taken if it has just freed
  rule "firmware sends OPEN_PARITY to a busy slot"
    member_count < MEMBER_DEPTH & !packet_outstanding & env_slot[s] != ENV_IDLE
  ==>
  begin
    send_packet(CMD_OPEN_PARITY, s, true);
  end;

  rule "firmware sends FLUSH"
    member_count < MEMBER_DEPTH & !packet_outstanding & env_slot[s] = ENV_PARITY
  ==>
  begin
    send_packet(CMD_FLUSH, s, false);
    env_slot[s] := ENV_CLOSED;
    host_must[s] := false;
  end;

  rule "firmware sends DISCARD"
    member_count < MEMBER_DEPTH & !packet_outstanding & env_slot[s] = ENV_REBUILD
  ==>
  begin
    send_packet(CMD_DISCARD, s, false);
    env_slot[s] := ENV_CLOSED;
  end;
end;

-- Fabric: each member in offset order, tlast on the last offset

ruleset s: slot_t; m: member_t do
  rule "fabric sends member beat"
    member_count < MEMBER_DEPTH & member_next[s][m] < OFFSETS
  ==>
  var item: member_item_t;
  begin
    undefine item;
    item.kind := ITEM_BEAT;
    item.slot := s;
    item.member := m;
    item.offset := member_next[s][m];
    item.last := (member_next[s][m] = OFFSETS - 1);
    push_member(item);
    member_next[s][m] := member_next[s][m] + 1;
  end;
end;

-- Host writes, one chunk per parity life

ruleset s: slot_t do
  rule "host sends beat"
    host_count < HOST_DEPTH & host_next[s] < OFFSETS
  ==>
  begin
    host_port[host_count].slot := s;
    host_port[host_count].offset := host_next[s];
    host_port[host_count].must_take := host_must[s];
    host_count := host_count + 1;
    host_next[s] := host_next[s] + 1;
  end;
end;

-- Member D

rule "member D takes beat"
  member_count > 0 & member_port[0].kind = ITEM_BEAT
==>
begin
  member_beat(member_port[0]);
  pop_member();
end;

function packet_ready(): boolean;
begin
  return member_count > 0 & member_port[0].kind != ITEM_BEAT & packet_room()
         & (member_port[0].kind != CMD_FLUSH | (flush_armed & flush_wait = 0));
end;

rule "member D takes packet"
  packet_ready()
==>
begin
  member_packet(member_port[0]);
  pop_member();
end;

-- Host D

rule "host D"
  host_count > 0
==>
var item: host_item_t;
    s: slot_t;
begin
  item := host_port[0];
  s := item.slot;
  if slots[s].state = RECV_PARITY then
    cover "host beat owed to its parity taken" item.must_take;
    slots[s].in_flight[item.offset] := bump(slots[s].in_flight[item.offset], 1);
    slots[s].accepted[item.offset] := bump(slots[s].accepted[item.offset], 1);
  elsif item.must_take then
    error "host beat accepted after the open record and before the flush was dropped";
  end;
  pop_host();
end;

-- Beats land in any order

ruleset s: slot_t; o: offset_t do
  rule "beat lands"
    slots[s].in_flight[o] > 0
  ==>
  begin
    switch slots[s].state
    case RECV_REBUILD, RECV_PARITY, DRAINING:
      slots[s].in_flight[o] := slots[s].in_flight[o] - 1;
      slots[s].row[o] := bump(slots[s].row[o], 1);
    else
      error "beat lands in a slot that is not receiving or draining";
    end;
  end;
end;

ruleset i: 0 .. FOLD_DEPTH - 1 do
  rule "fold lands"
    i < fold_count
  ==>
  var f: fold_t;
  begin
    f := folds[i];
    switch slots[f.dest].state
    case RECV_PARITY, DRAINING:
      slots[f.dest].row[f.offset] := bump(slots[f.dest].row[f.offset], 1);
    else
      error "fold lands in a slot that is not receiving or draining";
    end;
    remove_fold(i);
  end;
end;

-- Tracker: a drained slot pushes its job

function drained(s: slot_t): boolean;
begin
  return slots[s].state = DRAINING & outstanding(s) = 0;
end;

ruleset s: slot_t do
  rule "slot drained"
    drained(s)
  ==>
  begin
    if command_count = SLOTS then
      error "command queue overflow";
    end;
    cover "two jobs queued" command_count = 1;
    command_queue[command_count] := s;
    command_count := command_count + 1;
    slots[s].state := PASSES;
  end;
end;

-- Egress pass sequencer, one job at a time

rule "sequencer starts job"
  !seq_busy & command_count > 0
==>
var s: slot_t;
begin
  s := command_queue[0];
  for i: 0 .. SLOTS - 1 do
    if i + 1 < command_count then
      command_queue[i] := command_queue[i + 1];
    else
      undefine command_queue[i];
    end;
  end;
  command_count := command_count - 1;

  if slots[s].state != PASSES then
    error "job for a slot that is not in its passes";
  end;
  seq_busy := true;
  seq_slot := s;
  seq_row := 0;
  seq_folds_dropped := false;
  switch slots[s].job
  case JOB_RELOCATE:
    seq_pass := PASS_VERIFY;
  case JOB_FLUSH:
    seq_pass := PASS_FLUSH;
  case JOB_ABANDON:
    seq_pass := PASS_DISCARD;
  end;
end;

procedure end_job(kind: record_kind_t);
var s: slot_t;
begin
  s := seq_slot;
  push_record(kind, s);
  if kind = REC_RELOCATED then
    cpl_queue[cpl_count - 1].dest := slots[s].dest;
    cpl_queue[cpl_count - 1].dest_alive := slots[s].dest_alive;
    cpl_queue[cpl_count - 1].folds_dropped := seq_folds_dropped;
  end;
  free_slot(s);
  seq_busy := false;
  undefine seq_slot;
  undefine seq_pass;
  undefine seq_row;
  undefine seq_folds_dropped;
end;

procedure next_row(kind: record_kind_t);
begin
  if seq_row = OFFSETS - 1 then
    end_job(kind);
  else
    seq_row := seq_row + 1;
  end;
end;

-- Every read of a drained slot sees each accepted beat exactly once
procedure check_row(s: slot_t; o: offset_t);
begin
  if slots[s].in_flight[o] != 0 then
    error "row read while beats are still in flight";
  end;
  if slots[s].row[o] != slots[s].accepted[o] then
    error "row does not hold every accepted beat exactly once";
  end;
end;

procedure clear_row(s: slot_t; o: offset_t);
begin
  slots[s].row[o] := 0;
  slots[s].accepted[o] := 0;
end;

ruleset crc_match: boolean do
  rule "verify reads row"
    seq_busy & seq_pass = PASS_VERIFY
  ==>
  begin
    check_row(seq_slot, seq_row);
    if seq_row = OFFSETS - 1 then
      seq_row := 0;
      if crc_match then
        seq_pass := PASS_RELOCATE;
      else
        seq_pass := PASS_DISCARD;
      end;
    else
      seq_row := seq_row + 1;
    end;
  end;
end;

procedure push_out(s: slot_t; last: boolean);
begin
  out_buffer[out_count].slot := s;
  out_buffer[out_count].last := last;
  out_count := out_count + 1;
end;

-- A relocate read needs a free output buffer entry and a free fold queue entry
rule "relocate reads and clears row"
  seq_busy & seq_pass = PASS_RELOCATE & out_count < OUT_DEPTH & fold_count < FOLD_DEPTH
==>
var s: slot_t;
    p: slot_t;
    o: offset_t;
begin
  s := seq_slot;
  o := seq_row;
  p := slots[s].dest;
  check_row(s, o);
  clear_row(s, o);
  push_out(s, o = OFFSETS - 1);

  -- Fold request, checked against its destination when made
  if slots[s].dest_open & slots[p].state = RECV_PARITY then
    if !slots[s].dest_alive then
      error "fold made into a later life of its parity slot";
    end;
    if fold_count = FOLD_DEPTH then
      error "fold queue overflow";
    end;
    folds[fold_count].dest := p;
    folds[fold_count].offset := o;
    fold_count := fold_count + 1;
    slots[p].accepted[o] := bump(slots[p].accepted[o], 1);
  else
    cover "fold dropped after its parity was flushed" !slots[s].dest_open;
    seq_folds_dropped := true;
  end;

  next_row(REC_RELOCATED);
end;

rule "discard reads and clears row"
  seq_busy & seq_pass = PASS_DISCARD
==>
var s: slot_t;
begin
  s := seq_slot;
  check_row(s, seq_row);
  clear_row(s, seq_row);
  if slots[s].job = JOB_ABANDON then
    next_row(REC_ABANDONED);
  else
    next_row(REC_CRC_FAILED);
  end;
end;

rule "flush reads and clears row"
  seq_busy & seq_pass = PASS_FLUSH & out_count < OUT_DEPTH
==>
var s: slot_t;
begin
  s := seq_slot;
  check_row(s, seq_row);
  clear_row(s, seq_row);
  push_out(s, seq_row = OFFSETS - 1);
  next_row(REC_FLUSHED);
end;

-- Egress port: chunk beats, and records only between chunks

rule "egress sends chunk beat"
  out_count > 0
==>
begin
  chunk_open := !out_buffer[0].last;
  for i: 0 .. OUT_DEPTH - 1 do
    if i + 1 < out_count then
      out_buffer[i] := out_buffer[i + 1];
    else
      undefine out_buffer[i];
    end;
  end;
  out_count := out_count - 1;
end;

rule "egress sends record"
  cpl_count > 0 & !chunk_open & out_count = 0
==>
var rec: completion_t;
    s: slot_t;
    p: slot_t;
begin
  cover "packet waits for completion queue room"
    member_count > 0 & member_port[0].kind != ITEM_BEAT & !packet_room();
  cover "packet held that the interface room rule would pass"
    member_count > 0 & member_port[0].kind != ITEM_BEAT & !packet_room()
    & CPL_DEPTH - cpl_count >= 1 + not_free_slots();
  rec := cpl_queue[0];
  for i: 0 .. CPL_DEPTH - 1 do
    if i + 1 < cpl_count then
      cpl_queue[i] := cpl_queue[i + 1];
    else
      undefine cpl_queue[i];
    end;
  end;
  cpl_count := cpl_count - 1;
  s := rec.slot;

  if rec.kind != REC_COMMAND then
    env_slot[s] := ENV_IDLE;
  end;

  -- A relocation whose record has left is owed to its parity life
  if rec.kind = REC_RELOCATED then
    p := rec.dest;
    if slots[p].state = RECV_PARITY & rec.dest_alive & !flush_queued(p) then
      cover "relocation reported before its parity flush" true;
      if rec.folds_dropped then
        error "relocation reported before its parity flush is missing from it";
      end;
    end;
  end;

  if rec.kind = REC_COMMAND then
    packet_outstanding := false;
    if rec.refused & !rec.known_busy & (rec.code = CMD_OPEN_REBUILD | rec.code = CMD_OPEN_PARITY) then
      env_slot[s] := ENV_IDLE;
    end;
    if !rec.refused & rec.known_busy then
      env_slot[s] := ENV_PARITY;
      env_targets[s] := 0;
      host_next[s] := 0;
    end;
    -- Host beats sent from now on must be taken
    if rec.code = CMD_OPEN_PARITY & !rec.refused then
      if slots[s].state = RECV_PARITY & rec.alive & !flush_queued(s) then
        host_must[s] := true;
      end;
    end;
  end;
end;

-- Ownership

invariant "a free slot holds nothing"
  forall s: slot_t do
    slots[s].state = FREE -> slot_is_zero(s)
  end;

invariant "beats in flight belong to a receiving or draining slot"
  forall s: slot_t do
    (exists o: offset_t do slots[s].in_flight[o] > 0 end)
    -> (receiving(s) | slots[s].state = DRAINING)
  end;

invariant "folds in flight belong to a receiving or draining parity slot"
  forall i: 0 .. FOLD_DEPTH - 1 do
    i < fold_count ->
      (slots[folds[i].dest].state = RECV_PARITY | slots[folds[i].dest].state = DRAINING)
  end;

invariant "a job is owned by a slot in its passes"
  forall i: 0 .. SLOTS - 1 do
    i < command_count -> slots[command_queue[i]].state = PASSES
  end
  & (seq_busy -> slots[seq_slot].state = PASSES);

invariant "the completion queue has room for every record owed"
  CPL_DEPTH - cpl_count >= records_owed();

invariant "one job per slot"
  forall i: 0 .. SLOTS - 1 do
    forall j: 0 .. SLOTS - 1 do
      (i < command_count & j < command_count & i != j) -> command_queue[i] != command_queue[j]
    end
    & ((i < command_count & seq_busy) -> command_queue[i] != seq_slot)
  end;

-- No deadlock: with work in hand, some step of the engine is enabled

function engine_has_work(): boolean;
begin
  return member_count > 0 | host_count > 0 | fold_count > 0 | command_count > 0 | seq_busy
         | out_count > 0 | cpl_count > 0
         | (exists s: slot_t do
              slots[s].state = DRAINING | slots[s].state = PASSES
              | (exists o: offset_t do slots[s].in_flight[o] > 0 end)
            end);
end;

function engine_can_move(): boolean;
begin
  return (member_count > 0 & member_port[0].kind = ITEM_BEAT) | packet_ready()
         | host_count > 0 | fold_count > 0 | out_count > 0
         | (exists s: slot_t do
              drained(s) | (exists o: offset_t do slots[s].in_flight[o] > 0 end)
            end)
         | (!seq_busy & command_count > 0)
         | (seq_busy & (seq_pass = PASS_VERIFY | seq_pass = PASS_DISCARD
                       | (seq_pass = PASS_FLUSH & out_count < OUT_DEPTH)
                       | (seq_pass = PASS_RELOCATE & out_count < OUT_DEPTH & fold_count < FOLD_DEPTH)))
         | (cpl_count > 0 & !chunk_open & out_count = 0);
end;

invariant "the engine never waits with work in hand"
  engine_has_work() -> engine_can_move();
