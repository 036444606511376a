// Donghae-ACU shared types and field positions
package acu_pkg;

  // sizes
  localparam int NUM_PORTS = 4;
  localparam int NUM_SLICES = 8;
  localparam int NUM_HOSTS = 16;
  localparam int NUM_BANKS = 4;
  localparam int BUS_BITS = 576;
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 40;

  // host request, 96 bits
  localparam int REQ_BITS = 96;
  localparam int REQ_HOST_LSB = 0;
  localparam int REQ_OPCODE_LSB = 4;
  localparam int REQ_DPA_LSB = 8;
  localparam int REQ_TAG_LSB = 54;
  localparam int REQ_ATTR_LSB = 66;
  localparam int DPA_BITS = 46;

  // device physical address fields
  localparam int DPA_CHANNEL_LSB = 26;
  localparam int DPA_INDEX_LSB = 29;
  localparam int DPA_RANGE_LSB = 39;

  // opcodes: bit 0 set means a write
  localparam logic [3:0] OP_READ = 4'h0;
  localparam logic [3:0] OP_WRITE = 4'h1;

  // verdict causes
  localparam logic [2:0] CAUSE_ALLOWED = 3'd0;
  localparam logic [2:0] CAUSE_NO_BLOCK = 3'd1;
  localparam logic [2:0] CAUSE_TAG_MODE = 3'd2;
  localparam logic [2:0] CAUSE_RANGE = 3'd3;
  localparam logic [2:0] CAUSE_HOST_MASK = 3'd4;
  localparam logic [2:0] CAUSE_BLOCK_ECC = 3'd5;
  localparam logic [2:0] CAUSE_TAG_PARITY = 3'd6;

  // slice request: request, reject flag, reject cause
  localparam int SREQ_BITS = 100;
  localparam int SREQ_REJECT = 96;
  localparam int SREQ_CAUSE_LSB = 97;

  // verdict: request, poison, drop, cause
  localparam int VRD_BITS = 101;
  localparam int VRD_POISON = 96;
  localparam int VRD_DROP = 97;
  localparam int VRD_CAUSE_LSB = 98;

  // block entry states
  localparam logic [1:0] STATE_NONE = 2'd0;
  localparam logic [1:0] STATE_PRIVATE = 2'd1;
  localparam logic [1:0] STATE_SHARED = 2'd2;

  // block entry payload, 56 bits under a (64,56) SEC-DED code
  localparam int ENTRY_BITS = 56;
  localparam int CODE_BITS = 64;
  localparam int ENTRY_READ_LSB = 0;
  localparam int ENTRY_WRITE_LSB = 16;
  localparam int ENTRY_TAG_LSB = 32;
  localparam int ENTRY_STATE_LSB = 40;
  localparam int ENTRY_GEN_LSB = 42;
  localparam int ENTRY_GEN_BITS = 14;

  // tag entry: a 2-bit mode for each host, valid, even parity over bits 32:0
  localparam int TAG_ENTRY_BITS = 34;
  localparam int TAG_VALID = 32;
  localparam int TAG_PARITY = 33;
  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_READ_ONLY = 2'd1;
  localparam logic [1:0] MODE_COHERENT = 2'd2;

  // update broadcast into a slice
  localparam int UPD_BITS = 40;
  localparam int UPD_OP_LSB = 0;
  localparam int UPD_INDEX_LSB = 3;
  localparam int UPD_HOST_LSB = 13;
  localparam int UPD_RIGHTS_LSB = 17;
  localparam int UPD_SHARED = 19;
  localparam int UPD_TAG_LSB = 20;
  localparam int UPD_FLIP_A_LSB = 28;
  localparam int UPD_FLIP_B_LSB = 34;

  localparam logic [2:0] UPD_BLOCK_ADD = 3'd0;
  localparam logic [2:0] UPD_BLOCK_RELEASE = 3'd1;
  localparam logic [2:0] UPD_TAG_MODE = 3'd2;
  localparam logic [2:0] UPD_BLOCK_FLIP1 = 3'd3;
  localparam logic [2:0] UPD_BLOCK_FLIP2 = 3'd4;
  localparam logic [2:0] UPD_TAG_FLIP = 3'd5;
  localparam logic [2:0] UPD_COUNTER_READ = 3'd6;
  localparam logic [2:0] UPD_ENTRY_READ = 3'd7;

  // slice response
  localparam int RSP_BITS = 39;
  localparam int RSP_ACKS_LSB = 0;
  localparam int RSP_COUNTER_VALID = 5;
  localparam int RSP_COUNTER_LSB = 6;
  localparam int RSP_ERROR = 38;

  // register port
  localparam int REG_ADDR_BITS = 4;
  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_STATUS = 4'h1;
  localparam logic [3:0] REG_ARG_BLOCK = 4'h2;
  localparam logic [3:0] REG_ARG_COUNT = 4'h3;
  localparam logic [3:0] REG_ARG_HOST = 4'h4;
  localparam logic [3:0] REG_ARG_FLIP = 4'h5;
  localparam logic [3:0] REG_COMMAND = 4'h6;
  localparam logic [3:0] REG_RESULT = 4'h7;
  localparam logic [31:0] ACU_ID = 32'h4143_5501;

  localparam logic [2:0] CMD_ADD_EXTENT = 3'd1;
  localparam logic [2:0] CMD_RELEASE_EXTENT = 3'd2;
  localparam logic [2:0] CMD_SET_TAG_MODE = 3'd3;
  localparam logic [2:0] CMD_READ_COUNTER = 3'd4;
  localparam logic [2:0] CMD_INJECT = 3'd5;
  localparam logic [2:0] CMD_SET_HOST_MASK = 3'd6;
  localparam logic [2:0] CMD_READ_ENTRY = 3'd7;

  localparam logic [2:0] RESULT_OK = 3'd0;
  localparam logic [2:0] RESULT_ECC_ERROR = 3'd1;
  localparam logic [2:0] RESULT_ABORTED = 3'd2;
  localparam logic [2:0] RESULT_REJECTED = 3'd3;

endpackage
