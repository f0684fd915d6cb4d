// Unit test of the gated RAM wrappers' clock pins

`timescale 1ns/1ps

module ram_clock_gate_tb;

  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic test_enable = 1'b0;

  logic         sram_enable = 1'b0;
  logic         sram_write = 1'b0;
  logic [7:0]   sram_address = '0;
  logic [127:0] sram_write_data = '0;
  logic [127:0] sram_read_data;

  logic        queue_write = 1'b0;
  logic [6:0]  queue_write_address = '0;
  logic [63:0] queue_write_data = '0;
  logic        queue_read = 1'b0;
  logic [6:0]  queue_read_address = '0;
  logic [63:0] queue_read_data;

  int passed = 0;
  int failed = 0;

  rre_sram_256x128 u_sram (
    .clk          (clk),
    .test_enable  (test_enable),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  rre_sram_2p_128x64 u_queue (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (queue_write),
    .write_address (queue_write_address),
    .write_data    (queue_write_data),
    .read_enable   (queue_read),
    .read_address  (queue_read_address),
    .read_data     (queue_read_data)
  );

  always #0.5 clk = ~clk;

  // rising edges at the three macro clock pins in the current cycle
  int sram_edges = 0;
  int write_edges = 0;
  int read_edges = 0;

  always @(posedge u_sram.u_macro.clk) sram_edges++;
  always @(posedge u_queue.u_macro.wclk) write_edges++;
  always @(posedge u_queue.u_macro.rclk) read_edges++;

  // cycles seen of each kind, so that the test shows it reached them all
  int shift_idle = 0;
  int shift_busy = 0;
  int function_idle = 0;
  int function_busy = 0;

  task automatic check_pin(string pin, int edges, logic shift, logic access, int cycle);
    int expected = (shift || access) ? 1 : 0;
    if (edges == expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("ERROR cycle %0d: %s rose %0d times with test_enable %b and enable %b, expected %0d",
                 cycle, pin, edges, shift, access, expected);
      end
    end
    if (shift && !access) shift_idle++;
    if (shift && access) shift_busy++;
    if (!shift && !access) function_idle++;
    if (!shift && access) function_busy++;
  endtask

  // read data through the gates against a copy of what was written
  logic [127:0] sram_rows [256];
  bit           sram_written [256];
  logic [63:0]  queue_rows [128];
  bit           queue_written [128];
  logic [127:0] sram_expected;
  bit           sram_check = 0;
  logic [63:0]  queue_expected;
  bit           queue_check = 0;

  task automatic check_data(string name, logic [127:0] seen, logic [127:0] expected, int cycle);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("ERROR cycle %0d: %s read %h, expected %h", cycle, name, seen, expected);
      end
    end
  endtask

  // what the current cycle drives, for its check at the next falling edge
  logic sram_access;
  logic write_access;
  logic read_access;
  bit   shifting;

  task automatic check_cycle(int cycle);
    check_pin("u_sram clk", sram_edges, shifting, sram_access, cycle);
    check_pin("u_queue wclk", write_edges, shifting, write_access, cycle);
    check_pin("u_queue rclk", read_edges, shifting, read_access, cycle);
    if (sram_check) check_data("u_sram", sram_read_data, sram_expected, cycle);
    if (queue_check) check_data("u_queue", {64'b0, queue_read_data}, {64'b0, queue_expected}, cycle);
  endtask

  initial begin
    int seed;
    int scan_left;
    seed = 1;
    scan_left = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Inputs change at the falling edge, where the cycle before is checked.
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        check_cycle(cycle - 1);
      end
      sram_edges = 0;
      write_edges = 0;
      read_edges = 0;
      if (cycle == CYCLES) begin
        break;
      end

      // scan shift comes in stretches of a few cycles
      if (scan_left > 0) begin
        scan_left--;
      end else if ($urandom_range(99) < 4) begin
        scan_left = $urandom_range(12, 2);
      end
      test_enable = scan_left > 0;

      sram_enable = $urandom_range(99) < 40;
      sram_write = $urandom_range(1);
      sram_address = $urandom_range(255);
      sram_write_data = {$urandom, $urandom, $urandom, $urandom};
      queue_write = $urandom_range(99) < 30;
      queue_write_address = $urandom_range(127);
      queue_write_data = {$urandom, $urandom};
      queue_read = $urandom_range(99) < 30;
      queue_read_address = $urandom_range(127);
      shifting = test_enable;
      sram_access = sram_enable;
      write_access = queue_write;
      read_access = queue_read;

      // The macro reads the old row when both ports meet on one, so the check skips those.
      sram_check = sram_enable && !sram_write && sram_written[sram_address];
      sram_expected = sram_rows[sram_address];
      queue_check = queue_read && queue_written[queue_read_address]
                    && !(queue_write && queue_write_address == queue_read_address);
      queue_expected = queue_rows[queue_read_address];
      if (sram_enable && sram_write) begin
        sram_rows[sram_address] = sram_write_data;
        sram_written[sram_address] = 1;
      end
      if (queue_write) begin
        queue_rows[queue_write_address] = queue_write_data;
        queue_written[queue_write_address] = 1;
      end
    end

    $display("cycles: %0d in shift idle, %0d in shift busy, %0d idle, %0d busy (pin cycles)",
             shift_idle, shift_busy, function_idle, function_busy);
    if (shift_idle == 0 || shift_busy == 0 || function_idle == 0 || function_busy == 0) begin
      failed++;
      $display("ERROR a kind of cycle was never reached");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
