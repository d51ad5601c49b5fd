// One ALU lane from the payload read to the result port. PL holds the payload word with both operand selects decoded
// to one-hot, RR reads the register file and decodes every EX1 control, and EX1 selects both operands from all bypass
// sources and compresses them into a stored-carry pair, or passes the two resolved operands through for the resolved
// class. EX2 resolves the pair or computes the resolved-class result, and WB writes the register file while the
// result port register takes the completion.
module iex_lane
  import iex_pkg::*;
#(
  parameter int NUM_LANES = 4,
  parameter int LANE = 0
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // Payload read, PL stage
  input  logic                    read_valid,
  input  logic [OP_WIDTH-1:0]     read_op,
  input  logic [31:0]             read_imm,
  input  logic [TAG_WIDTH-1:0]    read_src1_tag,
  input  logic [TAG_WIDTH-1:0]    read_src2_tag,
  input  logic [TAG_WIDTH-1:0]    read_dst_tag,
  input  logic [ROB_WIDTH-1:0]    read_rob,
  input  logic [SELECT_WIDTH-1:0] read_src1_sel,
  input  logic [SELECT_WIDTH-1:0] read_src2_sel,

  // Register file read, RR stage
  output logic [TAG_WIDTH-1:0]    rf_read_tag1,
  output logic [TAG_WIDTH-1:0]    rf_read_tag2,
  input  logic [63:0]             rf_read_data1,
  input  logic [63:0]             rf_read_data2,

  // Bypass sources
  input  logic [NUM_LANES*64-1:0] ex1_sum_all,
  input  logic [NUM_LANES*64-1:0] ex1_carry_all,
  input  logic [NUM_LANES*64-1:0] ex2_result_all,
  input  logic [127:0]            load_data_all,
  output logic [63:0]             ex1_sum,
  output logic [63:0]             ex1_carry,
  output logic [63:0]             ex2_result,

  // Register file write, WB stage
  output logic                    wb_valid,
  output logic [TAG_WIDTH-1:0]    wb_tag,
  output logic [63:0]             wb_data,

  // Result port register
  output logic                    result_valid,
  output logic                    result_write,
  output logic [TAG_WIDTH-1:0]    result_tag,
  output logic [63:0]             result_data,
  output logic [ROB_WIDTH-1:0]    result_rob,
  output logic                    result_taken,

  // Counter events
  output logic [1:0]              forward_count,
  output logic                    branch_taken
);

  localparam int SOURCES = 2 * NUM_LANES + 3;

  // Valid bits
  logic pl_valid;
  logic rr_valid;
  logic ex1_valid;
  logic ex2_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pl_valid <= 1'b0;
      rr_valid <= 1'b0;
      ex1_valid <= 1'b0;
      ex2_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      pl_valid <= read_valid;
      rr_valid <= pl_valid;
      ex1_valid <= rr_valid;
      ex2_valid <= ex1_valid;
      result_valid <= ex2_valid;
    end
  end

  // PL stage: source codes to one-hot selects
  // A zero or immediate flag forces its operand to the RR source, whatever the code says. Codes above 2L+2 decode to
  // no select at all, which gives a zero operand.
  logic [SELECT_WIDTH-1:0] source1_code;
  logic [SELECT_WIDTH-1:0] source2_code;
  logic [SOURCES-1:0]      select1;
  logic [SOURCES-1:0]      select2;

  assign source1_code = read_op[FLAG_ZERO1] ? '0 : read_src1_sel;
  assign source2_code = (read_op[FLAG_ZERO2] | read_op[FLAG_IMM2]) ? '0 : read_src2_sel;

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      select1[k] = source1_code == SELECT_WIDTH'(k);
      select2[k] = source2_code == SELECT_WIDTH'(k);
    end
  end

  // PL register
  logic                 pl_clk;
  logic [OP_WIDTH-1:0]  pl_op;
  logic [31:0]          pl_imm;
  logic [TAG_WIDTH-1:0] pl_src1_tag;
  logic [TAG_WIDTH-1:0] pl_src2_tag;
  logic [TAG_WIDTH-1:0] pl_dst_tag;
  logic [ROB_WIDTH-1:0] pl_rob;
  logic [SOURCES-1:0]   pl_select1;
  logic [SOURCES-1:0]   pl_select2;

  iex_clock_gate u_pl_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(pl_clk)
  );

  always_ff @(posedge pl_clk) begin
    pl_op <= read_op;
    pl_src1_tag <= read_src1_tag;
    pl_src2_tag <= read_src2_tag;
    pl_dst_tag <= read_dst_tag;
    pl_rob <= read_rob;
    pl_select1 <= select1;
    pl_select2 <= select2;
  end

  // PL immediate register
  // The immediate loads only for an operation that takes it as operand 2, under a gate of its own,
  // since RR reads it under that flag alone.
  logic pl_imm_clk;

  iex_clock_gate u_pl_imm_gate (
    .clk(clk),
    .enable(read_valid & read_op[FLAG_IMM2]),
    .test_enable(scan_en),
    .gated_clk(pl_imm_clk)
  );

  always_ff @(posedge pl_imm_clk) begin
    pl_imm <= read_imm;
  end

  // RR stage: operand values
  logic [63:0] operand1;
  logic [63:0] operand2;

  assign rf_read_tag1 = pl_src1_tag;
  assign rf_read_tag2 = pl_src2_tag;

  always_comb begin
    if (pl_op[FLAG_ZERO1]) begin
      operand1 = '0;
    end else begin
      operand1 = rf_read_data1;
    end
  end

  always_comb begin
    if (pl_op[FLAG_ZERO2]) begin
      operand2 = '0;
    end else if (pl_op[FLAG_IMM2]) begin
      operand2 = {{32{pl_imm[31]}}, pl_imm};
    end else begin
      operand2 = rf_read_data2;
    end
  end

  // RR stage: EX1 controls
  logic       redundant1;
  logic       redundant2;
  logic       compress;
  logic       subtract;
  logic       zero_extend;
  logic [1:0] shift_amount;
  logic [3:0] shift_low;
  logic [3:0] shift_high;

  always_comb begin
    redundant1 = 1'b0;
    redundant2 = 1'b0;
    compress = 1'b1;
    subtract = 1'b0;
    zero_extend = 1'b0;
    shift_amount = 2'd0;
    case (pl_op[5:0])
      OP_ADD: begin
        redundant1 = 1'b1;
        redundant2 = 1'b1;
      end
      OP_SUB: begin
        redundant1 = 1'b1;
        redundant2 = 1'b1;
        subtract = 1'b1;
      end
      OP_SH1ADD: begin
        redundant1 = 1'b1;
        redundant2 = 1'b1;
        shift_amount = 2'd1;
      end
      OP_SH2ADD: begin
        redundant1 = 1'b1;
        redundant2 = 1'b1;
        shift_amount = 2'd2;
      end
      OP_SH3ADD: begin
        redundant1 = 1'b1;
        redundant2 = 1'b1;
        shift_amount = 2'd3;
      end
      OP_ADD_UW: begin
        redundant2 = 1'b1;
        zero_extend = 1'b1;
      end
      OP_SH1ADD_UW: begin
        redundant2 = 1'b1;
        zero_extend = 1'b1;
        shift_amount = 2'd1;
      end
      OP_SH2ADD_UW: begin
        redundant2 = 1'b1;
        zero_extend = 1'b1;
        shift_amount = 2'd2;
      end
      OP_SH3ADD_UW: begin
        redundant2 = 1'b1;
        zero_extend = 1'b1;
        shift_amount = 2'd3;
      end
      // ADDW and SUBW compress too, but take both operands from the sum rail alone
      OP_ADDW: begin
        subtract = 1'b0;
      end
      OP_SUBW: begin
        subtract = 1'b1;
      end
      default: begin
        compress = 1'b0;
      end
    endcase
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shift_low[k] = shift_amount == 2'(k);
      shift_high[k] = shift_low[k] & !zero_extend;
    end
  end

  // RR register
  logic                 rr_clk;
  logic [63:0]          rr_operand1;
  logic [63:0]          rr_operand2;
  logic [SOURCES-1:0]   rr_sum_select1;
  logic [SOURCES-1:0]   rr_sum_select2;
  logic [NUM_LANES-1:0] rr_carry_select1;
  logic [NUM_LANES-1:0] rr_carry_select2;
  logic [3:0]           rr_shift_low;
  logic [3:0]           rr_shift_high;
  logic                 rr_subtract;
  logic                 rr_compress;
  logic [5:0]           rr_operation;
  logic                 rr_write;
  logic [TAG_WIDTH-1:0] rr_dst_tag;
  logic [ROB_WIDTH-1:0] rr_rob;
  logic                 rr_forward1;
  logic                 rr_forward2;

  iex_clock_gate u_rr_gate (
    .clk(clk),
    .enable(pl_valid),
    .test_enable(scan_en),
    .gated_clk(rr_clk)
  );

  always_ff @(posedge rr_clk) begin
    rr_operand1 <= operand1;
    rr_operand2 <= operand2;
    rr_sum_select1 <= pl_select1;
    rr_sum_select2 <= pl_select2;
    rr_carry_select1 <= pl_select1[NUM_LANES:1] & {NUM_LANES{redundant1}};
    rr_carry_select2 <= pl_select2[NUM_LANES:1] & {NUM_LANES{redundant2}};
    rr_shift_low <= shift_low;
    rr_shift_high <= shift_high;
    rr_subtract <= subtract;
    rr_compress <= compress;
    rr_operation <= pl_op[5:0];
    rr_write <= pl_op[FLAG_WRITE];
    rr_dst_tag <= pl_dst_tag;
    rr_rob <= pl_rob;
    rr_forward1 <= |pl_select1[NUM_LANES:1];
    rr_forward2 <= |pl_select2[NUM_LANES:1];
  end

  // EX1 stage: bypass select
  logic [63:0] operand1_sum;
  logic [63:0] operand1_carry;
  logic [63:0] operand2_sum;
  logic [63:0] operand2_carry;

  iex_bypass #(
    .SOURCES(SOURCES),
    .CARRY_SOURCES(NUM_LANES),
    .WIDTH(64)
  ) u_bypass1 (
    .sum_select(rr_sum_select1),
    .carry_select(rr_carry_select1),
    .sum_sources({load_data_all, ex2_result_all, ex1_sum_all, rr_operand1}),
    .carry_sources(ex1_carry_all),
    .sum(operand1_sum),
    .carry(operand1_carry)
  );

  iex_bypass #(
    .SOURCES(SOURCES),
    .CARRY_SOURCES(NUM_LANES),
    .WIDTH(64)
  ) u_bypass2 (
    .sum_select(rr_sum_select2),
    .carry_select(rr_carry_select2),
    .sum_sources({load_data_all, ex2_result_all, ex1_sum_all, rr_operand2}),
    .carry_sources(ex1_carry_all),
    .sum(operand2_sum),
    .carry(operand2_carry)
  );

  // EX1 stage: shift, inversion and 4:2 compression
  logic [63:0] compressed_sum;
  logic [63:0] compressed_carry;

  iex_compressor #(
    .WIDTH(64)
  ) u_compressor (
    .operand1_sum(operand1_sum),
    .operand1_carry(operand1_carry),
    .operand2_sum(operand2_sum),
    .operand2_carry(operand2_carry),
    .shift_low(rr_shift_low),
    .shift_high(rr_shift_high),
    .subtract(rr_subtract),
    .sum(compressed_sum),
    .carry(compressed_carry)
  );

  // EX1 stage: decode for EX2
  logic select_add;
  logic select_and;
  logic select_or;
  logic select_xor;
  logic select_shift_right;
  logic select_shift_left;
  logic select_condition;
  logic extend_word;
  logic shift_word;
  logic shift_arithmetic;
  logic shift_narrow;
  logic compare_equal;
  logic compare_unsigned;
  logic compare_negate;
  logic branch;

  always_comb begin
    select_add = 1'b0;
    select_and = 1'b0;
    select_or = 1'b0;
    select_xor = 1'b0;
    select_shift_right = 1'b0;
    select_shift_left = 1'b0;
    select_condition = 1'b0;
    extend_word = 1'b0;
    shift_word = 1'b0;
    shift_arithmetic = 1'b0;
    shift_narrow = 1'b0;
    compare_equal = 1'b0;
    compare_unsigned = 1'b0;
    compare_negate = 1'b0;
    branch = 1'b0;
    case (rr_operation)
      OP_ADD, OP_SUB, OP_SH1ADD, OP_SH2ADD, OP_SH3ADD, OP_ADD_UW, OP_SH1ADD_UW, OP_SH2ADD_UW, OP_SH3ADD_UW: begin
        select_add = 1'b1;
      end
      OP_ADDW, OP_SUBW: begin
        select_add = 1'b1;
        extend_word = 1'b1;
      end
      OP_AND: begin
        select_and = 1'b1;
      end
      OP_OR: begin
        select_or = 1'b1;
      end
      OP_XOR: begin
        select_xor = 1'b1;
      end
      OP_SLL: begin
        select_shift_left = 1'b1;
      end
      OP_SRL: begin
        select_shift_right = 1'b1;
      end
      OP_SRA: begin
        select_shift_right = 1'b1;
        shift_arithmetic = 1'b1;
      end
      OP_SLLW: begin
        select_shift_left = 1'b1;
        extend_word = 1'b1;
        shift_word = 1'b1;
        shift_narrow = 1'b1;
      end
      OP_SRLW: begin
        select_shift_right = 1'b1;
        extend_word = 1'b1;
        shift_word = 1'b1;
        shift_narrow = 1'b1;
      end
      OP_SRAW: begin
        select_shift_right = 1'b1;
        extend_word = 1'b1;
        shift_word = 1'b1;
        shift_arithmetic = 1'b1;
        shift_narrow = 1'b1;
      end
      OP_SLLI_UW: begin
        select_shift_left = 1'b1;
        shift_narrow = 1'b1;
      end
      OP_SLT: begin
        select_condition = 1'b1;
      end
      OP_SLTU: begin
        select_condition = 1'b1;
        compare_unsigned = 1'b1;
      end
      OP_BEQ: begin
        select_condition = 1'b1;
        branch = 1'b1;
        compare_equal = 1'b1;
      end
      OP_BNE: begin
        select_condition = 1'b1;
        branch = 1'b1;
        compare_equal = 1'b1;
        compare_negate = 1'b1;
      end
      OP_BLT: begin
        select_condition = 1'b1;
        branch = 1'b1;
      end
      OP_BGE: begin
        select_condition = 1'b1;
        branch = 1'b1;
        compare_negate = 1'b1;
      end
      OP_BLTU: begin
        select_condition = 1'b1;
        branch = 1'b1;
        compare_unsigned = 1'b1;
      end
      OP_BGEU: begin
        select_condition = 1'b1;
        branch = 1'b1;
        compare_unsigned = 1'b1;
        compare_negate = 1'b1;
      end
      // Other codes give a zero result
      default: begin
      end
    endcase
  end

  // EX1 stage: shift distance in radix-4 digits
  // A word shift takes only the low five bits of operand 2.
  logic [3:0] distance_fine;
  logic [3:0] distance_middle;
  logic [3:0] distance_coarse;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      distance_fine[k] = operand2_sum[1:0] == 2'(k);
      distance_middle[k] = operand2_sum[3:2] == 2'(k);
      distance_coarse[k] = {operand2_sum[5] & !shift_word, operand2_sum[4]} == 2'(k);
    end
  end

  // EX1 stage: shift operand
  // A word operand is extended to 64 bits here, and a left shift's operand is bit-reversed, so that EX2 has only the
  // right shift and the reversal of the result.
  logic [63:0] extended;
  logic [63:0] reversed;
  logic [63:0] shift_operand;
  logic        shift_fill;

  assign extended = shift_narrow ? {{32{shift_arithmetic & operand1_sum[31]}}, operand1_sum[31:0]} : operand1_sum;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      reversed[i] = extended[63-i];
    end
  end

  assign shift_operand = select_shift_left ? reversed : extended;
  assign shift_fill = shift_arithmetic & extended[63];

  // EX1 register
  // The resolved class keeps its two operands unshifted in the two rails, which is what EX2 and any consumer that
  // selects this register as a source then see.
  logic                 ex1_clk;
  logic                 ex1_select_add;
  logic                 ex1_select_and;
  logic                 ex1_select_or;
  logic                 ex1_select_xor;
  logic                 ex1_select_shift_right;
  logic                 ex1_select_shift_left;
  logic                 ex1_select_condition;
  logic                 ex1_extend_word;
  logic [3:0]           ex1_distance_fine;
  logic [3:0]           ex1_distance_middle;
  logic [3:0]           ex1_distance_coarse;
  logic [63:0]          ex1_shift_operand;
  logic                 ex1_shift_fill;
  logic                 ex1_compare_equal;
  logic                 ex1_compare_unsigned;
  logic                 ex1_compare_negate;
  logic                 ex1_branch;
  logic                 ex1_write;
  logic [TAG_WIDTH-1:0] ex1_dst_tag;
  logic [ROB_WIDTH-1:0] ex1_rob;

  iex_clock_gate u_ex1_gate (
    .clk(clk),
    .enable(rr_valid),
    .test_enable(scan_en),
    .gated_clk(ex1_clk)
  );

  always_ff @(posedge ex1_clk) begin
    ex1_sum <= rr_compress ? compressed_sum : operand1_sum;
    ex1_carry <= rr_compress ? compressed_carry : operand2_sum;
    ex1_select_add <= select_add;
    ex1_select_and <= select_and;
    ex1_select_or <= select_or;
    ex1_select_xor <= select_xor;
    ex1_select_shift_right <= select_shift_right;
    ex1_select_shift_left <= select_shift_left;
    ex1_select_condition <= select_condition;
    ex1_extend_word <= extend_word;
    ex1_compare_equal <= compare_equal;
    ex1_compare_unsigned <= compare_unsigned;
    ex1_compare_negate <= compare_negate;
    ex1_branch <= branch;
    ex1_write <= rr_write;
    ex1_dst_tag <= rr_dst_tag;
    ex1_rob <= rr_rob;
  end

  // EX1 shift register
  // The shift operand, fill and distance load only for a shift, under a gate of their own, since
  // EX2 masks the shifter's result for every other operation.
  logic ex1_shift_clk;

  iex_clock_gate u_ex1_shift_gate (
    .clk(clk),
    .enable(rr_valid & (select_shift_right | select_shift_left)),
    .test_enable(scan_en),
    .gated_clk(ex1_shift_clk)
  );

  always_ff @(posedge ex1_shift_clk) begin
    ex1_distance_fine <= distance_fine;
    ex1_distance_middle <= distance_middle;
    ex1_distance_coarse <= distance_coarse;
    ex1_shift_operand <= shift_operand;
    ex1_shift_fill <= shift_fill;
  end

  // EX2 stage
  logic [63:0] result;
  logic        taken;

  iex_execute u_execute (
    .sum(ex1_sum),
    .carry(ex1_carry),
    .select_add(ex1_select_add),
    .select_and(ex1_select_and),
    .select_or(ex1_select_or),
    .select_xor(ex1_select_xor),
    .select_shift_right(ex1_select_shift_right),
    .select_shift_left(ex1_select_shift_left),
    .select_condition(ex1_select_condition),
    .extend_word(ex1_extend_word),
    .distance_fine(ex1_distance_fine),
    .distance_middle(ex1_distance_middle),
    .distance_coarse(ex1_distance_coarse),
    .shift_operand(ex1_shift_operand),
    .shift_fill(ex1_shift_fill),
    .compare_equal(ex1_compare_equal),
    .compare_unsigned(ex1_compare_unsigned),
    .compare_negate(ex1_compare_negate),
    .branch(ex1_branch),
    .result(result),
    .taken(taken)
  );

  // EX2 register
  logic                 ex2_clk;
  logic                 ex2_write;
  logic [TAG_WIDTH-1:0] ex2_dst_tag;
  logic [ROB_WIDTH-1:0] ex2_rob;
  logic                 ex2_taken;

  iex_clock_gate u_ex2_gate (
    .clk(clk),
    .enable(ex1_valid),
    .test_enable(scan_en),
    .gated_clk(ex2_clk)
  );

  always_ff @(posedge ex2_clk) begin
    ex2_result <= result;
    ex2_write <= ex1_write;
    ex2_dst_tag <= ex1_dst_tag;
    ex2_rob <= ex1_rob;
    ex2_taken <= taken;
  end

  // WB stage
  assign wb_valid = ex2_valid & ex2_write;
  assign wb_tag = ex2_dst_tag;
  assign wb_data = ex2_result;

  // Result port register
  // Its gate opens during a core reset too, because these flops reset synchronously.
  logic result_clk;

  iex_clock_gate u_result_gate (
    .clk(clk),
    .enable(ex2_valid | core_reset),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (core_reset) begin
      result_write <= 1'b0;
      result_tag <= '0;
      result_data <= '0;
      result_rob <= '0;
      result_taken <= 1'b0;
    end else begin
      result_write <= ex2_write;
      result_tag <= ex2_dst_tag;
      result_data <= ex2_result;
      result_rob <= ex2_rob;
      result_taken <= ex2_taken;
    end
  end

  // Counter events
  // A taken branch counts in its WB cycle, from the EX2 register.
  assign forward_count = rr_valid ? {rr_forward1 & rr_forward2, rr_forward1 ^ rr_forward2} : 2'd0;
  assign branch_taken = ex2_valid & ex2_taken;

  // Own slots of the source buses
  // The top must place this lane's own registers at slot LANE of the source buses, or code LANE+1 and
  // code NUM_LANES+LANE+1 would name another lane.
  own_ex1_slot: assert property (@(posedge clk) ex1_sum_all[LANE*64 +: 64] === ex1_sum
                                                && ex1_carry_all[LANE*64 +: 64] === ex1_carry);
  own_ex2_slot: assert property (@(posedge clk) ex2_result_all[LANE*64 +: 64] === ex2_result);

endmodule
