// Simulation model of the kit's 256 x 128 single-port SRAM macro

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // A write replaces the row. The read port keeps its last value while the
  // macro is idle or writing, so an idle macro never drives unknowns.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // pin checks
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      assert (!$isunknown({ce_in, we_in, addr_in}))
        else $error("fakeram_256x128: unknown enable, write enable or address");
    end
  end

endmodule
