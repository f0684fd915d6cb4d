// Clock edges at each RAM clock pin against the cycles that access it

module ram_clock_count #(
  parameter string PORT = "clk"
) (
  input logic clk,
  input logic macro_clk,
  input logic access
);

  longint cycles = 0;
  longint accesses = 0;
  longint edges = 0;
  longint idle_edges = 0;
  longint missed_edges = 0;
  longint unknown = 0;

  bit cycle_open = 0;
  bit access_sampled = 0;
  int edges_in_cycle = 0;

  // The access is sampled at the free clock's edge, ahead of the registers' updates.
  always @(posedge clk) begin
    cycles++;
    cycle_open = 1;
    if (access === 1'bx || access === 1'bz) begin
      unknown++;
      access_sampled = 0;
    end else begin
      access_sampled = access;
    end
    if (access_sampled) begin
      accesses++;
    end
  end

  always @(macro_clk) begin
    if (macro_clk === 1'b1) begin
      edges++;
      edges_in_cycle++;
    end else if (macro_clk !== 1'b0) begin
      unknown++;
    end
  end

  // A cycle runs from one falling edge of the free clock to the next, so that the gated
  // edge counts in its own cycle whichever of the two rising edges is seen first.
  task automatic close_cycle();
    if (cycle_open || edges_in_cycle > 0) begin
      if (edges_in_cycle > 0 && !access_sampled) begin
        idle_edges++;
      end
      if (edges_in_cycle == 0 && access_sampled) begin
        missed_edges++;
      end
      cycle_open = 0;
      edges_in_cycle = 0;
    end
  endtask

  always @(negedge clk) begin
    close_cycle();
  end

  final begin
    close_cycle();
    $display("RAM_CLOCK %m %s %0d %0d %0d %0d %0d %0d", PORT, cycles, accesses, edges, idle_edges,
             missed_edges, unknown);
  end

endmodule

bind rre_sram_256x128 ram_clock_count #(.PORT("clk")) u_clock_count (
  .clk       (clk),
  .macro_clk (u_macro.clk),
  .access    (u_macro.ce_in)
);

bind rre_sram_2p_128x64 ram_clock_count #(.PORT("wclk")) u_write_clock_count (
  .clk       (clk),
  .macro_clk (u_macro.wclk),
  .access    (u_macro.wen_in)
);

bind rre_sram_2p_128x64 ram_clock_count #(.PORT("rclk")) u_read_clock_count (
  .clk       (clk),
  .macro_clk (u_macro.rclk),
  .access    (u_macro.ren_in)
);

// Accesses at each RAM port against the unit's own record of what needs the RAM
//
// A bank port is needed in the cycle itself. A queue port is needed in a cycle after which
// its pointer has advanced, so that cycle is judged at the next edge, and an access in the
// last cycle of the run is left unjudged and counted as unknown.

module ram_need_count #(
  parameter string RAM = "",
  parameter string PORT = "clk",
  parameter bit BY_POINTER = 1'b0,
  parameter int POINTER_BITS = 1
) (
  input logic                    clk,
  input logic                    access,
  input logic                    needed,
  input logic [POINTER_BITS-1:0] pointer
);

  longint cycles = 0;
  longint needs = 0;
  longint unneeded = 0;
  longint unmet = 0;
  longint unknown = 0;

  bit have_previous = 0;
  logic previous_access;
  logic [POINTER_BITS-1:0] previous_pointer;

  task automatic judge(logic enabled, logic wanted);
    cycles++;
    if ($isunknown(enabled) || $isunknown(wanted)) begin
      unknown++;
    end else begin
      if (wanted) begin
        needs++;
      end
      if (enabled && !wanted) begin
        unneeded++;
      end
      if (wanted && !enabled) begin
        unmet++;
      end
    end
  endtask

  // sampled at the free clock's edge, ahead of the registers' updates
  always @(posedge clk) begin
    if (!BY_POINTER) begin
      judge(access, needed);
    end else begin
      // The pointers are unknown until the first reset edge, and such a cycle is left out
      // only when its port was idle.
      if (have_previous) begin
        if ($isunknown(pointer) || $isunknown(previous_pointer)) begin
          if (previous_access !== 1'b0) begin
            judge(previous_access, 1'bx);
          end
        end else begin
          judge(previous_access, pointer != previous_pointer);
        end
      end
      have_previous = 1;
      previous_access = access;
      previous_pointer = pointer;
    end
  end

  final begin
    if (BY_POINTER && have_previous && previous_access !== 1'b0) begin
      unknown++;
    end
    $display("RAM_NEED %m %s %s %0d %0d %0d %0d %0d", RAM, PORT, cycles, needs, unneeded, unmet,
             unknown);
  end

endmodule

// bank RAMs: read at R, write at W, sweep after reset
bind rre_acc_bank ram_need_count #(.RAM("u_sram_lo"), .PORT("clk")) u_sram_lo_need (
  .clk     (clk),
  .access  (u_sram_lo.u_macro.ce_in),
  .needed  (rst_sync_n && (bi_valid_q || (w_valid_q && w_write_q) || sweep_active_q)),
  .pointer (1'b0)
);

bind rre_acc_bank ram_need_count #(.RAM("u_sram_hi"), .PORT("clk")) u_sram_hi_need (
  .clk     (clk),
  .access  (u_sram_hi.u_macro.ce_in),
  .needed  (rst_sync_n && (bi_valid_q || (w_valid_q && w_write_q) || sweep_active_q)),
  .pointer (1'b0)
);

// queue RAMs: one access for every step of a pointer
bind rre_egress ram_need_count #(
  .RAM ("u_cmd_queue"), .PORT ("wclk"), .BY_POINTER (1'b1), .POINTER_BITS (7)
) u_cmd_queue_write_need (
  .clk     (clk),
  .access  (u_cmd_queue.u_macro.wen_in),
  .needed  (1'b0),
  .pointer (cmd_write_pointer_q)
);

bind rre_egress ram_need_count #(
  .RAM ("u_cmd_queue"), .PORT ("rclk"), .BY_POINTER (1'b1), .POINTER_BITS (7)
) u_cmd_queue_read_need (
  .clk     (clk),
  .access  (u_cmd_queue.u_macro.ren_in),
  .needed  (1'b0),
  .pointer (cmd_read_pointer_q)
);

bind rre_egress ram_need_count #(
  .RAM ("u_cpl_queue"), .PORT ("wclk"), .BY_POINTER (1'b1), .POINTER_BITS (7)
) u_cpl_queue_write_need (
  .clk     (clk),
  .access  (u_cpl_queue.u_macro.wen_in),
  .needed  (1'b0),
  .pointer (cpl_write_pointer_q)
);

bind rre_egress ram_need_count #(
  .RAM ("u_cpl_queue"), .PORT ("rclk"), .BY_POINTER (1'b1), .POINTER_BITS (7)
) u_cpl_queue_read_need (
  .clk     (clk),
  .access  (u_cpl_queue.u_macro.ren_in),
  .needed  (1'b0),
  .pointer (cpl_read_pointer_q)
);
