// Four-state check: no control output is unknown once reset has acted

`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         mbr_tvalid;
  logic         mbr_tready;
  logic [255:0] mbr_tdata;
  logic [15:0]  mbr_tuser;
  logic         mbr_tlast;
  logic         hw_tvalid;
  logic         hw_tready;
  logic [255:0] hw_tdata;
  logic [15:0]  hw_tuser;
  logic         hw_tlast;
  logic         eg_tvalid;
  logic         eg_tready;
  logic [255:0] eg_tdata;
  logic [15:0]  eg_tuser;
  logic         eg_tlast;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  int           failures = 0;
  int           checks = 0;
  int           max_cycles = 400;

  askim_rre dut (.*);

  always #0.4545 clk = ~clk;

  // control outputs only; data outputs may carry X while tvalid is low
  task automatic check_controls(input string when);
    checks++;
    if ($isunknown({mbr_tready, hw_tready, eg_tvalid, scan_out})) begin
      failures++;
      $display("unknown control output %s: mbr_tready %b hw_tready %b eg_tvalid %b scan_out %b",
               when, mbr_tready, hw_tready, eg_tvalid, scan_out);
    end
    if (eg_tvalid === 1'b1 && $isunknown({eg_tuser, eg_tlast})) begin
      failures++;
      $display("unknown egress sideband %s", when);
    end
  endtask

  initial begin
    // Data inputs stay unknown throughout; only valids, ready and scan are driven.
    mbr_tvalid = 1'b0;
    mbr_tdata = 'x;
    mbr_tuser = 'x;
    mbr_tlast = 1'bx;
    hw_tvalid = 1'b0;
    hw_tdata = 'x;
    hw_tuser = 'x;
    hw_tlast = 1'bx;
    eg_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;

    // asynchronous assertion between edges: the readies must be known at once
    #0.1;
    rst_n = 1'b0;
    #0.1;
    check_controls("while rst_n is low before any edge");
    repeat (4) @(posedge clk);
    #0.1;
    check_controls("during reset");
    rst_n = 1'b1;

    for (int cycle = 0; cycle < max_cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      check_controls($sformatf("at cycle %0d after reset", cycle));
    end

    if (mbr_tready !== 1'b1 || hw_tready !== 1'b1) begin
      failures++;
      $display("readies not up %0d cycles after reset", max_cycles);
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
