// Askim-RRE reference model and egress scoreboard

package rre_ref_model_pkg;

  typedef logic [255:0] beat_t;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // record kinds
  localparam int RECORD_COMMAND    = 1;
  localparam int RECORD_RELOCATED  = 2;
  localparam int RECORD_CRC_FAILED = 3;
  localparam int RECORD_FLUSHED    = 4;
  localparam int RECORD_ABANDONED  = 5;

  // command codes
  localparam int CMD_OPEN_REBUILD = 1;
  localparam int CMD_OPEN_PARITY  = 2;
  localparam int CMD_FLUSH        = 3;
  localparam int CMD_DISCARD      = 4;
  localparam int CMD_STATUS_CLEAR = 5;

  // status bits
  localparam int MBR_SLOT        = 0;
  localparam int MBR_MEMBER      = 1;
  localparam int MBR_AFTER_LAST  = 2;
  localparam int MBR_SECOND_LAST = 3;
  localparam int HW_SLOT         = 4;
  localparam int OPEN_BUSY       = 5;
  localparam int CMD_BAD         = 6;
  localparam int FOLD_SLOT       = 7;

  // bits whose events are ordered with member-port traffic
  localparam logic [15:0] MEMBER_ORDERED = 16'h006f;

  // a host beat error is certain once the host port has been idle this long
  localparam int HOST_IDLE_CYCLES = 16;

  typedef enum int {SLOT_RECEIVING, SLOT_CLOSED, SLOT_DONE} slot_state_e;
  typedef enum int {EVENT_POSSIBLE, EVENT_DEFINITE, EVENT_VOID} event_state_e;

  function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
    return value;
  endfunction

  class rre_chunk;
    beat_t beat [128];

    function new();
      foreach (beat[i])
        beat[i] = '0;
    endfunction

    function rre_chunk copy();
      rre_chunk result = new();
      foreach (beat[i])
        result.beat[i] = beat[i];
      return result;
    endfunction

    // CRC-32C of bytes 0 to 4091, register preset to the seed
    function logic [31:0] crc(logic [31:0] seed);
      logic [31:0] value = seed;
      for (int n = 0; n < 128; n++)
        for (int k = 0; k < 32; k++)
          if (n < 127 || k < 28)
            value = crc32c_byte(value, beat[n][8*k +: 8]);
      return ~value;
    endfunction

    function logic [31:0] stored_crc();
      return beat[127][255:224];
    endfunction
  endclass

  // An error that lands in the status register somewhere in [lo, hi]
  class rre_event;
    int           bit_index;
    longint       lo;
    longint       hi;
    bit           host;
    event_state_e state;

    function new(int bit_index, longint lo, longint hi, bit host, event_state_e state);
      this.bit_index = bit_index;
      this.lo = lo;
      this.hi = hi;
      this.host = host;
      this.state = state;
    endfunction
  endclass

  typedef class rre_incarnation;

  // A beat that may be in a parity chunk or dropped
  class rre_item;
    int             offset;
    int             slot;
    longint         cycle;
    beat_t          data;
    rre_event       error;
    rre_incarnation source;

    function new(int offset, int slot, longint cycle, beat_t data, rre_event error,
                 rre_incarnation source);
      this.offset = offset;
      this.slot = slot;
      this.cycle = cycle;
      this.data = data;
      this.error = error;
      this.source = source;
    endfunction
  endclass

  // One use of a slot, from its open to its job record
  class rre_incarnation;
    int             id;
    int             slot;
    bit             parity;
    slot_state_e    state;
    logic [15:0]    mask;
    logic [15:0]    complete;
    logic [31:0]    old_seed;
    logic [31:0]    new_seed;
    rre_incarnation dest;
    rre_chunk       data;
    rre_item        unsure [$];
    rre_item        folds [$];
    rre_incarnation sources [$];
    longint         open_accept;
    longint         open_record;
    longint         flush_accept;
    longint         close_accept;
    int             close_packets;
    logic [15:0]    close_prefix_bits;
    int             job_kind;
    bit             has_chunk;
    rre_chunk       expected;
    logic [31:0]    crc_old;
    logic [31:0]    crc_new;
    bit             chunk_started;
    bit             chunk_done;
    int             chunk_next;
    int             chunk_errors;
    longint         chunk_start;
    longint         chunk_late;
    bit             record_seen;
    longint         record_time;
    bit             finalized;
    rre_event       fold_error;
    int             fold_dropped;
    int             fold_unsure;

    function new(int id, int slot, bit parity, longint cycle);
      this.id = id;
      this.slot = slot;
      this.parity = parity;
      state = SLOT_RECEIVING;
      mask = '0;
      complete = '0;
      old_seed = '0;
      new_seed = '0;
      dest = null;
      data = new();
      expected = null;
      open_accept = cycle;
      open_record = NEVER;
      flush_accept = NEVER;
      close_accept = NEVER;
      close_packets = 0;
      close_prefix_bits = '0;
      job_kind = 0;
      has_chunk = 0;
      crc_old = '0;
      crc_new = '0;
      chunk_started = 0;
      chunk_done = 0;
      chunk_next = 0;
      chunk_errors = 0;
      chunk_start = NEVER;
      chunk_late = NEVER;
      record_seen = 0;
      record_time = NEVER;
      finalized = 0;
      fold_error = null;
      fold_dropped = 0;
      fold_unsure = 0;
    endfunction
  endclass

  class rre_packet;
    int             index;
    longint         accept;
    int             code;
    int             slot;
    beat_t          data;
    bit             refused;
    logic [15:0]    status_before;
    logic [15:0]    status_after;
    logic [15:0]    beats_after;
    logic [15:0]    clear_mask;
    bit             resolved;
    bit             record_seen;
    longint         record_time;
    rre_incarnation busy;
    rre_incarnation opened;

    function new(int index, longint accept, beat_t data, logic [15:0] user);
      this.index = index;
      this.accept = accept;
      this.data = data;
      code = int'(data[3:0]);
      slot = int'(user[10:7]);
      refused = 0;
      status_before = '0;
      status_after = '0;
      beats_after = '0;
      clear_mask = '0;
      resolved = 0;
      record_seen = 0;
      record_time = NEVER;
      busy = null;
      opened = null;
    endfunction
  endclass

  class rre_transfer;
    bit          host;
    longint      cycle;
    beat_t       data;
    logic [15:0] user;
    bit          last;

    function new(bit host, longint cycle, beat_t data, logic [15:0] user, bit last);
      this.host = host;
      this.cycle = cycle;
      this.data = data;
      this.user = user;
      this.last = last;
    endfunction
  endclass

  class rre_ref_model;
    int             num_banks;
    int             num_slots;
    int             errors;
    int             print_limit;
    longint         now;

    // inbound transfers in acceptance order, applied in member-port order
    rre_transfer    inbound [$];
    rre_packet      packets [$];
    rre_packet      blocked;
    int             commands_seen;
    logic [15:0]    member_status;
    logic [15:0]    beats_before_first;
    int             clears [$];

    // slots and jobs
    rre_incarnation current [16];
    rre_incarnation jobs [$];
    rre_incarnation chunk_jobs [$];
    int             chunk_records;
    rre_incarnation in_chunk;
    int             next_id;
    rre_incarnation by_id [int];

    // host beats and asynchronous status events
    rre_event       async_events [$];
    rre_item        orphans [$];
    longint         burst_ends [$];
    longint         host_last;
    bit             host_seen;

    // counts
    int             member_beats;
    int             host_beats;
    int             records;
    int             chunk_beats;
    int             relocations;
    int             flushes;
    int             crc_failures;
    int             abandons;
    int             unsure_total;
    int             unsure_in;
    int             unsure_dropped;
    int             opens_raced;
    int             must_checks;

    function new(int num_banks);
      this.num_banks = num_banks;
      num_slots = 2 * num_banks;
      errors = 0;
      print_limit = 40;
      relocations = 0;
      flushes = 0;
      crc_failures = 0;
      abandons = 0;
      unsure_total = 0;
      unsure_in = 0;
      unsure_dropped = 0;
      opens_raced = 0;
      must_checks = 0;
      reset(0);
      self_test();
    endfunction

    function void reset(longint cycle);
      now = cycle;
      inbound.delete();
      packets.delete();
      blocked = null;
      commands_seen = 0;
      member_status = '0;
      beats_before_first = '0;
      clears.delete();
      foreach (current[i])
        current[i] = null;
      jobs.delete();
      chunk_jobs.delete();
      chunk_records = 0;
      in_chunk = null;
      next_id = 0;
      by_id.delete();
      async_events.delete();
      orphans.delete();
      burst_ends.delete();
      host_last = 0;
      host_seen = 0;
      member_beats = 0;
      host_beats = 0;
      records = 0;
      chunk_beats = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= print_limit)
        $display("ERROR: cycle %0d: %s", now, text);
      if (errors == print_limit)
        $display("ERROR: further mismatches are counted and not printed");
    endfunction

    function void self_test();
      logic [31:0] value = 32'hFFFF_FFFF;
      string text = "123456789";
      for (int i = 0; i < text.len(); i++)
        value = crc32c_byte(value, text[i]);
      if (~value != 32'hE306_9283)
        fail($sformatf("CRC-32C of \"123456789\" gives %08h", ~value));
    endfunction

    // ------------------------------------------------------------------
    // Port transfers from the bench
    // ------------------------------------------------------------------

    function void member_transfer(longint cycle, beat_t data, logic [15:0] user, bit last);
      rre_transfer transfer = new(0, cycle, data, user, last);
      now = cycle;
      inbound.push_back(transfer);
      pump();
    endfunction

    function void host_transfer(longint cycle, beat_t data, logic [15:0] user);
      rre_transfer transfer = new(1, cycle, data, user, 0);
      now = cycle;
      if (host_seen && cycle - host_last > HOST_IDLE_CYCLES)
        burst_ends.push_back(host_last);
      host_last = cycle;
      host_seen = 1;
      inbound.push_back(transfer);
      pump();
    endfunction

    function void egress_transfer(longint cycle, beat_t data, logic [15:0] user, bit last);
      now = cycle;
      if (user[15])
        record_beat(data, user, last);
      else
        chunk_beat(data, user, last);
      pump();
    endfunction

    // ------------------------------------------------------------------
    // Inbound processing
    // ------------------------------------------------------------------

    function void pump();
      while (inbound.size() > 0 && blocked == null) begin
        rre_transfer transfer = inbound[0];
        if (transfer.host)
          host_beat(transfer);
        else if (transfer.user[15])
          packet(transfer);
        else
          member_beat(transfer);
        if (blocked == null)
          void'(inbound.pop_front());
      end
    endfunction

    function void note_member_error(int bit_index);
      member_status[bit_index] = 1'b1;
      if (packets.size() == 0)
        beats_before_first[bit_index] = 1'b1;
      else
        packets[packets.size() - 1].beats_after[bit_index] = 1'b1;
    endfunction

    function logic [15:0] prefix_bits();
      if (packets.size() == 0)
        return beats_before_first;
      return packets[packets.size() - 1].beats_after;
    endfunction

    function void member_beat(rre_transfer transfer);
      int             slot = int'(transfer.user[10:7]);
      int             member = int'(transfer.user[14:11]);
      int             offset = int'(transfer.user[6:0]);
      rre_incarnation target = (slot < num_slots) ? current[slot] : null;
      member_beats++;
      if (target == null || target.parity || target.state != SLOT_RECEIVING) begin
        note_member_error(MBR_SLOT);
        return;
      end
      if (!target.mask[member]) begin
        note_member_error(MBR_MEMBER);
        return;
      end
      if (target.complete[member]) begin
        note_member_error(transfer.last ? MBR_SECOND_LAST : MBR_AFTER_LAST);
        return;
      end
      target.data.beat[offset] ^= transfer.data;
      if (transfer.last) begin
        target.complete[member] = 1'b1;
        if (target.complete == target.mask)
          close_rebuild(target, transfer.cycle);
      end
    endfunction

    function void close_rebuild(rre_incarnation target, longint cycle);
      target.state = SLOT_CLOSED;
      target.close_accept = cycle;
      target.close_packets = packets.size();
      target.close_prefix_bits = prefix_bits();
      target.crc_old = target.data.crc(target.old_seed);
      if (target.crc_old == target.data.stored_crc()) begin
        target.job_kind = RECORD_RELOCATED;
        target.has_chunk = 1;
        target.crc_new = target.data.crc(target.new_seed);
        target.expected = target.data.copy();
        target.expected.beat[127][255:224] = target.crc_new;
        if (target.fold_error != null && target.fold_error.lo == NEVER)
          target.fold_error.lo = cycle;
      end else begin
        target.job_kind = RECORD_CRC_FAILED;
        if (target.fold_error != null)
          target.fold_error.state = EVENT_VOID;
      end
      jobs.push_back(target);
    endfunction

    function void packet(rre_transfer transfer);
      rre_packet      command;
      rre_incarnation target;
      int             slot;
      if (blocked != null)
        return;
      command = new(packets.size(), transfer.cycle, transfer.data, transfer.user);
      command.status_before = member_status;
      packets.push_back(command);
      slot = command.slot;
      target = (slot < num_slots) ? current[slot] : null;
      case (command.code)
        CMD_OPEN_REBUILD, CMD_OPEN_PARITY: begin
          if (slot >= num_slots || (target != null && target.state == SLOT_RECEIVING)) begin
            refuse(command, OPEN_BUSY);
          end else if (target != null && target.state == SLOT_CLOSED) begin
            // the order of this open's record and the job's record decides
            command.busy = target;
            blocked = command;
            return;
          end else begin
            open_slot(command);
          end
        end
        CMD_FLUSH: begin
          if (target != null && target.parity && target.state == SLOT_RECEIVING)
            flush_slot(command, target);
          else
            refuse(command, CMD_BAD);
        end
        CMD_DISCARD: begin
          if (target != null && !target.parity && target.state == SLOT_RECEIVING)
            discard_slot(command, target);
          else
            refuse(command, CMD_BAD);
        end
        CMD_STATUS_CLEAR: begin
          command.clear_mask = command.data[31:16];
          member_status &= ~command.clear_mask;
          clears.push_back(command.index);
        end
        default: refuse(command, CMD_BAD);
      endcase
      command.resolved = 1;
      command.status_after = member_status;
    endfunction

    function void refuse(rre_packet command, int bit_index);
      command.refused = 1;
      member_status[bit_index] = 1'b1;
    endfunction

    function void open_slot(rre_packet command);
      rre_incarnation created;
      rre_incarnation dest;
      int             dest_slot;
      if (command.code == CMD_OPEN_REBUILD) begin
        dest_slot = int'(command.data[99:96]);
        dest = (dest_slot < num_slots) ? current[dest_slot] : null;
        if (command.data[31:16] == 16'd0 || dest_slot == command.slot || dest == null ||
            !dest.parity || dest.state != SLOT_RECEIVING) begin
          refuse(command, CMD_BAD);
          return;
        end
        created = new(next_id++, command.slot, 0, command.accept);
        created.mask = command.data[31:16];
        created.old_seed = command.data[63:32];
        created.new_seed = command.data[95:64];
        created.dest = dest;
        dest.sources.push_back(created);
      end else begin
        created = new(next_id++, command.slot, 1, command.accept);
      end
      current[command.slot] = created;
      by_id[created.id] = created;
      command.opened = created;
      if (created.parity)
        adopt_orphans(created);
    endfunction

    function void flush_slot(rre_packet command, rre_incarnation target);
      target.state = SLOT_CLOSED;
      target.flush_accept = command.accept;
      target.close_accept = command.accept;
      target.close_packets = command.index + 1;
      target.close_prefix_bits = '0;
      target.job_kind = RECORD_FLUSHED;
      target.has_chunk = 1;
      jobs.push_back(target);
      // folds of relocations whose record has not left are now open
      foreach (target.sources[i]) begin
        rre_incarnation source = target.sources[i];
        if (source.record_seen && source.record_time < command.accept)
          continue;
        if (source.state != SLOT_RECEIVING && source.job_kind != RECORD_RELOCATED)
          continue;
        if (source.fold_error == null) begin
          source.fold_error = new(FOLD_SLOT, source.close_accept,
                                  source.record_seen ? source.record_time + 1 : NEVER,
                                  0, EVENT_POSSIBLE);
          async_events.push_back(source.fold_error);
        end
      end
    endfunction

    function void discard_slot(rre_packet command, rre_incarnation target);
      target.state = SLOT_CLOSED;
      target.close_accept = command.accept;
      target.close_packets = command.index + 1;
      target.close_prefix_bits = '0;
      target.job_kind = RECORD_ABANDONED;
      target.has_chunk = 0;
      if (target.fold_error != null)
        target.fold_error.state = EVENT_VOID;
      jobs.push_back(target);
    endfunction

    // An open decided by the order of its record and the busy slot's job record
    function void resolve_blocked(bit accepted);
      rre_packet command = blocked;
      blocked = null;
      opens_raced++;
      if (accepted)
        open_slot(command);
      else
        refuse(command, OPEN_BUSY);
      command.busy = null;
      command.resolved = 1;
      command.status_after = member_status;
      void'(inbound.pop_front());
    endfunction

    // ------------------------------------------------------------------
    // Host beats
    // ------------------------------------------------------------------

    function longint host_settle(longint cycle);
      int low = 0;
      int high = burst_ends.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (burst_ends[middle] >= cycle)
          high = middle;
        else
          low = middle + 1;
      end
      if (low < burst_ends.size())
        return burst_ends[low] + HOST_IDLE_CYCLES + 1;
      if (host_seen && host_last >= cycle && now - host_last > HOST_IDLE_CYCLES)
        return host_last + HOST_IDLE_CYCLES + 1;
      return NEVER;
    endfunction

    function longint event_hi(rre_event item);
      if (item.host)
        return host_settle(item.lo);
      return item.hi;
    endfunction

    function void host_beat(rre_transfer transfer);
      int             slot = int'(transfer.user[10:7]);
      int             offset = int'(transfer.user[6:0]);
      longint         cycle = transfer.cycle;
      rre_incarnation target = (slot < num_slots) ? current[slot] : null;
      rre_event       error;
      rre_item        item;
      host_beats++;
      if (slot >= num_slots) begin
        error = new(HW_SLOT, cycle, NEVER, 1, EVENT_DEFINITE);
        async_events.push_back(error);
        return;
      end
      if (target != null && target.parity && !(target.record_seen && target.record_time < cycle)) begin
        if (target.flush_accept != NEVER) begin
          if (target.chunk_started && (target.chunk_start < cycle || offset < target.chunk_next)) begin
            error = new(HW_SLOT, cycle, NEVER, 1, EVENT_DEFINITE);
            async_events.push_back(error);
          end else begin
            add_unsure(target, offset, slot, cycle, transfer.data);
          end
        end else if (target.open_record < cycle) begin
          target.data.beat[offset] ^= transfer.data;
        end else begin
          add_unsure(target, offset, slot, cycle, transfer.data);
        end
        return;
      end
      // no receiving parity slot: dropped, unless an open follows before the error is certain
      error = new(HW_SLOT, cycle, NEVER, 1, EVENT_DEFINITE);
      async_events.push_back(error);
      item = new(offset, slot, cycle, transfer.data, error, null);
      orphans.push_back(item);
    endfunction

    // a host beat that may be in the parity or dropped with HW_SLOT
    function void add_unsure(rre_incarnation target, int offset, int slot, longint cycle,
                             beat_t data);
      rre_event error = new(HW_SLOT, cycle, NEVER, 1, EVENT_POSSIBLE);
      rre_item  item;
      async_events.push_back(error);
      item = new(offset, slot, cycle, data, error, null);
      target.unsure.push_back(item);
      unsure_total++;
    endfunction

    function void adopt_orphans(rre_incarnation target);
      rre_item kept [$];
      foreach (orphans[i]) begin
        rre_item item = orphans[i];
        longint  settle = host_settle(item.cycle);
        if (settle <= target.open_accept)
          continue;
        if (item.slot != target.slot) begin
          if (settle == NEVER)
            kept.push_back(item);
          continue;
        end
        item.error.state = EVENT_POSSIBLE;
        target.unsure.push_back(item);
        unsure_total++;
      end
      orphans = kept;
    endfunction

    // ------------------------------------------------------------------
    // Status register
    // ------------------------------------------------------------------

    function logic [15:0] status_after_packet(int index);
      if (index < 0)
        return '0;
      return packets[index].status_after;
    endfunction

    function logic [15:0] beats_after_packet(int index);
      if (index < 0)
        return beats_before_first;
      return packets[index].beats_after;
    endfunction

    // Host and fold errors: which bits may and which must be set in a snapshot
    // taken in [snap_lo, snap_hi], with clears of packets below clear_limit ahead of it.
    function void async_bits(longint snap_lo, longint snap_hi, int clear_limit,
                             output logic [15:0] must, output logic [15:0] may);
      must = '0;
      may = '0;
      foreach (async_events[i]) begin
        rre_event item = async_events[i];
        longint   hi;
        bit       cleared_after;
        bit       maybe_cleared;
        if (item.state == EVENT_VOID)
          continue;
        hi = event_hi(item);
        cleared_after = 0;
        maybe_cleared = 0;
        foreach (clears[j]) begin
          rre_packet clear = packets[clears[j]];
          if (clear.index >= clear_limit)
            break;
          if (!clear.clear_mask[item.bit_index])
            continue;
          if (clear.accept > hi)
            cleared_after = 1;
          if (clear.record_time >= item.lo)
            maybe_cleared = 1;
        end
        if (item.lo < snap_hi && !cleared_after)
          may[item.bit_index] = 1'b1;
        if (item.state == EVENT_DEFINITE && hi <= snap_lo && !maybe_cleared)
          must[item.bit_index] = 1'b1;
      end
    endfunction

    function void check_status(string what, logic [15:0] seen, logic [15:0] must,
                               logic [15:0] may);
      if (must != 0)
        must_checks++;
      if ((seen & must) != must || (seen & ~may) != 0)
        fail($sformatf("%s: status %04h, bits %04h must be set and only %04h may be",
                       what, seen, must, may));
    endfunction

    // ------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------

    function void record_beat(beat_t data, logic [15:0] user, bit last);
      int kind = int'(data[3:0]);
      records++;
      if (!last)
        fail("record without tlast");
      if (user[6:0] != 0 || user[14:11] != 0)
        fail($sformatf("record tuser %04h", user));
      if (user[10:7] != data[15:12])
        fail($sformatf("record slot %0d in tuser, %0d in the record", user[10:7], data[15:12]));
      if (in_chunk != null)
        fail($sformatf("record inside the chunk of slot %0d at offset %0d", in_chunk.slot,
                       in_chunk.chunk_next));
      if (data[255:96] != 0 || data[63:48] != 0 || data[31:16] != 0)
        fail($sformatf("record has nonzero reserved fields: %064h", data));
      if (kind == RECORD_COMMAND)
        command_record(data);
      else if (kind >= RECORD_RELOCATED && kind <= RECORD_ABANDONED)
        job_record(kind, data);
      else
        fail($sformatf("record of unknown kind %0d", kind));
    endfunction

    function void command_record(beat_t data);
      rre_packet   command;
      logic [15:0] status = data[47:32];
      logic [15:0] must;
      logic [15:0] may;
      if (commands_seen >= packets.size()) begin
        fail($sformatf("COMMAND record with no packet outstanding: %024h", data[95:0]));
        return;
      end
      command = packets[commands_seen];
      if (command == blocked)
        resolve_blocked(0);
      if (data[7:4] != command.code[3:0] || data[8] != command.refused ||
          data[15:12] != command.slot[3:0] || data[11:9] != 0 || data[95:64] != 0)
        fail($sformatf("COMMAND record %0d: code %0d refused %0d slot %0d, expected code %0d refused %0d slot %0d",
                       command.index, data[7:4], data[8], data[15:12], command.code,
                       command.refused, command.slot));
      async_bits(command.accept, now, command.index, must, may);
      must = (must & ~MEMBER_ORDERED) | (command.status_before & MEMBER_ORDERED);
      may = (may & ~MEMBER_ORDERED) | (command.status_before & MEMBER_ORDERED);
      check_status($sformatf("COMMAND record %0d (code %0d, slot %0d)", command.index,
                             command.code, command.slot), status, must, may);
      command.record_seen = 1;
      command.record_time = now;
      if (command.opened != null)
        command.opened.open_record = now;
      commands_seen++;
      if (command.clear_mask != 0)
        prune_events(command);
    endfunction

    // Events cleared for every later snapshot are dropped to keep the list short
    function void prune_events(rre_packet clear);
      rre_event kept [$];
      foreach (async_events[i]) begin
        rre_event item = async_events[i];
        if (item.state == EVENT_VOID)
          continue;
        if (clear.clear_mask[item.bit_index] && event_hi(item) < clear.accept)
          continue;
        kept.push_back(item);
      end
      async_events = kept;
    endfunction

    function void job_record(int kind, beat_t data);
      int             slot = int'(data[15:12]);
      rre_incarnation job = null;
      int             position = -1;
      int             last_seen;
      logic [15:0]    status = data[47:32];
      logic [15:0]    must;
      logic [15:0]    may;
      logic [15:0]    member_must;
      logic [15:0]    member_may;
      longint         snap_lo;
      foreach (jobs[i])
        if (jobs[i].slot == slot) begin
          job = jobs[i];
          position = i;
        end
      if (job == null) begin
        fail($sformatf("record kind %0d for slot %0d, which has no job", kind, slot));
        return;
      end
      if (kind != job.job_kind)
        fail($sformatf("record kind %0d for slot %0d, expected %0d", kind, slot, job.job_kind));
      if (data[11:4] != 0)
        fail($sformatf("job record of slot %0d has command fields %02h", slot, data[11:4]));
      if (job.job_kind == RECORD_RELOCATED || job.job_kind == RECORD_CRC_FAILED) begin
        if (data[95:64] != job.crc_old)
          fail($sformatf("record of slot %0d: CRC %08h, expected %08h", slot, data[95:64],
                         job.crc_old));
      end else if (data[95:64] != 0) begin
        fail($sformatf("record of slot %0d: CRC field %08h, expected zero", slot, data[95:64]));
      end
      if (job.has_chunk) begin
        if (!job.chunk_done)
          fail($sformatf("record of slot %0d before its chunk was sent", slot));
        else if (chunk_records >= chunk_jobs.size() || chunk_jobs[chunk_records] != job)
          fail($sformatf("record of slot %0d out of the order of the chunks", slot));
        else
          chunk_records++;
      end
      if (commands_seen < job.close_packets)
        fail($sformatf("record of slot %0d ahead of the COMMAND record of packet %0d",
                       slot, job.close_packets - 1));
      last_seen = commands_seen - 1;
      member_must = status_after_packet(last_seen);
      if (last_seen == job.close_packets - 1)
        member_must |= job.close_prefix_bits;
      member_may = status_after_packet(last_seen) | beats_after_packet(last_seen);
      snap_lo = job.has_chunk ? job.chunk_late : job.close_accept;
      async_bits(snap_lo, now, commands_seen, must, may);
      must = (must & ~MEMBER_ORDERED) | (member_must & MEMBER_ORDERED);
      may = (may & ~MEMBER_ORDERED) | (member_may & MEMBER_ORDERED);
      check_status($sformatf("record kind %0d of slot %0d", kind, slot), status, must, may);
      job.record_seen = 1;
      job.record_time = now;
      job.state = SLOT_DONE;
      if (job.fold_error != null && job.fold_error.hi == NEVER)
        job.fold_error.hi = now + 1;
      jobs.delete(position);
      case (job.job_kind)
        RECORD_RELOCATED: relocations++;
        RECORD_CRC_FAILED: crc_failures++;
        RECORD_FLUSHED: flushes++;
        default: abandons++;
      endcase
      if (blocked != null && blocked.busy == job)
        resolve_blocked(1);
    endfunction

    function void chunk_beat(beat_t data, logic [15:0] user, bit last);
      int             offset = int'(user[6:0]);
      int             slot = int'(user[10:7]);
      bit             parity = user[11];
      rre_incarnation job;
      chunk_beats++;
      if (user[14:12] != 0)
        fail($sformatf("chunk beat tuser %04h", user));
      if (in_chunk == null) begin
        job = null;
        foreach (jobs[i])
          if (jobs[i].slot == slot && jobs[i].has_chunk && !jobs[i].chunk_started)
            job = jobs[i];
        if (job == null) begin
          fail($sformatf("chunk beat of slot %0d offset %0d with no job to send it", slot, offset));
          return;
        end
        if (offset != 0)
          fail($sformatf("chunk of slot %0d starts at offset %0d", slot, offset));
        job.chunk_started = 1;
        job.chunk_start = now;
        job.chunk_next = 0;
        chunk_jobs.push_back(job);
        in_chunk = job;
        if (job.parity)
          finalize_parity(job);
      end
      job = in_chunk;
      if (slot != job.slot || parity != job.parity)
        fail($sformatf("beat of slot %0d parity %0d inside the chunk of slot %0d parity %0d",
                       slot, parity, job.slot, job.parity));
      if (offset != job.chunk_next)
        fail($sformatf("chunk of slot %0d: offset %0d, expected %0d", job.slot, offset,
                       job.chunk_next));
      if (last != (job.chunk_next == 127))
        fail($sformatf("chunk of slot %0d: tlast %0d at offset %0d", job.slot, last, job.chunk_next));
      if (job.parity)
        parity_beat(job, job.chunk_next, data);
      else
        relocated_beat(job, job.chunk_next, data);
      if (job.chunk_next == 111)
        job.chunk_late = now;
      job.chunk_next++;
      if (job.chunk_next == 128) begin
        job.chunk_done = 1;
        in_chunk = null;
      end
    endfunction

    function void relocated_beat(rre_incarnation job, int offset, beat_t data);
      beat_t          expected = job.expected.beat[offset];
      rre_incarnation dest = job.dest;
      rre_item        item;
      if (data !== expected) begin
        job.chunk_errors++;
        if (job.chunk_errors <= 4)
          fail($sformatf("relocated chunk of slot %0d offset %0d:\n  seen     %064h\n  expected %064h",
                         job.slot, offset, data, expected));
      end
      // the fold, as the beat was sent
      if (!dest.finalized && !dest.record_seen) begin
        item = new(offset, dest.slot, now, expected, null, job);
        dest.folds.push_back(item);
        return;
      end

      // The destination's flush pass has started, so the fold is dropped even when the
      // slot has been opened again for another stripe.
      job.fold_dropped++;
      update_fold_error(job);
    endfunction

    function void update_fold_error(rre_incarnation job);
      if (job.fold_error == null) begin
        job.fold_error = new(FOLD_SLOT, job.close_accept, NEVER, 0, EVENT_POSSIBLE);
        async_events.push_back(job.fold_error);
      end
      if (job.fold_dropped > 0)
        job.fold_error.state = EVENT_DEFINITE;
      else if (job.fold_unsure == 0)
        job.fold_error.state = EVENT_VOID;
      else
        job.fold_error.state = EVENT_POSSIBLE;
    endfunction

    // Folds of relocations that ran before this flush: certain if their record
    // left before the flush was accepted, else in the parity or dropped.
    function void finalize_parity(rre_incarnation job);
      foreach (job.folds[i]) begin
        rre_item        item = job.folds[i];
        rre_incarnation source = item.source;
        if (source.record_seen && source.record_time < job.flush_accept) begin
          job.data.beat[item.offset] ^= item.data;
        end else begin
          job.unsure.push_back(item);
          source.fold_unsure++;
          unsure_total++;
        end
      end
      job.folds.delete();
      job.finalized = 1;
    endfunction

    function void parity_beat(rre_incarnation job, int offset, beat_t data);
      rre_item candidates [$];
      rre_item rest [$];
      beat_t   basis [$];
      logic [63:0] basis_mix [$];
      int      pivot [$];
      beat_t   target;
      logic [63:0] mix;
      bit      single;
      foreach (job.unsure[i]) begin
        if (job.unsure[i].offset == offset)
          candidates.push_back(job.unsure[i]);
        else
          rest.push_back(job.unsure[i]);
      end
      job.unsure = rest;
      if (candidates.size() > 64) begin
        fail($sformatf("parity of slot %0d offset %0d has %0d open contributions, more than the model solves",
                       job.slot, offset, candidates.size()));
        return;
      end
      // find which open contributions are in the beat (elimination over GF(2))
      single = 1;
      foreach (candidates[i]) begin
        beat_t       vector = candidates[i].data;
        logic [63:0] vector_mix = 64'd1 << i;
        foreach (basis[j])
          if (vector[pivot[j]]) begin
            vector ^= basis[j];
            vector_mix ^= basis_mix[j];
          end
        if (vector == 0) begin
          single = 0;
        end else begin
          int top = 0;
          for (int b = 0; b < 256; b++)
            if (vector[b])
              top = b;
          basis.push_back(vector);
          basis_mix.push_back(vector_mix);
          pivot.push_back(top);
        end
      end
      target = data ^ job.data.beat[offset];
      mix = '0;
      foreach (basis[j])
        if (target[pivot[j]]) begin
          target ^= basis[j];
          mix ^= basis_mix[j];
        end
      if (target != 0) begin
        job.chunk_errors++;
        if (job.chunk_errors <= 4)
          fail($sformatf("parity chunk of slot %0d offset %0d:\n  seen     %064h\n  expected %064h (with %0d open contributions)",
                         job.slot, offset, data, job.data.beat[offset], candidates.size()));
        return;
      end
      foreach (candidates[i]) begin
        rre_item item = candidates[i];
        bit      included = mix[i];
        if (!single)
          continue;
        if (mix[i])
          unsure_in++;
        else
          unsure_dropped++;
        if (item.source != null) begin
          item.source.fold_unsure--;
          if (!included)
            item.source.fold_dropped++;
          update_fold_error(item.source);
        end else begin
          item.error.state = included ? EVENT_VOID : EVENT_DEFINITE;
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Queries for the bench
    // ------------------------------------------------------------------

    function int packets_accepted();
      return packets.size();
    endfunction

    function bit command_done(int index);
      return index < commands_seen;
    endfunction

    function bit command_refused(int index);
      return packets[index].refused;
    endfunction

    function bit slot_free(int slot);
      return current[slot] == null || current[slot].state == SLOT_DONE;
    endfunction

    function bit slot_receiving(int slot, bit parity);
      return current[slot] != null && current[slot].parity == parity &&
             current[slot].state == SLOT_RECEIVING;
    endfunction




    function int command_incarnation(int index);
      if (packets[index].opened == null)
        return -1;
      return packets[index].opened.id;
    endfunction

    function bit incarnation_done(int id);
      return by_id.exists(id) && by_id[id].record_seen;
    endfunction

    function longint incarnation_record_time(int id);
      return by_id[id].record_time;
    endfunction

    function int incarnation_kind(int id);
      return by_id[id].job_kind;
    endfunction

    function string describe();
      string text;
      text = $sformatf("%0d packets, %0d COMMAND records seen, %0d transfers waiting",
                       packets.size(), commands_seen, inbound.size());
      if (blocked != null)
        text = {text, ", an open waits for a job record"};
      foreach (jobs[i])
        text = {text, $sformatf("; slot %0d waits for record kind %0d (closed at cycle %0d)",
                                jobs[i].slot, jobs[i].job_kind, jobs[i].close_accept)};
      for (int s = 0; s < num_slots; s++)
        if (current[s] != null && current[s].state == SLOT_RECEIVING) begin
          if (current[s].parity)
            text = {text, $sformatf("; slot %0d receiving parity", s)};
          else
            text = {text, $sformatf("; slot %0d receiving members", s)};
        end
      return text;
    endfunction

    function bit idle();
      return inbound.size() == 0 && blocked == null && commands_seen == packets.size() &&
             jobs.size() == 0 && in_chunk == null;
    endfunction

    function void final_check();
      pump();
      if (blocked != null)
        fail($sformatf("packet %0d still waits for its COMMAND record", blocked.index));
      if (commands_seen < packets.size())
        fail($sformatf("%0d COMMAND records never came", packets.size() - commands_seen));
      foreach (jobs[i])
        fail($sformatf("slot %0d closed at cycle %0d and its record never came", jobs[i].slot,
                       jobs[i].close_accept));
      if (in_chunk != null)
        fail($sformatf("chunk of slot %0d stopped at offset %0d", in_chunk.slot,
                       in_chunk.chunk_next));
    endfunction
  endclass

endpackage
