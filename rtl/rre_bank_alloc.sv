// The allocator grants each bank at most one operation a cycle, from the fold,
// readout, host and member requesters in that order of priority. A candidate
// whose row matches a new operation granted one or two cycles before joins it as
// a merge, and any other candidate needs a bank that took no new operation two
// cycles before. The winners load the issue registers, which drive the banks
// through the crossbar in the following cycle.

module rre_bank_alloc
  import rre_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_sync_n,
  input  logic                                          member_first,

  // member request window
  input  logic [WINDOW_ENTRIES-1:0]                     mbr_win_valid,
  input  logic [WINDOW_ENTRIES-1:0][NUM_BANKS-1:0]      mbr_win_bank,
  input  logic [WINDOW_ENTRIES-1:0][BANK_BITS-1:0]      mbr_win_bank_index,
  input  logic [WINDOW_ENTRIES-1:0][ROW_BITS-1:0]       mbr_win_row,
  input  logic [WINDOW_ENTRIES-1:0][SLOT_BITS-1:0]      mbr_win_slot,
  input  logic [WINDOW_ENTRIES-1:0][BEAT_BITS-1:0]      mbr_win_data,
  input  logic [WINDOW_ENTRIES-1:0][WINDOW_ENTRIES-1:0] mbr_win_older,
  input  logic [WINDOW_ENTRIES-1:0]                     mbr_win_write,
  input  logic                                          mbr_win_write_hit,
  input  logic [NUM_BANKS-1:0]                          mbr_win_write_bank,
  input  logic [ROW_BITS-1:0]                           mbr_win_write_row,
  output logic [WINDOW_ENTRIES-1:0]                     mbr_win_grant,

  // host request window
  input  logic [WINDOW_ENTRIES-1:0]                     hw_win_valid,
  input  logic [WINDOW_ENTRIES-1:0][NUM_BANKS-1:0]      hw_win_bank,
  input  logic [WINDOW_ENTRIES-1:0][BANK_BITS-1:0]      hw_win_bank_index,
  input  logic [WINDOW_ENTRIES-1:0][ROW_BITS-1:0]       hw_win_row,
  input  logic [WINDOW_ENTRIES-1:0][SLOT_BITS-1:0]      hw_win_slot,
  input  logic [WINDOW_ENTRIES-1:0][BEAT_BITS-1:0]      hw_win_data,
  input  logic [WINDOW_ENTRIES-1:0][WINDOW_ENTRIES-1:0] hw_win_older,
  input  logic [WINDOW_ENTRIES-1:0]                     hw_win_write,
  input  logic                                          hw_win_write_hit,
  input  logic [NUM_BANKS-1:0]                          hw_win_write_bank,
  input  logic [ROW_BITS-1:0]                           hw_win_write_row,
  output logic [WINDOW_ENTRIES-1:0]                     hw_win_grant,

  // readout requester
  input  logic                                          rd_req_valid,
  input  logic [BANK_BITS-1:0]                          rd_req_bank,
  input  logic [ROW_BITS-1:0]                           rd_req_row,
  input  logic                                          rd_req_clear,
  output logic                                          rd_req_grant,

  // fold requester
  input  logic                                          fold_valid,
  input  logic [SLOT_BITS-1:0]                          fold_slot,
  input  logic [BANK_BITS-1:0]                          fold_bank,
  input  logic [ROW_BITS-1:0]                           fold_row,
  input  logic [BEAT_BITS-1:0]                          fold_data,
  output logic                                          fold_grant,

  // bank inputs, driven during X
  output logic [NUM_BANKS-1:0]                          x_valid,
  output bank_op_t [NUM_BANKS-1:0]                      x_op,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]            x_row,
  output logic [NUM_BANKS-1:0][BEAT_BITS-1:0]           x_beat,

  // slots with beats not yet landed
  output logic [NUM_SLOTS-1:0]                          outstanding
);

  localparam int E = WINDOW_ENTRIES;
  localparam int B = NUM_BANKS;

  typedef logic [E-1:0] entries_t;
  typedef logic [E-1:0][E-1:0] entry_matrix_t;

  // oldest requesting entry, one-hot
  function automatic entries_t pick_oldest(input entries_t request, input entry_matrix_t older);
    entries_t pick;
    for (int j = 0; j < E; j++) begin
      pick[j] = request[j];
      for (int i = 0; i < E; i++) begin
        if (i != j && request[i] && older[i][j]) begin
          pick[j] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [B-1:0] bank_onehot(input logic [BANK_BITS-1:0] bank);
    logic [B-1:0] onehot;
    onehot = '0;
    onehot[bank] = 1'b1;
    return onehot;
  endfunction

  function automatic logic [NUM_SLOTS-1:0] slot_onehot(input logic valid, input logic [SLOT_BITS-1:0] slot);
    logic [NUM_SLOTS-1:0] onehot;
    onehot = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      onehot[s] = valid && (slot == SLOT_BITS'(s));
    end
    return onehot;
  endfunction

  function automatic logic is_new(input bank_op_t op);
    return (op == OP_RMW) || (op == OP_READ) || (op == OP_READ_CLEAR);
  endfunction

  // issue registers (stage X), banks one-hot and zero when idle
  logic [B-1:0]           mbr_issue_bank_q;
  bank_op_t               mbr_issue_op_q;
  logic [ROW_BITS-1:0]    mbr_issue_row_q;
  logic [SLOT_BITS-1:0]   mbr_issue_slot_q;
  logic [BEAT_BITS-1:0]   mbr_issue_data_q;

  logic [B-1:0]           hw_issue_bank_q;
  bank_op_t               hw_issue_op_q;
  logic [ROW_BITS-1:0]    hw_issue_row_q;
  logic [SLOT_BITS-1:0]   hw_issue_slot_q;
  logic [BEAT_BITS-1:0]   hw_issue_data_q;

  logic [B-1:0]           fold_issue_bank_q;
  bank_op_t               fold_issue_op_q;
  logic [ROW_BITS-1:0]    fold_issue_row_q;
  logic [SLOT_BITS-1:0]   fold_issue_slot_q;
  logic [BEAT_BITS-1:0]   fold_issue_data_q;

  logic [B-1:0]           rd_issue_bank_q;
  bank_op_t               rd_issue_op_q;
  logic [ROW_BITS-1:0]    rd_issue_row_q;

  // new operations in X, per requester
  logic [B-1:0] mbr_x_new;
  logic [B-1:0] hw_x_new;
  logic [B-1:0] fold_x_new;
  logic [B-1:0] rd_x_new;
  logic [B-1:0] x_new;

  assign mbr_x_new = is_new(mbr_issue_op_q) ? mbr_issue_bank_q : '0;
  assign hw_x_new = is_new(hw_issue_op_q) ? hw_issue_bank_q : '0;
  assign fold_x_new = is_new(fold_issue_op_q) ? fold_issue_bank_q : '0;
  assign rd_x_new = rd_issue_bank_q;
  assign x_new = mbr_x_new | hw_x_new | fold_x_new | rd_x_new;

  // in-flight table, stage R: banks with a new operation
  logic [B-1:0] r_new_q;
  logic [B-1:0] bank_free;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      r_new_q <= '0;
    end else begin
      r_new_q <= x_new;
    end
  end

  assign bank_free = ~r_new_q;

  // Widened to every code of a bank index with zeros beyond the last bank. With six
  // banks a read of bank_free at codes 6 and 7 was undefined, which left the netlist
  // free to differ from the RTL there and kept the equivalence proof open.
  logic [(1 << BANK_BITS)-1:0] bank_free_by_index;

  assign bank_free_by_index = (1 << BANK_BITS)'(bank_free);

  // New host parity operations in X and R, as bank and row, for the fold's
  // compare. Kept apart from the one-hot issue banks to keep the fold's grant
  // short. The fold is not compared with its own earlier operations: folds one
  // or two cycles apart are one or two offsets apart in their chunk, or in two
  // chunks, and never share bank and row.
  localparam int KEY_BITS = BANK_BITS + ROW_BITS;

  logic                hw_x_parity_q;
  logic                hw_r_parity_q;
  logic [KEY_BITS-1:0] hw_x_key_q;
  logic [KEY_BITS-1:0] hw_r_key_q;

  // fold: merge into X or R, or a new operation on a free bank
  logic [B-1:0]        fold_bank_oh;
  logic [KEY_BITS-1:0] fold_key;
  logic                fold_hit_x;
  logic                fold_hit_r;
  logic                fold_win;
  bank_op_t            fold_op;
  logic [B-1:0]        fold_take;

  assign fold_bank_oh = bank_onehot(fold_bank);
  assign fold_key = {fold_bank, fold_row};
  assign fold_hit_x = hw_x_parity_q && hw_x_key_q == fold_key;
  assign fold_hit_r = hw_r_parity_q && hw_r_key_q == fold_key;
  assign fold_win = fold_valid && (fold_hit_x || fold_hit_r || bank_free_by_index[fold_bank]);
  assign fold_take = fold_win ? fold_bank_oh : '0;
  assign fold_grant = fold_win;

  always_comb begin
    if (fold_hit_x) begin
      fold_op = OP_MERGE_R;
    end else if (fold_hit_r) begin
      fold_op = OP_MERGE_M;
    end else begin
      fold_op = OP_RMW;
    end
  end

  // readout: a free bank the fold does not want, which it would win if it did
  logic [B-1:0] rd_bank_oh;
  logic [B-1:0] rd_take;

  assign rd_bank_oh = bank_onehot(rd_req_bank);
  assign rd_take = rd_req_valid ? (rd_bank_oh & bank_free & ~(fold_valid ? fold_bank_oh : '0)) : '0;
  assign rd_req_grant = |rd_take;

  // merge flags of the window entries, registered a cycle ahead
  entries_t mbr_hit_x_q;
  entries_t mbr_hit_r_q;
  entries_t hw_hit_x_q;
  entries_t hw_hit_r_q;

  // Entries that could win their bank against the readout, and whether they
  // share the fold's bank or row. An entry on the fold's row has the fold's
  // merge flags, so it wins exactly when the fold does and joins it. The
  // fold's bank is compared by index, which is shorter than by one-hot.
  entries_t mbr_base;
  entries_t mbr_fold_bank;
  entries_t hw_base;
  entries_t hw_fold_bank;
  entries_t hw_fold_row;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      mbr_base[e] = mbr_win_valid[e] && !(|(mbr_win_bank[e] & rd_take)) && (mbr_hit_x_q[e] || mbr_hit_r_q[e] || |(mbr_win_bank[e] & bank_free));
      mbr_fold_bank[e] = fold_valid && (mbr_win_bank_index[e] == fold_bank);
      hw_base[e] = hw_win_valid[e] && !(|(hw_win_bank[e] & rd_take)) && (hw_hit_x_q[e] || hw_hit_r_q[e] || |(hw_win_bank[e] & bank_free));
      hw_fold_bank[e] = fold_valid && (hw_win_bank_index[e] == fold_bank);
      hw_fold_row[e] = hw_fold_bank[e] && (hw_win_row[e] == fold_row);
    end
  end

  // The member's oldest entry. With member_first the host keeps off its bank
  // from the next cycle on. The mask is registered so that member_first only
  // reaches register inputs, and the grant path starts at the mask register
  // whether member_first is tied or live.
  entries_t     mbr_oldest;
  entries_t     hw_yield;
  logic [B-1:0] host_mask;
  logic [B-1:0] host_mask_q;

  assign mbr_oldest = pick_oldest(mbr_win_valid, mbr_win_older);

  always_comb begin
    host_mask = '0;
    for (int m = 0; m < E; m++) begin
      if (mbr_oldest[m]) begin
        host_mask = mbr_win_bank[m];
      end
    end
    host_mask = host_mask & {B{member_first}};
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      host_mask_q <= '0;
    end else begin
      host_mask_q <= host_mask;
    end
  end

  always_comb begin
    for (int h = 0; h < E; h++) begin
      hw_yield[h] = |(hw_win_bank[h] & host_mask_q);
    end
  end

  // bank conflicts between host entry h and member entry m
  entry_matrix_t same_bank;

  always_comb begin
    for (int h = 0; h < E; h++) begin
      for (int m = 0; m < E; m++) begin
        same_bank[h][m] = |(hw_win_bank[h] & mbr_win_bank[m]);
      end
    end
  end

  // Picks for both outcomes of the fold (index 0: the fold takes no bank,
  // 1: it takes its bank), selected once the fold's own compare settles. The
  // member pick is likewise made for every possible host pick at once.
  entries_t [1:0] hw_can;
  entries_t [1:0] mbr_can;
  entries_t [1:0] hw_pick_by_fold;
  entries_t [1:0] mbr_pick_by_fold;
  entries_t [1:0] mbr_pick_alone;
  entry_matrix_t [1:0] mbr_pick_after;

  always_comb begin
    hw_can[0] = hw_base & ~hw_yield;
    hw_can[1] = hw_base & ~hw_yield & (~hw_fold_bank | hw_fold_row);
    mbr_can[0] = mbr_base;
    mbr_can[1] = mbr_base & ~mbr_fold_bank;
    for (int f = 0; f < 2; f++) begin
      hw_pick_by_fold[f] = pick_oldest(hw_can[f], hw_win_older);
      mbr_pick_alone[f] = pick_oldest(mbr_can[f], mbr_win_older);
      for (int h = 0; h < E; h++) begin
        mbr_pick_after[f][h] = pick_oldest(mbr_can[f] & ~same_bank[h], mbr_win_older);
      end
      mbr_pick_by_fold[f] = (hw_pick_by_fold[f] == '0) ? mbr_pick_alone[f] : '0;
      for (int h = 0; h < E; h++) begin
        if (hw_pick_by_fold[f][h]) begin
          mbr_pick_by_fold[f] = mbr_pick_after[f][h];
        end
      end
    end
  end

  entries_t hw_pick;
  entries_t mbr_pick;
  entries_t mbr_could;
  entries_t hw_joint;

  assign hw_pick = fold_win ? hw_pick_by_fold[1] : hw_pick_by_fold[0];
  assign mbr_pick = fold_win ? mbr_pick_by_fold[1] : mbr_pick_by_fold[0];
  assign mbr_could = fold_win ? mbr_can[1] : mbr_can[0];
  assign hw_joint = fold_win ? hw_fold_row : '0;
  assign mbr_win_grant = mbr_pick;
  assign hw_win_grant = hw_pick;

  // The member's oldest entry could have won its bank, but the host took it.
  // Registered so that a loss counter can be added without joining the grant
  // path, and kept without a load until then.
  logic member_lost;
  /* verilator lint_off UNUSEDSIGNAL */
  logic member_lost_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    member_lost = 1'b0;
    for (int h = 0; h < E; h++) begin
      for (int m = 0; m < E; m++) begin
        if (hw_pick[h] && mbr_oldest[m] && mbr_could[m] && same_bank[h][m]) begin
          member_lost = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      member_lost_q <= 1'b0;
    end else begin
      member_lost_q <= member_lost;
    end
  end

  // selected entries
  logic [B-1:0]         mbr_sel_bank;
  logic [ROW_BITS-1:0]  mbr_sel_row;
  logic [SLOT_BITS-1:0] mbr_sel_slot;
  logic [BEAT_BITS-1:0] mbr_sel_data;
  logic                 mbr_sel_hit_x;
  logic                 mbr_sel_hit_r;
  bank_op_t             mbr_sel_op;

  logic [B-1:0]         hw_sel_bank;
  logic [ROW_BITS-1:0]  hw_sel_row;
  logic [SLOT_BITS-1:0] hw_sel_slot;
  logic [BEAT_BITS-1:0] hw_sel_data;
  logic                 hw_sel_hit_x;
  logic                 hw_sel_hit_r;
  logic                 hw_sel_joint;
  bank_op_t             hw_sel_op;

  always_comb begin
    mbr_sel_bank = '0;
    mbr_sel_row = '0;
    mbr_sel_slot = '0;
    mbr_sel_data = '0;
    mbr_sel_hit_x = 1'b0;
    mbr_sel_hit_r = 1'b0;
    for (int e = 0; e < E; e++) begin
      mbr_sel_bank = mbr_sel_bank | (mbr_pick[e] ? mbr_win_bank[e] : '0);
      mbr_sel_row = mbr_sel_row | (mbr_pick[e] ? mbr_win_row[e] : '0);
      mbr_sel_slot = mbr_sel_slot | (mbr_pick[e] ? mbr_win_slot[e] : '0);
      mbr_sel_data = mbr_sel_data | (mbr_pick[e] ? mbr_win_data[e] : '0);
      mbr_sel_hit_x = mbr_sel_hit_x | (mbr_pick[e] & mbr_hit_x_q[e]);
      mbr_sel_hit_r = mbr_sel_hit_r | (mbr_pick[e] & mbr_hit_r_q[e]);
    end
  end

  always_comb begin
    hw_sel_bank = '0;
    hw_sel_row = '0;
    hw_sel_slot = '0;
    hw_sel_data = '0;
    hw_sel_hit_x = 1'b0;
    hw_sel_hit_r = 1'b0;
    hw_sel_joint = 1'b0;
    for (int e = 0; e < E; e++) begin
      hw_sel_bank = hw_sel_bank | (hw_pick[e] ? hw_win_bank[e] : '0);
      hw_sel_row = hw_sel_row | (hw_pick[e] ? hw_win_row[e] : '0);
      hw_sel_slot = hw_sel_slot | (hw_pick[e] ? hw_win_slot[e] : '0);
      hw_sel_data = hw_sel_data | (hw_pick[e] ? hw_win_data[e] : '0);
      hw_sel_hit_x = hw_sel_hit_x | (hw_pick[e] & hw_hit_x_q[e]);
      hw_sel_hit_r = hw_sel_hit_r | (hw_pick[e] & hw_hit_r_q[e]);
      hw_sel_joint = hw_sel_joint | (hw_pick[e] & hw_joint[e]);
    end
  end

  always_comb begin
    if (mbr_sel_hit_x) begin
      mbr_sel_op = OP_MERGE_R;
    end else if (mbr_sel_hit_r) begin
      mbr_sel_op = OP_MERGE_M;
    end else begin
      mbr_sel_op = OP_RMW;
    end
  end

  always_comb begin
    if (hw_sel_hit_x) begin
      hw_sel_op = OP_MERGE_R;
    end else if (hw_sel_hit_r) begin
      hw_sel_op = OP_MERGE_M;
    end else begin
      hw_sel_op = OP_RMW;
    end
  end

  // new operations granted now
  logic hw_sel_new;
  logic fold_new;

  assign hw_sel_new = !hw_sel_hit_x && !hw_sel_hit_r;
  assign fold_new = fold_win && !fold_hit_x && !fold_hit_r;

  // issue registers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mbr_issue_bank_q <= '0;
      hw_issue_bank_q <= '0;
      fold_issue_bank_q <= '0;
      rd_issue_bank_q <= '0;
      mbr_issue_op_q <= OP_RMW;
      hw_issue_op_q <= OP_RMW;
      fold_issue_op_q <= OP_RMW;
      rd_issue_op_q <= OP_READ;
    end else begin
      mbr_issue_bank_q <= mbr_sel_bank;
      mbr_issue_op_q <= mbr_sel_op;
      hw_issue_bank_q <= hw_sel_joint ? '0 : hw_sel_bank;
      hw_issue_op_q <= hw_sel_op;
      fold_issue_bank_q <= fold_take;
      fold_issue_op_q <= fold_op;
      rd_issue_bank_q <= rd_take;
      rd_issue_op_q <= rd_req_clear ? OP_READ_CLEAR : OP_READ;
    end
  end

  // host grant's bank and row, for the fold's compare
  logic [BANK_BITS-1:0] hw_sel_bank_index;

  always_comb begin
    hw_sel_bank_index = '0;
    for (int b = 0; b < B; b++) begin
      if (hw_sel_bank[b]) begin
        hw_sel_bank_index = hw_sel_bank_index | BANK_BITS'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hw_x_parity_q <= 1'b0;
      hw_r_parity_q <= 1'b0;
    end else begin
      hw_x_parity_q <= (|hw_pick) && !hw_sel_joint && hw_sel_new;
      hw_r_parity_q <= hw_x_parity_q;
    end
  end

  always_ff @(posedge clk) begin
    hw_x_key_q <= {hw_sel_bank_index, hw_sel_row};
    hw_r_key_q <= hw_x_key_q;
  end

  // A host beat joined to the fold rides in the fold's issue register.
  always_ff @(posedge clk) begin
    mbr_issue_row_q <= mbr_sel_row;
    mbr_issue_slot_q <= mbr_sel_slot;
    mbr_issue_data_q <= mbr_sel_data;
    hw_issue_row_q <= hw_sel_row;
    hw_issue_slot_q <= hw_sel_slot;
    hw_issue_data_q <= hw_sel_data;
    fold_issue_row_q <= fold_row;
    fold_issue_slot_q <= fold_slot;
    fold_issue_data_q <= fold_data ^ (hw_sel_joint ? hw_sel_data : '0);
    rd_issue_row_q <= rd_req_row;
  end

  // crossbar
  always_comb begin
    for (int b = 0; b < B; b++) begin
      x_valid[b] = mbr_issue_bank_q[b] | hw_issue_bank_q[b] | fold_issue_bank_q[b] | rd_issue_bank_q[b];
      x_op[b] = bank_op_t'((mbr_issue_bank_q[b] ? mbr_issue_op_q : 3'd0) | (hw_issue_bank_q[b] ? hw_issue_op_q : 3'd0) | (fold_issue_bank_q[b] ? fold_issue_op_q : 3'd0) | (rd_issue_bank_q[b] ? rd_issue_op_q : 3'd0));
      x_row[b] = (mbr_issue_bank_q[b] ? mbr_issue_row_q : '0) | (hw_issue_bank_q[b] ? hw_issue_row_q : '0) | (fold_issue_bank_q[b] ? fold_issue_row_q : '0) | (rd_issue_bank_q[b] ? rd_issue_row_q : '0);
      x_beat[b] = (mbr_issue_bank_q[b] ? mbr_issue_data_q : '0) | (hw_issue_bank_q[b] ? hw_issue_data_q : '0) | (fold_issue_bank_q[b] ? fold_issue_data_q : '0);
    end
  end

  // Merge flags for the next cycle. Member rows belong to rebuild slots, which
  // only the member writes, and host and fold share the parity slots, so an
  // entry is compared with its own port's grants and the host's also with the
  // fold's. A window never holds two entries for one row, so only an entry
  // rewritten for the row that just left it can meet that grant in X.

  // The beat written at D is compared beside the entry it may replace, and
  // the write only selects the result.
  logic     mbr_beat_hit_r;
  logic     hw_beat_hit_r;
  logic     hw_beat_fold_row;
  entries_t mbr_entry_hit_r;
  entries_t hw_entry_hit_r;
  entries_t hw_entry_fold_row;
  entries_t mbr_hit_x_next;
  entries_t mbr_hit_r_next;
  entries_t hw_hit_x_next;
  entries_t hw_hit_r_next;

  assign mbr_beat_hit_r = |(mbr_win_write_bank & mbr_x_new) && (mbr_win_write_row == mbr_issue_row_q);
  assign hw_beat_hit_r = (|(hw_win_write_bank & hw_x_new) && (hw_win_write_row == hw_issue_row_q)) || (|(hw_win_write_bank & fold_x_new) && (hw_win_write_row == fold_issue_row_q));
  assign hw_beat_fold_row = |(hw_win_write_bank & fold_bank_oh) && (hw_win_write_row == fold_row);

  always_comb begin
    for (int e = 0; e < E; e++) begin
      mbr_entry_hit_r[e] = |(mbr_win_bank[e] & mbr_x_new) && (mbr_win_row[e] == mbr_issue_row_q);
      hw_entry_hit_r[e] = (|(hw_win_bank[e] & hw_x_new) && (hw_win_row[e] == hw_issue_row_q)) || (|(hw_win_bank[e] & fold_x_new) && (hw_win_row[e] == fold_issue_row_q));
      hw_entry_fold_row[e] = hw_win_write[e] ? hw_beat_fold_row : hw_fold_row[e];
      mbr_hit_r_next[e] = mbr_win_write[e] ? mbr_beat_hit_r : mbr_entry_hit_r[e];
      hw_hit_r_next[e] = hw_win_write[e] ? hw_beat_hit_r : hw_entry_hit_r[e];
      mbr_hit_x_next[e] = mbr_win_write[e] && mbr_win_write_hit && mbr_pick[e] && !mbr_hit_x_q[e] && !mbr_hit_r_q[e];
      hw_hit_x_next[e] = (hw_win_write[e] && hw_win_write_hit && hw_pick[e] && !hw_hit_x_q[e] && !hw_hit_r_q[e]) || (fold_new && hw_entry_fold_row[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mbr_hit_x_q <= '0;
      mbr_hit_r_q <= '0;
      hw_hit_x_q <= '0;
      hw_hit_r_q <= '0;
    end else begin
      mbr_hit_x_q <= mbr_hit_x_next;
      mbr_hit_r_q <= mbr_hit_r_next;
      hw_hit_x_q <= hw_hit_x_next;
      hw_hit_r_q <= hw_hit_r_next;
    end
  end

  // slots of stages R, M and W, then everything not yet landed
  logic [NUM_SLOTS-1:0] x_slots;
  logic [NUM_SLOTS-1:0] r_slots_q;
  logic [NUM_SLOTS-1:0] m_slots_q;
  logic [NUM_SLOTS-1:0] w_slots_q;
  logic [NUM_SLOTS-1:0] window_slots;

  assign x_slots = slot_onehot(|mbr_issue_bank_q, mbr_issue_slot_q) | slot_onehot(|hw_issue_bank_q, hw_issue_slot_q) | slot_onehot(|fold_issue_bank_q, fold_issue_slot_q);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      r_slots_q <= '0;
      m_slots_q <= '0;
      w_slots_q <= '0;
    end else begin
      r_slots_q <= x_slots;
      m_slots_q <= r_slots_q;
      w_slots_q <= m_slots_q;
    end
  end

  always_comb begin
    window_slots = '0;
    for (int e = 0; e < E; e++) begin
      window_slots = window_slots | slot_onehot(mbr_win_valid[e], mbr_win_slot[e]) | slot_onehot(hw_win_valid[e], hw_win_slot[e]);
    end
  end

  assign outstanding = window_slots | x_slots | r_slots_q | m_slots_q | w_slots_q;

  // checks
  function automatic logic row_in_flight(input logic [B-1:0] bank, input logic [ROW_BITS-1:0] row, input logic [B-1:0] stage_new, input logic [B-1:0][ROW_BITS-1:0] stage_row);
    logic hit;
    hit = 1'b0;
    for (int b = 0; b < B; b++) begin
      hit = hit | (bank[b] && stage_new[b] && stage_row[b] == row);
    end
    return hit;
  endfunction

  // one operation per bank
  bank_single : assert property (@(posedge clk) disable iff (!rst_sync_n)
    (mbr_issue_bank_q & hw_issue_bank_q) == '0 && ((mbr_issue_bank_q | hw_issue_bank_q) & (fold_issue_bank_q | rd_issue_bank_q)) == '0 && (fold_issue_bank_q & rd_issue_bank_q) == '0);

  // A fold never shares bank and row with a new fold operation one or two
  // cycles older, so the fold is not compared with its own operations in X and R.
  fold_apart_x : assert property (@(posedge clk) disable iff (!rst_sync_n)
    fold_valid && $past(fold_new) |-> fold_key != $past(fold_key));
  fold_apart_r : assert property (@(posedge clk) disable iff (!rst_sync_n)
    fold_valid && $past(fold_new, 2) |-> fold_key != $past(fold_key, 2));

  for (genvar b = 0; b < B; b++) begin : g_bank_check
    // a new operation two cycles after another on its bank
    new_on_free : assert property (@(posedge clk) disable iff (!rst_sync_n)
      x_new[b] |-> !$past(x_new[b], 2));
    // a merge finds its operation in R or M
    merge_r_target : assert property (@(posedge clk) disable iff (!rst_sync_n)
      x_valid[b] && x_op[b] == OP_MERGE_R |-> $past(x_new[b]) && $past(x_row[b]) == x_row[b]);
    merge_m_target : assert property (@(posedge clk) disable iff (!rst_sync_n)
      x_valid[b] && x_op[b] == OP_MERGE_M |-> $past(x_new[b], 2) && $past(x_row[b], 2) == x_row[b]);
  end

  // precomputed merge flags agree with the in-flight operations
  for (genvar e = 0; e < E; e++) begin : g_entry_check
    mbr_flag_x : assert property (@(posedge clk) disable iff (!rst_sync_n)
      mbr_win_valid[e] |-> mbr_hit_x_q[e] == row_in_flight(mbr_win_bank[e], mbr_win_row[e], x_new, x_row));
    mbr_flag_r : assert property (@(posedge clk) disable iff (!rst_sync_n)
      mbr_win_valid[e] |-> mbr_hit_r_q[e] == row_in_flight(mbr_win_bank[e], mbr_win_row[e], $past(x_new), $past(x_row)));
    hw_flag_x : assert property (@(posedge clk) disable iff (!rst_sync_n)
      hw_win_valid[e] |-> hw_hit_x_q[e] == row_in_flight(hw_win_bank[e], hw_win_row[e], x_new, x_row));
    hw_flag_r : assert property (@(posedge clk) disable iff (!rst_sync_n)
      hw_win_valid[e] |-> hw_hit_r_q[e] == row_in_flight(hw_win_bank[e], hw_win_row[e], $past(x_new), $past(x_row)));
  end

endmodule
