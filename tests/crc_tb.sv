// Unit test of rre_crc against a bytewise CRC-32C

`timescale 1ns/1ps

module crc_tb;

  import rre_pkg::*;

  localparam int CHUNK_BYTES = 4096;
  localparam int COVERED_BYTES = 4092;
  localparam int BEAT_BYTES = BEAT_BITS / 8;
  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic start = 1'b0;
  logic beat_valid = 1'b0;
  logic beat_last = 1'b0;
  logic [BEAT_BITS-1:0] beat_data = '0;
  logic [31:0] old_seed = '0;
  logic [31:0] new_seed = '0;
  logic result_valid;
  logic crc_match;
  logic [31:0] old_crc;
  logic [31:0] new_crc;

  int passed = 0;
  int failed = 0;

  rre_crc dut (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .start        (start),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .old_seed     (old_seed),
    .new_seed     (new_seed),
    .result_valid (result_valid),
    .crc_match    (crc_match),
    .old_crc      (old_crc),
    .new_crc      (new_crc)
  );

  always #0.4545 clk = ~clk;

  // reference, one byte at a time
  function automatic logic [31:0] crc32c(logic [31:0] seed, byte unsigned data [], int length);
    logic [31:0] value;
    value = seed;
    for (int index = 0; index < length; index++) begin
      value = value ^ 32'(data[index]);
      for (int step = 0; step < 8; step++) begin
        value = (value >> 1) ^ (value[0] ? POLYNOMIAL : 32'h0);
      end
    end
    return ~value;
  endfunction

  // Register value that reaches the target after the given number of zero bytes
  function automatic logic [31:0] rewind(logic [31:0] target, int zero_bytes);
    logic [31:0] value;
    logic feedback;
    value = target;
    for (int step = 0; step < 8 * zero_bytes; step++) begin
      feedback = value[31];
      value = value ^ (feedback ? POLYNOMIAL : 32'h0);
      value = {value[30:0], feedback};
    end
    return value;
  endfunction

  task automatic check(string name, logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // One chunk through the unit, with random gaps of up to max_gap cycles
  task automatic run_chunk(byte unsigned chunk [], logic [31:0] old_value, logic [31:0] new_value,
                           int max_gap);
    @(negedge clk);
    old_seed = old_value;
    new_seed = new_value;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    for (int beat = 0; beat < CHUNK_BYTES / BEAT_BYTES; beat++) begin
      for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
        beat_data[8 * byte_index +: 8] = chunk[BEAT_BYTES * beat + byte_index];
      end
      beat_last = (beat == CHUNK_BYTES / BEAT_BYTES - 1);
      beat_valid = 1'b1;
      @(negedge clk);
      beat_valid = 1'b0;
      beat_last = 1'b0;
      beat_data = {(BEAT_BITS / 32){$urandom()}};
      repeat ($urandom_range(max_gap, 0)) @(negedge clk);
    end
    while (!result_valid) @(negedge clk);
  endtask

  byte unsigned chunk [];

  task automatic store_crc(logic [31:0] value);
    for (int index = 0; index < 4; index++) begin
      chunk[COVERED_BYTES + index] = value[8 * index +: 8];
    end
  endtask

  initial begin
    byte unsigned text [];
    logic [31:0] expected_old;
    logic [31:0] expected_new;
    logic [31:0] seed_a;
    logic [31:0] seed_b;

    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      process::self().srandom(seed);
    end

    // reference against the standard check value
    text = new[9];
    foreach (text[index]) begin
      text[index] = 8'h31 + 8'(index);
    end
    check("reference check value", crc32c(32'hFFFF_FFFF, text, 9) == 32'hE306_9283);

    repeat (4) @(negedge clk);
    rst_sync_n = 1'b1;

    // "123456789" at the end of the covered bytes, with the seed rewound over the
    // zeros ahead of it, gives the check value
    chunk = new[CHUNK_BYTES];
    foreach (chunk[index]) begin
      chunk[index] = 8'h00;
    end
    foreach (text[index]) begin
      chunk[COVERED_BYTES - 9 + index] = text[index];
    end
    store_crc(32'hE306_9283);
    seed_a = rewind(32'hFFFF_FFFF, COVERED_BYTES - 9);
    run_chunk(chunk, seed_a, 32'hFFFF_FFFF, 0);
    check("check value through the unit", old_crc == 32'hE306_9283);
    check("check value matches", crc_match == 1'b1);
    check("new seed over the same bytes", new_crc == crc32c(32'hFFFF_FFFF, chunk, COVERED_BYTES));

    // random chunks, seeds and gaps
    for (int trial = 0; trial < 6; trial++) begin
      foreach (chunk[index]) begin
        chunk[index] = 8'($urandom());
      end
      seed_a = $urandom();
      seed_b = $urandom();
      expected_old = crc32c(seed_a, chunk, COVERED_BYTES);
      expected_new = crc32c(seed_b, chunk, COVERED_BYTES);
      if (trial % 2 == 0) begin
        store_crc(expected_old);
      end else begin
        store_crc(expected_old ^ (32'h1 << $urandom_range(31, 0)));
      end
      run_chunk(chunk, seed_a, seed_b, trial % 4);
      check($sformatf("random chunk %0d old seed", trial), old_crc == expected_old);
      check($sformatf("random chunk %0d new seed", trial), new_crc == expected_new);
      check($sformatf("random chunk %0d match", trial), crc_match == (trial % 2 == 0));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("crc_tb: %0d checks failed", failed);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $error("crc_tb: watchdog");
    $finish;
  end

endmodule
