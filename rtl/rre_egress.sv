// Jobs run one at a time from the command queue. A relocation reads its slot
// into the CRC unit, then reads and clears it into the output buffer with the
// new CRC in the last beat, and each beat that leaves the buffer is also
// offered as a fold into the destination parity slot. A flush sends its slot as
// stored and a discard only clears it. Reads are paced and issued only against
// a reserved buffer entry, so a stalled port never loses a cleared row, and
// records go out between chunks.

module rre_egress
  import rre_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_sync_n,
  input  logic                                scan_en,

  // jobs from the tracker
  input  logic                                job_valid,
  input  job_kind_t                           job_kind,
  input  logic [SLOT_BITS-1:0]                job_slot,
  output logic                                job_done,
  output logic [SLOT_BITS-1:0]                job_done_slot,

  // slot table
  input  logic [NUM_SLOTS-1:0]                slot_free,
  input  logic [NUM_SLOTS-1:0][SEED_BITS-1:0] slot_old_seed,
  input  logic [NUM_SLOTS-1:0][SEED_BITS-1:0] slot_new_seed,
  input  logic [NUM_SLOTS-1:0][SLOT_BITS-1:0] slot_destination,
  input  logic [NUM_SLOTS-1:0]                slot_destination_live,
  input  logic [NUM_SLOTS-1:0]                parity_receiving,

  // command records from the decoder
  input  logic                                record_valid,
  input  logic [3:0]                          record_opcode,
  input  logic                                record_refused,
  input  logic [SLOT_BITS-1:0]                record_slot,
  input  logic [STATUS_BITS-1:0]              status,
  output logic                                cpl_room,

  // readout
  output logic                                rd_req_valid,
  output logic [BANK_BITS-1:0]                rd_req_bank,
  output logic [ROW_BITS-1:0]                 rd_req_row,
  output logic                                rd_req_clear,
  input  logic                                rd_req_grant,
  input  logic                                rd_valid,
  input  logic [BEAT_BITS-1:0]                rd_data,

  // fold
  output logic                                fold_valid,
  output logic [SLOT_BITS-1:0]                fold_slot,
  output logic [BANK_BITS-1:0]                fold_bank,
  output logic [ROW_BITS-1:0]                 fold_row,
  output logic [BEAT_BITS-1:0]                fold_data,
  input  logic                                fold_grant,
  output logic [NUM_SLOTS-1:0]                fold_busy,
  output logic                                fold_error,

  // egress port
  output logic                                eg_tvalid,
  input  logic                                eg_tready,
  output logic [BEAT_BITS-1:0]                eg_tdata,
  output logic [USER_BITS-1:0]                eg_tuser,
  output logic                                eg_tlast
);

  localparam int QUEUE_ADDRESS_BITS = 7;
  localparam int QUEUE_DEPTH = 1 << QUEUE_ADDRESS_BITS;
  localparam int QUEUE_BITS = 64;
  localparam int COUNT_BITS = QUEUE_ADDRESS_BITS + 1;
  localparam int BUFFER_ENTRIES = 8;
  localparam int BUFFER_POINTER_BITS = 3;
  localparam int PASS_COUNT_BITS = OFFSET_BITS + 1;
  localparam int PACE_BITS = 3;
  localparam int CRC_BITS = 32;
  localparam logic [OFFSET_BITS-1:0] LAST_OFFSET = '1;
  localparam logic [PASS_COUNT_BITS-1:0] PASS_BEATS = PASS_COUNT_BITS'(CHUNK_BEATS);

  // completion queue entry
  localparam int ENTRY_KIND_LSB = 0;
  localparam int ENTRY_OPCODE_LSB = 4;
  localparam int ENTRY_REFUSED_BIT = 8;
  localparam int ENTRY_SLOT_LSB = 9;
  localparam int ENTRY_STATUS_LSB = ENTRY_SLOT_LSB + SLOT_BITS;
  localparam int ENTRY_CRC_LSB = ENTRY_STATUS_LSB + STATUS_BITS;
  localparam int ENTRY_BITS = ENTRY_CRC_LSB + CRC_BITS;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_VERIFY,
    STATE_CHECK,
    STATE_RELOCATE,
    STATE_FLUSH,
    STATE_DISCARD,
    STATE_FINISH
  } state_t;

  // command queue
  logic [QUEUE_ADDRESS_BITS-1:0] cmd_write_pointer_q;
  logic [QUEUE_ADDRESS_BITS-1:0] cmd_read_pointer_q;
  logic [COUNT_BITS-1:0] cmd_stored_q;
  logic cmd_read;
  logic cmd_read_pending_q;
  logic [QUEUE_BITS-1:0] cmd_write_data;
  // The queue words are wider than their entries, and the spare bits are
  // written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUEUE_BITS-1:0] cmd_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic cmd_head_valid_q;
  job_kind_t cmd_head_kind_q;
  logic [SLOT_BITS-1:0] cmd_head_slot_q;

  // completion queue
  logic [QUEUE_ADDRESS_BITS-1:0] cpl_write_pointer_q;
  logic [QUEUE_ADDRESS_BITS-1:0] cpl_read_pointer_q;
  logic [COUNT_BITS-1:0] cpl_stored_q;
  logic [COUNT_BITS-1:0] cpl_total_q;
  logic [COUNT_BITS-1:0] busy_slots;
  logic record_sent;
  logic cpl_write;
  logic cpl_read;
  logic cpl_read_pending_q;
  logic [ENTRY_BITS-1:0] cpl_entry;
  logic [QUEUE_BITS-1:0] cpl_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUEUE_BITS-1:0] cpl_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic cpl_head_valid_q;
  logic [ENTRY_BITS-1:0] cpl_head_q;

  // sequencer
  state_t state_q;
  job_kind_t active_kind_q;
  logic [SLOT_BITS-1:0] active_slot_q;
  logic crc_failed_q;
  logic take_job;
  logic pass_start;
  logic pass_reads;
  logic pass_output;
  logic job_record_write;
  logic [3:0] job_record_kind;
  logic [CRC_BITS-1:0] job_record_crc;
  logic job_done_q;
  logic [SLOT_BITS-1:0] job_done_slot_q;
  logic [SEED_BITS-1:0] active_old_seed;
  logic [SEED_BITS-1:0] active_new_seed;
  logic [SLOT_BITS-1:0] active_destination;
  logic                 active_destination_live;
  logic destination_receiving;

  // readout
  logic [PASS_COUNT_BITS-1:0] issue_count_q;
  logic [PASS_COUNT_BITS-1:0] return_count_q;
  logic [PACE_BITS-1:0] pace_q;
  logic raise_request;
  logic request_granted;
  logic rd_req_valid_q;
  logic [BANK_BITS-1:0] rd_req_bank_q;
  logic [ROW_BITS-1:0] rd_req_row_q;
  logic rd_req_clear_q;
  logic [BANK_BITS-1:0] read_bank;
  logic [ROW_BITS-1:0] read_row;
  logic read_clock;
  logic rd_valid_q;
  logic [BEAT_BITS-1:0] rd_data_q;

  // CRC unit
  logic crc_clock;
  logic crc_enable;
  logic crc_start;
  logic crc_beat_valid;
  logic crc_beat_last;
  logic crc_result_valid;
  logic crc_match;
  logic [CRC_BITS-1:0] old_crc;
  logic [CRC_BITS-1:0] new_crc;

  // output buffer
  logic [BUFFER_ENTRIES-1:0] entry_busy_q;
  logic [BUFFER_ENTRIES-1:0] entry_filled_q;
  logic [BUFFER_ENTRIES-1:0] entry_clock;
  logic [BUFFER_ENTRIES-1:0][BEAT_BITS-1:0] entry_data;
  logic [BUFFER_POINTER_BITS-1:0] reserve_pointer_q;
  logic [BUFFER_POINTER_BITS-1:0] fill_pointer_q;
  logic [BUFFER_POINTER_BITS-1:0] head_pointer_q;
  logic [PASS_COUNT_BITS-1:0] moved_count_q;
  logic [OFFSET_BITS-1:0] head_offset;
  logic fill_entry;
  logic [BEAT_BITS-1:0] fill_data;
  logic [BEAT_BITS-1:0] head_data;
  logic in_chunk;

  // output register and fold register
  logic output_free;
  logic fold_free;
  logic record_ready;
  logic beat_ready;
  logic load_record;
  logic load_beat;
  logic load_fold;
  logic output_enable;
  logic output_clock;
  logic fold_enable;
  logic fold_clock;
  logic eg_valid_q;
  logic [BEAT_BITS-1:0] eg_tdata_q;
  logic [USER_BITS-1:0] eg_tuser_q;
  logic eg_tlast_q;
  logic [BEAT_BITS-1:0] record_data;
  logic [USER_BITS-1:0] beat_user;
  logic [USER_BITS-1:0] record_user;
  logic fold_valid_q;
  logic [SLOT_BITS-1:0] fold_slot_q;
  logic [BANK_BITS-1:0] fold_bank_q;
  logic [ROW_BITS-1:0] fold_row_q;
  logic [BEAT_BITS-1:0] fold_data_q;
  logic [BANK_BITS-1:0] fold_map_bank;
  logic [ROW_BITS-1:0] fold_map_row;
  logic fold_error_q;

  // command queue

  assign cmd_write_data = QUEUE_BITS'({job_kind, job_slot});
  assign cmd_read = rst_sync_n && cmd_stored_q != '0 && !cmd_head_valid_q && !cmd_read_pending_q;

  rre_sram_2p_128x64 u_cmd_queue (
    .clk           (clk),
    .write_enable  (rst_sync_n && job_valid),
    .write_address (cmd_write_pointer_q),
    .write_data    (cmd_write_data),
    .read_enable   (cmd_read),
    .read_address  (cmd_read_pointer_q),
    .read_data     (cmd_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cmd_write_pointer_q <= '0;
      cmd_read_pointer_q <= '0;
      cmd_stored_q <= '0;
      cmd_read_pending_q <= 1'b0;
      cmd_head_valid_q <= 1'b0;
    end else begin
      if (job_valid) begin
        cmd_write_pointer_q <= cmd_write_pointer_q + 1'b1;
      end
      if (cmd_read) begin
        cmd_read_pointer_q <= cmd_read_pointer_q + 1'b1;
      end
      case ({job_valid, cmd_read})
        2'b10: cmd_stored_q <= cmd_stored_q + 1'b1;
        2'b01: cmd_stored_q <= cmd_stored_q - 1'b1;
        default: cmd_stored_q <= cmd_stored_q;
      endcase
      cmd_read_pending_q <= cmd_read;
      if (cmd_read_pending_q) begin
        cmd_head_valid_q <= 1'b1;
      end else if (take_job) begin
        cmd_head_valid_q <= 1'b0;
      end
    end
  end

  // head of the command queue
  always_ff @(posedge clk) begin
    if (cmd_read_pending_q) begin
      cmd_head_kind_q <= job_kind_t'(cmd_read_data[SLOT_BITS +: 2]);
      cmd_head_slot_q <= cmd_read_data[SLOT_BITS-1:0];
    end
  end

  // completion queue

  // Command records come first. A job record waits at FINISH for a free cycle.
  assign job_record_write = state_q == STATE_FINISH && !record_valid;
  assign cpl_write = rst_sync_n && (record_valid || job_record_write);

  always_comb begin
    case (active_kind_q)
      JOB_RELOCATE: job_record_kind = crc_failed_q ? RECORD_CRC_FAILED : RECORD_RELOCATED;
      JOB_FLUSH: job_record_kind = RECORD_FLUSHED;
      default: job_record_kind = RECORD_ABANDONED;
    endcase
  end

  assign job_record_crc = active_kind_q == JOB_RELOCATE ? old_crc : '0;

  always_comb begin
    cpl_entry = '0;
    cpl_entry[ENTRY_STATUS_LSB +: STATUS_BITS] = status;
    if (record_valid) begin
      cpl_entry[ENTRY_KIND_LSB +: 4] = RECORD_COMMAND;
      cpl_entry[ENTRY_OPCODE_LSB +: 4] = record_opcode;
      cpl_entry[ENTRY_REFUSED_BIT] = record_refused;
      cpl_entry[ENTRY_SLOT_LSB +: SLOT_BITS] = record_slot;
    end else begin
      cpl_entry[ENTRY_KIND_LSB +: 4] = job_record_kind;
      cpl_entry[ENTRY_SLOT_LSB +: SLOT_BITS] = active_slot_q;
      cpl_entry[ENTRY_CRC_LSB +: CRC_BITS] = job_record_crc;
    end
  end

  assign cpl_write_data = QUEUE_BITS'(cpl_entry);
  assign cpl_read = rst_sync_n && cpl_stored_q != '0 && !cpl_head_valid_q && !cpl_read_pending_q;

  rre_sram_2p_128x64 u_cpl_queue (
    .clk           (clk),
    .write_enable  (cpl_write),
    .write_address (cpl_write_pointer_q),
    .write_data    (cpl_write_data),
    .read_enable   (cpl_read),
    .read_address  (cpl_read_pointer_q),
    .read_data     (cpl_read_data)
  );

  // The total counts every record not yet sent, the one in the output
  // register included.
  assign record_sent = eg_valid_q && eg_tready && eg_tuser_q[TUSER_RECORD_BIT];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cpl_write_pointer_q <= '0;
      cpl_read_pointer_q <= '0;
      cpl_stored_q <= '0;
      cpl_total_q <= '0;
      cpl_read_pending_q <= 1'b0;
      cpl_head_valid_q <= 1'b0;
    end else begin
      if (cpl_write) begin
        cpl_write_pointer_q <= cpl_write_pointer_q + 1'b1;
      end
      if (cpl_read) begin
        cpl_read_pointer_q <= cpl_read_pointer_q + 1'b1;
      end
      case ({cpl_write, cpl_read})
        2'b10: cpl_stored_q <= cpl_stored_q + 1'b1;
        2'b01: cpl_stored_q <= cpl_stored_q - 1'b1;
        default: cpl_stored_q <= cpl_stored_q;
      endcase
      case ({cpl_write, record_sent})
        2'b10: cpl_total_q <= cpl_total_q + 1'b1;
        2'b01: cpl_total_q <= cpl_total_q - 1'b1;
        default: cpl_total_q <= cpl_total_q;
      endcase
      cpl_read_pending_q <= cpl_read;
      if (cpl_read_pending_q) begin
        cpl_head_valid_q <= 1'b1;
      end else if (load_record) begin
        cpl_head_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_read_pending_q) begin
      cpl_head_q <= cpl_read_data[ENTRY_BITS-1:0];
    end
  end

  // A packet is taken only while the queue has room for its own record and
  // for one from every slot that is not free. The queue and the registers
  // around it hold two records more than that, which covers an open that takes
  // the last entry.
  always_comb begin
    busy_slots = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      busy_slots = busy_slots + COUNT_BITS'(!slot_free[slot]);
    end
  end

  assign cpl_room = {1'b0, cpl_total_q} + {1'b0, busy_slots} < (COUNT_BITS + 1)'(QUEUE_DEPTH);

  // job sequencer

  always_comb begin
    active_old_seed = '0;
    active_new_seed = '0;
    active_destination = '0;
    active_destination_live = 1'b0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (active_slot_q == SLOT_BITS'(slot)) begin
        active_old_seed = slot_old_seed[slot];
        active_new_seed = slot_new_seed[slot];
        active_destination = slot_destination[slot];
        active_destination_live = slot_destination_live[slot];
      end
    end
  end

  // The destination must still hold the stripe that the rebuild was opened for.
  always_comb begin
    destination_receiving = 1'b0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (active_destination == SLOT_BITS'(slot)) begin
        destination_receiving = parity_receiving[slot] && active_destination_live;
      end
    end
  end

  assign take_job = state_q == STATE_IDLE && cmd_head_valid_q;
  assign crc_start = take_job && cmd_head_kind_q == JOB_RELOCATE;
  assign pass_start = take_job || state_q == STATE_CHECK && crc_result_valid;
  assign pass_reads = state_q == STATE_VERIFY || state_q == STATE_RELOCATE || state_q == STATE_FLUSH
                      || state_q == STATE_DISCARD;
  assign pass_output = state_q == STATE_RELOCATE || state_q == STATE_FLUSH;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q <= STATE_IDLE;
      crc_failed_q <= 1'b0;
      job_done_q <= 1'b0;
    end else begin
      job_done_q <= job_record_write;
      case (state_q)
        STATE_IDLE: begin
          crc_failed_q <= 1'b0;
          if (cmd_head_valid_q) begin
            case (cmd_head_kind_q)
              JOB_RELOCATE: state_q <= STATE_VERIFY;
              JOB_FLUSH: state_q <= STATE_FLUSH;
              default: state_q <= STATE_DISCARD;
            endcase
          end
        end
        STATE_VERIFY: begin
          if (return_count_q == PASS_BEATS) begin
            state_q <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          if (crc_result_valid) begin
            crc_failed_q <= !crc_match;
            state_q <= crc_match ? STATE_RELOCATE : STATE_DISCARD;
          end
        end
        STATE_RELOCATE, STATE_FLUSH: begin
          if (moved_count_q == PASS_BEATS) begin
            state_q <= STATE_FINISH;
          end
        end
        STATE_DISCARD: begin
          if (return_count_q == PASS_BEATS) begin
            state_q <= STATE_FINISH;
          end
        end
        default: begin
          if (job_record_write) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_job) begin
      active_kind_q <= cmd_head_kind_q;
      active_slot_q <= cmd_head_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (job_record_write) begin
      job_done_slot_q <= active_slot_q;
    end
  end

  assign job_done = job_done_q;
  assign job_done_slot = job_done_slot_q;

  // readout requester

  // One row every READ_PACE cycles, and in an output pass only with a free
  // buffer entry reserved for it.
  assign request_granted = rd_req_valid_q && rd_req_grant;
  assign raise_request = pass_reads && issue_count_q != PASS_BEATS && !rd_req_valid_q && pace_q <= 1
                         && !(pass_output && entry_busy_q[reserve_pointer_q]);

  rre_addr_map u_read_map (
    .slot   (active_slot_q),
    .offset (issue_count_q[OFFSET_BITS-1:0]),
    .bank   (read_bank),
    .row    (read_row)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rd_req_valid_q <= 1'b0;
      issue_count_q <= '0;
      pace_q <= '0;
    end else begin
      if (request_granted) begin
        rd_req_valid_q <= 1'b0;
      end else if (raise_request) begin
        rd_req_valid_q <= 1'b1;
      end
      if (pass_start) begin
        issue_count_q <= '0;
      end else if (request_granted) begin
        issue_count_q <= issue_count_q + 1'b1;
      end
      if (request_granted) begin
        pace_q <= PACE_BITS'(READ_PACE - 1);
      end else if (pace_q != '0) begin
        pace_q <= pace_q - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raise_request) begin
      rd_req_bank_q <= read_bank;
      rd_req_row_q <= read_row;
      rd_req_clear_q <= state_q != STATE_VERIFY;
    end
  end

  assign rd_req_valid = rd_req_valid_q;
  assign rd_req_bank = rd_req_bank_q;
  assign rd_req_row = rd_req_row_q;
  assign rd_req_clear = rd_req_clear_q;

  // read data
  rre_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (rd_valid || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    rd_data_q <= rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rd_valid_q <= 1'b0;
      return_count_q <= '0;
    end else begin
      rd_valid_q <= rd_valid;
      if (pass_start) begin
        return_count_q <= '0;
      end else if (rd_valid_q) begin
        return_count_q <= return_count_q + 1'b1;
      end
    end
  end

  // CRC unit

  assign crc_enable = !rst_sync_n || crc_start || state_q == STATE_VERIFY || state_q == STATE_CHECK;
  assign crc_beat_valid = rd_valid_q && state_q == STATE_VERIFY;
  assign crc_beat_last = return_count_q[OFFSET_BITS-1:0] == LAST_OFFSET;

  rre_clock_gate u_crc_clock_gate (
    .clk         (clk),
    .enable      (crc_enable),
    .test_enable (scan_en),
    .gated_clk   (crc_clock)
  );

  rre_crc u_crc (
    .clk          (crc_clock),
    .rst_sync_n   (rst_sync_n),
    .start        (crc_start),
    .beat_valid   (crc_beat_valid),
    .beat_last    (crc_beat_last),
    .beat_data    (rd_data_q),
    .old_seed     (active_old_seed),
    .new_seed     (active_new_seed),
    .result_valid (crc_result_valid),
    .crc_match    (crc_match),
    .old_crc      (old_crc),
    .new_crc      (new_crc)
  );

  // output buffer

  // The new CRC replaces the stored one as the last beat is written.
  assign fill_entry = rd_valid_q && pass_output;

  always_comb begin
    fill_data = rd_data_q;
    if (state_q == STATE_RELOCATE && return_count_q[OFFSET_BITS-1:0] == LAST_OFFSET) begin
      fill_data[BEAT_BITS-1 -: CRC_BITS] = new_crc;
    end
  end

  for (genvar entry = 0; entry < BUFFER_ENTRIES; entry++) begin : g_entry
    rre_clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (fill_entry && fill_pointer_q == BUFFER_POINTER_BITS'(entry) || !rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [BEAT_BITS-1:0] data_q;

    always_ff @(posedge entry_clock[entry]) begin
      data_q <= fill_data;
    end

    assign entry_data[entry] = data_q;
  end

  assign head_data = entry_data[head_pointer_q];
  assign head_offset = moved_count_q[OFFSET_BITS-1:0];
  assign in_chunk = head_offset != '0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_busy_q <= '0;
      entry_filled_q <= '0;
      reserve_pointer_q <= '0;
      fill_pointer_q <= '0;
      head_pointer_q <= '0;
      moved_count_q <= '0;
    end else begin
      if (raise_request && pass_output) begin
        entry_busy_q[reserve_pointer_q] <= 1'b1;
        reserve_pointer_q <= reserve_pointer_q + 1'b1;
      end
      if (fill_entry) begin
        entry_filled_q[fill_pointer_q] <= 1'b1;
        fill_pointer_q <= fill_pointer_q + 1'b1;
      end
      if (load_beat) begin
        entry_busy_q[head_pointer_q] <= 1'b0;
        entry_filled_q[head_pointer_q] <= 1'b0;
        head_pointer_q <= head_pointer_q + 1'b1;
      end
      if (pass_start) begin
        moved_count_q <= '0;
      end else if (load_beat) begin
        moved_count_q <= moved_count_q + 1'b1;
      end
    end
  end

  // output register

  // Records go out only between chunks. A relocated beat leaves the buffer
  // only when the fold register can take it in the same cycle.
  assign record_ready = cpl_head_valid_q && !in_chunk;
  assign beat_ready = entry_filled_q[head_pointer_q] && !record_ready;
  assign output_free = !eg_valid_q || eg_tready;
  assign fold_free = !fold_valid_q || fold_grant;
  assign load_record = output_free && record_ready;
  assign load_beat = output_free && beat_ready && (state_q != STATE_RELOCATE || fold_free);

  always_comb begin
    record_data = '0;
    record_data[RECORD_KIND_LSB +: 4] = cpl_head_q[ENTRY_KIND_LSB +: 4];
    record_data[RECORD_OPCODE_LSB +: 4] = cpl_head_q[ENTRY_OPCODE_LSB +: 4];
    record_data[RECORD_REFUSED_BIT] = cpl_head_q[ENTRY_REFUSED_BIT];
    record_data[RECORD_SLOT_LSB +: SLOT_BITS] = cpl_head_q[ENTRY_SLOT_LSB +: SLOT_BITS];
    record_data[RECORD_STATUS_LSB +: STATUS_BITS] = cpl_head_q[ENTRY_STATUS_LSB +: STATUS_BITS];
    record_data[RECORD_CRC_LSB +: CRC_BITS] = cpl_head_q[ENTRY_CRC_LSB +: CRC_BITS];
  end

  always_comb begin
    record_user = '0;
    record_user[TUSER_RECORD_BIT] = 1'b1;
    record_user[TUSER_SLOT_LSB +: SLOT_BITS] = cpl_head_q[ENTRY_SLOT_LSB +: SLOT_BITS];
  end

  always_comb begin
    beat_user = '0;
    beat_user[TUSER_OFFSET_LSB +: OFFSET_BITS] = head_offset;
    beat_user[TUSER_SLOT_LSB +: SLOT_BITS] = active_slot_q;
    beat_user[TUSER_PARITY_BIT] = state_q == STATE_FLUSH;
  end

  assign output_enable = load_beat || load_record || !rst_sync_n;

  rre_clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  // The payload selects come from registers alone, and the late port ready
  // and fold grant only open the gate. Both selects are low from the second
  // reset edge on, which clears the payload.
  always_ff @(posedge output_clock) begin
    eg_tdata_q <= head_data & {BEAT_BITS{beat_ready}} | record_data & {BEAT_BITS{record_ready}};
    eg_tuser_q <= beat_user & {USER_BITS{beat_ready}} | record_user & {USER_BITS{record_ready}};
    eg_tlast_q <= beat_ready && head_offset == LAST_OFFSET || record_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      eg_valid_q <= 1'b0;
    end else begin
      eg_valid_q <= load_beat || load_record || eg_valid_q && !eg_tready;
    end
  end

  assign eg_tvalid = eg_valid_q && rst_sync_n;
  assign eg_tdata = eg_tdata_q;
  assign eg_tuser = eg_tuser_q;
  assign eg_tlast = eg_tlast_q;

  // fold requester

  // The destination is checked as the beat leaves the buffer. A fold that
  // passed the check is outstanding on its slot until granted, so a flush of
  // that slot waits for it.
  assign load_fold = load_beat && state_q == STATE_RELOCATE && destination_receiving;
  assign fold_enable = load_fold || !rst_sync_n;

  rre_addr_map u_fold_map (
    .slot   (active_destination),
    .offset (head_offset),
    .bank   (fold_map_bank),
    .row    (fold_map_row)
  );

  rre_clock_gate u_fold_clock_gate (
    .clk         (clk),
    .enable      (fold_enable),
    .test_enable (scan_en),
    .gated_clk   (fold_clock)
  );

  always_ff @(posedge fold_clock) begin
    fold_slot_q <= active_destination;
    fold_bank_q <= fold_map_bank;
    fold_row_q <= fold_map_row;
    fold_data_q <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fold_valid_q <= 1'b0;
      fold_error_q <= 1'b0;
    end else begin
      fold_valid_q <= load_fold || fold_valid_q && !fold_grant;
      fold_error_q <= load_beat && state_q == STATE_RELOCATE && !destination_receiving;
    end
  end

  always_comb begin
    fold_busy = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      fold_busy[slot] = fold_valid_q && fold_slot_q == SLOT_BITS'(slot);
    end
  end

  assign fold_valid = fold_valid_q;
  assign fold_slot = fold_slot_q;
  assign fold_bank = fold_bank_q;
  assign fold_row = fold_row_q;
  assign fold_data = fold_data_q;
  assign fold_error = fold_error_q;

  // checks

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      command_queue_room: assert (!(job_valid && cmd_stored_q == COUNT_BITS'(QUEUE_DEPTH)));
      completion_queue_room: assert (!(cpl_write && cpl_stored_q == COUNT_BITS'(QUEUE_DEPTH)));
      read_expected: assert (!(rd_valid_q && !pass_reads));
      grant_expected: assert (!(rd_req_grant && !rd_req_valid_q));
      fold_grant_expected: assert (!(fold_grant && !fold_valid_q));
    end
  end

endmodule
