-- Askim-RRE read-modify-write pipeline, one rule firing per clock cycle

-- Sizes
const
  BANKS: 2;
  SLOTS: 3;
  PARITY: 2;
  OFFSETS: 2;
  ROWS_PER_SLOT: 1;
  ROWS: 3;
  WINDOW: 2;
  HOST_DEPTH: 2;
  OUT_DEPTH: 1;
  FOLD_DEPTH: 2;
  CMD_DEPTH: 3;
  READ_PACE: 2;
  MEMBER_BUDGET: 1;
  HOST_BUDGET: 1;

-- Data is abstracted to one marked beat: a data field holds how many times
-- the marked beat is in it. Any accepted beat may be the marked one, so a
-- beat lost or added twice anywhere shows up in some run.
type
  slot_t: 0 .. SLOTS - 1;
  rebuild_t: 0 .. PARITY - 1;
  offset_t: 0 .. OFFSETS - 1;
  bank_t: 0 .. BANKS - 1;
  row_t: 0 .. ROWS - 1;
  mark_t: 0 .. 1;
  age_t: 1 .. 4;

  op_t: enum { OP_RMW, OP_READ, OP_READ_CLEAR, OP_MERGE_R, OP_MERGE_M };
  slot_state_t: enum { FREE, RECV, DRAINING, PASSES };
  pass_t: enum { PASS_VERIFY, PASS_RELOCATE, PASS_DISCARD, PASS_FLUSH };
  item_t: enum { ITEM_BEAT, ITEM_OPEN, ITEM_FLUSH };
  mark_state_t: enum { MARK_NONE, MARK_SENT, MARK_ACCEPTED };

  entry_t: record
    valid: boolean;
    slot: slot_t;
    offset: offset_t;
    data: mark_t;
  end;
  window_t: array [0 .. WINDOW - 1] of entry_t;

  issue_t: record
    valid: boolean;
    slot: slot_t;
    offset: offset_t;
    data: mark_t;
    op: op_t;
  end;

  inflight_t: record
    valid: boolean;
    slot: slot_t;
    offset: offset_t;
  end;

  -- Bank registers: BI in R, RM in M, W in W
  stage_t: record
    valid: boolean;
    slot: slot_t;
    offset: offset_t;
    op: op_t;
    beat: mark_t;
    data: mark_t;
  end;

  bank_state_t: record
    bi: stage_t;
    rm: stage_t;
    w: stage_t;
    sram: array [row_t] of mark_t;
    table: array [age_t] of inflight_t;
  end;

  member_item_t: record
    valid: boolean;
    kind: item_t;
    slot: slot_t;
    offset: offset_t;
    final: boolean;
    data: mark_t;
    crc_match: boolean;
  end;

  host_item_t: record
    offset: offset_t;
    data: mark_t;
    before_flush: boolean;
  end;

  fold_t: record
    offset: offset_t;
    data: mark_t;
  end;

  state_t: record
    -- Ingress
    member_port: member_item_t;
    member_window: window_t;
    host_port: array [0 .. HOST_DEPTH - 1] of host_item_t;
    host_count: 0 .. HOST_DEPTH;
    host_window: window_t;
    flush_armed: boolean;
    flush_wait: 0 .. HOST_DEPTH;

    -- Allocator issue registers
    member_issue: issue_t;
    host_issue: issue_t;
    fold_issue: issue_t;
    readout_issue: issue_t;

    banks: array [bank_t] of bank_state_t;

    -- Tracker
    slot_state: array [slot_t] of slot_state_t;
    crc_match: array [rebuild_t] of boolean;

    -- Egress
    command_queue: array [0 .. CMD_DEPTH - 1] of slot_t;
    command_count: 0 .. CMD_DEPTH;
    seq_busy: boolean;
    seq_slot: slot_t;
    seq_pass: pass_t;
    seq_next: 0 .. OFFSETS;
    seq_returned: 0 .. OFFSETS;
    pace: 0 .. READ_PACE - 1;
    read_return: stage_t;
    out_reserved: 0 .. OUT_DEPTH;
    out_filled: 0 .. OUT_DEPTH;
    folds: array [0 .. FOLD_DEPTH - 1] of fold_t;
    fold_count: 0 .. FOLD_DEPTH;

    -- Beats the sources may still send in this life of the slot
    member_left: array [rebuild_t] of 0 .. MEMBER_BUDGET;
    host_left: 0 .. HOST_BUDGET;

    -- Ghost: where the marked beat must be found
    mark: mark_state_t;
    mark_slot: slot_t;
    mark_offset: offset_t;
  end;

var
  st: state_t;

-- Address map

function bank_of(s: slot_t; o: offset_t): bank_t;
begin
  return (o + s) % BANKS;
