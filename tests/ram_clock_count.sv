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
