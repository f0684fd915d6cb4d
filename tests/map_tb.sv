`timescale 1ns/1ps

module map_tb;

  import rre_pkg::*;

  localparam int B = NUM_BANKS;

  logic [SLOT_BITS-1:0]   slot;
  logic [OFFSET_BITS-1:0] offset;
  logic [BANK_BITS-1:0]   bank;
  logic [ROW_BITS-1:0]    row;

  rre_addr_map map (
    .slot   (slot),
    .offset (offset),
    .bank   (bank),
    .row    (row)
  );

  // beats of slot s that fall in bank b
  function automatic int beats_in_bank(int s, int b);
    int count = 0;
    for (int o = 0; o < 128; o++)
      if ((o + s) % B == b)
        count++;
    return count;
  endfunction

  int owner [8][256];
  int errors;

  initial begin
    int expected_bank;
    int expected_row;
    errors = 0;
    foreach (owner[b, r])
      owner[b][r] = -1;
    for (int s = 0; s < 2 * B; s++)
      for (int o = 0; o < 128; o++) begin
        expected_bank = (o + s) % B;
        expected_row = o / B;
        for (int earlier = 0; earlier < s; earlier++)
          expected_row += beats_in_bank(earlier, expected_bank);
        slot = s[SLOT_BITS-1:0];
        offset = o[OFFSET_BITS-1:0];
        #1;
        if (int'(bank) != expected_bank || int'(row) != expected_row) begin
          errors++;
          if (errors <= 10)
            $display("ERROR: B = %0d, slot %0d offset %0d: bank %0d row %0d, expected bank %0d row %0d",
                     B, s, o, bank, row, expected_bank, expected_row);
        end
        if (B == 8 && (int'(bank) != (o + s) % 8 || int'(row) != 16 * s + o / 8)) begin
          errors++;
          if (errors <= 10)
            $display("ERROR: B = 8, slot %0d offset %0d: bank %0d row %0d", s, o, bank, row);
        end
        if (int'(bank) >= B) begin
          errors++;
          $display("ERROR: B = %0d, slot %0d offset %0d: bank %0d out of range", B, s, o, bank);
        end else if (owner[bank][row] >= 0) begin
          errors++;
          if (errors <= 10)
            $display("ERROR: B = %0d, bank %0d row %0d holds slot %0d offset %0d and slot %0d offset %0d",
                     B, bank, row, owner[bank][row] / 128, owner[bank][row] % 128, s, o);
        end else begin
          owner[bank][row] = 128 * s + o;
        end
      end

    // onto: every row of every bank holds a beat
    for (int b = 0; b < B; b++)
      for (int r = 0; r < 256; r++)
        if (owner[b][r] < 0) begin
          errors++;
          if (errors <= 10)
            $display("ERROR: B = %0d, bank %0d row %0d holds no beat", B, b, r);
        end

    $display("address map, B = %0d: %0d slots, %0d errors", B, 2 * B, errors);
    if (errors == 0)
      $display("MAP PASS");
    else
      $display("MAP FAIL");
    $finish;
  end

endmodule
