// Configuration packet decoder and status register. A packet at member D is
// checked against the slot table and either takes effect or is refused at the
// end of the cycle, and its COMMAND record goes to the completion queue in the
// same cycle. It waits at D while the queue lacks room, and a flush also waits
// until the host beats held at the port when it arrived have passed host D.

module rre_cfg_decoder
  import rre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,

  // packet at member D
  input  logic                   packet_valid,
  input  logic [SLOT_BITS-1:0]   packet_slot,
  input  logic [NUM_SLOTS-1:0]   packet_slot_onehot,
  // bits 15:4 of a packet carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PACKET_BITS-1:0] packet_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   packet_done,

  // slot states
  input  logic [NUM_SLOTS-1:0]   slot_free,
  input  logic [NUM_SLOTS-1:0]   rebuild_receiving,
  input  logic [NUM_SLOTS-1:0]   parity_receiving,

  // room for the record, host beats ahead of a flush
  input  logic                   cpl_room,
  input  logic [1:0]             hw_pending,
  input  logic                   hw_passed,

  // commands to the tracker
  output logic                   open_rebuild,
  output logic                   open_parity,
  output logic                   flush,
  output logic                   discard,
  output logic [SLOT_BITS-1:0]   command_slot,
  output logic [NUM_MEMBERS-1:0] command_mask,
  output logic [SEED_BITS-1:0]   command_old_seed,
  output logic [SEED_BITS-1:0]   command_new_seed,
  output logic [SLOT_BITS-1:0]   command_destination,

  // COMMAND record, with the status register as found
  output logic                   record_valid,
  output logic [3:0]             record_opcode,
  output logic                   record_refused,
  output logic [SLOT_BITS-1:0]   record_slot,

  // error events
  input  logic [3:0]             member_error,
  input  logic                   hw_slot_error,
  input  logic                   fold_error,

  // status register
  input  logic                   status_reserved,
  output logic [STATUS_BITS-1:0] status
);

  localparam int EVENT_BITS = STATUS_FOLD_SLOT + 1;

  logic [3:0] code;

  assign code = packet_data[PACKET_CODE_LSB +: 4];
  assign command_slot = packet_slot;
  assign command_mask = packet_data[PACKET_MASK_LSB +: NUM_MEMBERS];
  assign command_old_seed = packet_data[PACKET_OLD_SEED_LSB +: SEED_BITS];
  assign command_new_seed = packet_data[PACKET_NEW_SEED_LSB +: SEED_BITS];
  assign command_destination = packet_data[PACKET_DESTINATION_LSB +: SLOT_BITS];

  // slot and destination states; codes past the last slot match none
  logic is_free;
  logic is_rebuild;
  logic is_parity;
  logic destination_parity;

  always_comb begin
    destination_parity = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (command_destination == SLOT_BITS'(s)) begin
        destination_parity = parity_receiving[s];
      end
    end
  end

  assign is_free = |(packet_slot_onehot & slot_free);
  assign is_rebuild = |(packet_slot_onehot & rebuild_receiving);
  assign is_parity = |(packet_slot_onehot & parity_receiving);

  // refusals
  logic busy;
  logic bad;

  always_comb begin
    busy = 1'b0;
    bad = 1'b0;
    case (code)
      CMD_OPEN_REBUILD: begin
        busy = !is_free;
        bad = is_free && (command_mask == '0 || command_destination == packet_slot || !destination_parity);
      end
      CMD_OPEN_PARITY: begin
        busy = !is_free;
      end
      CMD_FLUSH: begin
        bad = !is_parity;
      end
      CMD_DISCARD: begin
        bad = !is_rebuild;
      end
      CMD_STATUS_CLEAR: begin
        bad = 1'b0;
      end
      default: begin
        bad = 1'b1;
      end
    endcase
  end

  // Flush wait. The host beats held at the port when the flush first reaches D
  // are counted, and the flush waits until that many have passed host D. The
  // count is only read from registers, so the last of them is seen a cycle
  // after it passed, which keeps the host's D stage off the packet's path.
  logic       flush_counting;
  logic       flush_armed_q;
  logic [1:0] flush_left_q;
  logic [1:0] flush_base;
  logic [1:0] flush_left;
  logic       flush_ready;

  assign flush_counting = packet_valid && code == CMD_FLUSH && !bad;
  assign flush_base = flush_armed_q ? flush_left_q : hw_pending;
  assign flush_left = flush_base - {1'b0, hw_passed && flush_base != 2'd0};
  assign flush_ready = !flush_counting || flush_base == 2'd0;

  assign packet_done = packet_valid && cpl_room && flush_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flush_armed_q <= 1'b0;
      flush_left_q <= '0;
    end else begin
      flush_armed_q <= flush_counting && !packet_done;
      flush_left_q <= flush_left;
    end
  end

  // effects
  assign open_rebuild = packet_done && code == CMD_OPEN_REBUILD && !busy && !bad;
  assign open_parity = packet_done && code == CMD_OPEN_PARITY && !busy;
  assign flush = packet_done && code == CMD_FLUSH && !bad;
  assign discard = packet_done && code == CMD_DISCARD && !bad;

  assign record_valid = packet_done;
  assign record_opcode = code;
  assign record_refused = busy || bad;
  assign record_slot = packet_slot;

  // status register: an event wins over a clear of its bit
  logic                  status_clear;
  logic [EVENT_BITS-1:0] status_q;
  logic [EVENT_BITS-1:0] events;
  logic [EVENT_BITS-1:0] clear;

  always_comb begin
    events = '0;
    events[STATUS_MBR_SLOT] = member_error[STATUS_MBR_SLOT];
    events[STATUS_MBR_MEMBER] = member_error[STATUS_MBR_MEMBER];
    events[STATUS_MBR_AFTER_LAST] = member_error[STATUS_MBR_AFTER_LAST];
    events[STATUS_MBR_SECOND_LAST] = member_error[STATUS_MBR_SECOND_LAST];
    events[STATUS_HW_SLOT] = hw_slot_error;
    events[STATUS_OPEN_BUSY] = packet_done && busy;
    events[STATUS_CMD_BAD] = packet_done && bad;
    events[STATUS_FOLD_SLOT] = fold_error;
  end

  assign status_clear = packet_done && code == CMD_STATUS_CLEAR;
  assign clear = status_clear ? packet_data[PACKET_MASK_LSB +: EVENT_BITS] : '0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~clear) | events;
    end
  end

  always_comb begin
    status = '0;
    status[EVENT_BITS-1:0] = status_q;
    status[STATUS_RESERVED] = status_reserved;
  end

endmodule
