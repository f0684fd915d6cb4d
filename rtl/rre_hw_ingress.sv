// Host-write port ingress. Beats leave the port buffer through D, one a
// cycle. A beat for a slot that is not a receiving parity slot is dropped, and
// any other goes into the request window or waits at D while it is full.

module rre_hw_ingress
  import rre_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_sync_n,
  input  logic                                          sweep_done,

  // host-write port, offset and slot of TUSER only
  input  logic                                          hw_tvalid,
  output logic                                          hw_tready,
  input  logic [BEAT_BITS-1:0]                          hw_tdata,
  input  logic [SLOT_BITS+OFFSET_BITS-1:0]              hw_tuser,

  // slot check
  input  logic [NUM_SLOTS-1:0]                          parity_receiving,
  output logic                                          slot_error,

  // beats held and beats through D, for a flush
  output logic [1:0]                                    pending,
  output logic                                          passed,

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

  localparam int PAYLOAD_BITS = BEAT_BITS + SLOT_BITS + OFFSET_BITS;

  logic                    head_valid;
  logic [PAYLOAD_BITS-1:0] head_payload;
  logic                    head_pop;
  logic [BEAT_BITS-1:0]    head_data;
  logic [SLOT_BITS-1:0]    head_slot;
  logic [OFFSET_BITS-1:0]  head_offset;
  // only the slot of the next head is decoded ahead
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PAYLOAD_BITS-1:0] next_payload;
  /* verilator lint_on UNUSEDSIGNAL */

  // port register and skid buffer (I), next to the pins
  rre_port_buffer #(
    .PAYLOAD_BITS (PAYLOAD_BITS)
  ) u_port_buffer (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .enable       (sweep_done),
    .in_valid     (hw_tvalid),
    .in_ready     (hw_tready),
    .in_payload   ({hw_tuser, hw_tdata}),
    .head_valid   (head_valid),
    .head_payload (head_payload),
    .head_pop     (head_pop),
    .next_payload (next_payload),
    .occupancy    (pending)
  );

  // decode and check (D)
  assign head_data = head_payload[BEAT_BITS-1:0];
  assign head_offset = head_payload[BEAT_BITS + TUSER_OFFSET_LSB +: OFFSET_BITS];
  assign head_slot = head_payload[BEAT_BITS + TUSER_SLOT_LSB +: SLOT_BITS];

  // The next head's slot is decoded a cycle ahead for the check at D. A slot
  // code past the last slot decodes to none.
  logic [SLOT_BITS-1:0] next_slot;
  logic [NUM_SLOTS-1:0] slot_onehot_q;
  logic                 slot_open;
  logic                 beat_good;
  logic                 beat_accept;

  assign next_slot = next_payload[BEAT_BITS + TUSER_SLOT_LSB +: SLOT_BITS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_onehot_q[s] <= (next_slot == SLOT_BITS'(s));
    end
  end

  assign slot_open = |(slot_onehot_q & parity_receiving);

  logic [BANK_BITS-1:0] beat_bank;
  logic [ROW_BITS-1:0]  beat_row;
  logic                 beat_stall;

  rre_addr_map u_addr_map (
    .slot   (head_slot),
    .offset (head_offset),
    .bank   (beat_bank),
    .row    (beat_row)
  );

  assign slot_error = head_valid && !slot_open;
  assign beat_good = head_valid && slot_open;
  assign beat_accept = beat_good && !beat_stall;
  assign head_pop = slot_error || beat_accept;
  assign passed = head_pop;

  rre_request_window u_window (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .beat_valid     (head_valid),
    .beat_write     (beat_accept),
    .beat_bank      (beat_bank),
    .beat_row       (beat_row),
    .beat_slot      (head_slot),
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
    head_valid |-> slot_onehot_q == NUM_SLOTS'(1 << head_slot) || (head_slot >= SLOT_BITS'(NUM_SLOTS) && slot_onehot_q == '0));

endmodule
