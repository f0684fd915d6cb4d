// Simulation model of the kit's 128 x 64 two-port register file macro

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

  logic [63:0] memory [128];

  // A mask bit at one writes its data bit. A read of the row being written
  // at the same edge returns the old contents. The read port holds its last
  // value while idle.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // pin checks
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      assert (!$isunknown({wen_in, waddr_in, wmask_in}))
        else $error("fakeregfile_128x64: unknown write enable, address or mask");
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      assert (!$isunknown({ren_in, raddr_in}))
        else $error("fakeregfile_128x64: unknown read enable or address");
    end
  end

endmodule
