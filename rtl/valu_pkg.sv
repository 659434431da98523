package valu_pkg;

  // sizing
  localparam int LANE_ARRAYS = 2;
  localparam int LANES = 4;
  localparam int THREADS = 4;

  // operation word fields
  localparam int OP_CLASS_BIT = 63;
  localparam int OP_THREAD_LSB = 61;
  localparam int OP_OPCODE_LSB = 56;
  localparam int OP_VD_LSB = 50;
  localparam int OP_VA_LSB = 44;
  localparam int OP_VB_LSB = 38;
  localparam int OP_TAG_LSB = 30;

  // configuration packet fields
  localparam int CFG_EW_LSB = 59;
  localparam int CFG_SIGNED_BIT = 58;
  localparam int CFG_GROUP_LSB = 56;
  localparam int CFG_SAT_BIT = 55;
  localparam int CFG_REDKIND_LSB = 53;
  localparam int CFG_RESTART_BIT = 52;

  // opcodes
  localparam logic [4:0] OPC_ADD = 5'h01;
  localparam logic [4:0] OPC_SUB = 5'h02;
  localparam logic [4:0] OPC_MULL = 5'h03;
  localparam logic [4:0] OPC_MULH = 5'h04;
  localparam logic [4:0] OPC_MACL = 5'h05;
  localparam logic [4:0] OPC_MACH = 5'h06;
  localparam logic [4:0] OPC_FADD = 5'h08;
  localparam logic [4:0] OPC_FSUB = 5'h09;
  localparam logic [4:0] OPC_FMUL = 5'h0A;
  localparam logic [4:0] OPC_RED = 5'h0C;
  localparam logic [4:0] OPC_LOAD = 5'h10;
  localparam logic [4:0] OPC_STORE = 5'h11;

  // array micro-operations (iss_op)
  localparam logic [2:0] AOP_ADD = 3'd0;
  localparam logic [2:0] AOP_SUB = 3'd1;
  localparam logic [2:0] AOP_MUL = 3'd2;
  localparam logic [2:0] AOP_MAC = 3'd3;
  localparam logic [2:0] AOP_FADD = 3'd4;
  localparam logic [2:0] AOP_FSUB = 3'd5;
  localparam logic [2:0] AOP_FMUL = 3'd6;
  localparam logic [2:0] AOP_RED = 3'd7;

  // element width codes
  localparam logic [1:0] EW_8 = 2'd0;
  localparam logic [1:0] EW_16 = 2'd1;
  localparam logic [1:0] EW_32 = 2'd2;
  localparam logic [1:0] EW_64 = 2'd3;

  // reduction kinds
  localparam logic [1:0] RED_SUM = 2'd0;
  localparam logic [1:0] RED_MIN = 2'd1;
  localparam logic [1:0] RED_MAX = 2'd2;

  // completion status
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_ABORT = 4'd1;
  localparam logic [3:0] STATUS_ILLEGAL = 4'd2;

  // FP32
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;

  // lane interface
  localparam int REG_BITS = 8;
  localparam int CQ_BITS = 5;
  localparam int CQ_DEPTH = 32;
  localparam int SLICE_BITS = 256;
  localparam int LINE_BITS = 512;
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 18;

  // issue to write-back request, in cycles (sequencer issue is cycle 0)
  localparam int W_LOAD = 3;
  localparam int W_SHORT = 7;
  localparam int W_ADD32 = 8;
  localparam int W_MUL16 = 8;
  localparam int W_MUL32 = 9;
  localparam int W_ADD64 = 10;
  localparam int W_FP32 = 11;

endpackage
