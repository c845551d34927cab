// Shared sizes and encodings of the snoop filter guard
package sfg_pkg;

  // Address split of a 64-byte line address
  localparam int ADDR_W = 46;
  localparam int BANK_W = 2;
  localparam int SET_W = 8;
  localparam int TAG_W = 36;
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int WAYS = 12;
  localparam int WAYS_PER_SRAM = 3;
  localparam int SRAMS_PER_BANK = 4;

  // Directory entry and SRAM word
  localparam int STATE_W = 2;
  localparam int TEE_W = 4;
  localparam int TEES = 16;
  localparam int ENTRY_W = TAG_W + STATE_W + TEE_W;
  localparam int WORD_W = 128;

  // Port fields
  localparam int OP_W = 4;
  // Device opcodes (1 to 3) have their top two bits clear, so queues that hold only
  // device requests keep the low two bits
  localparam int DEVICE_OP_W = 2;
  localparam int QID_W = 14;
  localparam int VERDICT_W = 3;
  localparam int TID_W = 5;
  localparam int STATUS_W = 2;
  localparam int ADDR_LOW_W = 5;

  // Tracker and queues
  localparam int TRACKER_DEPTH = 24;
  localparam int PARK_DEPTH = 8;
  localparam int BANK_QUEUE_DEPTH = 4;

  // Request opcodes (req_op)
  localparam logic [OP_W-1:0] OP_RD_SHARED = 4'h1;
  localparam logic [OP_W-1:0] OP_RD_OWN = 4'h2;
  localparam logic [OP_W-1:0] OP_EVICT = 4'h3;
  localparam logic [OP_W-1:0] OP_SNP_DATA = 4'h9;
  localparam logic [OP_W-1:0] OP_SNP_INV = 4'hA;
  localparam logic [OP_W-1:0] OP_SNP_CUR = 4'hB;

  // Response verdicts (rsp_verdict)
  localparam logic [VERDICT_W-1:0] VERDICT_FILTERED = 3'd0;
  localparam logic [VERDICT_W-1:0] VERDICT_SNOOP_HIT = 3'd1;
  localparam logic [VERDICT_W-1:0] VERDICT_GRANT_HIT = 3'd2;
  localparam logic [VERDICT_W-1:0] VERDICT_GRANT_ALLOC = 3'd3;
  localparam logic [VERDICT_W-1:0] VERDICT_REJECT = 3'd4;
  localparam logic [VERDICT_W-1:0] VERDICT_RETRY = 3'd5;
  localparam logic [VERDICT_W-1:0] VERDICT_ERROR = 3'd6;

  // Line states
  localparam logic [STATE_W-1:0] STATE_I = 2'd0;
  localparam logic [STATE_W-1:0] STATE_S = 2'd1;
  localparam logic [STATE_W-1:0] STATE_E = 2'd2;
  localparam logic [STATE_W-1:0] STATE_M = 2'd3;

  // Command opcodes (cmd_op)
  localparam logic CMD_EVICT = 1'b0;
  localparam logic CMD_FLUSH = 1'b1;

  // Completion status (cmp_status)
  localparam logic [STATUS_W-1:0] CMP_OK = 2'd0;

  // TEE interface states in the TEE state table
  localparam logic [1:0] TEE_UNLOCKED = 2'd0;
  localparam logic [1:0] TEE_LOCKED = 2'd1;
  localparam logic [1:0] TEE_RUN = 2'd2;
  localparam logic [1:0] TEE_ERROR = 2'd3;

  // Error log record codes
  localparam int LOG_CODE_W = 4;
  localparam logic [LOG_CODE_W-1:0] LOG_OWNER = 4'd1;
  localparam logic [LOG_CODE_W-1:0] LOG_OPCODE = 4'd2;
  localparam logic [LOG_CODE_W-1:0] LOG_CMP_MISMATCH = 4'd3;
  localparam logic [LOG_CODE_W-1:0] LOG_CMP_IDLE = 4'd4;
  localparam logic [LOG_CODE_W-1:0] LOG_CMP_STATUS = 4'd5;
  localparam logic [LOG_CODE_W-1:0] LOG_PARITY = 4'd6;
  localparam logic [LOG_CODE_W-1:0] LOG_PARKED_EVICT = 4'd7;
  localparam int LOG_DEPTH = 8;

  // Core pipeline sizes
  localparam int LINE_W = TAG_W + SET_W;
  localparam int WRITE_BUFFER_DEPTH = 3;
  localparam int RESERVED_ENTRIES = 2;
  localparam int RSP_QUEUE_DEPTH = 6;
  localparam int RSP_QUEUE_LATE = 1;
  localparam int INIT_CYCLES = SETS;
  localparam int WALK_WAIT_LIMIT = 16;
  localparam int NEW_STREAK_LIMIT = 3;
  localparam int OLD_WAIT_LIMIT = 16;
  localparam int RETRY_COUNT_W = 16;

endpackage
