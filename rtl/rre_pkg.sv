// Sizes, field positions and codes shared by every module

package rre_pkg;

  // sizes
  localparam int NUM_BANKS = 6;
  localparam int NUM_SLOTS = 2 * NUM_BANKS;
  localparam int BEAT_BITS = 256;
  localparam int USER_BITS = 16;
  localparam int ROW_BITS = 8;
  localparam int SLOT_BITS = 4;
  localparam int OFFSET_BITS = 7;
  localparam int BANK_BITS = 3;
  localparam int MEMBER_BITS = 4;
  localparam int NUM_MEMBERS = 16;
  localparam int CHUNK_BEATS = 128;
  localparam int SEED_BITS = 32;
  localparam int STATUS_BITS = 16;
  localparam int WINDOW_ENTRIES = 4;

  // readout pace, cycles per row read
  function automatic int read_pace(input int banks);
    if (banks >= 8) begin
      return 2;
    end
    if (banks == 7) begin
      return 3;
    end
    return 4;
  endfunction

  localparam int READ_PACE = read_pace(NUM_BANKS);

  // TUSER fields, all ports
  localparam int TUSER_OFFSET_LSB = 0;
  localparam int TUSER_SLOT_LSB = 7;
  localparam int TUSER_MEMBER_LSB = 11;
  localparam int TUSER_CONFIG_BIT = 15;
  localparam int TUSER_PARITY_BIT = 11;
  localparam int TUSER_RECORD_BIT = 15;

  // configuration packet fields of TDATA
  localparam int PACKET_CODE_LSB = 0;
  localparam int PACKET_MASK_LSB = 16;
  localparam int PACKET_OLD_SEED_LSB = 32;
  localparam int PACKET_NEW_SEED_LSB = 64;
  localparam int PACKET_DESTINATION_LSB = 96;
  localparam int PACKET_BITS = 100;

  // command codes
  localparam logic [3:0] CMD_OPEN_REBUILD = 4'd1;
  localparam logic [3:0] CMD_OPEN_PARITY = 4'd2;
  localparam logic [3:0] CMD_FLUSH = 4'd3;
  localparam logic [3:0] CMD_DISCARD = 4'd4;
  localparam logic [3:0] CMD_STATUS_CLEAR = 4'd5;

  // completion record kinds
  localparam logic [3:0] RECORD_COMMAND = 4'd1;
  localparam logic [3:0] RECORD_RELOCATED = 4'd2;
  localparam logic [3:0] RECORD_CRC_FAILED = 4'd3;
  localparam logic [3:0] RECORD_FLUSHED = 4'd4;
  localparam logic [3:0] RECORD_ABANDONED = 4'd5;

  // completion record fields of TDATA
  localparam int RECORD_KIND_LSB = 0;
  localparam int RECORD_OPCODE_LSB = 4;
  localparam int RECORD_REFUSED_BIT = 8;
  localparam int RECORD_SLOT_LSB = 12;
  localparam int RECORD_STATUS_LSB = 32;
  localparam int RECORD_CRC_LSB = 64;

  // status register bits
  localparam int STATUS_MBR_SLOT = 0;
  localparam int STATUS_MBR_MEMBER = 1;
  localparam int STATUS_MBR_AFTER_LAST = 2;
  localparam int STATUS_MBR_SECOND_LAST = 3;
  localparam int STATUS_HW_SLOT = 4;
  localparam int STATUS_OPEN_BUSY = 5;
  localparam int STATUS_CMD_BAD = 6;
  localparam int STATUS_FOLD_SLOT = 7;
  localparam int STATUS_RESERVED = 15;

  // bank operations
  typedef enum logic [2:0] {
    OP_RMW = 3'd0,
    OP_READ = 3'd1,
    OP_READ_CLEAR = 3'd2,
    OP_MERGE_R = 3'd3,
    OP_MERGE_M = 3'd4
  } bank_op_t;

  // jobs for the egress command queue
  typedef enum logic [1:0] {
    JOB_RELOCATE = 2'd0,
    JOB_FLUSH = 2'd1,
    JOB_ABANDON = 2'd2
  } job_kind_t;

  // slot states
  typedef enum logic [2:0] {
    SLOT_FREE = 3'd0,
    SLOT_RECV_REBUILD = 3'd1,
    SLOT_RECV_PARITY = 3'd2,
    SLOT_DRAINING = 3'd3,
    SLOT_PASSES = 3'd4
  } slot_state_t;

endpackage
