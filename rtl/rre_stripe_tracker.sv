// Slot table. A slot is opened by the decoder, collects its members' last
// beats (rebuild) or waits for a flush (parity), and drains once it takes no
// more beats. When nothing of a draining slot is left in flight its job goes
// to egress, and the slot is free again when egress reports the job done.

module rre_stripe_tracker
  import rre_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_sync_n,

  // member beat at D
  input  logic                                 check_valid,
  input  logic [NUM_SLOTS-1:0]                 check_slot,
  input  logic [NUM_MEMBERS-1:0]               check_member,
  input  logic                                 check_last,
  output logic [3:0]                           member_error,
  input  logic                                 beat_accept,

  // commands from the decoder
  input  logic                                 open_rebuild,
  input  logic                                 open_parity,
  input  logic                                 flush,
  input  logic                                 discard,
  input  logic [SLOT_BITS-1:0]                 command_slot,
  input  logic [NUM_MEMBERS-1:0]               command_mask,
  input  logic [SEED_BITS-1:0]                 command_old_seed,
  input  logic [SEED_BITS-1:0]                 command_new_seed,
  input  logic [SLOT_BITS-1:0]                 command_destination,

  // slot states
  output logic [NUM_SLOTS-1:0]                 slot_free,
  output logic [NUM_SLOTS-1:0]                 rebuild_receiving,
  output logic [NUM_SLOTS-1:0]                 parity_receiving,

  // beats not yet landed
  input  logic [NUM_SLOTS-1:0]                 outstanding,
  input  logic [NUM_SLOTS-1:0]                 fold_busy,

  // jobs
  output logic                                 job_valid,
  output job_kind_t                            job_kind,
  output logic [SLOT_BITS-1:0]                 job_slot,
  input  logic                                 job_done,
  input  logic [SLOT_BITS-1:0]                 job_done_slot,

  // rebuild fields for egress
  output logic [NUM_SLOTS-1:0][SEED_BITS-1:0]  slot_old_seed,
  output logic [NUM_SLOTS-1:0][SEED_BITS-1:0]  slot_new_seed,
  output logic [NUM_SLOTS-1:0][SLOT_BITS-1:0]  slot_destination,
  output logic [NUM_SLOTS-1:0]                 slot_destination_live
);

  slot_state_t [NUM_SLOTS-1:0]                 state_q;
  job_kind_t [NUM_SLOTS-1:0]                   job_q;
  logic [NUM_SLOTS-1:0][NUM_MEMBERS-1:0]       expected_q;
  logic [NUM_SLOTS-1:0][NUM_MEMBERS-1:0]       complete_q;
  logic [NUM_SLOTS-1:0][SEED_BITS-1:0]         old_seed_q;
  logic [NUM_SLOTS-1:0][SEED_BITS-1:0]         new_seed_q;
  logic [NUM_SLOTS-1:0][SLOT_BITS-1:0]         destination_q;

  logic [NUM_SLOTS-1:0] draining;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_free[s] = (state_q[s] == SLOT_FREE);
      rebuild_receiving[s] = (state_q[s] == SLOT_RECV_REBUILD);
      parity_receiving[s] = (state_q[s] == SLOT_RECV_PARITY);
      draining[s] = (state_q[s] == SLOT_DRAINING);
    end
  end

  // member beat checks, first failure only; slot and member come one-hot
  logic                   check_open;
  logic [NUM_MEMBERS-1:0] check_expected;
  logic [NUM_MEMBERS-1:0] check_complete;
  logic                   member_expected;
  logic                   member_complete;

  always_comb begin
    check_expected = '0;
    check_complete = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      check_expected = check_expected | (check_slot[s] ? expected_q[s] : '0);
      check_complete = check_complete | (check_slot[s] ? complete_q[s] : '0);
    end
  end

  assign check_open = |(check_slot & rebuild_receiving);
  assign member_expected = |(check_member & check_expected);
  assign member_complete = |(check_member & check_complete);

  always_comb begin
    member_error = '0;
    if (check_valid) begin
      if (!check_open) begin
        member_error[STATUS_MBR_SLOT] = 1'b1;
      end else if (!member_expected) begin
        member_error[STATUS_MBR_MEMBER] = 1'b1;
      end else if (member_complete && !check_last) begin
        member_error[STATUS_MBR_AFTER_LAST] = 1'b1;
      end else if (member_complete) begin
        member_error[STATUS_MBR_SECOND_LAST] = 1'b1;
      end
    end
  end

  // job push: a draining slot with nothing in flight, lowest first
  logic [NUM_SLOTS-1:0] landed;
  logic [NUM_SLOTS-1:0] push;

  assign landed = draining & ~outstanding & ~fold_busy;

  always_comb begin
    push = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (landed[s]) begin
        push = '0;
        push[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      job_valid <= 1'b0;
      job_kind <= JOB_RELOCATE;
      job_slot <= '0;
    end else begin
      job_valid <= |push;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (push[s]) begin
          job_kind <= job_q[s];
          job_slot <= SLOT_BITS'(s);
        end
      end
    end
  end

  // slot events; a slot drains when its last expected member completes
  logic                 member_done;
  logic [NUM_SLOTS-1:0] open_slot;
  logic [NUM_SLOTS-1:0] last_slot;
  logic [NUM_SLOTS-1:0] command_here;

  assign member_done = ((check_complete | check_member) == check_expected);

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      command_here[s] = (command_slot == SLOT_BITS'(s));
      open_slot[s] = open_rebuild && command_here[s];
      last_slot[s] = beat_accept && check_last && check_slot[s];
    end
  end

  // slot states
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        state_q[s] <= SLOT_FREE;
      end
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (open_slot[s]) begin
          state_q[s] <= SLOT_RECV_REBUILD;
        end else if (command_here[s] && open_parity) begin
          state_q[s] <= SLOT_RECV_PARITY;
        end else if (command_here[s] && (flush || discard)) begin
          state_q[s] <= SLOT_DRAINING;
        end else if (last_slot[s] && member_done) begin
          state_q[s] <= SLOT_DRAINING;
        end else if (push[s]) begin
          state_q[s] <= SLOT_PASSES;
        end else if (job_done_slot == SLOT_BITS'(s) && job_done) begin
          state_q[s] <= SLOT_FREE;
        end
      end
    end
  end

  // job of a draining slot, set as it starts to drain
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (command_here[s] && flush) begin
        job_q[s] <= JOB_FLUSH;
      end else if (command_here[s] && discard) begin
        job_q[s] <= JOB_ABANDON;
      end else if (last_slot[s]) begin
        job_q[s] <= JOB_RELOCATE;
      end
    end
  end

  // members complete and rebuild fields, set up at the open
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (open_slot[s]) begin
        complete_q[s] <= '0;
        expected_q[s] <= command_mask;
        old_seed_q[s] <= command_old_seed;
        new_seed_q[s] <= command_new_seed;
        destination_q[s] <= command_destination;
      end else if (last_slot[s]) begin
        complete_q[s] <= complete_q[s] | check_member;
      end
    end
  end

  assign slot_old_seed = old_seed_q;
  assign slot_new_seed = new_seed_q;
  assign slot_destination = destination_q;

  // A flush closes the stripe that every rebuild naming its slot was opened
  // for, so that a later fold cannot reach the slot's next stripe.
  logic [NUM_SLOTS-1:0] destination_live_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      destination_live_q <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (open_slot[s]) begin
          destination_live_q[s] <= 1'b1;
        end else if (flush && destination_q[s] == command_slot) begin
          destination_live_q[s] <= 1'b0;
        end
      end
    end
  end

  assign slot_destination_live = destination_live_q;

  // commands reach only slots in the right state
  open_free : assert property (@(posedge clk) disable iff (!rst_sync_n)
    (open_rebuild || open_parity) |-> slot_free[command_slot]);
  flush_parity : assert property (@(posedge clk) disable iff (!rst_sync_n)
    flush |-> parity_receiving[command_slot]);
  discard_rebuild : assert property (@(posedge clk) disable iff (!rst_sync_n)
    discard |-> rebuild_receiving[command_slot]);
  done_passes : assert property (@(posedge clk) disable iff (!rst_sync_n)
    job_done |-> state_q[job_done_slot] == SLOT_PASSES);
  single_source : assert property (@(posedge clk) disable iff (!rst_sync_n)
    $onehot0({open_rebuild, open_parity, flush, discard, beat_accept}));

endmodule
