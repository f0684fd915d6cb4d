// The bank holds 256 rows of one beat in two 256 x 128 SRAMs and adds beats
// into them by read-modify-write. A new operation is registered at BI, reads
// its row at R, XORs the row with its beat at M and writes the sum (or zero,
// for a read-and-clear) at W. A beat merged one cycle after its operation's
// grant joins the beat on its way from BI to RM, and one merged two cycles
// after joins the XOR at M, so every beat is added exactly once. After reset
// the bank writes zero to all 256 rows before it reports sweep_done.

module rre_acc_bank
  import rre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,
  input  logic                 x_valid,
  input  bank_op_t             x_op,
  input  logic [ROW_BITS-1:0]  x_row,
  input  logic [BEAT_BITS-1:0] x_beat,
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_data,
  output logic                 sweep_done
);

  localparam int HALF_BITS = BEAT_BITS / 2;
  localparam logic [ROW_BITS-1:0] LAST_ROW = '1;

  logic gated_clk;
  logic datapath_enable;

  logic new_operation;
  logic merge_read;
  logic merge_modify;

  logic bi_valid_q;
  logic bi_write_q;
  logic bi_keep_q;
  logic bi_output_q;
  logic [ROW_BITS-1:0] bi_row_q;
  logic [BEAT_BITS-1:0] bi_beat_q;

  logic rm_valid_q;
  logic rm_write_q;
  logic rm_keep_q;
  logic rm_output_q;
  logic [ROW_BITS-1:0] rm_row_q;
  logic [BEAT_BITS-1:0] rm_beat_q;

  logic w_valid_q;
  logic w_write_q;
  logic w_keep_q;
  logic w_output_q;
  logic [ROW_BITS-1:0] w_row_q;
  logic [BEAT_BITS-1:0] w_data_q;

  logic sweep_active_q;
  logic [ROW_BITS-1:0] sweep_row_q;

  logic w_write;
  logic sram_enable;
  logic sram_write;
  logic [ROW_BITS-1:0] sram_address;
  logic [BEAT_BITS-1:0] sram_write_data;
  logic [BEAT_BITS-1:0] sram_read_data;

  // operation decode
  assign new_operation = x_valid && (x_op == OP_RMW || x_op == OP_READ || x_op == OP_READ_CLEAR);
  assign merge_read = x_valid && (x_op == OP_MERGE_R);
  assign merge_modify = x_valid && (x_op == OP_MERGE_M);

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bi_valid_q <= 1'b0;
      rm_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      bi_valid_q <= new_operation;
      rm_valid_q <= bi_valid_q;
      w_valid_q <= rm_valid_q;
    end
  end

  // Each stage holds an operation for one cycle only, so the data registers
  // load whenever the gate is open and the valids tell what they hold.
  assign datapath_enable = !rst_sync_n || x_valid || bi_valid_q || rm_valid_q;

  rre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BI: operation from the crossbar
  always_ff @(posedge gated_clk) begin
    bi_write_q <= (x_op == OP_RMW || x_op == OP_READ_CLEAR);
    bi_keep_q <= (x_op == OP_RMW);
    bi_output_q <= (x_op == OP_READ || x_op == OP_READ_CLEAR);
    bi_row_q <= x_row;
    bi_beat_q <= x_beat;
  end

  // RM: row being read, merge of a beat granted one cycle later
  always_ff @(posedge gated_clk) begin
    rm_write_q <= bi_write_q;
    rm_keep_q <= bi_keep_q;
    rm_output_q <= bi_output_q;
    rm_row_q <= bi_row_q;
    rm_beat_q <= bi_beat_q ^ (x_beat & {BEAT_BITS{merge_read}});
  end

  // W: row sum, merge of a beat granted two cycles later
  always_ff @(posedge gated_clk) begin
    w_write_q <= rm_write_q;
    w_keep_q <= rm_keep_q;
    w_output_q <= rm_output_q;
    w_row_q <= rm_row_q;
    w_data_q <= sram_read_data ^ rm_beat_q ^ (x_beat & {BEAT_BITS{merge_modify}});
  end

  // clear sweep after reset
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sweep_active_q <= 1'b1;
      sweep_row_q <= '0;
    end else if (sweep_active_q) begin
      sweep_row_q <= sweep_row_q + 1'b1;
      if (sweep_row_q == LAST_ROW) begin
        sweep_active_q <= 1'b0;
      end
    end
  end

  assign sweep_done = !sweep_active_q;

  // SRAM port: read at R, write at W, or sweep
  assign w_write = w_valid_q && w_write_q;
  assign sram_enable = rst_sync_n && (w_write || bi_valid_q || sweep_active_q);
  assign sram_write = w_write || sweep_active_q;
  assign sram_address = w_write ? w_row_q : (sweep_active_q ? sweep_row_q : bi_row_q);
  assign sram_write_data = w_data_q & {BEAT_BITS{w_valid_q && w_keep_q}};

  rre_sram_256x128 u_sram_lo (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[HALF_BITS-1:0]),
    .read_data    (sram_read_data[HALF_BITS-1:0])
  );

  rre_sram_256x128 u_sram_hi (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[BEAT_BITS-1:HALF_BITS]),
    .read_data    (sram_read_data[BEAT_BITS-1:HALF_BITS])
  );

  // row as read, for the readout
  assign out_valid = w_valid_q && w_output_q;
  assign out_data = w_data_q & {BEAT_BITS{out_valid}};

  // The allocator never reads and writes one SRAM in the same cycle, merges
  // only into a live operation, sends a readout without data and waits for the
  // sweep.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      port_free: assert (!(bi_valid_q && w_write));
      merge_read_live: assert (!(merge_read && !bi_valid_q));
      merge_modify_live: assert (!(merge_modify && !rm_valid_q));
      readout_without_data: assert (!(new_operation && x_op != OP_RMW && x_beat != '0));
      idle_during_sweep: assert (!(x_valid && sweep_active_q));
    end
  end

endmodule
