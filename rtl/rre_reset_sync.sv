// Reset synchroniser: asserted asynchronously, released after two clock edges

module rre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first_stage_q;
  logic second_stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage_q <= 1'b0;
      second_stage_q <= 1'b0;
    end else begin
      first_stage_q <= 1'b1;
      second_stage_q <= first_stage_q;
    end
  end

  assign rst_sync_n = second_stage_q;

endmodule
