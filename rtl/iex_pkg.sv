package iex_pkg;

  // Operation field of dispatch_op
  localparam int OP_WIDTH = 10;

  localparam int FLAG_WRITE = 6;
  localparam int FLAG_ZERO1 = 7;
  localparam int FLAG_ZERO2 = 8;
  localparam int FLAG_IMM2 = 9;

  // Add class: the 4:2 compressor gives a redundant EX1 result
  localparam logic [5:0] OP_ADD = 6'h00;
  localparam logic [5:0] OP_SUB = 6'h01;
  localparam logic [5:0] OP_SH1ADD = 6'h02;
  localparam logic [5:0] OP_SH2ADD = 6'h03;
  localparam logic [5:0] OP_SH3ADD = 6'h04;
  localparam logic [5:0] OP_ADD_UW = 6'h05;
  localparam logic [5:0] OP_SH1ADD_UW = 6'h06;
  localparam logic [5:0] OP_SH2ADD_UW = 6'h07;
  localparam logic [5:0] OP_SH3ADD_UW = 6'h08;

  // Resolved class: computed in EX2 from resolved operands
  localparam logic [5:0] OP_AND = 6'h10;
  localparam logic [5:0] OP_OR = 6'h11;
  localparam logic [5:0] OP_XOR = 6'h12;
  localparam logic [5:0] OP_SLL = 6'h13;
  localparam logic [5:0] OP_SRL = 6'h14;
  localparam logic [5:0] OP_SRA = 6'h15;
  localparam logic [5:0] OP_SLT = 6'h16;
  localparam logic [5:0] OP_SLTU = 6'h17;
  localparam logic [5:0] OP_ADDW = 6'h18;
  localparam logic [5:0] OP_SUBW = 6'h19;
  localparam logic [5:0] OP_SLLW = 6'h1a;
  localparam logic [5:0] OP_SRLW = 6'h1b;
  localparam logic [5:0] OP_SRAW = 6'h1c;
  localparam logic [5:0] OP_SLLI_UW = 6'h1d;

  // Branch conditions
  localparam logic [5:0] OP_BEQ = 6'h20;
  localparam logic [5:0] OP_BNE = 6'h21;
  localparam logic [5:0] OP_BLT = 6'h22;
  localparam logic [5:0] OP_BGE = 6'h23;
  localparam logic [5:0] OP_BLTU = 6'h24;
  localparam logic [5:0] OP_BGEU = 6'h25;

  // Payload word, 92 bits over two macros
  localparam int PAYLOAD_WIDTH = 92;
  localparam int PAYLOAD_USED = 68;
  localparam int MACRO_WIDTH = 46;
  localparam int ENTRY_WIDTH = 5;
  localparam int TAG_WIDTH = 6;
  localparam int ROB_WIDTH = 8;
  localparam int SELECT_WIDTH = 4;

  // Performance counters
  localparam int COUNTER_WIDTH = 48;
  localparam int COUNTERS_PER_LANE = 3;
  localparam int COUNTER_OPS = 0;
  localparam int COUNTER_FORWARDS = 1;
  localparam int COUNTER_BRANCHES = 2;

endpackage
