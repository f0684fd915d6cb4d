// Four-entry request window of an inbound port. A beat for a row that already
// waits here is XORed into that entry, otherwise it takes a free entry, and the
// port stalls only when it needs one and all four are taken. An entry granted
// in the same cycle leaves at the edge, so a beat for its row takes the same
// entry as a new request.

module rre_request_window
  import rre_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_sync_n,

  // beat at D, and whether it is taken
  input  logic                                          beat_valid,
  input  logic                                          beat_write,
  input  logic [BANK_BITS-1:0]                          beat_bank,
  input  logic [ROW_BITS-1:0]                           beat_row,
  input  logic [SLOT_BITS-1:0]                          beat_slot,
  input  logic [BEAT_BITS-1:0]                          beat_data,
  output logic                                          beat_stall,

  // entries, to the allocator
  output logic [WINDOW_ENTRIES-1:0]                     win_valid,
  output logic [WINDOW_ENTRIES-1:0][NUM_BANKS-1:0]      win_bank,
  output logic [WINDOW_ENTRIES-1:0][BANK_BITS-1:0]      win_bank_index,
  output logic [WINDOW_ENTRIES-1:0][ROW_BITS-1:0]       win_row,
  output logic [WINDOW_ENTRIES-1:0][SLOT_BITS-1:0]      win_slot,
  output logic [WINDOW_ENTRIES-1:0][BEAT_BITS-1:0]      win_data,
  output logic [WINDOW_ENTRIES-1:0][WINDOW_ENTRIES-1:0] win_older,
  output logic [WINDOW_ENTRIES-1:0]                     win_write,
  output logic                                          win_write_hit,
  output logic [NUM_BANKS-1:0]                          win_write_bank,
  output logic [ROW_BITS-1:0]                           win_write_row,
  input  logic [WINDOW_ENTRIES-1:0]                     win_grant
);

  localparam int E = WINDOW_ENTRIES;

  logic [E-1:0]                valid_q;
  logic [E-1:0][NUM_BANKS-1:0] bank_q;
  logic [E-1:0][BANK_BITS-1:0] bank_index_q;
  logic [E-1:0][ROW_BITS-1:0]  row_q;
  logic [E-1:0][SLOT_BITS-1:0] slot_q;
  logic [E-1:0][BEAT_BITS-1:0] data_q;
  logic [E-1:0][E-1:0]         older_q;

  logic [NUM_BANKS-1:0] beat_bank_oh;
  logic [E-1:0]         match;
  logic [E-1:0]         free_first;
  logic [E-1:0]         target;
  logic [E-1:0]         write;
  logic [E-1:0]         fresh;
  logic [E-1:0]         keep;
  logic [BEAT_BITS-1:0] beat_taken;

  always_comb begin
    beat_bank_oh = '0;
    beat_bank_oh[beat_bank] = 1'b1;
  end

  // entry for the beat: its row's entry, else the lowest free one
  always_comb begin
    for (int e = 0; e < E; e++) begin
      match[e] = valid_q[e] && |(bank_q[e] & beat_bank_oh) && (row_q[e] == beat_row);
    end
    free_first = '0;
    for (int e = E - 1; e >= 0; e--) begin
      if (!valid_q[e]) begin
        free_first = '0;
        free_first[e] = 1'b1;
      end
    end
  end

  assign beat_stall = (&valid_q) && !(|match);
  assign target = (|match) ? match : free_first;
  assign write = beat_write ? target : '0;

  // a granted entry leaves, and one rewritten at the same edge starts afresh
  assign keep = valid_q & ~win_grant;
  assign fresh = write & ~keep;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= '0;
      older_q <= '0;
    end else begin
      valid_q <= write | keep;
      for (int i = 0; i < E; i++) begin
        for (int j = 0; j < E; j++) begin
          if (i == j) begin
            older_q[i][j] <= 1'b0;
          end else if (fresh[j]) begin
            older_q[i][j] <= 1'b1;
          end else if (fresh[i]) begin
            older_q[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // The target entry loads while any beat is at D, before its checks, so the
  // accept only gates the beat itself and the valid bits. A free entry loaded
  // for a beat that is then dropped stays invalid, and a merge target gets its
  // own bank and row again and adds zero.
  assign beat_taken = beat_write ? beat_data : '0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      if (beat_valid && target[e]) begin
        bank_q[e] <= beat_bank_oh;
        bank_index_q[e] <= beat_bank;
        row_q[e] <= beat_row;
        slot_q[e] <= beat_slot;
      end
      if (beat_valid && target[e]) begin
        data_q[e] <= beat_taken ^ ((match[e] && keep[e]) ? data_q[e] : '0);
      end
    end
  end

  assign win_valid = valid_q;
  assign win_bank = bank_q;
  assign win_bank_index = bank_index_q;
  assign win_row = row_q;
  assign win_slot = slot_q;
  assign win_data = data_q;
  assign win_older = older_q;
  assign win_write = write;
  assign win_write_hit = |match;
  assign win_write_bank = beat_bank_oh;
  assign win_write_row = beat_row;

  // one entry per row, and a grant only of a valid entry
  for (genvar i = 0; i < E; i++) begin : g_check
    for (genvar j = i + 1; j < E; j++) begin : g_pair
      row_unique : assert property (@(posedge clk) disable iff (!rst_sync_n)
        valid_q[i] && valid_q[j] |-> bank_q[i] != bank_q[j] || row_q[i] != row_q[j]);
      age_order : assert property (@(posedge clk) disable iff (!rst_sync_n)
        valid_q[i] && valid_q[j] |-> older_q[i][j] != older_q[j][i]);
    end
  end

  grant_valid : assert property (@(posedge clk) disable iff (!rst_sync_n)
    (win_grant & ~valid_q) == '0);

  for (genvar e = 0; e < E; e++) begin : g_entry
    bank_index : assert property (@(posedge clk) disable iff (!rst_sync_n)
      valid_q[e] |-> bank_q[e] == NUM_BANKS'(1 << bank_index_q[e]));
  end

endmodule
