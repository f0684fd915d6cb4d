// Bank and row of a beat (slot, offset)

module rre_addr_map
  import rre_pkg::*;
(
  input  logic [SLOT_BITS-1:0]   slot,
  input  logic [OFFSET_BITS-1:0] offset,
  output logic [BANK_BITS-1:0]   bank,
  output logic [ROW_BITS-1:0]    row
);

  localparam int SLOT_CODES = 1 << SLOT_BITS;
  localparam int ROWS_PER_BANK = CHUNK_BEATS / NUM_BANKS;
  localparam int EXTRA_ROWS = CHUNK_BEATS % NUM_BANKS;

  // First row of slot s in bank b. Each slot below s holds one extra row in
  // the EXTRA_ROWS banks that start at its own skew.
  function automatic int base_of(input int s, input int b);
    int base;
    base = 0;
    for (int below = 0; below < s; below++) begin
      base = base + ROWS_PER_BANK;
      if (((b - below) % NUM_BANKS + NUM_BANKS) % NUM_BANKS < EXTRA_ROWS) begin
        base = base + 1;
      end
    end
    return base;
  endfunction

  // constant table, reduced by synthesis
  logic [ROW_BITS-1:0] base_rows [SLOT_CODES][NUM_BANKS];

  for (genvar s = 0; s < SLOT_CODES; s++) begin : g_slot
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign base_rows[s][b] = ROW_BITS'(base_of(s, b));
    end
  end

  logic [OFFSET_BITS:0] skewed;
  logic [ROW_BITS-1:0]  round;

  assign skewed = {1'b0, offset} + {{(OFFSET_BITS + 1 - SLOT_BITS){1'b0}}, slot};
  assign bank = BANK_BITS'(skewed % (OFFSET_BITS + 1)'(NUM_BANKS));
  assign round = ROW_BITS'(offset / OFFSET_BITS'(NUM_BANKS));
  assign row = base_rows[slot][bank] + round;

endmodule
