// armavir-rte sizes, opcodes and field positions
package rte_pkg;

  localparam int CONTEXTS = 64;
  localparam int CHILDREN = 8;
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int CTX_W = 6;
  localparam int SEQ_W = 16;
  localparam int TAG_W = 32;

  // ingress opcodes
  localparam logic [3:0] OP_SEGMENT = 4'h0;
  localparam logic [3:0] OP_STAGE = 4'h1;
  localparam logic [3:0] OP_CTX_WRITE = 4'h2;
  localparam logic [3:0] OP_CTX_READ = 4'h3;
  localparam logic [3:0] OP_ENABLE = 4'h4;
  localparam logic [3:0] OP_DISABLE = 4'h5;
  localparam logic [3:0] OP_FLUSH = 4'h6;
  localparam logic [3:0] OP_STATUS_READ = 4'h7;
  localparam logic [3:0] OP_SET_TIMEOUT = 4'h8;

  // ingress fields
  localparam int IN_OP_HI = 127;
  localparam int IN_OP_LO = 124;
  localparam int IN_CTX_HI = 123;
  localparam int IN_CTX_LO = 118;
  localparam int IN_TAG_HI = 95;
  localparam int IN_TAG_LO = 64;
  localparam int IN_ITEM_HI = 99;
  localparam int IN_ITEM_LO = 96;

  // upstream word types
  localparam logic [1:0] UP_CUMULATIVE = 2'b01;
  localparam logic [1:0] UP_RESPONSE = 2'b10;

  // ack fields
  localparam int ACK_CTX_HI = 63;
  localparam int ACK_CTX_LO = 58;
  localparam int ACK_SEQ_HI = 57;
  localparam int ACK_SEQ_LO = 42;
  localparam int ACK_CHILD_HI = 41;
  localparam int ACK_CHILD_LO = 39;

  // count word fields
  localparam int CW_REMAINING_HI = 63;
  localparam int CW_REMAINING_LO = 60;
  localparam int CW_OUTSTANDING_HI = 59;
  localparam int CW_OUTSTANDING_LO = 52;
  localparam int CW_SEQ_HI = 51;
  localparam int CW_SEQ_LO = 36;
  localparam int CW_TAG_HI = 31;
  localparam int CW_TAG_LO = 0;

  // child entry fields
  localparam int CE_VALID = 31;
  localparam int CE_WINDOW_HI = 30;
  localparam int CE_WINDOW_LO = 27;
  localparam int CE_ROUTE_HI = 26;
  localparam int CE_ROUTE_LO = 0;

  localparam logic [15:0] TIMEOUT_RESET = 16'd4096;

endpackage
