`timescale 1ns/1ps

module askim_rre_tb;

  import rre_ref_model_pkg::*;

  localparam int NUM_BANKS = rre_pkg::NUM_BANKS;
  localparam int NUM_SLOTS = 2 * NUM_BANKS;
  localparam int QUEUE_RECORDS = 128;
  localparam int QUEUE_JOBS = 128;

  // readies rise at this rising edge after rst_n rises
  localparam int READY_EDGE = 259;

  // ports
  logic         clk;
  logic         rst_n;
  logic         mbr_tvalid;
  logic         mbr_tready;
  logic [255:0] mbr_tdata;
  logic [15:0]  mbr_tuser;
  logic         mbr_tlast;
  logic         hw_tvalid;
  logic         hw_tready;
  logic [255:0] hw_tdata;
  logic [15:0]  hw_tuser;
  logic         hw_tlast;
  logic         eg_tvalid;
  logic         eg_tready;
  logic [255:0] eg_tdata;
  logic [15:0]  eg_tuser;
  logic         eg_tlast;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  askim_rre dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbr_tvalid (mbr_tvalid),
    .mbr_tready (mbr_tready),
    .mbr_tdata  (mbr_tdata),
    .mbr_tuser  (mbr_tuser),
    .mbr_tlast  (mbr_tlast),
    .hw_tvalid  (hw_tvalid),
    .hw_tready  (hw_tready),
    .hw_tdata   (hw_tdata),
    .hw_tuser   (hw_tuser),
    .hw_tlast   (hw_tlast),
    .eg_tvalid  (eg_tvalid),
    .eg_tready  (eg_tready),
    .eg_tdata   (eg_tdata),
    .eg_tuser   (eg_tuser),
    .eg_tlast   (eg_tlast),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------
  // Bench classes
  // ----------------------------------------------------------------------

  // xorshift64*, so that every simulator draws the same traffic
  class rre_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 64'd1;
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      logic [63:0] value = next();
      return int'({1'b0, value[62:32]}) % limit;
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function beat_t beat();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  class rre_ticket;
    longint accept;
    int     packet_index;

    function new();
      accept = -1;
      packet_index = -1;
    endfunction
  endclass

  class rre_beat;
    beat_t       data;
    logic [15:0] user;
    bit          last;
    int          idle;
    rre_ticket   ticket;

    function new();
      data = '0;
      user = '0;
      last = 0;
      idle = 0;
      ticket = null;
    endfunction
  endclass

  // the surviving members of one chunk and the order they are sent in
  class rre_stripe;
    int          slot;
    int          dest;
    logic [15:0] mask;
    logic [31:0] old_seed;
    logic [31:0] new_seed;
    bit          bad_crc;
    int          members [$];
    rre_chunk    part [16];
    int          order_member [$];
    int          order_offset [$];
    bit          order_last [$];
    int          next;
    bit          aborted;
    bit          done;
    longint      record_time;
    rre_ticket   open_ticket;
    rre_ticket   first_ticket;
    rre_ticket   last_ticket;

    function new();
      next = 0;
      aborted = 0;
      done = 0;
      record_time = -1;
      open_ticket = null;
      first_ticket = null;
      last_ticket = null;
    endfunction

    function int beats();
      return order_member.size();
    endfunction
  endclass

  // Bench procedures, kept in a class so that each is compiled once
  class rre_bench;

    // ----------------------------------------------------------------------
    // Bench state
    // ----------------------------------------------------------------------

    rre_ref_model model;
    rre_random    rng;
    rre_random    load_rng;
    string        test_name;
    int           seed;
    real          period_ns;
    longint       cycle;
    int           bench_errors;
    longint       watchdog_cycles;

    // drivers
    rre_beat      member_control [$];
    rre_beat      member_stream [$];
    rre_beat      host_stream [$];
    rre_beat      member_current;
    rre_beat      host_current;
    bit           member_taken;
    bit           host_taken;
    int           member_idle_left;
    int           host_idle_left;
    int           member_load;
    int           host_load;
    int           egress_load;
    bit           egress_hold;
    int           packet_counter;

    // throughput window
    bit           measuring;
    rre_ticket    measure_last;
    longint       measure_start;
    longint       measure_cycles;
    longint       member_measured;
    longint       host_measured;
    longint       member_starved;
    longint       host_starved;
    bit           member_trace [$];
    bit           host_trace [$];

    // reset release, first ready cycles and port activity
    longint       release_cycle;
    longint       member_ready_cycle;
    longint       host_ready_cycle;
    longint       member_last_accept;
    longint       host_last_accept;
    longint       member_waits;
    int           resets_released;
    int           resets_checked;

    // the relocated chunk on egress, and a flush sent as soon as a record leaves
    bit           relocated_live;
    int           relocated_offset;
    longint       relocated_first;
    int           flush_after_record [16];
    rre_ticket    flush_after_ticket [16];

    // the last job record of each slot
    logic [15:0]  record_status [16];
    longint       record_cycle [16];

    // rebuilds being watched until their job record
    rre_stripe    watched [$];
    int           parity_pending [16];
    longint       rebuild_cycles_total;
    int           rebuilds_timed;

    // traffic set by one test thread and sent by another
    bit           host_run;
    int           host_slot;
    int           host_focus_bank;
    bit           host_focus;
    bit           chase_run;
    int           chase_slot;
    int           chase_lead;
    int           chase_span;

    function new();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.909;
      rng = new(longint'(seed) * 1_000_003 + longint'(test_name.len()) * 7919 + longint'(test_name[0]));
      load_rng = new(longint'(seed) * 31 + 17);
      model = new(NUM_BANKS);
      cycle = 0;
      bench_errors = 0;
      watchdog_cycles = 20000;
      member_load = 100;
      host_load = 100;
      egress_load = 100;
      egress_hold = 0;
      measuring = 0;
      measure_last = null;
    measure_start = 0;
      measure_cycles = 0;
      member_measured = 0;
      host_measured = 0;
      member_starved = 0;
      host_starved = 0;
      member_current = null;
      host_current = null;
      member_taken = 0;
      host_taken = 0;
      member_idle_left = 0;
      host_idle_left = 0;
      rebuild_cycles_total = 0;
      rebuilds_timed = 0;
      host_run = 0;
      host_focus = 0;
      host_slot = 0;
      host_focus_bank = 0;
      workload_stop = 0;
      host_stop = 0;
      host_done = 0;
      flusher_busy = 0;
      flusher_done = 0;
      stall_run = 0;
      stall_live = 0;
      random_run = 0;
      release_cycle = 0;
      member_ready_cycle = -1;
      host_ready_cycle = -1;
      member_last_accept = -1;
      host_last_accept = -1;
      member_waits = 0;
      resets_released = 0;
      resets_checked = 0;
      relocated_live = 0;
      relocated_offset = 0;
      relocated_first = -1;
      chase_run = 0;
      chase_slot = 0;
      chase_lead = -2;
      chase_span = 8;
      foreach (flush_after_record[i]) begin
        flush_after_record[i] = -1;
        flush_after_ticket[i] = null;
      end
      foreach (parity_ready[i])
        parity_ready[i] = 0;
      foreach (record_status[i]) begin
        record_status[i] = '0;
        record_cycle[i] = -1;
      end
    endfunction


    // ----------------------------------------------------------------------
    // Utilities
    // ----------------------------------------------------------------------

    function void bench_fail(string text);
      bench_errors++;
      if (bench_errors <= 40)
        $display("ERROR: cycle %0d: %s", cycle, text);
    endfunction

    task tick();
      @(negedge clk);
    endtask

    task ticks(int count);
      repeat (count) @(negedge clk);
    endtask

    // fewest transfers in any 1,000 cycles of the window, and where that window starts
    function int worst_window(const ref bit trace [$], output longint start);
      int count = 0;
      int worst;
      start = measure_start;
      if (trace.size() < 1000)
        return -1;
      for (int i = 0; i < 1000; i++)
        count += trace[i];
      worst = count;
      for (int i = 1000; i < trace.size(); i++) begin
        count += int'(trace[i]) - int'(trace[i - 1000]);
        if (count < worst) begin
          worst = count;
          start = measure_start + i - 999;
        end
      end
      return worst;
    endfunction

    function int parity_slot(int index);
      return NUM_SLOTS - 1 - index;
    endfunction

    function int bank_of(int slot, int offset);
      return (offset + slot) % NUM_BANKS;
    endfunction

    // ----------------------------------------------------------------------
    // Clock, drivers and monitors
    // ----------------------------------------------------------------------

    task run_clock();
      longint period_ps = longint'(period_ns * 1000.0);
      real    high_ns = real'(period_ps / 2) / 1000.0;
      real    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
    endtask

    task drive_member();
      forever begin
        @(negedge clk);
        if (member_taken) begin
          member_taken = 0;
          member_current = null;
          mbr_tvalid = 1'b0;
        end
        if (!rst_n) begin
          member_current = null;
          member_idle_left = 0;
          mbr_tvalid = 1'b0;
          continue;
        end
        if (member_current != null)
          continue;
        if (member_idle_left > 0) begin
          member_idle_left--;
          continue;
        end
        if (member_control.size() > 0) begin
          member_current = member_control.pop_front();
        end else if (member_stream.size() > 0) begin
          if (load_rng.chance(member_load)) begin
            member_current = member_stream.pop_front();
            if (member_current.idle > 0) begin
              member_idle_left = member_current.idle - 1;
              member_current = null;
            end
          end
        end else if (measuring) begin
          member_starved++;
        end
        if (member_current != null) begin
          mbr_tdata = member_current.data;
          mbr_tuser = member_current.user;
          mbr_tlast = member_current.last;
          mbr_tvalid = 1'b1;
        end
      end
    endtask

    task drive_host();
      forever begin
        @(negedge clk);
        if (host_taken) begin
          host_taken = 0;
          host_current = null;
          hw_tvalid = 1'b0;
        end
        if (!rst_n) begin
          host_current = null;
          host_idle_left = 0;
          hw_tvalid = 1'b0;
          continue;
        end
        if (host_current != null)
          continue;
        if (host_idle_left > 0) begin
          host_idle_left--;
          continue;
        end
        if (host_stream.size() > 0) begin
          if (load_rng.chance(host_load)) begin
            host_current = host_stream.pop_front();
            if (host_current.idle > 0) begin
              host_idle_left = host_current.idle - 1;
              host_current = null;
            end
          end
        end else if (measuring) begin
          host_starved++;
        end
        if (host_current != null) begin
          hw_tdata = host_current.data;
          hw_tuser = host_current.user;
          hw_tlast = host_current.last;
          hw_tvalid = 1'b1;
        end
      end
    endtask

    task drive_egress();
      forever begin
        @(negedge clk);
        eg_tready = !egress_hold && load_rng.chance(egress_load);
      end
    endtask

    task monitor();
      bit          stalled = 0;
      beat_t       stall_data = '0;
      logic [15:0] stall_user = '0;
      logic        stall_last = 0;
      forever begin
        @(posedge clk);
        cycle++;
        if (measuring) begin
          measure_cycles++;
          member_trace.push_back(mbr_tvalid && mbr_tready === 1'b1 && rst_n === 1'b1);
          host_trace.push_back(hw_tvalid && hw_tready === 1'b1 && rst_n === 1'b1);
        end
        if (rst_n !== 1'b1) begin
          if (mbr_tready !== 1'b0 || hw_tready !== 1'b0 || eg_tvalid !== 1'b0)
            bench_fail($sformatf("in reset: mbr_tready %b hw_tready %b eg_tvalid %b", mbr_tready,
                                 hw_tready, eg_tvalid));
          stalled = 0;
          continue;
        end
        if ($isunknown({mbr_tready, hw_tready, eg_tvalid}))
          bench_fail($sformatf("unknown control output: mbr_tready %b hw_tready %b eg_tvalid %b",
                               mbr_tready, hw_tready, eg_tvalid));
        if (cycle > release_cycle && member_ready_cycle < 0 && mbr_tready === 1'b1)
          member_ready_cycle = cycle;
        if (cycle > release_cycle && host_ready_cycle < 0 && hw_tready === 1'b1)
          host_ready_cycle = cycle;

        // member port
        if (mbr_tvalid && mbr_tready === 1'b1) begin
          if (member_current == null)
            bench_fail("member transfer with no beat presented");
          member_last_accept = cycle;
          if (mbr_tuser[15]) begin
            if (member_current != null && member_current.ticket != null)
              member_current.ticket.packet_index = packet_counter;
            packet_counter++;
          end
          if (member_current != null && member_current.ticket != null)
            member_current.ticket.accept = cycle;
          model.member_transfer(cycle, mbr_tdata, mbr_tuser, mbr_tlast);
          member_taken = 1;
          if (measuring)
            member_measured++;
        end else if (mbr_tvalid) begin
          member_waits++;
        end

        // host-write port
        if (hw_tvalid && hw_tready === 1'b1) begin
          if (host_current == null)
            bench_fail("host transfer with no beat presented");
          host_last_accept = cycle;
          if (host_current != null && host_current.ticket != null)
            host_current.ticket.accept = cycle;
          model.host_transfer(cycle, hw_tdata, hw_tuser);
          host_taken = 1;
          if (measuring)
            host_measured++;
        end
        if (measuring && measure_last != null)
          if (measure_last.accept >= 0)
            measuring = 0;

        // egress, AXI4-Stream rules
        if (stalled && (eg_tvalid !== 1'b1 || eg_tdata !== stall_data || eg_tuser !== stall_user ||
                        eg_tlast !== stall_last))
          bench_fail($sformatf("egress beat changed or withdrawn while waiting for eg_tready (tuser %04h to %04h)",
                               stall_user, eg_tuser));
        if (eg_tvalid === 1'b1 && $isunknown({eg_tdata, eg_tuser, eg_tlast}))
          bench_fail("egress beat with unknown bits");
        if (eg_tvalid === 1'b1 && eg_tready) begin
          model.egress_transfer(cycle, eg_tdata, eg_tuser, eg_tlast);
          if (!eg_tuser[15] && !eg_tuser[11]) begin
            relocated_offset = int'(eg_tuser[6:0]);
            relocated_live = !eg_tlast;
            if (relocated_offset == 0)
              relocated_first = cycle;
          end
          if (eg_tuser[15] && eg_tdata[3:0] != 4'(RECORD_COMMAND)) begin
            record_status[eg_tdata[15:12]] = eg_tdata[47:32];
            record_cycle[eg_tdata[15:12]] = cycle;
          end
          if (eg_tuser[15] && eg_tdata[3:0] == 4'(RECORD_RELOCATED))
            flush_on_record(int'(eg_tdata[15:12]));
        end else if (eg_tvalid === 1'b1 && model.idle()) begin
          bench_fail($sformatf("eg_tvalid high with nothing to send (tuser %04h)", eg_tuser));
        end
        stalled = eg_tvalid === 1'b1 && !eg_tready;
        stall_data = eg_tdata;
        stall_user = eg_tuser;
        stall_last = eg_tlast;
      end
    endtask

    task watchdog();
      forever begin
        @(negedge clk);
        if (cycle > watchdog_cycles) begin
          $display("ERROR: watchdog: test %s still running at cycle %0d", test_name, cycle);
          $display("  member port: tvalid %b tready %b, %0d control and %0d stream beats queued, last transfer at cycle %0d",
                   mbr_tvalid, mbr_tready, member_control.size(), member_stream.size(), member_last_accept);
          $display("  host port: tvalid %b tready %b, %0d beats queued, last transfer at cycle %0d",
                   hw_tvalid, hw_tready, host_stream.size(), host_last_accept);
          $display("  egress: tvalid %b tready %b", eg_tvalid, eg_tready);
          $display("  model: %s", model.describe());
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    // Rebuilds end when their slot is free again after the open
    task watch_rebuilds();
      forever begin
        rre_stripe kept [$];
        @(negedge clk);
        foreach (watched[i]) begin
          rre_stripe stripe = watched[i];
          int index = stripe.open_ticket.packet_index;
          int id = (index >= 0 && model.command_done(index)) ? model.command_incarnation(index) : -2;
          if (id == -1 || (id >= 0 && model.incarnation_done(id))) begin
            stripe.done = 1;
            stripe.record_time = (id >= 0) ? model.incarnation_record_time(id) : cycle;
            if (stripe.dest >= 0 && stripe.dest < 16)
              parity_pending[stripe.dest]--;
            if (id == -1) begin
              bench_fail($sformatf("rebuild open of slot %0d refused", stripe.slot));
            end else if (!stripe.aborted) begin
              int expected = stripe.bad_crc ? RECORD_CRC_FAILED : RECORD_RELOCATED;
              if (model.incarnation_kind(id) != expected)
                bench_fail($sformatf("rebuild of slot %0d ended with record kind %0d, the bench planned %0d",
                                     stripe.slot, model.incarnation_kind(id), expected));
            end
          end else begin
            kept.push_back(stripe);
          end
        end
        watched = kept;
      end
    endtask

    // ----------------------------------------------------------------------
    // Reset
    // ----------------------------------------------------------------------

    function void flush_bench_queues();
      member_control.delete();
      member_stream.delete();
      host_stream.delete();
      watched.delete();
      foreach (parity_pending[i])
        parity_pending[i] = 0;
      foreach (flush_after_record[i])
        flush_after_record[i] = -1;
      packet_counter = 0;
    endfunction

    // Assert rst_n between edges, check that the ports close at once, release it
    task pulse_reset(int low_cycles);
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      model.reset(cycle);
      flush_bench_queues();
      #(period_ns * 0.1);
      if (mbr_tready !== 1'b0 || hw_tready !== 1'b0 || eg_tvalid !== 1'b0)
        bench_fail($sformatf("reset asserted: mbr_tready %b hw_tready %b eg_tvalid %b, expected all low at once",
                             mbr_tready, hw_tready, eg_tvalid));
      repeat (low_cycles) @(posedge clk);
      release_reset();
    endtask

    task release_reset();
      #(period_ns * 0.4);
      rst_n = 1'b1;
      release_cycle = cycle;
      resets_released++;
      member_ready_cycle = -1;
      host_ready_cycle = -1;
    endtask

    // The monitor samples before each edge takes effect, so it first sees the
    // readies high at the edge after the one that raises them.
    task check_ready_rise();
      while (member_ready_cycle < 0 || host_ready_cycle < 0) begin
        tick();
        if (cycle - release_cycle > READY_EDGE + 40) begin
          bench_fail($sformatf("ready not raised %0d edges after reset (member %0d, host %0d)",
                               READY_EDGE + 40, member_ready_cycle, host_ready_cycle));
          return;
        end
      end
      if (member_ready_cycle - release_cycle != READY_EDGE + 1)
        bench_fail($sformatf("mbr_tready rose at edge %0d after rst_n rose, expected edge %0d",
                             member_ready_cycle - release_cycle - 1, READY_EDGE));
      if (host_ready_cycle - release_cycle != READY_EDGE + 1)
        bench_fail($sformatf("hw_tready rose at edge %0d after rst_n rose, expected edge %0d",
                             host_ready_cycle - release_cycle - 1, READY_EDGE));
      resets_checked++;
    endtask

    // ----------------------------------------------------------------------
    // Traffic builders
    // ----------------------------------------------------------------------

    function rre_beat packet_beat(int code, int slot, beat_t fields);
      rre_beat item = new();
      item.data = fields;
      item.data[3:0] = code[3:0];
      item.user = 16'h8000;
      item.user[10:7] = slot[3:0];
      item.user[6:0] = 7'(rng.below(128));
      item.user[14:11] = 4'(rng.below(16));
      item.last = rng.chance(50);
      item.ticket = new();
      return item;
    endfunction

    function beat_t rebuild_fields(logic [15:0] mask, logic [31:0] old_seed, logic [31:0] new_seed,
                                   int dest);
      beat_t fields = '0;
      fields[31:16] = mask;
      fields[63:32] = old_seed;
      fields[95:64] = new_seed;
      fields[99:96] = dest[3:0];
      return fields;
    endfunction

    function beat_t clear_fields(logic [15:0] mask);
      beat_t fields = '0;
      fields[31:16] = mask;
      return fields;
    endfunction

    function rre_ticket control_packet(int code, int slot, beat_t fields);
      rre_beat item = packet_beat(code, slot, fields);
      member_control.push_back(item);
      return item.ticket;
    endfunction

    function rre_ticket stream_packet(int code, int slot, beat_t fields);
      rre_beat item = packet_beat(code, slot, fields);
      member_stream.push_back(item);
      return item.ticket;
    endfunction

    task wait_command(rre_ticket ticket);
      while (ticket.packet_index < 0 || !model.command_done(ticket.packet_index))
        tick();
    endtask

    // send a packet ahead of the stream and wait for its COMMAND record
    task command(int code, int slot, beat_t fields, output bit refused);
      rre_ticket ticket = control_packet(code, slot, fields);
      wait_command(ticket);
      refused = model.command_refused(ticket.packet_index);
    endtask

    task open_parity(int slot);
      bit refused;
      command(CMD_OPEN_PARITY, slot, '0, refused);
      if (refused)
        bench_fail($sformatf("OPEN_PARITY of slot %0d refused", slot));
    endtask

    task flush_and_wait(int slot);
      bit refused;
      command(CMD_FLUSH, slot, '0, refused);
      if (refused)
        bench_fail($sformatf("FLUSH of slot %0d refused", slot));
      while (!model.slot_free(slot))
        tick();
    endtask

    task clear_status(logic [15:0] mask);
      bit refused;
      command(CMD_STATUS_CLEAR, 0, clear_fields(mask), refused);
    endtask

    function rre_beat member_item(int slot, int member, int offset, beat_t data, bit last);
      rre_beat item = new();
      item.data = data;
      item.user[6:0] = offset[6:0];
      item.user[10:7] = slot[3:0];
      item.user[14:11] = member[3:0];
      item.last = last;
      return item;
    endfunction

    function void push_member(int slot, int member, int offset, beat_t data, bit last);
      member_stream.push_back(member_item(slot, member, offset, data, last));
    endfunction

    function void push_member_idle(int count);
      rre_beat item = new();
      item.idle = count;
      member_stream.push_back(item);
    endfunction

    function rre_ticket push_host(int slot, int offset, beat_t data);
      rre_beat item = new();
      item.data = data;
      item.user[6:0] = offset[6:0];
      item.user[10:7] = slot[3:0];
      item.user[15:11] = 5'(rng.below(32));
      item.last = rng.chance(50);
      item.ticket = new();
      host_stream.push_back(item);
      return item.ticket;
    endfunction

    function void push_host_idle(int count);
      rre_beat item = new();
      item.idle = count;
      host_stream.push_back(item);
    endfunction

    // order: 0 round robin per beat, 1 members at random, 2 members and offsets at random
    function rre_stripe make_stripe(int slot, int dest, int count, int order, bit bad_crc,
                                    bit given_seed = 0, logic [31:0] old_seed = '0);
      rre_stripe stripe = new();
      rre_chunk  original = new();
      int        pool [$];
      int        offsets_of [16][$];
      int        remaining [16];
      stripe.slot = slot;
      stripe.dest = dest;
      stripe.bad_crc = bad_crc;
      stripe.old_seed = given_seed ? old_seed : 32'(rng.next());
      stripe.new_seed = 32'(rng.next());
      for (int m = 0; m < 16; m++)
        pool.push_back(m);
      for (int i = 0; i < count; i++) begin
        int pick = rng.below(pool.size());
        stripe.members.push_back(pool[pick]);
        pool.delete(pick);
      end
      stripe.mask = '0;
      foreach (stripe.members[i])
        stripe.mask[stripe.members[i]] = 1'b1;

      // a chunk with a good CRC for the old seed, split over the members
      for (int n = 0; n < 128; n++)
        original.beat[n] = rng.beat();
      original.beat[127][255:224] = original.crc(stripe.old_seed);
      foreach (stripe.members[i]) begin
        int m = stripe.members[i];
        stripe.part[m] = new();
        if (i < count - 1) begin
          for (int n = 0; n < 128; n++) begin
            stripe.part[m].beat[n] = rng.beat();
            original.beat[n] ^= stripe.part[m].beat[n];
          end
        end else begin
          stripe.part[m] = original;
        end
      end
      if (bad_crc) begin
        int m = stripe.members[rng.below(count)];
        int n = rng.below(128);
        int b = rng.below(256);
        stripe.part[m].beat[n][b] = ~stripe.part[m].beat[n][b];
      end

      // send order
      foreach (stripe.members[i]) begin
        int m = stripe.members[i];
        for (int n = 0; n < 128; n++)
          offsets_of[m].push_back(n);
        if (order == 2)
          for (int n = 127; n > 0; n--) begin
            int other = rng.below(n + 1);
            int value = offsets_of[m][n];
            offsets_of[m][n] = offsets_of[m][other];
            offsets_of[m][other] = value;
          end
        remaining[m] = 128;
      end
      if (order == 0) begin
        for (int n = 0; n < 128; n++)
          foreach (stripe.members[i]) begin
            int m = stripe.members[i];
            stripe.order_member.push_back(m);
            stripe.order_offset.push_back(offsets_of[m][n]);
            stripe.order_last.push_back(n == 127);
          end
      end else begin
        int live [$];
        foreach (stripe.members[i])
          live.push_back(stripe.members[i]);
        while (live.size() > 0) begin
          int pick = rng.below(live.size());
          int m = live[pick];
          int n = 128 - remaining[m];
          stripe.order_member.push_back(m);
          stripe.order_offset.push_back(offsets_of[m][n]);
          stripe.order_last.push_back(remaining[m] == 1);
          remaining[m]--;
          if (remaining[m] == 0)
            live.delete(pick);
        end
      end
      return stripe;
    endfunction

    // a rebuild whose one surviving member is member 0
    function rre_stripe member_zero_stripe(int slot, int dest);
      rre_stripe stripe = make_stripe(slot, dest, 1, 0, 0);
      stripe.part[0] = stripe.part[stripe.members[0]];
      stripe.members[0] = 0;
      stripe.mask = 16'd1;
      foreach (stripe.order_member[i])
        stripe.order_member[i] = 0;
      return stripe;
    endfunction

    // cycles between the rows that a verify, relocate or flush pass reads
    function int read_pace();
      if (NUM_BANKS == 8)
        return 2;
      if (NUM_BANKS == 7)
        return 3;
      return 4;
    endfunction

    // The rebuild open goes into the stream, ahead of the stripe's beats
    function void open_stripe(rre_stripe stripe);
      stripe.open_ticket = stream_packet(CMD_OPEN_REBUILD, stripe.slot,
                                         rebuild_fields(stripe.mask, stripe.old_seed,
                                                        stripe.new_seed, stripe.dest));
      if (stripe.dest >= 0 && stripe.dest < 16)
        parity_pending[stripe.dest]++;
      watched.push_back(stripe);
    endfunction

    function void push_stripe_beat(rre_stripe stripe);
      int      index = stripe.next;
      int      m = stripe.order_member[index];
      int      n = stripe.order_offset[index];
      rre_beat item = member_item(stripe.slot, m, n, stripe.part[m].beat[n], stripe.order_last[index]);
      if (index == 0 || index == stripe.beats() - 1) begin
        item.ticket = new();
        if (index == 0)
          stripe.first_ticket = item.ticket;
        else
          stripe.last_ticket = item.ticket;
      end
      member_stream.push_back(item);
      stripe.next++;
    endfunction

    task push_stripe(rre_stripe stripe, int depth);
      while (stripe.next < stripe.beats() && !stripe.aborted) begin
        while (member_stream.size() >= depth)
          tick();
        if (!stripe.aborted)
          push_stripe_beat(stripe);
      end
    endtask

    // interleave stripes beat by beat (pattern 0) or at random (pattern 1)
    task push_stripes(rre_stripe stripes [$], int pattern, int depth);
      int turn = 0;
      forever begin
        rre_stripe live [$];
        foreach (stripes[i])
          if (stripes[i].next < stripes[i].beats() && !stripes[i].aborted)
            live.push_back(stripes[i]);
        if (live.size() == 0)
          break;
        while (member_stream.size() >= depth)
          tick();
        if (pattern == 0) begin
          push_stripe_beat(live[turn % live.size()]);
          turn++;
        end else begin
          push_stripe_beat(live[rng.below(live.size())]);
        end
      end
    endtask

    task wait_stripe(rre_stripe stripe);
      while (!stripe.done)
        tick();
    endtask

    task wait_member_sent();
      while (member_control.size() > 0 || member_stream.size() > 0 || member_current != null ||
             member_idle_left > 0)
        tick();
    endtask

    task wait_host_sent();
      while (host_stream.size() > 0 || host_current != null || host_idle_left > 0)
        tick();
    endtask

    // host beats into one parity slot, one chunk after another
    task host_chunks(int slot, int chunks, int depth);
      for (int c = 0; c < chunks; c++)
        for (int n = 0; n < 128; n++) begin
          while (host_stream.size() >= depth)
            tick();
          void'(push_host(slot, n, rng.beat()));
        end
    endtask

    // host beats to host_slot while host_run is set, aimed at one bank when host_focus is set
    task host_background();
      forever begin
        tick();
        if (!host_run || host_stream.size() >= 2)
          continue;
        // aimed at the bank half the time: host beats win every bank conflict
      if (host_focus && rng.chance(50)) begin
          int first = ((host_focus_bank - host_slot) % NUM_BANKS + NUM_BANKS) % NUM_BANKS;
          int offset = first + NUM_BANKS * rng.below((128 - first + NUM_BANKS - 1) / NUM_BANKS);
          void'(push_host(host_slot, offset, rng.beat()));
        end else begin
          void'(push_host(host_slot, rng.below(128), rng.beat()));
        end
      end
    endtask

    // host beats near the offset of the relocated chunk now on egress, so that some
    // meet the fold of their row in its first cycles
    task host_chase();
      forever begin
        int offset;
        tick();
        if (!chase_run || !relocated_live || host_stream.size() > 0)
          continue;
        offset = (relocated_offset + chase_lead + rng.below(chase_span) + 128) % 128;
        void'(push_host(chase_slot, offset, rng.beat()));
      end
    endtask

    // a FLUSH of the destination goes out in the cycle after the RELOCATED record
    function void flush_on_record(int slot);
      rre_beat item;
      if (flush_after_record[slot] < 0)
        return;
      item = packet_beat(CMD_FLUSH, flush_after_record[slot], '0);
      flush_after_ticket[slot] = item.ticket;
      member_control.push_front(item);
      flush_after_record[slot] = -1;
    endfunction

    function int jobs_ended();
      return model.relocations + model.flushes + model.crc_failures + model.abandons;
    endfunction

    // ----------------------------------------------------------------------
    // Run end
    // ----------------------------------------------------------------------

    task wait_quiet(int limit);
      longint start = cycle;
      egress_hold = 0;
      egress_load = 100;
      wait_member_sent();
      wait_host_sent();
      while (!model.idle()) begin
        tick();
        if (cycle - start > limit) begin
          bench_fail("outputs still expected when the run ended");
          break;
        end
      end
    endtask

    task finish_run();
      host_run = 0;
      wait_quiet(20000);
      ticks(64);
      model.final_check();
      if (resets_checked != resets_released)
        bench_fail($sformatf("%0d resets released, ready edge checked after %0d", resets_released,
                             resets_checked));
      $display("test %s: %0d resets, readies at edge %0d after each", test_name, resets_checked,
               READY_EDGE);
      $display("test %s: %0d member beats, %0d host beats, %0d records, %0d relocations, %0d flushes, %0d CRC failures, %0d abandoned, %0d cycles",
               test_name, model.member_beats, model.host_beats, model.records, model.relocations,
               model.flushes, model.crc_failures, model.abandons, cycle);
      $display("test %s: %0d open parity contributions (%0d found in, %0d dropped), %0d opens decided by record order, %0d records with status bits required",
               test_name, model.unsure_total, model.unsure_in, model.unsure_dropped, model.opens_raced,
               model.must_checks);
      if (model.errors == 0 && bench_errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d model mismatches, %0d bench errors", model.errors, bench_errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // ----------------------------------------------------------------------
    // 1. Sustained workload
    // ----------------------------------------------------------------------

    int     workload_parity [3];
    bit     parity_ready [16];
    int     flush_queue [$];
    bit     workload_stop;
    bit     host_stop;
    bit     host_done;
    bit     flusher_busy;
    bit     flusher_done;

    task workload_host();
      int index = 0;
      while (!host_stop) begin
        int        slot = workload_parity[index];
        rre_ticket last = null;
        while (!parity_ready[slot] && !host_stop)
          tick();
        if (host_stop)
          break;
        host_slot = slot;
        for (int c = 0; c < 15 && !host_stop; c++)
          for (int n = 0; n < 128 && !host_stop; n++) begin
            while (host_stream.size() >= 16)
              tick();
            last = push_host(slot, n, rng.beat());
          end
        parity_ready[slot] = 0;
        flush_queue.push_back(slot);
        index = (index + 1) % 3;
      end
      host_done = 1;
    endtask

    task workload_flusher();
      while (!(workload_stop && flush_queue.size() == 0)) begin
        int slot;
        if (flush_queue.size() == 0) begin
          tick();
          continue;
        end
        slot = flush_queue.pop_front();
        flusher_busy = 1;
        // every host beat of the slot and every relocation into it goes ahead of the flush
        while (host_slot == slot && host_stream.size() > 0)
          tick();
        wait_host_beats_of(slot);
        while (parity_pending[slot] > 0)
          tick();
        flush_and_wait(slot);
        if (!workload_stop) begin
          open_parity(slot);
          parity_ready[slot] = 1;
        end
        flusher_busy = 0;
      end
      flusher_done = 1;
    endtask

    task wait_host_beats_of(int slot);
      bit pending = 1;
      while (pending) begin
        pending = (host_current != null && int'(host_current.user[10:7]) == slot);
        foreach (host_stream[i])
          if (host_stream[i].idle == 0 && int'(host_stream[i].user[10:7]) == slot)
            pending = 1;
        if (pending)
          tick();
      end
    endtask

    task test_workload();
      int        count = 8;
      int        rebuild_slots [3] = '{0, 1, 2};
      rre_stripe stripes [$];
      longint    figure;
      int        member_worst;
      int        host_worst;
      longint    member_worst_start;
      longint    host_worst_start;
      watchdog_cycles = 40000;
      for (int i = 0; i < 3; i++) begin
        workload_parity[i] = parity_slot(i);
        open_parity(workload_parity[i]);
        parity_ready[workload_parity[i]] = 1;
      end
      host_slot = workload_parity[0];
      fork
        workload_host();
        workload_flusher();
      join_none
      while (host_stream.size() < 8)
        tick();

      for (int k = 0; k < count; k++) begin
        int        slot = rebuild_slots[k % 3];
        rre_stripe stripe;
        while (!model.slot_free(slot))
          tick();
        // members at random, beat by beat, each in offset order
        stripe = make_stripe(slot, host_slot, 15, 1, 0);
        stripes.push_back(stripe);
        open_stripe(stripe);
        if (k == 0) begin
          measuring = 1;
          measure_start = cycle + 1;
          measure_cycles = 0;
          member_measured = 0;
          host_measured = 0;
          member_starved = 0;
          host_starved = 0;
        end
        push_stripe(stripe, 16);
        if (k == count - 1)
          measure_last = stripe.last_ticket;
      end
      while (measuring)
        tick();

      // measured window ends with the last member beat
      figure = member_measured < host_measured ? member_measured : host_measured;
      figure = figure * 1000 / measure_cycles;
      $display("workload: %0d cycles measured, %0d member and %0d host transfers", measure_cycles,
               member_measured, host_measured);
      if (member_starved > 0 || host_starved > 0)
        bench_fail($sformatf("the bench left the member port idle %0d cycles and the host port %0d in the window",
                             member_starved, host_starved));
      $display("FIGURE sustained_beats_per_kcycle %0d", figure);
    member_worst = worst_window(member_trace, member_worst_start);
    host_worst = worst_window(host_trace, host_worst_start);
    $display("workload: fewest in any 1,000 cycles: %0d member transfers from cycle %0d, %0d host transfers from cycle %0d",
             member_worst, member_worst_start, host_worst, host_worst_start);

      host_stop = 1;
      while (!host_done)
        tick();
      foreach (stripes[i])
        wait_stripe(stripes[i]);
      foreach (stripes[i]) begin
        rebuild_cycles_total += stripes[i].record_time - stripes[i].open_ticket.accept;
        rebuilds_timed++;
      end
      $display("FIGURE rebuild_cycles %0d", rebuild_cycles_total / rebuilds_timed);

      // flush whatever parity is still open
      wait_host_sent();
      while (flush_queue.size() > 0 || flusher_busy)
        tick();
      workload_stop = 1;
      while (!flusher_done)
        tick();
      for (int i = 0; i < 3; i++)
        if (model.slot_receiving(workload_parity[i], 1)) begin
          while (parity_pending[workload_parity[i]] > 0)
            tick();
          flush_and_wait(workload_parity[i]);
        end
    endtask

    // ----------------------------------------------------------------------
    // 2. CRC failure and discard pass
    // ----------------------------------------------------------------------

    task test_crc_fail();
      int        parity = parity_slot(0);
      rre_stripe stripe;
      watchdog_cycles = 20000;
      open_parity(parity);
      host_chunks(parity, 1, 8);

      // a member beat corrupted
      stripe = make_stripe(0, parity, 4, 1, 1);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      wait_stripe(stripe);

      // a good chunk checked with the wrong old seed
      stripe = make_stripe(1, parity, 3, 0, 0);
      stripe.bad_crc = 1;
      stripe.old_seed ^= 32'h0000_0100;
      open_stripe(stripe);
      push_stripe(stripe, 8);
      wait_stripe(stripe);

      // the failed slots again: they must start from zero
      stripe = make_stripe(0, parity, 5, 2, 0);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      wait_stripe(stripe);
      stripe = make_stripe(1, parity, 2, 1, 0);
      open_stripe(stripe);
      push_stripe(stripe, 8);

      // a failure while another relocates
      stripe = make_stripe(2, parity, 3, 1, 1);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      wait_stripe(stripe);
      host_chunks(parity, 1, 8);
      wait_host_sent();
      while (parity_pending[parity] > 0)
        tick();
      flush_and_wait(parity);
    endtask

    // ----------------------------------------------------------------------
    // 3. Configuration and errors
    // ----------------------------------------------------------------------

    // Each error alone: the next clear's record must hold it and nothing else. An
    // empty clear goes first, so that a clear of a bit that was not asked for shows.
    task status_alone();
      clear_status(16'h0000);
      clear_status(16'hFFFF);
      clear_status(16'h0000);
    endtask

    task host_error(int slot, int offset);
      void'(push_host(slot, offset, rng.beat()));
      wait_host_sent();
      ticks(20);
    endtask

    task test_errors();
      int        parity = parity_slot(0);
      int        other = parity_slot(1);
      int        rebuild = 0;
      int        free_slot = 3;
      rre_stripe stripe;
      rre_stripe late;
      rre_ticket racing;
      bit        refused;
      watchdog_cycles = 30000;

      open_parity(parity);
      stripe = make_stripe(rebuild, parity, 3, 0, 0);
      open_stripe(stripe);
      wait_command(stripe.open_ticket);
      status_alone();

      // member beat errors
      push_member(free_slot, 0, 5, rng.beat(), 0);
      status_alone();
      push_member(parity, 0, 6, rng.beat(), 1);
      status_alone();
      for (int m = 0; m < 16; m++)
        if (!stripe.mask[m]) begin
          push_member(rebuild, m, 7, rng.beat(), 0);
          break;
        end
      status_alone();

      // member 0 complete, then after-last and second-last beats
      begin
        int m = stripe.members[0];
        for (int n = 0; n < 128; n++)
          push_member(rebuild, m, n, stripe.part[m].beat[n], n == 127);
        push_member(rebuild, m, 9, rng.beat(), 0);
        status_alone();
        push_member(rebuild, m, 10, rng.beat(), 1);
        status_alone();
      end

      // host beat errors
      host_error(rebuild, 11);
      status_alone();
      host_error(free_slot, 12);
      status_alone();

      // refused opens
      command(CMD_OPEN_REBUILD, rebuild, rebuild_fields(16'h0003, 0, 0, parity), refused);
      status_alone();
      command(CMD_OPEN_PARITY, parity, '0, refused);
      status_alone();
      command(CMD_OPEN_PARITY, rebuild, '0, refused);
      status_alone();
      command(CMD_OPEN_REBUILD, free_slot, rebuild_fields(16'h0000, 1, 2, parity), refused);
      status_alone();
      command(CMD_OPEN_REBUILD, free_slot, rebuild_fields(16'h0001, 1, 2, free_slot), refused);
      status_alone();
      command(CMD_OPEN_REBUILD, free_slot, rebuild_fields(16'h0001, 1, 2, other), refused);
      status_alone();
      command(CMD_OPEN_REBUILD, free_slot, rebuild_fields(16'h0001, 1, 2, rebuild), refused);
      status_alone();

      // refused flushes, discards and unknown codes
      command(CMD_FLUSH, rebuild, '0, refused);
      status_alone();
      command(CMD_FLUSH, free_slot, '0, refused);
      status_alone();
      command(CMD_DISCARD, parity, '0, refused);
      status_alone();
      command(CMD_DISCARD, free_slot, '0, refused);
      status_alone();
      for (int code = 0; code < 16; code++)
        if (code == 0 || code > CMD_STATUS_CLEAR) begin
          command(code, rng.below(16), rng.beat(), refused);
          status_alone();
        end

      // slot numbers beyond the slots
      if (NUM_SLOTS < 16) begin
        push_member(NUM_SLOTS, 0, 1, rng.beat(), 1);
        status_alone();
        host_error(NUM_SLOTS, 2);
        status_alone();
        command(CMD_OPEN_PARITY, NUM_SLOTS, '0, refused);
        status_alone();
        command(CMD_OPEN_REBUILD, NUM_SLOTS, rebuild_fields(16'h0001, 1, 2, parity), refused);
        status_alone();
        command(CMD_FLUSH, NUM_SLOTS, '0, refused);
        status_alone();
        command(CMD_DISCARD, NUM_SLOTS, '0, refused);
        status_alone();
        command(CMD_OPEN_REBUILD, free_slot, rebuild_fields(16'h0001, 1, 2, NUM_SLOTS), refused);
        status_alone();
      end

      // two errors, one cleared
      push_member(free_slot, 0, 3, rng.beat(), 0);
      command(CMD_OPEN_PARITY, parity, '0, refused);
      clear_status(16'h0001);
      clear_status(16'h0000);
      clear_status(16'h8000);
      status_alone();

      // finish the rebuild, then hit it while it drains and runs its passes
      for (int i = 1; i < stripe.members.size(); i++) begin
        int m = stripe.members[i];
        for (int n = 0; n < 128; n++)
          push_member(rebuild, m, n, stripe.part[m].beat[n], n == 127);
      end
      push_member(rebuild, stripe.members[1], 0, rng.beat(), 0);
      void'(stream_packet(CMD_DISCARD, rebuild, '0));
      racing = stream_packet(CMD_OPEN_PARITY, rebuild, '0);
      wait_member_sent();
      wait_command(racing);
      wait_stripe(stripe);
      if (!model.command_refused(racing.packet_index))
        flush_and_wait(rebuild);
      status_alone();

      // a fold into a flushed parity slot
      open_parity(other);
      late = make_stripe(1, other, 2, 1, 0);
      open_stripe(late);
      wait_command(late.open_ticket);
      void'(control_packet(CMD_FLUSH, other, '0));
      void'(control_packet(CMD_FLUSH, other, '0));
      wait_member_sent();
      while (!model.slot_free(other))
        tick();
      status_alone();
      push_stripe(late, 8);
      wait_stripe(late);
      status_alone();

      // slots used again in other roles
      open_parity(rebuild);
      host_chunks(rebuild, 1, 8);
      stripe = make_stripe(other, rebuild, 3, 1, 0);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      stripe = make_stripe(1, parity, 2, 0, 0);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      wait_host_sent();
      while (parity_pending[rebuild] > 0 || parity_pending[parity] > 0)
        tick();
      flush_and_wait(rebuild);
      flush_and_wait(parity);
      status_alone();
    endtask

    // ----------------------------------------------------------------------
    // 4. Bank conflicts and merges
    // ----------------------------------------------------------------------

    task test_conflicts();
      int        parity = parity_slot(0);
      rre_stripe stripe;
      rre_stripe group [$];
      longint    span;
      longint    waits;
      watchdog_cycles = 30000;
      open_parity(parity);

      // 15 members round robin: 15 beats in a row to one row, one a cycle
      stripe = make_stripe(0, parity, 15, 0, 0);
      open_stripe(stripe);
      push_stripe(stripe, 16);
      wait_member_sent();
      span = stripe.last_ticket.accept - stripe.first_ticket.accept + 1;
      $display("conflicts: %0d beats to one row at a time in %0d cycles (%0d per 1,000)",
               stripe.beats(), span, stripe.beats() * 1000 / span);
      if (stripe.beats() * 1000 / span < 950)
        bench_fail($sformatf("round-robin stripe took %0d cycles for %0d beats", span, stripe.beats()));

      // One offset of several slots in turn, so consecutive beats take different banks.
      // The host port is idle and the first stripe's relocation folds meanwhile, and
      // the member port must take a beat every cycle.
      for (int s = 1; s <= 4; s++)
        group.push_back(make_stripe(s, parity, 4, 0, 0));
      foreach (group[i])
        open_stripe(group[i]);
      waits = member_waits;
      push_stripes(group, 0, 16);
      wait_member_sent();
      span = group[3].last_ticket.accept - group[0].first_ticket.accept + 1;
      $display("conflicts: 4 slots interleaved at one offset, %0d beats in %0d cycles, member port held %0d cycles",
               4 * 512, span, member_waits - waits);
      if (member_waits != waits)
        bench_fail($sformatf("member port held %0d cycles with the host idle and beats spread over the banks",
                             member_waits - waits));

      // beats held by host and readout traffic, then another beat for the same row
      stripe = make_stripe(5, parity, 4, 0, 0);
      waits = member_waits;
      host_slot = parity;
      host_focus = 1;
      host_load = 80;
      host_run = 1;
      open_stripe(stripe);
      for (int n = 0; n < 128; n++) begin
        if (n == 0 || n == 64) begin
          rre_stripe reader = make_stripe((n == 0) ? 6 : 7, parity, 2, 1, 0);
          open_stripe(reader);
          push_stripe(reader, 16);
        end
        host_focus_bank = bank_of(5, n);
        for (int i = 0; i < 4; i++) begin
          while (member_stream.size() >= 2)
            tick();
          push_stripe_beat(stripe);
          if (rng.chance(70))
            push_member_idle(1 + rng.below(6));
        end
      end
      wait_member_sent();
      $display("conflicts: member port held %0d cycles by host and readout traffic", member_waits - waits);
      host_run = 0;
      host_focus = 0;
      wait_host_sent();
      wait_stripe(stripe);
      while (parity_pending[parity] > 0)
        tick();
      flush_and_wait(parity);

      // host beats for the rows that the fold is writing, several to each row
      for (int k = 0; k < 4; k++) begin
        int dest = parity_slot(k);
        int host_before = model.host_beats;
        open_parity(dest);
        stripe = make_stripe(k, dest, 2, 0, 0);
        open_stripe(stripe);
        push_stripe(stripe, 16);
        chase_slot = dest;
        chase_lead = -2 - k;
        chase_span = 6 + 2 * k;
        chase_run = 1;
        wait_stripe(stripe);
        chase_run = 0;
        wait_host_sent();
        flush_and_wait(dest);
        $display("conflicts: %0d host beats chased the fold into slot %0d", model.host_beats - host_before,
                 dest);
      end

      // A host chunk in offset order meets the fold of its rows at every relative timing.
      // The first sweep starts it late cycles after the verify pass should have ended,
      // which puts it ahead of the readout. The second starts it late cycles after the
      // first relocated beat has left, so that it catches the readout up from behind and
      // crosses the fold within its first rows. The parity must hold both exactly once.
      while (!model.idle())
        tick();
      clear_status(16'hFFFF);
      host_load = 100;
      watchdog_cycles = cycle + 60000;
      for (int sweep = 0; sweep < 2; sweep++) begin
        longint lead_low = 1000;
        longint lead_high = -1000;
        for (int late = 0; late < 16; late++) begin
          int     unsure = model.unsure_total;
          longint start;
          open_parity(1);
          stripe = member_zero_stripe(0, 1);
          open_stripe(stripe);
          push_stripe(stripe, 16);
          while (stripe.last_ticket.accept < 0)
            tick();
          if (sweep == 0) begin
            start = stripe.last_ticket.accept + 128 * read_pace() + late;
          end else begin
            while (relocated_first < stripe.last_ticket.accept)
              tick();
            start = relocated_first + late;
          end
          while (cycle < start)
            tick();
          for (int n = 0; n < 128; n++)
            void'(push_host(1, n, rng.beat()));
          wait_stripe(stripe);
          lead_low = (start - relocated_first < lead_low) ? start - relocated_first : lead_low;
          lead_high = (start - relocated_first > lead_high) ? start - relocated_first : lead_high;
          wait_host_sent();
          flush_and_wait(1);
          if (record_status[0] != 0 || record_status[1] != 0)
            bench_fail($sformatf("host chunk at %0d cycles from the first relocated beat: RELOCATED status %04h, FLUSHED status %04h, expected none",
                                 start - relocated_first, record_status[0], record_status[1]));
          if (model.unsure_total != unsure)
            bench_fail($sformatf("host chunk at %0d cycles from the first relocated beat: %0d beats or folds of the parity left open",
                                 start - relocated_first, model.unsure_total - unsure));
        end
        $display("conflicts: host chunk against the fold of its rows, started %0d to %0d cycles from the first relocated beat, rows read %0d cycles apart",
                 lead_low, lead_high, read_pace());
      end
    endtask

    // ----------------------------------------------------------------------
    // 5. Egress back-pressure
    // ----------------------------------------------------------------------

    bit stall_run;
    bit stall_live;

    task egress_stalls();
      while (stall_run) begin
        ticks(100 + rng.below(300));
        egress_hold = 1;
        ticks(20 + rng.below(200));
        egress_hold = 0;
      end
      stall_live = 0;
    endtask

    task test_backpressure();
      int        first = parity_slot(0);
      int        second = parity_slot(1);
      rre_stripe group [$];
      rre_stripe stripe;
      int        open_slots;
  int        records;
      int        packets_before;
      int        taken;
      watchdog_cycles = 40000;
      open_parity(first);
      open_parity(second);
      egress_load = 50;
      stall_run = 1;
      // Raised here, not in the thread: Verilator drops a class member write that its
      // own task overwrites later, even when another process reads it in between.
      stall_live = 1;
      fork
        egress_stalls();
      join_none
      host_slot = first;
      host_load = 70;
      host_run = 1;

      for (int round = 0; round < 2; round++) begin
        group.delete();
        for (int s = 0; s < 4; s++)
          group.push_back(make_stripe(s, (s % 2) ? second : first, 5, 1, s == 3 && round == 1));
        foreach (group[i])
          open_stripe(group[i]);
        push_stripes(group, 1, 8);
        host_slot = (round == 0) ? second : first;
        foreach (group[i])
          wait_stripe(group[i]);
        host_run = 0;
        wait_host_sent();
        flush_and_wait(first);
        flush_and_wait(second);
        open_parity(first);
        open_parity(second);
        host_run = 1;
      end
      host_run = 0;
      stall_run = 0;
      while (stall_live)
        tick();
      wait_quiet(20000);

      // a full completion queue holds packets and the member port; a rebuild closes
      // by member beats in the middle of the packets and its record must still come
      stripe = make_stripe(0, first, 2, 0, 0);
      open_stripe(stripe);
      wait_command(stripe.open_ticket);
      open_slots = 0;
      for (int s = 0; s < NUM_SLOTS; s++)
        if (!model.slot_free(s))
          open_slots++;
      egress_hold = 1;
      ticks(4);
      packets_before = packet_counter;
      for (int i = 0; i < QUEUE_RECORDS + 12; i++) begin
        if (i == 100)
          while (stripe.next < stripe.beats())
            push_stripe_beat(stripe);
        void'(stream_packet(CMD_STATUS_CLEAR, i % 16, '0));
      end
      records = model.records;
      ticks(600);
      taken = packet_counter - packets_before;
      if (model.records != records)
        bench_fail($sformatf("%0d records left while eg_tready was held low", model.records - records));
      $display("backpressure: %0d packets taken with egress stalled and %0d slots open", taken, open_slots);
      if (taken < QUEUE_RECORDS - open_slots || taken > QUEUE_RECORDS - open_slots + 9)
        bench_fail($sformatf("%0d packets taken with egress stalled, expected %0d and at most 9 more",
                             taken, QUEUE_RECORDS - open_slots));
      if (mbr_tvalid !== 1'b1 || mbr_tready !== 1'b0)
        bench_fail("member port not held with the completion queue full");
      egress_hold = 0;
      wait_stripe(stripe);
      wait_quiet(20000);
      flush_and_wait(first);
      flush_and_wait(second);
    endtask

    // ----------------------------------------------------------------------
    // 6 and 7. Reset
    // ----------------------------------------------------------------------

    // first transfers as the ports open: a packet or a member beat, and a host beat
    task first_cycle_transfers(bit member_packet, int member_slot, int host_slot_number);
      rre_ticket member_ticket;
      rre_ticket host_ticket;
      if (member_packet) begin
        member_ticket = control_packet(CMD_OPEN_PARITY, member_slot, '0);
      end else begin
        rre_beat item = member_item(member_slot, 0, 0, rng.beat(), 1);
        item.ticket = new();
        member_ticket = item.ticket;
        member_control.push_back(item);
      end
      host_ticket = push_host(host_slot_number, 3, rng.beat());
      check_ready_rise();
      ticks(2);
      if (member_ticket.accept != member_ready_cycle)
        bench_fail($sformatf("first member transfer at cycle %0d, mbr_tready rose at %0d",
                             member_ticket.accept, member_ready_cycle));
      if (host_ticket.accept != host_ready_cycle)
        bench_fail($sformatf("first host transfer at cycle %0d, hw_tready rose at %0d",
                             host_ticket.accept, host_ready_cycle));
      wait_member_sent();
      wait_host_sent();
      ticks(20);
      clear_status(16'hFFFF);
    endtask

    task rebuild_and_flush(int rebuild, int parity, bit open);
      rre_stripe stripe;
      if (open)
        open_parity(parity);
      host_chunks(parity, 1, 8);
      stripe = make_stripe(rebuild, parity, 4, 1, 0);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      wait_stripe(stripe);
      wait_host_sent();
      flush_and_wait(parity);
    endtask

    task reset_when(int port);
      // wait for a transfer about to complete on the port, then reset between edges
      forever begin
        tick();
        #(period_ns * 0.2);
        if (port == 0 && mbr_tvalid && mbr_tready === 1'b1)
          break;
        if (port == 1 && hw_tvalid && hw_tready === 1'b1)
          break;
        if (port == 2 && eg_tvalid === 1'b1 && eg_tready && eg_tuser[15] == 1'b0 &&
            eg_tuser[6:0] > 20)
          break;
        if (port == 3 && eg_tvalid === 1'b1 && eg_tready && eg_tuser[15] == 1'b0 &&
            eg_tuser[11] == 1'b1 && eg_tuser[6:0] > 40)
          break;
      end
      rst_n = 1'b0;
      model.reset(cycle);
      flush_bench_queues();
      host_run = 0;
      #(period_ns * 0.1);
      if (mbr_tready !== 1'b0 || hw_tready !== 1'b0 || eg_tvalid !== 1'b0)
        bench_fail($sformatf("reset asserted: mbr_tready %b hw_tready %b eg_tvalid %b, expected all low at once",
                             mbr_tready, hw_tready, eg_tvalid));
      repeat (3) @(posedge clk);
      release_reset();
    endtask

    task test_reset_traffic();
      int        parity = parity_slot(0);
      rre_stripe stripe;
      watchdog_cycles = 30000;

      // member port in mid-stripe, host streaming
      open_parity(parity);
      host_slot = parity;
      host_run = 1;
      stripe = make_stripe(0, parity, 6, 1, 0);
      open_stripe(stripe);
      fork
        push_stripe(stripe, 8);
      join_none
      ticks(300);
      stripe.aborted = 1;
      reset_when(0);
      first_cycle_transfers(1, parity, 5);
      rebuild_and_flush(0, parity, 0);

      // host port alone in mid-stream
      open_parity(parity);
      host_slot = parity;
      host_run = 1;
      ticks(200);
      reset_when(1);
      first_cycle_transfers(0, 4, parity);
      rebuild_and_flush(0, parity, 1);

      // egress in mid-chunk
      open_parity(parity);
      host_chunks(parity, 1, 8);
      stripe = make_stripe(1, parity, 3, 0, 0);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      reset_when(2);
      first_cycle_transfers(1, parity, parity);
      rebuild_and_flush(1, parity, 0);

      // flush pass in mid-chunk, then traffic on every bank from the first ready cycle
      open_parity(parity);
      host_chunks(parity, 1, 8);
      wait_host_sent();
      void'(control_packet(CMD_FLUSH, parity, '0));
      reset_when(3);
      traffic_at_ready(2, 7);

      // relocation in mid-chunk, the same again
      open_parity(parity);
      stripe = make_stripe(3, parity, 2, 0, 0);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      reset_when(2);
      traffic_at_ready(NUM_SLOTS - 1, 0);

      // verify pass under way, nothing on egress yet
      open_parity(parity);
      stripe = make_stripe(4, parity, 1, 0, 0);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      wait_member_sent();
      ticks(150);
      stripe.aborted = 1;
      pulse_reset(2);
      traffic_at_ready(5, 4);
    endtask

    // Packets, member beats and host beats wait for the first ready cycle. The host
    // beats race the open's record, so they are in the parity or dropped.
    task traffic_at_ready(int rebuild, int parity);
      rre_stripe stripe = make_stripe(rebuild, parity, 1, 0, 0);
      void'(control_packet(CMD_OPEN_PARITY, parity, '0));
      stripe.open_ticket = control_packet(CMD_OPEN_REBUILD, rebuild,
                                          rebuild_fields(stripe.mask, stripe.old_seed,
                                                         stripe.new_seed, parity));
      parity_pending[parity]++;
      watched.push_back(stripe);
      while (stripe.next < stripe.beats())
        push_stripe_beat(stripe);
      for (int n = 0; n < 2 * NUM_BANKS; n++)
        void'(push_host(parity, (n * 5) % 128, rng.beat()));
      check_ready_rise();
      wait_member_sent();
      host_chunks(parity, 1, 8);
      wait_stripe(stripe);
      wait_host_sent();
      flush_and_wait(parity);
      clear_status(16'hFFFF);
    endtask

    task test_reset_stall();
      int        parity = parity_slot(0);
      rre_stripe stripe;
      longint    start;
      watchdog_cycles = 20000;
      open_parity(parity);
      host_chunks(parity, 2, 8);
      stripe = make_stripe(0, parity, 4, 1, 0);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      wait_member_sent();

      // relocation and records waiting behind a stalled egress
      egress_hold = 1;
      for (int i = 0; i < 5; i++)
        void'(control_packet(CMD_STATUS_CLEAR, 0, '0));
      while (model.packets_accepted() < 6)
        tick();
      ticks(700);
      if (eg_tvalid !== 1'b1)
        bench_fail("egress not waiting with a relocation and records queued");
      pulse_reset(4);

      // nothing may come out of the discarded jobs
      egress_hold = 0;
      check_ready_rise();
      start = cycle;
      while (cycle - start < 300) begin
        tick();
        if (eg_tvalid !== 1'b0)
          bench_fail("eg_tvalid high after reset with nothing to send");
      end
      rebuild_and_flush(0, parity, 1);

      // the same with a record alone waiting
      egress_hold = 1;
      void'(control_packet(CMD_STATUS_CLEAR, 0, '0));
      ticks(50);
      pulse_reset(2);
      egress_hold = 0;
      check_ready_rise();
      ticks(100);
      rebuild_and_flush(0, parity, 1);
    endtask

    // ----------------------------------------------------------------------
    // 8. Parity flush ordering
    // ----------------------------------------------------------------------

    task test_flush_order();
      int        first = parity_slot(0);
      int        second = parity_slot(1);
      int        third = parity_slot(2);
      rre_stripe stripe;
      rre_ticket open_ticket;
      rre_ticket last;
      watchdog_cycles = 30000;

      // host beats only after the open's record: all in the parity
      open_parity(first);
      host_chunks(first, 2, 8);
      wait_host_sent();
      flush_and_wait(first);

      // host beats around the open: in the parity or dropped
      for (int n = 0; n < 24; n++)
        void'(push_host(second, n, rng.beat()));
      ticks(6);
      open_ticket = control_packet(CMD_OPEN_PARITY, second, '0);
      wait_command(open_ticket);
      host_chunks(second, 1, 8);
      wait_host_sent();
      flush_and_wait(second);

      // flush accepted in the cycle after the last host beat, while relocation traffic runs
      open_parity(first);
      open_parity(third);
      stripe = make_stripe(0, third, 6, 1, 0);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      for (int n = 0; n < 128; n++)
        last = push_host(first, n, rng.beat());
      while (last.accept < 0)
        tick();
      void'(control_packet(CMD_FLUSH, first, '0));
      wait_member_sent();
      while (!model.slot_free(first))
        tick();

      // The same with every host beat on one bank, which takes them slower than the
      // port does, so the last ones are still held in the block when the flush comes.
      open_parity(first);
      for (int n = 0; n < 128; n++)
        if (bank_of(first, n) == 0)
          last = push_host(first, n, rng.beat());
      while (last.accept < 0)
        tick();
      void'(control_packet(CMD_FLUSH, first, '0));
      wait_member_sent();
      while (!model.slot_free(first))
        tick();

      // flush in the middle of a host burst, beats going on after it
      open_parity(first);
      for (int n = 0; n < 160; n++)
        void'(push_host(first, n % 128, rng.beat()));
      while (host_stream.size() > 40)
        tick();
      void'(control_packet(CMD_FLUSH, first, '0));
      wait_host_sent();
      ticks(20);
      while (!model.slot_free(first))
        tick();
      clear_status(16'hFFFF);

      // fold into a parity slot flushed while the relocation runs
      wait_stripe(stripe);
      flush_and_wait(third);
      open_parity(third);
      host_chunks(third, 1, 8);
      stripe = make_stripe(1, third, 5, 0, 0);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      wait_member_sent();
      while (!(eg_tvalid === 1'b1 && !eg_tuser[15] && eg_tuser[10:7] == 4'd1 && eg_tuser[6:0] >= 7'd60))
        tick();
      void'(control_packet(CMD_FLUSH, third, '0));
      wait_stripe(stripe);
      while (!model.slot_free(third))
        tick();
      clear_status(16'hFFFF);

      // two rebuilds finishing together, the parity flushed after both records
      open_parity(first);
      begin
        rre_stripe group [$];
        group.push_back(make_stripe(2, first, 3, 0, 0));
        group.push_back(make_stripe(3, first, 3, 0, 0));
        foreach (group[i])
          open_stripe(group[i]);
        push_stripes(group, 0, 8);
        foreach (group[i])
          wait_stripe(group[i]);
      end
      flush_and_wait(first);
      open_parity(first);
      rebuild_and_flush(4, first, 0);

      // a FLUSH of the destination in the cycle after the RELOCATED record, while the
      // last folds may still be in flight, into slots with bit 2 set
      for (int dest = 4; dest < 8; dest++) begin
        int rebuild = dest ^ 4;
        open_parity(dest);
        host_chunks(dest, 1, 8);
        stripe = make_stripe(rebuild, dest, 2, 1, 0);
        flush_after_record[rebuild] = dest;
        open_stripe(stripe);
        push_stripe(stripe, 8);
        wait_host_sent();
        wait_stripe(stripe);
        while (flush_after_ticket[rebuild] == null || flush_after_ticket[rebuild].accept < 0)
          tick();
        $display("flush_order: FLUSH of slot %0d taken %0d cycles after the RELOCATED record of slot %0d",
                 dest, flush_after_ticket[rebuild].accept - stripe.record_time, rebuild);
        while (!model.slot_free(dest))
          tick();
      end

      // The destination of a rebuild is flushed and opened again for another stripe
      // before the member arrives. The relocation must not reach the new stripe's parity.
      while (!model.idle())
        tick();
      clear_status(16'hFFFF);
      watchdog_cycles = cycle + 20000;
      begin
        int unsure = model.unsure_total;
        open_parity(1);
        stripe = member_zero_stripe(0, 1);
        open_stripe(stripe);
        wait_command(stripe.open_ticket);
        flush_and_wait(1);
        open_parity(1);
        for (int n = 0; n < 128; n++)
          void'(push_host(1, n, rng.beat()));
        push_stripe(stripe, 8);
        wait_stripe(stripe);
        if (!record_status[0][FOLD_SLOT])
          bench_fail($sformatf("RELOCATED record of slot 0 at cycle %0d: status %04h, expected FOLD_SLOT set",
                               record_cycle[0], record_status[0]));
        wait_host_sent();
        flush_and_wait(1);
        if (model.unsure_total != unsure)
          bench_fail($sformatf("reopened parity slot 1: %0d beats or folds left open, expected none",
                               model.unsure_total - unsure));
        $display("flush_order: relocation into a flushed and reopened slot, record status %04h at cycle %0d",
                 record_status[0], record_cycle[0]);
      end
      clear_status(16'hFFFF);

      // Empty parity slots flushed one by one while a relocation folds into another
      // slot. None of them has a beat in flight, so each drains as its flush is taken
      // and their jobs must run in that order. The first four differ from the
      // destination's number in one bit each.
      watchdog_cycles = cycle + 20000;
      begin
        int        dest = 3;
        int        rebuild = 4;
        int        order [$];
        rre_ticket ticket;
        for (int b = 0; b < 4; b++)
          order.push_back(dest ^ (1 << b));
        order.push_back(0);
        open_parity(dest);
        foreach (order[i])
          open_parity(order[i]);
        stripe = make_stripe(rebuild, dest, 2, 0, 0);
        open_stripe(stripe);
        push_stripe(stripe, 8);
        while (!(eg_tvalid === 1'b1 && !eg_tuser[15] && eg_tuser[10:7] == 4'(rebuild) && eg_tuser[6:0] >= 7'd16))
          tick();
        foreach (order[i]) begin
          ticket = control_packet(CMD_FLUSH, order[i], '0);
          while (ticket.accept < 0)
            tick();
          ticks(8);
        end
        wait_stripe(stripe);
        foreach (order[i])
          while (!model.slot_free(order[i]))
            tick();
        for (int i = 1; i < order.size(); i++)
          if (record_cycle[order[i]] <= record_cycle[order[i - 1]])
            bench_fail($sformatf("FLUSHED record of slot %0d at cycle %0d, ahead of slot %0d at cycle %0d, whose flush was taken first",
                                 order[i], record_cycle[order[i]], order[i - 1], record_cycle[order[i - 1]]));
        flush_and_wait(dest);
        $display("flush_order: %0d empty slots flushed during the folds into slot %0d, records from cycle %0d to %0d",
                 order.size(), dest, record_cycle[order[0]], record_cycle[order[order.size() - 1]]);
      end

      // Empty parity slots flushed in back-to-back packets from the highest number
      // down, while a relocation folds into slot 0. Each drains as its flush is taken,
      // so the jobs must run in packet order, although slots that finish draining in
      // one cycle go lowest first. The packets start at every phase of the relocated
      // beats, which leave one every read_pace() cycles.
      for (int phase = 0; phase < read_pace(); phase++) begin
        int order [$];
        while (!model.idle())
          tick();
        watchdog_cycles = cycle + 20000;
        open_parity(0);
        for (int slot = NUM_SLOTS - 1; slot >= 2; slot--) begin
          order.push_back(slot);
          open_parity(slot);
        end
        stripe = member_zero_stripe(1, 0);
        open_stripe(stripe);
        push_stripe(stripe, 8);
        while (!(eg_tvalid === 1'b1 && !eg_tuser[15] && eg_tuser[10:7] == 4'd1 && eg_tuser[6:0] >= 7'd16))
          tick();
        ticks(phase);
        foreach (order[i])
          void'(control_packet(CMD_FLUSH, order[i], '0));
        wait_stripe(stripe);
        foreach (order[i])
          while (!model.slot_free(order[i]))
            tick();
        for (int i = 1; i < order.size(); i++)
          if (record_cycle[order[i]] <= record_cycle[order[i - 1]])
            bench_fail($sformatf("FLUSHED record of slot %0d at cycle %0d, ahead of slot %0d at cycle %0d, whose flush came in the packet before",
                                 order[i], record_cycle[order[i]], order[i - 1], record_cycle[order[i - 1]]));
        flush_and_wait(0);
      end
      $display("flush_order: %0d empty slots flushed back to back during a relocation, at %0d phases",
               NUM_SLOTS - 2, read_pace());
    endtask

    // ----------------------------------------------------------------------
    // 9. Discard of a rebuild whose member never arrives
    // ----------------------------------------------------------------------

    task test_discard();
      int        parity = parity_slot(0);
      rre_stripe stripe;
      bit        refused;
      watchdog_cycles = 120000;
      open_parity(parity);
      host_chunks(parity, 1, 8);

      // three members of four, half of the last
      stripe = make_stripe(0, parity, 4, 0, 0);
      open_stripe(stripe);
      while (stripe.next < stripe.beats() - 64)
        push_stripe_beat(stripe);
      stripe.aborted = 1;
      void'(stream_packet(CMD_DISCARD, 0, '0));
      push_member(0, stripe.members[0], 0, rng.beat(), 0);
      wait_stripe(stripe);
      clear_status(16'hFFFF);

      // a rebuild that got nothing
      stripe = make_stripe(1, parity, 3, 0, 0);
      open_stripe(stripe);
      stripe.aborted = 1;
      wait_command(stripe.open_ticket);
      command(CMD_DISCARD, 1, '0, refused);
      command(CMD_DISCARD, 1, '0, refused);
      wait_stripe(stripe);

      // the slots start from zero again
      stripe = make_stripe(0, parity, 4, 2, 0);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      stripe = make_stripe(1, parity, 3, 1, 0);
      open_stripe(stripe);
      push_stripe(stripe, 8);
      wait_stripe(stripe);
      while (parity_pending[parity] > 0)
        tick();
      flush_and_wait(parity);
      clear_status(16'hFFFF);

      // every slot as the destination of a relocation and as a rebuild slot
      for (int dest = 0; dest < NUM_SLOTS; dest++) begin
        int rebuild = (dest + 1) % NUM_SLOTS;
        open_parity(dest);
        for (int n = 0; n < 16; n++)
          void'(push_host(dest, rng.below(128), rng.beat()));
        stripe = make_stripe(rebuild, dest, 2, dest % 3, 0);
        open_stripe(stripe);
        push_stripe(stripe, 8);
        wait_stripe(stripe);
        wait_host_sent();
        flush_and_wait(dest);
      end
      clear_status(16'hFFFF);

      // every slot, each of which has relocated and been flushed above, discarded
      // after one member completed
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        int parity_of = (slot + 1) % NUM_SLOTS;
        int member;
        open_parity(parity_of);
        stripe = make_stripe(slot, parity_of, 2, 1, 0);
        open_stripe(stripe);
        stripe.aborted = 1;
        member = stripe.members[0];
        for (int n = 0; n < 128; n++)
          push_member(slot, member, n, stripe.part[member].beat[n], n == 127);
        void'(stream_packet(CMD_DISCARD, slot, '0));
        wait_stripe(stripe);
        flush_and_wait(parity_of);
      end
      clear_status(16'hFFFF);

      // short jobs until the job queue has been passed through more than once
      job_churn(QUEUE_JOBS + 4);

      // Every slot relocates twice, with an old seed and then with its complement, so
      // that every bit of every slot's seed reaches the CRC check as 0 and as 1. Each
      // destination is flushed once during the folds and once with host beats of one
      // bank still held inside, so both flushes have to wait for the slot to drain.
      for (int dest = 0; dest < NUM_SLOTS; dest++) begin
        int          rebuild = (dest + 1) % NUM_SLOTS;
        logic [31:0] seed = 32'(rng.next());
        rre_ticket   last;
        rre_ticket   ticket;
        longint      taken;
        watchdog_cycles = cycle + 20000;

        // flush during the folds
        open_parity(dest);
        stripe = make_stripe(rebuild, dest, 2, 1, 0, 1, seed);
        open_stripe(stripe);
        push_stripe(stripe, 8);
        while (!(eg_tvalid === 1'b1 && !eg_tuser[15] && eg_tuser[10:7] == 4'(rebuild) && eg_tuser[6:0] >= 7'd60))
          tick();
        ticket = control_packet(CMD_FLUSH, dest, '0);
        wait_stripe(stripe);
        while (!model.slot_free(dest))
          tick();
        clear_status(16'hFFFF);

        // flush behind host beats of one bank
        open_parity(dest);
        stripe = make_stripe(rebuild, dest, 2, 1, 0, 1, ~seed);
        open_stripe(stripe);
        push_stripe(stripe, 8);
        wait_stripe(stripe);
        for (int n = 0; n < 128; n++)
          if (bank_of(dest, n) == 0)
            last = push_host(dest, n, rng.beat());
        while (last.accept < 0)
          tick();
        ticket = control_packet(CMD_FLUSH, dest, '0);
        while (ticket.accept < 0)
          tick();
        taken = ticket.accept - last.accept;
        while (!model.slot_free(dest))
          tick();
        $display("discard: slot %0d relocated with old seeds %08h and %08h, slot %0d flushed %0d cycles after its last host beat",
                 rebuild, seed, ~seed, dest, taken);
        clear_status(16'hFFFF);
      end
      $display("discard: %0d jobs and %0d records in the run", jobs_ended(), model.records);
    endtask

    // Pairs of slots, each an empty parity slot and a rebuild into it that is
    // discarded at once: two jobs a pair, packets only.
    task job_churn(int jobs);
      int pairs = NUM_SLOTS / 2;
      int pushed = jobs_ended();
      while (pushed < jobs) begin
        for (int i = 0; i < pairs && pushed < jobs; i++) begin
          int parity = 2 * i + (pushed / NUM_SLOTS) % 2;
          int rebuild = (parity % 2 == 0) ? parity + 1 : parity - 1;
          if (!model.slot_free(parity) || !model.slot_free(rebuild))
            continue;
          void'(control_packet(CMD_OPEN_PARITY, parity, '0));
          void'(control_packet(CMD_OPEN_REBUILD, rebuild,
                               rebuild_fields(16'(1 << rng.below(16)), 32'(rng.next()),
                                              32'(rng.next()), parity)));
          void'(control_packet(CMD_DISCARD, rebuild, '0));
          void'(control_packet(CMD_FLUSH, parity, '0));
          wait_member_sent();
          pushed += 2;
        end
        tick();
      end
      wait_member_sent();
      while (!model.idle())
        tick();
    endtask

    // ----------------------------------------------------------------------
    // 10 to 12. Random mixes
    // ----------------------------------------------------------------------

    typedef enum int {ROLE_FREE, ROLE_REBUILD, ROLE_PARITY, ROLE_CLOSING} role_e;

    role_e     role [16];
    bit        host_ok [16];
    rre_stripe active [$];
    rre_stripe slot_stripe [16];
    bit        random_run;

    task random_member_producer();
      while (random_run || active.size() > 0) begin
        rre_stripe live [$];
        tick();
        foreach (active[i])
          if (!active[i].aborted && active[i].next < active[i].beats())
            live.push_back(active[i]);
        if (live.size() == 0 || member_stream.size() >= 4)
          continue;
        push_stripe_beat(live[rng.below(live.size())]);
      end
    endtask

    task random_host_producer();
      while (random_run) begin
        int choices [$];
        tick();
        if (host_stream.size() >= 3)
          continue;
        if (rng.chance(1)) begin
          push_host_idle(18 + rng.below(30));
          continue;
        end
        for (int s = 0; s < NUM_SLOTS; s++)
          if (host_ok[s])
            choices.push_back(s);
        if (choices.size() > 0)
          void'(push_host(choices[rng.below(choices.size())], rng.below(128), rng.beat()));
      end
    endtask

    task random_egress();
      while (random_run) begin
        ticks(50 + rng.below(400));
        case (rng.below(4))
          0: egress_load = 100;
          1: egress_load = 30 + rng.below(70);
          2: begin
            egress_hold = 1;
            ticks(20 + rng.below(250));
            egress_hold = 0;
          end
          default: egress_load = 90;
        endcase
      end
      egress_load = 100;
    endtask

    // slots whose job has ended are free again
    task random_update();
      rre_stripe kept [$];
      foreach (active[i])
        if (!active[i].done)
          kept.push_back(active[i]);
      active = kept;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (role[s] == ROLE_CLOSING && model.slot_free(s) &&
            (slot_stripe[s] == null || slot_stripe[s].done))
          role[s] = ROLE_FREE;
        if (role[s] == ROLE_REBUILD && slot_stripe[s] != null && slot_stripe[s].done)
          role[s] = ROLE_FREE;
        if (role[s] == ROLE_REBUILD && slot_stripe[s] != null &&
            slot_stripe[s].next == slot_stripe[s].beats())
          role[s] = ROLE_CLOSING;
      end
    endtask

    function int pick_slot(role_e wanted, bit need_no_folds);
      int choices [$];
      for (int s = 0; s < NUM_SLOTS; s++)
        if (role[s] == wanted && (!need_no_folds || parity_pending[s] == 0) &&
            (wanted != ROLE_FREE || model.slot_free(s)))
          choices.push_back(s);
      if (choices.size() == 0)
        return -1;
      return choices[rng.below(choices.size())];
    endfunction

    function int count_role(role_e wanted);
      int count = 0;
      for (int s = 0; s < NUM_SLOTS; s++)
        if (role[s] == wanted)
          count++;
      return count;
    endfunction

    task random_action();
      int  choice = rng.below(100);
      int  slot;
      int  dest;
      bit  refused;
      if (choice < 22) begin
        // open a rebuild into an open parity slot
        slot = pick_slot(ROLE_FREE, 0);
        dest = -1;
        for (int s = 0; s < NUM_SLOTS; s++)
          if (host_ok[s] && (dest < 0 || rng.chance(50)))
            dest = s;
        if (slot < 0 || dest < 0 || active.size() >= 4)
          return;
        begin
          rre_stripe stripe = make_stripe(slot, dest, 2 + rng.below(14), rng.below(3), rng.chance(15));
          role[slot] = ROLE_REBUILD;
          slot_stripe[slot] = stripe;
          stripe.open_ticket = control_packet(CMD_OPEN_REBUILD, slot,
                                              rebuild_fields(stripe.mask, stripe.old_seed,
                                                             stripe.new_seed, dest));
          parity_pending[dest]++;
          watched.push_back(stripe);
          wait_command(stripe.open_ticket);
          active.push_back(stripe);
        end
      end else if (choice < 34) begin
        slot = pick_slot(ROLE_FREE, 1);
        if (slot < 0 || count_role(ROLE_PARITY) >= 3)
          return;
        role[slot] = ROLE_PARITY;
        slot_stripe[slot] = null;
        open_parity(slot);
        host_ok[slot] = 1;
      end else if (choice < 44) begin
        // flush, mostly once its relocations have left
        slot = pick_slot(ROLE_PARITY, rng.chance(75));
        if (slot < 0)
          return;
        host_ok[slot] = 0;
        ticks(rng.below(12));
        role[slot] = ROLE_CLOSING;
        command(CMD_FLUSH, slot, '0, refused);
      end else if (choice < 48) begin
        slot = pick_slot(ROLE_REBUILD, 0);
        if (slot < 0)
          return;
        slot_stripe[slot].aborted = 1;
        role[slot] = ROLE_CLOSING;
        command(CMD_DISCARD, slot, '0, refused);
      end else if (choice < 56) begin
        clear_status(16'(rng.next()));
      end else if (choice < 64) begin
        random_bad_command();
      end else if (choice < 72) begin
        random_member_error();
      end else if (choice < 80) begin
        // host beats for slots that take none
        slot = rng.below(16);
        if (role[slot] == ROLE_PARITY)
          return;
        repeat (1 + rng.below(4))
          void'(push_host(slot, rng.below(128), rng.beat()));
      end else if (choice < 84) begin
        member_load = 60 + rng.below(41);
        host_load = 50 + rng.below(51);
      end else begin
        ticks(rng.below(60));
      end
    endtask

    task random_bad_command();
      bit refused;
      int slot;
      int dest;
      case (rng.below(6))
        0: command((rng.below(2) == 0) ? 0 : 6 + rng.below(10), rng.below(16), rng.beat(), refused);
        1: begin
          slot = pick_slot(rng.chance(50) ? ROLE_FREE : ROLE_REBUILD, 0);
          if (slot >= 0)
            command(CMD_FLUSH, slot, '0, refused);
        end
        2: begin
          slot = pick_slot(rng.chance(50) ? ROLE_FREE : ROLE_PARITY, 0);
          if (slot >= 0)
            command(CMD_DISCARD, slot, '0, refused);
        end
        3: begin
          slot = pick_slot(ROLE_FREE, 0);
          if (slot >= 0)
            case (rng.below(3))
              0: command(CMD_OPEN_REBUILD, slot, rebuild_fields(16'h0000, 1, 2, parity_slot(0)), refused);
              1: command(CMD_OPEN_REBUILD, slot, rebuild_fields(16'h0011, 1, 2, slot), refused);
              default: begin
                int dest = rng.below(16);
                if (!host_ok[dest] && role[dest] != ROLE_PARITY)
                  command(CMD_OPEN_REBUILD, slot, rebuild_fields(16'h0101, 1, 2, dest), refused);
              end
            endcase
        end
        4: begin
          // busy slot with good fields, so that only OPEN_BUSY applies
          slot = pick_slot(rng.chance(50) ? ROLE_REBUILD : ROLE_PARITY, 0);
          dest = -1;
          for (int s = 0; s < NUM_SLOTS; s++)
            if (host_ok[s] && s != slot)
              dest = s;
          if (slot >= 0 && (dest < 0 || rng.chance(50)))
            command(CMD_OPEN_PARITY, slot, '0, refused);
          else if (slot >= 0)
            command(CMD_OPEN_REBUILD, slot, rebuild_fields(16'h0003, 1, 2, dest), refused);
        end
        default: begin
          // an open racing the end of a job: taken or refused by the order of the records
          slot = pick_slot(ROLE_CLOSING, 1);
          if (slot >= 0 && model.command_done(packet_counter - 1)) begin
            command(CMD_OPEN_PARITY, slot, '0, refused);
            if (!refused) begin
              if (slot_stripe[slot] != null)
                slot_stripe[slot].aborted = 1;
              role[slot] = ROLE_PARITY;
              slot_stripe[slot] = null;
              host_ok[slot] = 1;
            end
          end
        end
      endcase
    endtask

    task random_member_error();
      int slot = rng.below(16);
      if (slot < NUM_SLOTS && role[slot] == ROLE_REBUILD && slot_stripe[slot] != null) begin
        rre_stripe stripe = slot_stripe[slot];
        for (int m = 0; m < 16; m++)
          if (!stripe.mask[m]) begin
            push_member(slot, m, rng.below(128), rng.beat(), rng.chance(30));
            return;
          end
        return;
      end
      if (slot < NUM_SLOTS && role[slot] != ROLE_FREE && role[slot] != ROLE_PARITY)
        return;
      push_member(slot, rng.below(16), rng.below(128), rng.beat(), rng.chance(50));
    endtask

    task test_random();
      longint start;
      watchdog_cycles = 40000;
      foreach (role[i]) begin
        role[i] = ROLE_FREE;
        host_ok[i] = 0;
        slot_stripe[i] = null;
      end
      member_load = 90;
      host_load = 80;
      random_run = 1;
      fork
        random_member_producer();
        random_host_producer();
        random_egress();
      join_none
      start = cycle;
      while (cycle - start < 9000) begin
        random_update();
        random_action();
        tick();
      end

      // wind down: finish or discard every rebuild, flush every parity slot
      random_run = 0;
      member_load = 100;
      host_load = 100;
      egress_hold = 0;
      egress_load = 100;
      foreach (active[i])
        if (!active[i].aborted)
          while (active[i].next < active[i].beats()) begin
            while (member_stream.size() >= 8)
              tick();
            push_stripe_beat(active[i]);
          end
      wait_member_sent();
      wait_host_sent();
      for (int s = 0; s < NUM_SLOTS; s++)
        host_ok[s] = 0;
      for (int s = 0; s < NUM_SLOTS; s++)
        if (role[s] == ROLE_REBUILD && model.slot_receiving(s, 0)) begin
          bit refused;
          slot_stripe[s].aborted = 1;
          command(CMD_DISCARD, s, '0, refused);
        end
      // watch_rebuilds replaces the queue while we wait, so walk a copy
      begin
        rre_stripe waiting [$] = watched;
        foreach (waiting[i])
          wait_stripe(waiting[i]);
      end
      for (int s = 0; s < NUM_SLOTS; s++)
        if (model.slot_receiving(s, 1))
          flush_and_wait(s);
      clear_status(16'hFFFF);
    endtask

  endclass

  rre_bench bench;

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    mbr_tvalid = 1'b0;
    mbr_tdata = '0;
    mbr_tuser = '0;
    mbr_tlast = 1'b0;
    hw_tvalid = 1'b0;
    hw_tdata = '0;
    hw_tuser = '0;
    hw_tlast = 1'b0;
    eg_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    bench = new();
    $display("test %s, seed %0d, NUM_BANKS %0d, clock %0.3f ns", bench.test_name, bench.seed, NUM_BANKS,
             bench.period_ns);
    fork
      bench.run_clock();
      bench.monitor();
      bench.drive_member();
      bench.drive_host();
      bench.drive_egress();
      bench.watchdog();
      bench.watch_rebuilds();
      bench.host_background();
      bench.host_chase();
    join_none

    #(bench.period_ns * 0.1);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    bench.release_reset();
    bench.check_ready_rise();

    case (bench.test_name)
      "workload": bench.test_workload();
      "crc_fail": bench.test_crc_fail();
      "errors": bench.test_errors();
      "conflicts": bench.test_conflicts();
      "backpressure": bench.test_backpressure();
      "reset_traffic": bench.test_reset_traffic();
      "reset_stall": bench.test_reset_stall();
      "flush_order": bench.test_flush_order();
      "discard": bench.test_discard();
      "random": bench.test_random();
      default: bench.bench_fail($sformatf("unknown test %s", bench.test_name));
    endcase
    bench.finish_run();
  end

endmodule
