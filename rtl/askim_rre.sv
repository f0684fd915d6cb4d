// Askim-RRE RAID rebuild and relocation engine

module askim_rre
  import rre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // member port
  input  logic                 mbr_tvalid,
  output logic                 mbr_tready,
  input  logic [BEAT_BITS-1:0] mbr_tdata,
  input  logic [USER_BITS-1:0] mbr_tuser,
  input  logic                 mbr_tlast,

  // host-write port, whose tlast and upper TUSER bits carry nothing
  input  logic                 hw_tvalid,
  output logic                 hw_tready,
  input  logic [BEAT_BITS-1:0] hw_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [USER_BITS-1:0] hw_tuser,
  input  logic                 hw_tlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // egress port
  output logic                 eg_tvalid,
  input  logic                 eg_tready,
  output logic [BEAT_BITS-1:0] eg_tdata,
  output logic [USER_BITS-1:0] eg_tuser,
  output logic                 eg_tlast,

  // scan, chains stitched after placement
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  localparam int E = WINDOW_ENTRIES;
  localparam int B = NUM_BANKS;

  // reset and the kept tie-offs
  logic rst_sync_n;
  logic member_first;
  logic status_reserved;

  rre_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // The host port's ready has a synchroniser of its own, placed at the north
  // pins, because the main one drives the reset tree from the south strip and
  // cannot also meet the host port's output budget.
  logic host_rst_sync_n;

  rre_reset_sync u_host_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (host_rst_sync_n)
  );

  rre_tie_hook u_member_first (
    .tie_lo (member_first)
  );

  rre_tie_hook u_status_reserved (
    .tie_lo (status_reserved)
  );

  assign scan_out = '0;

  // clear sweep
  logic [B-1:0] bank_sweep_done;
  logic         sweep_done;

  assign sweep_done = &bank_sweep_done;

  // member ingress and configuration decoder
  logic                       mbr_ready;
  logic                       check_valid;
  logic [NUM_MEMBERS-1:0]     check_member;
  logic [NUM_SLOTS-1:0]       head_slot;
  logic                       check_last;
  logic [3:0]                 member_error;
  logic                       beat_accept;
  logic                       packet_valid;
  logic [SLOT_BITS-1:0]       packet_slot;
  logic [PACKET_BITS-1:0]     packet_data;
  logic                       packet_done;

  logic [E-1:0]               mbr_win_valid;
  logic [E-1:0][B-1:0]        mbr_win_bank;
  logic [E-1:0][BANK_BITS-1:0] mbr_win_bank_index;
  logic [E-1:0][ROW_BITS-1:0] mbr_win_row;
  logic [E-1:0][SLOT_BITS-1:0] mbr_win_slot;
  logic [E-1:0][BEAT_BITS-1:0] mbr_win_data;
  logic [E-1:0][E-1:0]        mbr_win_older;
  logic [E-1:0]               mbr_win_write;
  logic                       mbr_win_write_hit;
  logic [B-1:0]               mbr_win_write_bank;
  logic [ROW_BITS-1:0]        mbr_win_write_row;
  logic [E-1:0]               mbr_win_grant;

  rre_mbr_ingress u_mbr_ingress (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .sweep_done     (sweep_done),
    .mbr_tvalid     (mbr_tvalid),
    .mbr_tready     (mbr_ready),
    .mbr_tdata      (mbr_tdata),
    .mbr_tuser      (mbr_tuser),
    .mbr_tlast      (mbr_tlast),
    .check_valid    (check_valid),
    .check_member_onehot (check_member),
    .check_last     (check_last),
    .check_error    (|member_error),
    .beat_accept    (beat_accept),
    .packet_valid   (packet_valid),
    .packet_slot    (packet_slot),
    .head_slot_onehot (head_slot),
    .packet_data    (packet_data),
    .packet_done    (packet_done),
    .win_valid      (mbr_win_valid),
    .win_bank       (mbr_win_bank),
    .win_bank_index (mbr_win_bank_index),
    .win_row        (mbr_win_row),
    .win_slot       (mbr_win_slot),
    .win_data       (mbr_win_data),
    .win_older      (mbr_win_older),
    .win_write      (mbr_win_write),
    .win_write_hit  (mbr_win_write_hit),
    .win_write_bank (mbr_win_write_bank),
    .win_write_row  (mbr_win_write_row),
    .win_grant      (mbr_win_grant)
  );

  // The asserted reset drops the readys without waiting for an edge.
  assign mbr_tready = mbr_ready && rst_sync_n;

  // host ingress
  logic                        hw_ready;
  logic                        hw_slot_error;
  logic [1:0]                  hw_pending;
  logic                        hw_passed;

  logic [E-1:0]                hw_win_valid;
  logic [E-1:0][B-1:0]         hw_win_bank;
  logic [E-1:0][BANK_BITS-1:0] hw_win_bank_index;
  logic [E-1:0][ROW_BITS-1:0]  hw_win_row;
  logic [E-1:0][SLOT_BITS-1:0] hw_win_slot;
  logic [E-1:0][BEAT_BITS-1:0] hw_win_data;
  logic [E-1:0][E-1:0]         hw_win_older;
  logic [E-1:0]                hw_win_write;
  logic                        hw_win_write_hit;
  logic [B-1:0]                hw_win_write_bank;
  logic [ROW_BITS-1:0]         hw_win_write_row;
  logic [E-1:0]                hw_win_grant;

  logic [NUM_SLOTS-1:0]        slot_free;
  logic [NUM_SLOTS-1:0]        rebuild_receiving;
  logic [NUM_SLOTS-1:0]        parity_receiving;

  rre_hw_ingress u_hw_ingress (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .sweep_done       (sweep_done),
    .hw_tvalid        (hw_tvalid),
    .hw_tready        (hw_ready),
    .hw_tdata         (hw_tdata),
    .hw_tuser         (hw_tuser[SLOT_BITS+OFFSET_BITS-1:0]),
    .parity_receiving (parity_receiving),
    .slot_error       (hw_slot_error),
    .pending          (hw_pending),
    .passed           (hw_passed),
    .win_valid        (hw_win_valid),
    .win_bank         (hw_win_bank),
    .win_bank_index   (hw_win_bank_index),
    .win_row          (hw_win_row),
    .win_slot         (hw_win_slot),
    .win_data         (hw_win_data),
    .win_older        (hw_win_older),
    .win_write        (hw_win_write),
    .win_write_hit    (hw_win_write_hit),
    .win_write_bank   (hw_win_write_bank),
    .win_write_row    (hw_win_write_row),
    .win_grant        (hw_win_grant)
  );

  assign hw_tready = hw_ready && host_rst_sync_n;

  // configuration decoder and status register
  logic                   open_rebuild;
  logic                   open_parity;
  logic                   flush;
  logic                   discard;
  logic [SLOT_BITS-1:0]   command_slot;
  logic [NUM_MEMBERS-1:0] command_mask;
  logic [SEED_BITS-1:0]   command_old_seed;
  logic [SEED_BITS-1:0]   command_new_seed;
  logic [SLOT_BITS-1:0]   command_destination;
  logic                   record_valid;
  logic [3:0]             record_opcode;
  logic                   record_refused;
  logic [SLOT_BITS-1:0]   record_slot;
  logic [STATUS_BITS-1:0] status;
  logic                   cpl_room;
  logic                   fold_error;

  rre_cfg_decoder u_cfg_decoder (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .packet_valid        (packet_valid),
    .packet_slot         (packet_slot),
    .packet_slot_onehot  (head_slot),
    .packet_data         (packet_data),
    .packet_done         (packet_done),
    .slot_free           (slot_free),
    .rebuild_receiving   (rebuild_receiving),
    .parity_receiving    (parity_receiving),
    .cpl_room            (cpl_room),
    .hw_pending          (hw_pending),
    .hw_passed           (hw_passed),
    .open_rebuild        (open_rebuild),
    .open_parity         (open_parity),
    .flush               (flush),
    .discard             (discard),
    .command_slot        (command_slot),
    .command_mask        (command_mask),
    .command_old_seed    (command_old_seed),
    .command_new_seed    (command_new_seed),
    .command_destination (command_destination),
    .record_valid        (record_valid),
    .record_opcode       (record_opcode),
    .record_refused      (record_refused),
    .record_slot         (record_slot),
    .member_error        (member_error),
    .hw_slot_error       (hw_slot_error),
    .fold_error          (fold_error),
    .status_reserved     (status_reserved),
    .status              (status)
  );

  // stripe tracker
  logic [NUM_SLOTS-1:0]                outstanding;
  logic [NUM_SLOTS-1:0]                fold_busy;
  logic                                job_valid;
  job_kind_t                           job_kind;
  logic [SLOT_BITS-1:0]                job_slot;
  logic                                job_done;
  logic [SLOT_BITS-1:0]                job_done_slot;
  logic [NUM_SLOTS-1:0][SEED_BITS-1:0] slot_old_seed;
  logic [NUM_SLOTS-1:0][SEED_BITS-1:0] slot_new_seed;
  logic [NUM_SLOTS-1:0][SLOT_BITS-1:0] slot_destination;
  logic [NUM_SLOTS-1:0]                slot_destination_live;

  rre_stripe_tracker u_tracker (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .check_valid         (check_valid),
    .check_slot          (head_slot),
    .check_member        (check_member),
    .check_last          (check_last),
    .member_error        (member_error),
    .beat_accept         (beat_accept),
    .open_rebuild        (open_rebuild),
    .open_parity         (open_parity),
    .flush               (flush),
    .discard             (discard),
    .command_slot        (command_slot),
    .command_mask        (command_mask),
    .command_old_seed    (command_old_seed),
    .command_new_seed    (command_new_seed),
    .command_destination (command_destination),
    .slot_free           (slot_free),
    .rebuild_receiving   (rebuild_receiving),
    .parity_receiving    (parity_receiving),
    .outstanding         (outstanding),
    .fold_busy           (fold_busy),
    .job_valid           (job_valid),
    .job_kind            (job_kind),
    .job_slot            (job_slot),
    .job_done            (job_done),
    .job_done_slot       (job_done_slot),
    .slot_old_seed       (slot_old_seed),
    .slot_new_seed       (slot_new_seed),
    .slot_destination    (slot_destination),
    .slot_destination_live (slot_destination_live)
  );

  // bank allocator and crossbar
  logic                        rd_req_valid;
  logic [BANK_BITS-1:0]        rd_req_bank;
  logic [ROW_BITS-1:0]         rd_req_row;
  logic                        rd_req_clear;
  logic                        rd_req_grant;
  logic                        fold_valid;
  logic [SLOT_BITS-1:0]        fold_slot;
  logic [BANK_BITS-1:0]        fold_bank;
  logic [ROW_BITS-1:0]         fold_row;
  logic [BEAT_BITS-1:0]        fold_data;
  logic                        fold_grant;
  logic [B-1:0]                x_valid;
  bank_op_t [B-1:0]            x_op;
  logic [B-1:0][ROW_BITS-1:0]  x_row;
  logic [B-1:0][BEAT_BITS-1:0] x_beat;

  rre_bank_alloc u_alloc (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .member_first       (member_first),
    .mbr_win_valid      (mbr_win_valid),
    .mbr_win_bank       (mbr_win_bank),
    .mbr_win_bank_index (mbr_win_bank_index),
    .mbr_win_row        (mbr_win_row),
    .mbr_win_slot       (mbr_win_slot),
    .mbr_win_data       (mbr_win_data),
    .mbr_win_older      (mbr_win_older),
    .mbr_win_write      (mbr_win_write),
    .mbr_win_write_hit  (mbr_win_write_hit),
    .mbr_win_write_bank (mbr_win_write_bank),
    .mbr_win_write_row  (mbr_win_write_row),
    .mbr_win_grant      (mbr_win_grant),
    .hw_win_valid       (hw_win_valid),
    .hw_win_bank        (hw_win_bank),
    .hw_win_bank_index  (hw_win_bank_index),
    .hw_win_row         (hw_win_row),
    .hw_win_slot        (hw_win_slot),
    .hw_win_data        (hw_win_data),
    .hw_win_older       (hw_win_older),
    .hw_win_write       (hw_win_write),
    .hw_win_write_hit   (hw_win_write_hit),
    .hw_win_write_bank  (hw_win_write_bank),
    .hw_win_write_row   (hw_win_write_row),
    .hw_win_grant       (hw_win_grant),
    .rd_req_valid       (rd_req_valid),
    .rd_req_bank        (rd_req_bank),
    .rd_req_row         (rd_req_row),
    .rd_req_clear       (rd_req_clear),
    .rd_req_grant       (rd_req_grant),
    .fold_valid         (fold_valid),
    .fold_slot          (fold_slot),
    .fold_bank          (fold_bank),
    .fold_row           (fold_row),
    .fold_data          (fold_data),
    .fold_grant         (fold_grant),
    .x_valid            (x_valid),
    .x_op               (x_op),
    .x_row              (x_row),
    .x_beat             (x_beat),
    .outstanding        (outstanding)
  );

  // accumulator banks
  logic [B-1:0]                bank_out_valid;
  logic [B-1:0][BEAT_BITS-1:0] bank_out_data;

  for (genvar b = 0; b < B; b++) begin : g_bank
    rre_acc_bank u_bank (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .scan_en    (scan_en),
      .x_valid    (x_valid[b]),
      .x_op       (x_op[b]),
      .x_row      (x_row[b]),
      .x_beat     (x_beat[b]),
      .out_valid  (bank_out_valid[b]),
      .out_data   (bank_out_data[b]),
      .sweep_done (bank_sweep_done[b])
    );
  end

  // Read data: only the bank of the readout drives its output, the others hold zero.
  logic                 rd_valid;
  logic [BEAT_BITS-1:0] rd_data;

  always_comb begin
    rd_data = '0;
    for (int b = 0; b < B; b++) begin
      rd_data = rd_data | bank_out_data[b];
    end
  end

  assign rd_valid = |bank_out_valid;

  // egress
  rre_egress u_egress (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_kind          (job_kind),
    .job_slot          (job_slot),
    .job_done          (job_done),
    .job_done_slot     (job_done_slot),
    .slot_free         (slot_free),
    .slot_old_seed     (slot_old_seed),
    .slot_new_seed     (slot_new_seed),
    .slot_destination  (slot_destination),
    .slot_destination_live (slot_destination_live),
    .parity_receiving  (parity_receiving),
    .record_valid      (record_valid),
    .record_opcode     (record_opcode),
    .record_refused    (record_refused),
    .record_slot       (record_slot),
    .status            (status),
    .cpl_room          (cpl_room),
    .rd_req_valid      (rd_req_valid),
    .rd_req_bank       (rd_req_bank),
    .rd_req_row        (rd_req_row),
    .rd_req_clear      (rd_req_clear),
    .rd_req_grant      (rd_req_grant),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .fold_valid        (fold_valid),
    .fold_slot         (fold_slot),
    .fold_bank         (fold_bank),
    .fold_row          (fold_row),
    .fold_data         (fold_data),
    .fold_grant        (fold_grant),
    .fold_busy         (fold_busy),
    .fold_error        (fold_error),
    .eg_tvalid         (eg_tvalid),
    .eg_tready         (eg_tready),
    .eg_tdata          (eg_tdata),
    .eg_tuser          (eg_tuser),
    .eg_tlast          (eg_tlast)
  );

  // at most one bank returns read data
  read_single : assert property (@(posedge clk) disable iff (!rst_sync_n)
    $onehot0(bank_out_valid));

endmodule
