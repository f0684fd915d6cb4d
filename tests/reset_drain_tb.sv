// Reset while completion records leave on egress
//
// Records of STATUS_CLEAR packets wait in the completion queue behind a low eg_tready. Each
// trial raises eg_tready and asserts rst_n between edges a given number of edges later, one
// more in each trial, so that the resets fall on every step of the queue's drain. After each
// reset the interface page's Reset section holds at the ports: every record is discarded, so
// eg_tvalid stays low until a packet is sent; the readies rise; one packet then returns
// exactly one COMMAND record with a clear status; and behind a low eg_tready the port takes
// at least 128 packets, one for each record the completion queue holds, before it holds one,
// and every record then leaves in order once eg_tready rises.
//
// Checks read the ports only. One internal signal, the egress's pending completion-queue
// read, is sampled at each reset to count the trials whose reset fell on such a read; the run
// fails when none did, since the sweep would then miss the case it is written for.

`timescale 1ns/1ps

module reset_drain_tb;

  localparam real PERIOD = 0.909;
  localparam int  TRIALS = 30;
  localparam int  QUEUED = 10;
  localparam int  QUEUE_RECORDS = 128;
  localparam int  READY_LIMIT = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         mbr_tvalid = 1'b0;
  logic         mbr_tready;
  logic [255:0] mbr_tdata = '0;
  logic [15:0]  mbr_tuser = '0;
  logic         mbr_tlast = 1'b0;
  logic         hw_tvalid = 1'b0;
  logic         hw_tready;
  logic [255:0] hw_tdata = '0;
  logic [15:0]  hw_tuser = '0;
  logic         hw_tlast = 1'b0;
  logic         eg_tvalid;
  logic         eg_tready = 1'b0;
  logic [255:0] eg_tdata;
  logic [15:0]  eg_tuser;
  logic         eg_tlast;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  int checks = 0;
  int failures = 0;
  int on_pending_read = 0;
  int records_before_reset = 0;
  int most_taken = 0;
  int least_taken = 1 << 30;

  askim_rre dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20)
        $display("FAIL at %0t: %s", $realtime, what);
    end
  endfunction

  // inputs change 0.1 ns after a rising edge; outputs are read just before the next one
  task automatic next_edge();
    @(posedge clk);
    #0.1;
  endtask

  task automatic sample();
    #(PERIOD - 0.2);
  endtask

  // one STATUS_CLEAR packet, offered for at most `limit` edges; `taken` says whether it went
  // (a packet not taken stays valid when `keep` is set, as AXI4-Stream asks)
  task automatic send_clear(input int slot, input logic [15:0] clear, input int limit,
                            input bit keep, output bit taken);
    int waited = 0;
    mbr_tvalid = 1'b1;
    mbr_tuser = '0;
    mbr_tuser[15] = 1'b1;
    mbr_tuser[10:7] = 4'(slot);
    mbr_tdata = '0;
    mbr_tdata[3:0] = 4'd5;
    mbr_tdata[31:16] = clear;
    taken = 1'b0;
    while (!taken && waited < limit) begin
      sample();
      taken = mbr_tready === 1'b1;
      next_edge();
      waited++;
    end
    if (taken || !keep) begin
      mbr_tvalid = 1'b0;
      mbr_tuser = '0;
      mbr_tdata = '0;
    end
  endtask

  function automatic bit is_clear_record(int slot);
    return eg_tvalid === 1'b1 && eg_tuser === {1'b1, 4'b0, 4'(slot), 7'b0} && eg_tlast === 1'b1 &&
           eg_tdata[3:0] === 4'd1 && eg_tdata[7:4] === 4'd5 && eg_tdata[8] === 1'b0 &&
           eg_tdata[15:12] === 4'(slot);
  endfunction

  task automatic wait_readies(string when);
    int waited = 0;
    while (!(mbr_tready === 1'b1 && hw_tready === 1'b1) && waited < READY_LIMIT) begin
      sample();
      check(eg_tvalid === 1'b0, $sformatf("eg_tvalid %b before the readies rose, %s", eg_tvalid, when));
      next_edge();
      waited++;
    end
    check(mbr_tready === 1'b1 && hw_tready === 1'b1,
          $sformatf("readies not up %0d edges after reset, %s", READY_LIMIT, when));
  endtask

  // assert rst_n between edges, check that the ports close at once, release it
  task automatic pulse_reset(string when);
    #(PERIOD * 0.2);
    rst_n = 1'b0;
    #(PERIOD * 0.1);
    check(mbr_tready === 1'b0 && hw_tready === 1'b0 && eg_tvalid === 1'b0,
          $sformatf("ports not closed at once by reset, %s", when));
    repeat (3) @(posedge clk);
    #(PERIOD * 0.4);
    rst_n = 1'b1;
    next_edge();
  endtask

  // the queue after a reset: one packet, one record, then a full queue and its records
  task automatic check_queue_after_reset(string when);
    bit taken;
    int seen;
    int offered;
    bit held_taken;
    eg_tready = 1'b1;
    send_clear(9, 16'hFFFF, 20, 1'b0, taken);
    check(taken, $sformatf("first packet not taken in 20 edges, %s", when));
    seen = 0;
    for (int i = 0; i < 60; i++) begin
      sample();
      if (eg_tvalid === 1'b1) begin
        seen++;
        check(is_clear_record(9) && eg_tdata[47:32] === 16'h0000,
              $sformatf("first record after reset: tuser %h tdata[95:0] %h, expected COMMAND of STATUS_CLEAR, slot 9, status 0, %s",
                        eg_tuser, eg_tdata[95:0], when));
      end
      next_edge();
    end
    check(seen == 1, $sformatf("%0d records for one packet, %s", seen, when));

    // With eg_tready low the port takes packets until the queue has no room; every one of
    // them then returns its record in order.
    eg_tready = 1'b0;
    taken = 1'b1;
    offered = 0;
    while (taken && offered < 2 * QUEUE_RECORDS) begin
      send_clear(offered % 12, 16'h0000, 40, 1'b1, taken);
      if (taken)
        offered++;
    end
    check(offered >= QUEUE_RECORDS && offered < 2 * QUEUE_RECORDS,
          $sformatf("%0d packets taken with a low eg_tready, expected from %0d records until the port holds, %s",
                    offered, QUEUE_RECORDS, when));
    if (most_taken < offered)
      most_taken = offered;
    if (least_taken > offered)
      least_taken = offered;
    seen = 0;
    eg_tready = 1'b1;
    for (int i = 0; i < 4 * QUEUE_RECORDS + 40; i++) begin
      sample();
      held_taken = mbr_tvalid === 1'b1 && mbr_tready === 1'b1;
      if (eg_tvalid === 1'b1) begin
        check(seen <= offered && is_clear_record(seen % 12),
              $sformatf("record %0d of the full queue: tuser %h tdata[15:0] %h, %s", seen + 1,
                        eg_tuser, eg_tdata[15:0], when));
        seen++;
      end
      next_edge();
      if (held_taken) begin
        mbr_tvalid = 1'b0;
        mbr_tuser = '0;
        mbr_tdata = '0;
      end
    end
    check(mbr_tvalid === 1'b0, $sformatf("the held packet was not taken once the queue drained, %s", when));
    check(seen == offered + 1, $sformatf("%0d records from %0d packets with the held one, %s", seen,
                                         offered + 1, when));
  endtask

  initial begin
    bit taken;
    int seen;
    string when;

    #0.1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(PERIOD * 0.4);
    rst_n = 1'b1;
    next_edge();
    wait_readies("after the first reset");

    for (int trial = 0; trial < TRIALS; trial++) begin
      when = $sformatf("trial %0d (reset %0d edges after eg_tready rose)", trial, trial);

      // records wait behind a low eg_tready
      eg_tready = 1'b0;
      for (int i = 0; i < QUEUED; i++) begin
        send_clear(i, 16'h0000, 20, 1'b0, taken);
        check(taken, $sformatf("queued packet %0d not taken, %s", i, when));
      end
      repeat (40) next_edge();
      sample();
      check(eg_tvalid === 1'b1, $sformatf("no record waiting on egress, %s", when));
      next_edge();

      // drain for `trial` edges, then reset between edges
      eg_tready = 1'b1;
      seen = 0;
      for (int e = 0; e < trial; e++) begin
        sample();
        if (eg_tvalid === 1'b1) begin
          check(is_clear_record(seen), $sformatf("record %0d before reset: tuser %h tdata[15:0] %h, %s",
                                                 seen, eg_tuser, eg_tdata[15:0], when));
          seen++;
        end
        next_edge();
      end
      records_before_reset += seen;
      if (dut.u_egress.cpl_read_pending_q === 1'b1)
        on_pending_read++;
      pulse_reset(when);

      // nothing of the discarded records may leave
      wait_readies(when);
      for (int i = 0; i < 100; i++) begin
        sample();
        check(eg_tvalid === 1'b0, $sformatf("eg_tvalid high %0d edges after the readies rose with nothing sent, %s",
                                            i, when));
        next_edge();
      end
      check_queue_after_reset(when);
    end

    $display("reset_drain: %0d trials, %0d records taken before the resets, %0d resets on a pending completion-queue read",
             TRIALS, records_before_reset, on_pending_read);
    $display("reset_drain: %0d to %0d packets taken behind a low eg_tready before the port held one",
             least_taken, most_taken);
    check(on_pending_read > 0, "no reset fell on a pending completion-queue read");
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
