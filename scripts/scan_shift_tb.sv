// Scan shift through every chain of the routed netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire mbr_tready;
  wire hw_tready;
  wire eg_tvalid;
  wire [255:0] eg_tdata;
  wire [15:0] eg_tuser;
  wire eg_tlast;

  askim_rre dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbr_tvalid (1'b0),
    .mbr_tready (mbr_tready),
    .mbr_tdata  (256'b0),
    .mbr_tuser  (16'b0),
    .mbr_tlast  (1'b0),
    .hw_tvalid  (1'b0),
    .hw_tready  (hw_tready),
    .hw_tdata   (256'b0),
    .hw_tuser   (16'b0),
    .hw_tlast   (1'b0),
    .eg_tvalid  (eg_tvalid),
    .eg_tready  (1'b0),
    .eg_tdata   (eg_tdata),
    .eg_tuser   (eg_tuser),
    .eg_tlast   (eg_tlast),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #2.5 clk = !clk;

  int unsigned lengths [CHAINS];
  bit pattern [CHAINS][$];
  int failures [CHAINS];
  int checked [CHAINS];
  int longest;

  // Each flop's SI takes the previous flop's QN, so a bit that leaves a chain of odd
  // length comes out inverted.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
    end
    longest = 0;
    foreach (lengths[chain]) begin
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle - lengths[chain]] ^ lengths[chain][0])) begin
            failures[chain]++;
          end
          checked[chain]++;
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits out of place", chain, lengths[chain], failures[chain], checked[chain]);
    end
    if (failures.sum() != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule

// The shift needs no memory contents, so the macros are stubs that drive zero.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  assign rd_out = '0;
endmodule

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);
  assign rdata_out = '0;
endmodule
