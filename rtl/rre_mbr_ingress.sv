// Member port ingress. Beats and configuration packets leave the port buffer
// in port order through D, one a cycle. A packet waits at D until the decoder
// takes it, a beat that fails its slot checks is dropped, and a good beat goes
// into the request window or waits at D while the window is full.

module rre_mbr_ingress
  import rre_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_sync_n,
  input  logic                                          sweep_done,

  // member port
  input  logic                                          mbr_tvalid,
  output logic                                          mbr_tready,
  input  logic [BEAT_BITS-1:0]                          mbr_tdata,
  input  logic [USER_BITS-1:0]                          mbr_tuser,
  input  logic                                          mbr_tlast,

  // beat checks in the slot table
  output logic                                          check_valid,
  output logic [NUM_MEMBERS-1:0]                        check_member_onehot,
  output logic                                          check_last,
  input  logic                                          check_error,
  output logic                                          beat_accept,

  // configuration packets
  output logic                                          packet_valid,
  output logic [SLOT_BITS-1:0]                          packet_slot,

  // slot of the head, beat or packet
  output logic [NUM_SLOTS-1:0]                          head_slot_onehot,
  output logic [PACKET_BITS-1:0]                        packet_data,
  input  logic                                          packet_done,

  // request window
  output logic [WINDOW_ENTRIES-1:0]                     win_valid,
  output logic [WINDOW_ENTRIES-1:0][NUM_BANKS-1:0]      win_bank,
  output logic [WINDOW_ENTRIES-1:0][BANK_BITS-1:0]      win_bank_index,
  output logic [WINDOW_ENTRIES-1:0][ROW_BITS-1:0]       win_row,
  output logic [WINDOW_ENTRIES-1:0][SLOT_BITS-1:0]      win_slot,
  output logic [WINDOW_ENTRIES-1:0][BEAT_BITS-1:0]      win_data,
  output logic [WINDOW_ENTRIES-1:0][WINDOW_ENTRIES-1:0] win_older,
  output logic [WINDOW_ENTRIES-1:0]                     win_write,
  output logic                                          win_write_hit,
  output logic [NUM_BANKS-1:0]                          win_write_bank,
  output logic [ROW_BITS-1:0]                           win_write_row,
  input  logic [WINDOW_ENTRIES-1:0]                     win_grant
);

  localparam int PAYLOAD_BITS = BEAT_BITS + USER_BITS + 1;

  logic                    head_valid;
  logic [PAYLOAD_BITS-1:0] head_payload;
  logic                    head_pop;
  logic [BEAT_BITS-1:0]    head_data;
  logic [USER_BITS-1:0]    head_user;
  logic                    head_last;
  logic                    head_packet;
  logic [SLOT_BITS-1:0]    check_slot;

  // only the slot and member of the next head are decoded ahead
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PAYLOAD_BITS-1:0] next_payload;
  logic [USER_BITS-1:0]    next_user;
  /* verilator lint_on UNUSEDSIGNAL */

  // The member port never needs the count of held beats.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]              occupancy;
  /* verilator lint_on UNUSEDSIGNAL */

  // port register and skid buffer (I)
  rre_port_buffer #(
    .PAYLOAD_BITS (PAYLOAD_BITS)
  ) u_port_buffer (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .enable       (sweep_done),
    .in_valid     (mbr_tvalid),
    .in_ready     (mbr_tready),
    .in_payload   ({mbr_tlast, mbr_tuser, mbr_tdata}),
    .head_valid   (head_valid),
    .head_payload (head_payload),
    .head_pop     (head_pop),
    .next_payload (next_payload),
    .occupancy    (occupancy)
  );

  // Slot and member of the next head, decoded a cycle ahead for the table
  // lookups at D. A slot code past the last slot decodes to none.
  logic [NUM_SLOTS-1:0]   slot_onehot_q;
  logic [NUM_MEMBERS-1:0] member_onehot_q;

  assign next_user = next_payload[BEAT_BITS +: USER_BITS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_onehot_q[s] <= (next_user[TUSER_SLOT_LSB +: SLOT_BITS] == SLOT_BITS'(s));
    end
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      member_onehot_q[m] <= (next_user[TUSER_MEMBER_LSB +: MEMBER_BITS] == MEMBER_BITS'(m));
    end
  end

  // decode (D)
  assign head_data = head_payload[BEAT_BITS-1:0];
  assign head_user = head_payload[BEAT_BITS +: USER_BITS];
  assign head_last = head_payload[PAYLOAD_BITS-1];
  assign head_packet = head_user[TUSER_CONFIG_BIT];

  assign packet_valid = head_valid && head_packet;
  assign packet_slot = head_user[TUSER_SLOT_LSB +: SLOT_BITS];
  assign packet_data = head_data[PACKET_BITS-1:0];

  assign check_valid = head_valid && !head_packet;
  assign check_slot = head_user[TUSER_SLOT_LSB +: SLOT_BITS];
  assign head_slot_onehot = slot_onehot_q;
  assign check_member_onehot = member_onehot_q;
  assign check_last = head_last;

  logic [BANK_BITS-1:0] beat_bank;
  logic [ROW_BITS-1:0]  beat_row;
  logic                 beat_stall;

  rre_addr_map u_addr_map (
    .slot   (check_slot),
    .offset (head_user[TUSER_OFFSET_LSB +: OFFSET_BITS]),
    .bank   (beat_bank),
    .row    (beat_row)
  );

  // a dropped beat leaves at once, a good one when it has an entry
  assign beat_accept = check_valid && !check_error && !beat_stall;
  assign head_pop = (packet_valid && packet_done) || (check_valid && check_error) || beat_accept;

  rre_request_window u_window (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .beat_valid     (check_valid),
    .beat_write     (beat_accept),
    .beat_bank      (beat_bank),
    .beat_row       (beat_row),
    .beat_slot      (check_slot),
    .beat_data      (head_data),
    .beat_stall     (beat_stall),
    .win_valid      (win_valid),
    .win_bank       (win_bank),
    .win_bank_index (win_bank_index),
    .win_row        (win_row),
    .win_slot       (win_slot),
    .win_data       (win_data),
    .win_older      (win_older),
    .win_write      (win_write),
    .win_write_hit  (win_write_hit),
    .win_write_bank (win_write_bank),
    .win_write_row  (win_write_row),
    .win_grant      (win_grant)
  );

  // the early decode matches the head
  decode_head : assert property (@(posedge clk) disable iff (!rst_sync_n)
    head_valid |-> slot_onehot_q == NUM_SLOTS'(1 << check_slot) || (check_slot >= SLOT_BITS'(NUM_SLOTS) && slot_onehot_q == '0));
  decode_member : assert property (@(posedge clk) disable iff (!rst_sync_n)
    head_valid |-> member_onehot_q == NUM_MEMBERS'(1 << head_user[TUSER_MEMBER_LSB +: MEMBER_BITS]));

endmodule