end;

function row_of(s: slot_t; o: offset_t): row_t;
begin
  return s * ROWS_PER_SLOT + o / BANKS;
end;

function xor(a: mark_t; b: mark_t): mark_t;
begin
  if a + b > 1 then
    error "marked beat added twice";
  end;
  return a + b;
end;

function marked_at(s: slot_t; o: offset_t): mark_t;
begin
  if st.mark = MARK_ACCEPTED & st.mark_slot = s & st.mark_offset = o then
    return 1;
  end;
  return 0;
end;

-- Canonical empty registers

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_issue(var e: issue_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_stage(var e: stage_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_inflight(var e: inflight_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_item(var e: member_item_t);
begin
  undefine e;
  e.valid := false;
end;

-- Outstanding flag: any window entry, issue register, in-flight entry or pending fold of the slot

function outstanding(s: slot_t): boolean;
begin
  return (exists i: 0 .. WINDOW - 1 do
            (st.member_window[i].valid & st.member_window[i].slot = s)
            | (st.host_window[i].valid & st.host_window[i].slot = s)
          end)
         | (st.member_issue.valid & st.member_issue.slot = s)
         | (st.host_issue.valid & st.host_issue.slot = s)
         | (st.fold_issue.valid & st.fold_issue.slot = s)
         | (exists b: bank_t do
              exists a: age_t do
                st.banks[b].table[a].valid & st.banks[b].table[a].slot = s
              end
            end)
         | (s = PARITY & st.fold_count > 0);
end;

-- Hazard compare against the in-flight table's X and R entries

function table_match(b: bank_t; a: age_t; s: slot_t; o: offset_t): boolean;
begin
  return st.banks[b].table[a].valid
         & st.banks[b].table[a].slot = s & st.banks[b].table[a].offset = o;
end;

function bank_free(b: bank_t): boolean;
begin
  return !st.banks[b].table[2].valid;
end;

-- Grant outcome for one candidate: OP_MERGE_R, OP_MERGE_M or OP_RMW
function grant_op(s: slot_t; o: offset_t): op_t;
var b: bank_t;
begin
  b := bank_of(s, o);
  if table_match(b, 1, s, o) then
    return OP_MERGE_R;
  elsif table_match(b, 2, s, o) then
    return OP_MERGE_M;
  else
    return OP_RMW;
  end;
end;

function can_win(s: slot_t; o: offset_t): boolean;
begin
  return grant_op(s, o) != OP_RMW | bank_free(bank_of(s, o));
end;

-- Crossbar input of each bank in X
type
  xbar_t: record
    valid: boolean;
    op: op_t;
    slot: slot_t;
    offset: offset_t;
    data: mark_t;
  end;
  xbar_array_t: array [bank_t] of xbar_t;

-- Only a joint host and fold operation may drive one bank twice
procedure drive(var issue: issue_t; joint: boolean; var x: xbar_array_t);
var b: bank_t;
begin
  if !issue.valid then
    return;
  end;
  b := bank_of(issue.slot, issue.offset);
  if x[b].valid then
    if !(joint & x[b].op = OP_RMW & issue.op = OP_RMW
         & x[b].slot = issue.slot & x[b].offset = issue.offset) then
      error "two operations drive one bank in one cycle";
    end;
    cover "joint host and fold operation" true;
    x[b].data := xor(x[b].data, issue.data);
  else
    x[b].valid := true;
    x[b].op := issue.op;
    x[b].slot := issue.slot;
    x[b].offset := issue.offset;
    x[b].data := issue.data;
  end;
end;

-- Readout request, from the pass sequencer's registers
function readout_pending(): boolean;
begin
  if !st.seq_busy | st.seq_next = OFFSETS | st.pace != 0 then
    return false;
  end;
  if st.seq_pass = PASS_RELOCATE | st.seq_pass = PASS_FLUSH then
    return st.out_reserved + st.out_filled < OUT_DEPTH;
  end;
  return true;
end;

function at_rest(): boolean;
begin
  return !st.member_port.valid & st.host_count = 0
         & (forall i: 0 .. WINDOW - 1 do !st.member_window[i].valid & !st.host_window[i].valid end)
         & !st.member_issue.valid & !st.host_issue.valid & !st.fold_issue.valid & !st.readout_issue.valid
         & (forall b: bank_t do
              !st.banks[b].bi.valid & !st.banks[b].rm.valid & !st.banks[b].w.valid
            end)
         & !st.read_return.valid & st.fold_count = 0 & st.command_count = 0 & !st.seq_busy
         & st.out_filled = 0 & st.out_reserved = 0
         & (forall s: slot_t do st.slot_state[s] = FREE | st.slot_state[s] = RECV end);
end;

-- D: XOR into the window entry of the same row unless that entry is granted now
procedure window_insert(var w: window_t; granted: 0 .. WINDOW; s: slot_t; o: offset_t;
                        data: mark_t; var stall: boolean);
var free_index: 0 .. WINDOW;
begin
  stall := false;
  for i: 0 .. WINDOW - 1 do
    if w[i].valid & w[i].slot = s & w[i].offset = o & i != granted then
      cover "beat XORed into a window entry" true;
      w[i].data := xor(w[i].data, data);
      return;
    end;
  end;
  free_index := WINDOW;
  for i: 0 .. WINDOW - 1 do
    if !w[i].valid & free_index = WINDOW then
      free_index := i;
    end;
  end;
  if free_index = WINDOW then
    stall := true;
    return;
  end;
  w[free_index].valid := true;
  w[free_index].slot := s;
  w[free_index].offset := o;
  w[free_index].data := data;
end;

-- Entries stay in age order, oldest first
procedure window_compact(var w: window_t);
var k: 0 .. WINDOW;
    c: window_t;
begin
  k := 0;
  for i: 0 .. WINDOW - 1 do
    clear_entry(c[i]);
  end;
  for i: 0 .. WINDOW - 1 do
    if w[i].valid then
      c[k] := w[i];
      k := k + 1;
    end;
  end;
  w := c;
end;

-- Startstate

startstate "reset"
begin
  undefine st;
  clear_item(st.member_port);
  for i: 0 .. WINDOW - 1 do
    clear_entry(st.member_window[i]);
    clear_entry(st.host_window[i]);
  end;
  st.host_count := 0;
  st.flush_armed := false;
  clear_issue(st.member_issue);
  clear_issue(st.host_issue);
  clear_issue(st.fold_issue);
  clear_issue(st.readout_issue);
  for b: bank_t do
    clear_stage(st.banks[b].bi);
    clear_stage(st.banks[b].rm);
    clear_stage(st.banks[b].w);
    for r: row_t do
      st.banks[b].sram[r] := 0;
    end;
    for a: age_t do
      clear_inflight(st.banks[b].table[a]);
    end;
  end;
  for s: slot_t do
    st.slot_state[s] := FREE;
  end;
  st.command_count := 0;
  st.seq_busy := false;
  st.pace := 0;
  clear_stage(st.read_return);
  st.out_reserved := 0;
  st.out_filled := 0;
  st.fold_count := 0;
  for r: rebuild_t do
    st.member_left[r] := 0;
  end;
  st.host_left := 0;
  st.mark := MARK_NONE;
end;

-- One clock cycle. Inputs: member item, host beat and eg_tready.
-- Member item: none, a beat (slot, offset, final, marked), an open
-- (a rebuild's CRC outcome is chosen with it) or the parity slot's flush.

const
  BEAT_CHOICES: PARITY * OFFSETS * 4;
  OPEN_CHOICES: PARITY * 2 + 1;
  MEMBER_CHOICES: 1 + BEAT_CHOICES + OPEN_CHOICES + 1;
  HOST_CHOICES: 1 + OFFSETS * 2;

procedure decode_member(c: 0 .. MEMBER_CHOICES - 1; var e: member_item_t);
var k: 0 .. MEMBER_CHOICES;
begin
  clear_item(e);
  if c = 0 then
    return;
  end;
  e.valid := true;
  k := c - 1;
  if k < BEAT_CHOICES then
    e.kind := ITEM_BEAT;
    e.slot := k / (OFFSETS * 4);
    e.offset := (k / 4) % OFFSETS;
    e.final := (k % 2) = 1;
    e.data := (k / 2) % 2;
    return;
  end;
  k := k - BEAT_CHOICES;
  if k < OPEN_CHOICES then
    e.kind := ITEM_OPEN;
    if k = PARITY * 2 then
      e.slot := PARITY;
    else
      e.slot := k / 2;
      e.crc_match := (k % 2) = 0;
    end;
    return;
  end;
  e.kind := ITEM_FLUSH;
  e.slot := PARITY;
end;

-- What the sources may send: beats and flushes while the slot receives,
-- opens of free slots, and one marked beat at a time. A beat sent in the
-- cycle its slot closes still reaches D after the close.
function inputs_allowed(c: 0 .. MEMBER_CHOICES - 1; hc: 0 .. HOST_CHOICES - 1): boolean;
var marked: 0 .. 2;
    k: 0 .. MEMBER_CHOICES;
    s: slot_t;
begin
  marked := 0;
  if hc != 0 then
    if st.slot_state[PARITY] != RECV | st.host_left = 0 then
      return false;
    end;
    marked := (hc - 1) % 2;
  end;
  if c = 0 then
    return marked = 0 | st.mark = MARK_NONE;
  end;
  k := c - 1;
  if k < BEAT_CHOICES then
    s := k / (OFFSETS * 4);
    if st.slot_state[s] != RECV | st.member_left[s] = 0 then
      return false;
    end;
    -- The last beat of the budget closes the slot
    if k % 2 = 0 & st.member_left[s] = 1 then
      return false;
    end;
    marked := marked + (k / 2) % 2;
    return marked = 0 | (marked = 1 & st.mark = MARK_NONE);
  end;
  k := k - BEAT_CHOICES;
  if k < OPEN_CHOICES then
    if k = PARITY * 2 then
      s := PARITY;
    else
      s := k / 2;
    end;
    if st.slot_state[s] != FREE then
      return false;
    end;
  elsif st.slot_state[PARITY] != RECV | st.member_port.valid then
    return false;
  end;
  return marked = 0 | st.mark = MARK_NONE;
end;

ruleset member_choice: 0 .. MEMBER_CHOICES - 1; host_choice: 0 .. HOST_CHOICES - 1;
        eg_ready: boolean do
rule "clock"
  inputs_allowed(member_choice, host_choice)
  & (eg_ready | st.out_filled > 0)
==>
var n: state_t;
    taken: array [bank_t] of boolean;
    new_op: array [bank_t] of inflight_t;
    fold_granted: boolean;
    readout_granted: boolean;
    host_granted: 0 .. WINDOW;
    member_granted: 0 .. WINDOW;
    b: bank_t;
    s: slot_t;
    o: offset_t;
    op: op_t;
    x: xbar_array_t;
    stall: boolean;
    host_passed: 0 .. 1;
    flush_left: 0 .. HOST_DEPTH;
    push_slot: slot_t;
    pushed: boolean;
    item: member_item_t;
    host_item: host_item_t;
    idle: boolean;
begin
  n := st;
  idle := member_choice = 0 & host_choice = 0 & eg_ready;

  ---------------------------------------------------------------- G
  for k: bank_t do
    taken[k] := false;
    clear_inflight(new_op[k]);
  end;
  clear_issue(n.member_issue);
  clear_issue(n.host_issue);
  clear_issue(n.fold_issue);
  clear_issue(n.readout_issue);
  fold_granted := false;
  readout_granted := false;
  host_granted := WINDOW;
  member_granted := WINDOW;

  -- Fold
  if st.fold_count > 0 then
    o := st.folds[0].offset;
    b := bank_of(PARITY, o);
    if can_win(PARITY, o) then
      fold_granted := true;
      taken[b] := true;
      op := grant_op(PARITY, o);
      n.fold_issue.valid := true;
      n.fold_issue.slot := PARITY;
      n.fold_issue.offset := o;
      n.fold_issue.data := st.folds[0].data;
      n.fold_issue.op := op;
      if op = OP_RMW then
        new_op[b].valid := true;
        new_op[b].slot := PARITY;
        new_op[b].offset := o;
      end;
    end;
  end;

  -- Readout
  if readout_pending() then
    s := st.seq_slot;
    o := st.seq_next;
    b := bank_of(s, o);
    if grant_op(s, o) != OP_RMW then
      error "readout row has an operation in flight";
    end;
    if !taken[b] & bank_free(b) then
      readout_granted := true;
      taken[b] := true;
      new_op[b].valid := true;
      new_op[b].slot := s;
      new_op[b].offset := o;
      n.readout_issue.valid := true;
      n.readout_issue.slot := s;
      n.readout_issue.offset := o;
      n.readout_issue.data := 0;
      if st.seq_pass = PASS_VERIFY then
        n.readout_issue.op := OP_READ;
      else
        n.readout_issue.op := OP_READ_CLEAR;
      end;
    end;
  end;

  -- Host: oldest entry that can win, joining a new fold operation on the same row
  for i: 0 .. WINDOW - 1 do
    if host_granted = WINDOW & st.host_window[i].valid then
      s := st.host_window[i].slot;
      o := st.host_window[i].offset;
      b := bank_of(s, o);
      if taken[b] then
        if fold_granted & n.fold_issue.op = OP_RMW & n.fold_issue.offset = o then
          host_granted := i;
          n.host_issue.valid := true;
          n.host_issue.slot := s;
          n.host_issue.offset := o;
          n.host_issue.data := st.host_window[i].data;
          n.host_issue.op := OP_RMW;
        end;
      elsif can_win(s, o) then
        host_granted := i;
        taken[b] := true;
        op := grant_op(s, o);
        n.host_issue.valid := true;
        n.host_issue.slot := s;
        n.host_issue.offset := o;
        n.host_issue.data := st.host_window[i].data;
        n.host_issue.op := op;
        if op = OP_RMW then
          new_op[b].valid := true;
          new_op[b].slot := s;
          new_op[b].offset := o;
        end;
      end;
    end;
  end;

  -- Member
  for i: 0 .. WINDOW - 1 do
    if member_granted = WINDOW & st.member_window[i].valid then
      s := st.member_window[i].slot;
      o := st.member_window[i].offset;
      b := bank_of(s, o);
      if !taken[b] & can_win(s, o) then
        member_granted := i;
        taken[b] := true;
        op := grant_op(s, o);
        n.member_issue.valid := true;
        n.member_issue.slot := s;
        n.member_issue.offset := o;
        n.member_issue.data := st.member_window[i].data;
        n.member_issue.op := op;
        if op = OP_RMW then
          new_op[b].valid := true;
          new_op[b].slot := s;
          new_op[b].offset := o;
        end;
      end;
    end;
  end;

  -- Cases each size must reach
  for k: bank_t do
    cover "new operation on a row in M"
      new_op[k].valid & st.slot_state[new_op[k].slot] != PASSES
      & table_match(k, 3, new_op[k].slot, new_op[k].offset);
    cover "new operation on a row in W"
      new_op[k].valid & st.slot_state[new_op[k].slot] != PASSES
      & table_match(k, 4, new_op[k].slot, new_op[k].offset);
  end;
  cover "member loses its bank to host" member_granted = WINDOW & st.member_window[0].valid & host_granted != WINDOW;
  cover "member loses its bank to readout" member_granted = WINDOW & st.member_window[0].valid & readout_granted;
  cover "member loses its bank to fold" member_granted = WINDOW & st.member_window[0].valid & fold_granted;
  cover "younger member entry issues first" member_granted = 1;
  cover "younger host entry issues first" host_granted = 1;

  -- In-flight table shifts by one cycle
  for k: bank_t do
    n.banks[k].table[4] := st.banks[k].table[3];
    n.banks[k].table[3] := st.banks[k].table[2];
    n.banks[k].table[2] := st.banks[k].table[1];
    n.banks[k].table[1] := new_op[k];
  end;

  ---------------------------------------------------------------- X, crossbar
  for k: bank_t do
    undefine x[k];
    x[k].valid := false;
  end;
  drive(st.fold_issue, false, x);
  drive(st.readout_issue, false, x);
  drive(st.host_issue, true, x);
  drive(st.member_issue, false, x);

  ---------------------------------------------------------------- R, M, W in each bank
  clear_stage(n.read_return);
  for k: bank_t do
    alias bank: st.banks[k] do
    alias next: n.banks[k] do

    -- One SRAM port: a read at R and a write at W never share a cycle
    if bank.bi.valid & bank.w.valid then
      error "bank reads and writes in one cycle";
    end;

    -- W: write, or return the row as read
    if bank.w.valid then
      switch bank.w.op
      case OP_RMW:
        next.sram[row_of(bank.w.slot, bank.w.offset)] := bank.w.data;
      case OP_READ_CLEAR, OP_READ:
        if bank.w.op = OP_READ_CLEAR then
          next.sram[row_of(bank.w.slot, bank.w.offset)] := 0;
        end;
        if n.read_return.valid then
          error "two reads return in one cycle";
        end;
        n.read_return := bank.w;
      else
        error "bank: unexpected operation in W";
      end;
    end;

    -- M: read data XOR beat, with an X-stage merge
    clear_stage(next.w);
    if bank.rm.valid then
      next.w := bank.rm;
      if bank.rm.op = OP_RMW then
        next.w.data := xor(bank.rm.data, bank.rm.beat);
      end;
      undefine next.w.beat;
    end;
    cover "merge in M" x[k].valid & x[k].op = OP_MERGE_M;
    cover "merge in R" x[k].valid & x[k].op = OP_MERGE_R;
    if x[k].valid & x[k].op = OP_MERGE_M then
      if !(bank.rm.valid & bank.rm.op = OP_RMW
           & bank.rm.slot = x[k].slot & bank.rm.offset = x[k].offset) then
        error "merge into M finds no matching operation";
      end;
      next.w.data := xor(next.w.data, x[k].data);
    end;

    -- R: SRAM read, with an X-stage merge
    clear_stage(next.rm);
    if bank.bi.valid then
      next.rm := bank.bi;
      next.rm.data := bank.sram[row_of(bank.bi.slot, bank.bi.offset)];
    end;
    if x[k].valid & x[k].op = OP_MERGE_R then
      if !(bank.bi.valid & bank.bi.op = OP_RMW
           & bank.bi.slot = x[k].slot & bank.bi.offset = x[k].offset) then
        error "merge into R finds no matching operation";
      end;
      next.rm.beat := xor(next.rm.beat, x[k].data);
    end;

    -- X: a new operation is registered at the bank
    clear_stage(next.bi);
    if x[k].valid & (x[k].op = OP_RMW | x[k].op = OP_READ | x[k].op = OP_READ_CLEAR) then
      next.bi.valid := true;
      next.bi.slot := x[k].slot;
      next.bi.offset := x[k].offset;
      next.bi.op := x[k].op;
      next.bi.beat := x[k].data;
    end;
    end;
    end;
  end;

  ---------------------------------------------------------------- Egress
  -- Output port
  if eg_ready & n.out_filled > 0 then
    n.out_filled := n.out_filled - 1;
  end;

  -- Fold queue: head leaves when granted
  if fold_granted then
    for i: 0 .. FOLD_DEPTH - 1 do
      if i + 1 < st.fold_count then
        n.folds[i] := st.folds[i + 1];
      else
        undefine n.folds[i];
      end;
    end;
    n.fold_count := st.fold_count - 1;
  end;

  -- Read data, registered from W
  if st.read_return.valid then
    s := st.read_return.slot;
    o := st.read_return.offset;
    if !st.seq_busy | st.seq_slot != s then
      error "read data for a slot without a running job";
    end;
    if st.read_return.data != marked_at(s, o) then
      error "row read does not hold every accepted beat exactly once";
    end;
    cover "marked beat relocated" st.read_return.data = 1 & st.seq_pass = PASS_RELOCATE;
    cover "marked beat discarded" st.read_return.data = 1 & st.seq_pass = PASS_DISCARD;
    cover "marked beat in flushed parity" st.read_return.data = 1 & st.seq_pass = PASS_FLUSH;
    if st.seq_pass != PASS_VERIFY & st.read_return.data = 1 then
      n.mark := MARK_NONE;
      undefine n.mark_slot;
      undefine n.mark_offset;
    end;
    switch st.seq_pass
    case PASS_VERIFY:
    case PASS_RELOCATE:
      n.out_reserved := n.out_reserved - 1;
      n.out_filled := n.out_filled + 1;
      -- Fold request, checked against its destination when made
      if st.slot_state[PARITY] = RECV then
        if n.fold_count = FOLD_DEPTH then
          error "fold queue overflow";
        end;
        n.folds[n.fold_count].offset := o;
        n.folds[n.fold_count].data := st.read_return.data;
        n.fold_count := n.fold_count + 1;
        if st.read_return.data = 1 then
          n.mark := MARK_ACCEPTED;
          n.mark_slot := PARITY;
          n.mark_offset := o;
        end;
      end;
    case PASS_DISCARD:
    case PASS_FLUSH:
      n.out_reserved := n.out_reserved - 1;
      n.out_filled := n.out_filled + 1;
    end;
    n.seq_returned := st.seq_returned + 1;

    -- End of a pass
    if n.seq_returned = OFFSETS then
      if st.seq_pass = PASS_VERIFY then
        if st.crc_match[s] then
          n.seq_pass := PASS_RELOCATE;
        else
          n.seq_pass := PASS_DISCARD;
        end;
        n.seq_next := 0;
        n.seq_returned := 0;
      else
        n.slot_state[s] := FREE;
        if s != PARITY then
          undefine n.crc_match[s];
        end;
        n.seq_busy := false;
        undefine n.seq_slot;
        undefine n.seq_pass;
        undefine n.seq_next;
        undefine n.seq_returned;
      end;
    end;
  end;

  -- Readout pacing
  if readout_granted then
    n.seq_next := st.seq_next + 1;
    n.pace := READ_PACE - 1;
    if st.seq_pass = PASS_RELOCATE | st.seq_pass = PASS_FLUSH then
      n.out_reserved := n.out_reserved + 1;
    end;
  elsif st.pace > 0 then
    n.pace := st.pace - 1;
  end;

  -- Sequencer takes the next job
  if !st.seq_busy & st.command_count > 0 then
    s := st.command_queue[0];
    if st.slot_state[s] != PASSES then
      error "job for a slot that is not in its passes";
    end;
    n.seq_busy := true;
    n.seq_slot := s;
    n.seq_next := 0;
    n.seq_returned := 0;
    if s = PARITY then
      n.seq_pass := PASS_FLUSH;
    else
      n.seq_pass := PASS_VERIFY;
    end;
    for i: 0 .. CMD_DEPTH - 1 do
      if i + 1 < st.command_count then
        n.command_queue[i] := st.command_queue[i + 1];
      else
        undefine n.command_queue[i];
      end;
    end;
    n.command_count := st.command_count - 1;
  end;

  ---------------------------------------------------------------- Tracker
  cover "fold dropped" st.read_return.valid & st.seq_pass = PASS_RELOCATE & st.slot_state[PARITY] != RECV;
  cover "two jobs queued" st.command_count = 2;
  cover "readout waits for the output buffer"
    st.seq_busy & st.seq_next < OFFSETS & st.pace = 0
    & (st.seq_pass = PASS_RELOCATE | st.seq_pass = PASS_FLUSH)
    & st.out_reserved + st.out_filled = OUT_DEPTH;

  -- A drained slot pushes its job, lowest slot first, one a cycle
  pushed := false;
  for k: slot_t do
    if !pushed & st.slot_state[k] = DRAINING & !outstanding(k) then
      pushed := true;
      push_slot := k;
    end;
  end;
  if pushed then
    if n.command_count = CMD_DEPTH then
      error "command queue overflow";
    end;
    n.command_queue[n.command_count] := push_slot;
    n.command_count := n.command_count + 1;
    n.slot_state[push_slot] := PASSES;
  end;

  ---------------------------------------------------------------- Host D
  host_passed := 0;
  if st.host_count > 0 then
    host_item := st.host_port[0];
    stall := false;
    if st.slot_state[PARITY] = RECV then
      window_insert(n.host_window, host_granted, PARITY, host_item.offset, host_item.data, stall);
      if !stall & host_item.data = 1 then
        n.mark := MARK_ACCEPTED;
      end;
    else
      if host_item.before_flush then
        error "host beat accepted before the flush was dropped";
      end;
      if host_item.data = 1 then
        n.mark := MARK_NONE;
        undefine n.mark_slot;
        undefine n.mark_offset;
      end;
    end;
    cover "host beat dropped at D" st.slot_state[PARITY] != RECV;
    cover "host D stalls" stall;
    if !stall then
      host_passed := 1;
      for i: 0 .. HOST_DEPTH - 1 do
        if i + 1 < st.host_count then
          n.host_port[i] := st.host_port[i + 1];
        else
          undefine n.host_port[i];
        end;
      end;
      n.host_count := st.host_count - 1;
    end;
  end;

  ---------------------------------------------------------------- Member D
  item := st.member_port;
  if item.valid then
    switch item.kind
    case ITEM_BEAT:
      s := item.slot;
      stall := false;
      if st.slot_state[s] = RECV then
        window_insert(n.member_window, member_granted, s, item.offset, item.data, stall);
        if !stall then
          if item.data = 1 then
            n.mark := MARK_ACCEPTED;
          end;
          if item.final then
            n.slot_state[s] := DRAINING;
            n.member_left[s] := 0;
          end;
        end;
      elsif item.data = 1 then
        n.mark := MARK_NONE;
        undefine n.mark_slot;
        undefine n.mark_offset;
      end;
      if !stall then
        clear_item(n.member_port);
      end;

    case ITEM_OPEN:
      s := item.slot;
      if st.slot_state[s] = FREE then
        n.slot_state[s] := RECV;
        if s != PARITY then
          n.crc_match[s] := item.crc_match;
        end;
      end;
      clear_item(n.member_port);

    -- FLUSH waits until the host beats ahead of it have passed host D
    case ITEM_FLUSH:
      if st.flush_armed then
        flush_left := st.flush_wait - host_passed;
      else
        flush_left := st.host_count - host_passed;
      end;
      cover "flush waits for host beats" flush_left > 0;
      if flush_left = 0 then
        if st.slot_state[PARITY] = RECV then
          n.slot_state[PARITY] := DRAINING;
          n.host_left := 0;
        end;
        clear_item(n.member_port);
        n.flush_armed := false;
        undefine n.flush_wait;
      else
        n.flush_armed := true;
        n.flush_wait := flush_left;
      end;
    end;
  end;

  ---------------------------------------------------------------- Windows after G and D
  if host_granted != WINDOW then
    clear_entry(n.host_window[host_granted]);
  end;
  if member_granted != WINDOW then
    clear_entry(n.member_window[member_granted]);
  end;
  window_compact(n.host_window);
  window_compact(n.member_window);

  ---------------------------------------------------------------- Sources
  decode_member(member_choice, item);
  if item.valid & !n.member_port.valid then
    n.member_port := item;
    -- Host beats accepted before the flush must be in the flushed parity
    if item.kind = ITEM_FLUSH then
      for i: 0 .. HOST_DEPTH - 1 do
        if i < n.host_count then
          n.host_port[i].before_flush := true;
        end;
      end;
    end;
    switch item.kind
    case ITEM_BEAT:
      n.member_left[item.slot] := st.member_left[item.slot] - 1;
    case ITEM_OPEN:
      if item.slot = PARITY then
        n.host_left := HOST_BUDGET;
      else
        n.member_left[item.slot] := MEMBER_BUDGET;
      end;
    else
    end;
    if item.kind = ITEM_BEAT & item.data = 1 then
      n.mark := MARK_SENT;
      n.mark_slot := item.slot;
      n.mark_offset := item.offset;
    end;
  end;
  if host_choice != 0 & n.host_count < HOST_DEPTH then
    n.host_left := st.host_left - 1;
    host_item.offset := (host_choice - 1) / 2;
    host_item.data := (host_choice - 1) % 2;
    host_item.before_flush := false;
    n.host_port[n.host_count] := host_item;
    n.host_count := n.host_count + 1;
    if host_item.data = 1 then
      n.mark := MARK_SENT;
      n.mark_slot := PARITY;
      n.mark_offset := host_item.offset;
    end;
  end;

  ---------------------------------------------------------------- Deadlock
  if idle & n = st & !at_rest() then
    error "pipeline makes no progress with work pending";
  end;

  st := n;
end;
end;

-- Ownership: beats and folds only for slots that take them, reads only for slots in their passes

function beat_slot_ok(s: slot_t): boolean;
begin
  return st.slot_state[s] = RECV | st.slot_state[s] = DRAINING;
end;

invariant "beats in the pipeline belong to receiving or draining slots"
  (forall i: 0 .. WINDOW - 1 do
     (st.member_window[i].valid -> beat_slot_ok(st.member_window[i].slot))
     & (st.host_window[i].valid -> beat_slot_ok(st.host_window[i].slot))
   end)
  & (st.member_issue.valid -> beat_slot_ok(st.member_issue.slot))
  & (st.host_issue.valid -> beat_slot_ok(st.host_issue.slot))
  & (st.fold_issue.valid -> beat_slot_ok(st.fold_issue.slot))
  & (st.fold_count > 0 -> beat_slot_ok(PARITY))
  & (forall b: bank_t do
       (st.banks[b].bi.valid & st.banks[b].bi.op = OP_RMW -> beat_slot_ok(st.banks[b].bi.slot))
       & (st.banks[b].rm.valid & st.banks[b].rm.op = OP_RMW -> beat_slot_ok(st.banks[b].rm.slot))
       & (st.banks[b].w.valid & st.banks[b].w.op = OP_RMW -> beat_slot_ok(st.banks[b].w.slot))
     end);

invariant "reads belong to the slot in its passes"
  (st.readout_issue.valid -> (st.slot_state[st.readout_issue.slot] = PASSES))
  & (forall b: bank_t do
       (st.banks[b].bi.valid & st.banks[b].bi.op != OP_RMW -> st.slot_state[st.banks[b].bi.slot] = PASSES)
       & (st.banks[b].rm.valid & st.banks[b].rm.op != OP_RMW -> st.slot_state[st.banks[b].rm.slot] = PASSES)
     end);

invariant "a free slot reads zero"
  forall s: slot_t do
    st.slot_state[s] = FREE ->
      (forall o: offset_t do st.banks[bank_of(s, o)].sram[row_of(s, o)] = 0 end)
      & !(st.mark = MARK_ACCEPTED & st.mark_slot = s)
  end;

-- The table holds exactly the new operations in the bank's stage registers
invariant "in-flight table matches the bank stages"
  forall b: bank_t do
    (st.banks[b].table[2].valid = st.banks[b].bi.valid)
    & (st.banks[b].table[3].valid = st.banks[b].rm.valid)
    & (st.banks[b].table[4].valid = st.banks[b].w.valid)
    & (st.banks[b].bi.valid -> (st.banks[b].table[2].slot = st.banks[b].bi.slot
                                & st.banks[b].table[2].offset = st.banks[b].bi.offset))
    & (st.banks[b].rm.valid -> (st.banks[b].table[3].slot = st.banks[b].rm.slot
                                & st.banks[b].table[3].offset = st.banks[b].rm.offset))
    & (st.banks[b].w.valid -> (st.banks[b].table[4].slot = st.banks[b].w.slot
                               & st.banks[b].table[4].offset = st.banks[b].w.offset))
  end;

invariant "one window entry per row"
  forall i: 0 .. WINDOW - 1 do
    forall j: 0 .. WINDOW - 1 do
      i < j ->
        (!(st.member_window[i].valid & st.member_window[j].valid
           & st.member_window[i].slot = st.member_window[j].slot
           & st.member_window[i].offset = st.member_window[j].offset)
         & !(st.host_window[i].valid & st.host_window[j].valid
             & st.host_window[i].offset = st.host_window[j].offset))
    end
  end;
