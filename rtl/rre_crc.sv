// The unit computes the CRC-32C of a chunk over the data alone from a zero
// preset, 256 bits a cycle in two stages (the beat's own 32-bit term, then the
// running value). Because the CRC is linear, each seed adds a fixed map of
// itself at the end, so one verify pass gives both the check value (old seed)
// and the new CRC (new seed). The last beat's stored CRC bytes are replaced by
// zeros, and the final map steps the running value back over those four bytes.

module rre_crc
  import rre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 start,
  input  logic                 beat_valid,
  input  logic                 beat_last,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic [31:0]          old_seed,
  input  logic [31:0]          new_seed,
  output logic                 result_valid,
  output logic                 crc_match,
  output logic [31:0]          old_crc,
  output logic [31:0]          new_crc
);

  // Castagnoli polynomial, bit-reversed for least-significant-bit-first order
  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  typedef logic [31:0][BEAT_BITS-1:0] data_matrix_t;
  typedef logic [31:0][31:0] state_matrix_t;

  // One data bit into the register, least significant bit first.
  function automatic logic [31:0] shift_bit(logic [31:0] value, logic data_bit);
    logic feedback;
    feedback = value[0] ^ data_bit;
    shift_bit = (value >> 1) ^ (feedback ? POLYNOMIAL : 32'h0);
  endfunction

  // Exact inverse of one zero-bit step. The polynomial's top bit tells
  // whether the feedback was taken.
  function automatic logic [31:0] unshift_bit(logic [31:0] value);
    logic feedback;
    logic [30:0] shifted;
    feedback = value[31];
    shifted = value[30:0] ^ (feedback ? POLYNOMIAL[30:0] : 31'h0);
    unshift_bit = {shifted, feedback};
  endfunction

  // Row j holds the data bits that feed result bit j.
  function automatic data_matrix_t build_data_matrix();
    logic [31:0] column;
    data_matrix_t matrix;
    matrix = '0;
    column = POLYNOMIAL;
    for (int index = BEAT_BITS - 1; index >= 0; index--) begin
      for (int row = 0; row < 32; row++) begin
        matrix[row][index] = column[row];
      end
      column = shift_bit(column, 1'b0);
    end
    build_data_matrix = matrix;
  endfunction

  // Zero-data advance of the register over a given number of bits
  function automatic logic [31:0] advance(logic [31:0] value, int bit_count);
    logic [31:0] result;
    result = value;
    for (int step = 0; step < bit_count; step++) begin
      result = shift_bit(result, 1'b0);
    end
    advance = result;
  endfunction

  function automatic logic [31:0] apply(state_matrix_t matrix, logic [31:0] value);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(matrix[row] & value);
    end
    apply = result;
  endfunction

  // Advance over one beat of zeros
  function automatic state_matrix_t build_beat_matrix();
    state_matrix_t matrix;
    logic [31:0] column;
    for (int index = 0; index < 32; index++) begin
      column = advance(32'h1 << index, BEAT_BITS);
      for (int row = 0; row < 32; row++) begin
        matrix[row][index] = column[row];
      end
    end
    build_beat_matrix = matrix;
  endfunction

  // Advance over a whole chunk of zeros: the seed's share of the register
  function automatic state_matrix_t build_seed_matrix();
    state_matrix_t beat_matrix;
    state_matrix_t matrix;
    logic [31:0] column;
    beat_matrix = build_beat_matrix();
    for (int index = 0; index < 32; index++) begin
      column = 32'h1 << index;
      for (int beat = 0; beat < CHUNK_BEATS; beat++) begin
        column = apply(beat_matrix, column);
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row][index] = column[row];
      end
    end
    build_seed_matrix = matrix;
  endfunction

  // Step back over the four zeroed CRC bytes
  function automatic state_matrix_t build_unshift_matrix();
    state_matrix_t matrix;
    logic [31:0] column;
    for (int index = 0; index < 32; index++) begin
      column = 32'h1 << index;
      for (int step = 0; step < 32; step++) begin
        column = unshift_bit(column);
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row][index] = column[row];
      end
    end
    build_unshift_matrix = matrix;
  endfunction

  localparam data_matrix_t DATA_MATRIX = build_data_matrix();
  localparam state_matrix_t BEAT_MATRIX = build_beat_matrix();
  localparam state_matrix_t SEED_MATRIX = build_seed_matrix();
  localparam state_matrix_t UNSHIFT_MATRIX = build_unshift_matrix();

  logic [BEAT_BITS-1:0] covered_data;
  logic [31:0] beat_term;
  logic [31:0] term_q;
  logic term_valid_q;
  logic term_last_q;
  logic [31:0] stored_crc_q;
  logic [31:0] running_q;
  logic [31:0] running_next;
  logic [31:0] old_seed_term_q;
  logic [31:0] new_seed_term_q;
  logic [31:0] old_unshifted;
  logic [31:0] new_unshifted;
  logic finish_q;
  logic ready_q;

  // beat term
  always_comb begin
    covered_data = beat_data;
    if (beat_last) begin
      covered_data[BEAT_BITS-1 -: 32] = 32'h0;
    end
    for (int row = 0; row < 32; row++) begin
      beat_term[row] = ^(covered_data & DATA_MATRIX[row]);
    end
  end

  always_ff @(posedge clk) begin
    term_q <= beat_term;
    if (beat_valid && beat_last) begin
      stored_crc_q <= beat_data[BEAT_BITS-1 -: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      term_valid_q <= 1'b0;
      term_last_q <= 1'b0;
    end else begin
      term_valid_q <= beat_valid;
      term_last_q <= beat_valid && beat_last;
    end
  end

  // running value
  always_comb begin
    for (int row = 0; row < 32; row++) begin
      running_next[row] = ^(running_q & BEAT_MATRIX[row]) ^ term_q[row];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || start) begin
      running_q <= 32'h0;
    end else if (term_valid_q) begin
      running_q <= running_next;
    end
  end

  // seed shares
  always_ff @(posedge clk) begin
    old_seed_term_q <= apply(SEED_MATRIX, old_seed);
    new_seed_term_q <= apply(SEED_MATRIX, new_seed);
  end

  // results
  assign old_unshifted = apply(UNSHIFT_MATRIX, running_q ^ old_seed_term_q);
  assign new_unshifted = apply(UNSHIFT_MATRIX, running_q ^ new_seed_term_q);

  always_ff @(posedge clk) begin
    old_crc <= ~old_unshifted;
    new_crc <= ~new_unshifted;
    crc_match <= (old_crc == stored_crc_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || start) begin
      finish_q <= 1'b0;
      ready_q <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      finish_q <= term_last_q;
      ready_q <= finish_q;
      result_valid <= ready_q;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      start_outside_pass: assert (!(start && (beat_valid || term_valid_q)));
    end
  end

endmodule
