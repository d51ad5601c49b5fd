// Reference model of the integer execution cluster, at the level of port transfers.
package iex_model_pkg;

  import iex_pkg::*;

  typedef logic [63:0] word_t;

  typedef struct packed {
    logic [9:0] op;
    logic [31:0] imm;
    logic [5:0] src1_tag;
    logic [5:0] src2_tag;
    logic [5:0] dst_tag;
    logic [7:0] rob;
  } payload_t;

  typedef struct packed {
    logic valid;
    logic write;
    logic [5:0] tag;
    logic [63:0] data;
    logic [7:0] rob;
    logic taken;
  } result_t;

  // Operation classes
  function automatic bit is_add_class(logic [5:0] code);
    return code <= OP_SH3ADD_UW;
  endfunction

  function automatic bit is_word_add(logic [5:0] code);
    return code == OP_ADDW || code == OP_SUBW;
  endfunction

  function automatic bit is_resolved_class(logic [5:0] code);
    return code >= OP_AND && code <= OP_SLLI_UW;
  endfunction

  function automatic bit is_branch(logic [5:0] code);
    return code >= OP_BEQ && code <= OP_BGEU;
  endfunction

  function automatic bit is_defined(logic [5:0] code);
    return is_add_class(code) || is_resolved_class(code) || is_branch(code);
  endfunction

  function automatic bit accepts_pair(logic [5:0] code, int operand);
    if (operand == 1) begin
      return code <= OP_SH3ADD;
    end
    return is_add_class(code);
  endfunction

  // Value helpers
  function automatic word_t sext32(logic [31:0] value);
    return {{32{value[31]}}, value};
  endfunction

  function automatic word_t zext32(word_t value);
    return {32'b0, value[31:0]};
  endfunction

  // Operand 1 after its shift or zero extension, for the compressor
  function automatic word_t shifted_operand1(logic [5:0] code, word_t a);
    case (code)
      OP_SH1ADD: return a << 1;
      OP_SH2ADD: return a << 2;
      OP_SH3ADD: return a << 3;
      OP_ADD_UW: return zext32(a);
      OP_SH1ADD_UW: return zext32(a) << 1;
      OP_SH2ADD_UW: return zext32(a) << 2;
      OP_SH3ADD_UW: return zext32(a) << 3;
      default: return a;
    endcase
  endfunction

  // Sum of the EX1 pair of an add-class operation, ADDW or SUBW
  function automatic word_t pair_sum(logic [5:0] code, word_t a, word_t b);
    if (code == OP_SUB || code == OP_SUBW) begin
      return a - b;
    end
    return shifted_operand1(code, a) + b;
  endfunction

  function automatic bit branch_taken(logic [5:0] code, word_t a, word_t b);
    case (code)
      OP_BEQ: return a == b;
      OP_BNE: return a != b;
      OP_BLT: return $signed(a) < $signed(b);
      OP_BGE: return $signed(a) >= $signed(b);
      OP_BLTU: return a < b;
      OP_BGEU: return a >= b;
      default: return 1'b0;
    endcase
  endfunction

  // Result value of one operation on resolved operands
  function automatic word_t execute(logic [5:0] code, word_t a, word_t b);
    logic [5:0] shift;
    logic [4:0] word_shift;
    logic [31:0] low;
    shift = b[5:0];
    word_shift = b[4:0];
    low = a[31:0];
    if (is_add_class(code)) begin
      return pair_sum(code, a, b);
    end
    if (is_branch(code)) begin
      return {63'b0, branch_taken(code, a, b)};
    end
    case (code)
      OP_AND: return a & b;
      OP_OR: return a | b;
      OP_XOR: return a ^ b;
      OP_SLL: return a << shift;
      OP_SRL: return a >> shift;
      OP_SRA: return $signed(a) >>> shift;
      OP_SLT: return {63'b0, $signed(a) < $signed(b)};
      OP_SLTU: return {63'b0, a < b};
      OP_ADDW: return sext32(32'(a + b));
      OP_SUBW: return sext32(32'(a - b));
      OP_SLLW: return sext32(low << word_shift);
      OP_SRLW: return sext32(low >> word_shift);
      OP_SRAW: return sext32($signed(low) >>> word_shift);
      OP_SLLI_UW: return zext32(a) << shift;
      default: return '0;
    endcase
  endfunction

  // Value of one source register, with what is known of it
  typedef struct {
    word_t sum;
    bit sum_known;
    word_t total;
    bit total_known;
  } source_t;

  // One operation between issue and result
  typedef struct {
    bit valid;
    int issue_cycle;
    payload_t entry;
    bit entry_known;
    logic [3:0] select1;
    logic [3:0] select2;
    word_t operand_rr1;
    bit operand_rr1_known;
    word_t operand_rr2;
    bit operand_rr2_known;
    source_t ex1;
    word_t result;
    bit result_known;
    bit taken;
  } operation_t;

  class iex_model #(int NUM_LANES = 4);

    localparam int COUNTERS = 3 * NUM_LANES + 2;
    localparam int COUNTER_LOADS = 3 * NUM_LANES;
    localparam int COUNTER_CYCLES = 3 * NUM_LANES + 1;
    localparam int CODE_LOAD0 = 2 * NUM_LANES + 1;

    // Storage
    payload_t payload [NUM_LANES][32];
    bit payload_known [NUM_LANES][32];
    word_t register_file [64];
    bit register_known [64];

    // Source registers
    source_t ex1_register [NUM_LANES];
    word_t ex2_register [NUM_LANES];
    bit ex2_known [NUM_LANES];
    word_t load_register [2];
    bit load_known [2];

    // Pipeline, indexed by issue cycle modulo 8
    operation_t slot [NUM_LANES][8];

    // Port registers that act one cycle later
    bit pending_dispatch [NUM_LANES];
    logic [4:0] pending_entry [NUM_LANES];
    payload_t pending_word [NUM_LANES];
    bit pending_load [2];
    logic [5:0] pending_load_tag [2];

    // Result port registers
    result_t result_register [NUM_LANES];
    bit result_known [NUM_LANES];

    // Requests of the current cycle, set by the bench before step()
    bit dispatch_valid [NUM_LANES];
    logic [4:0] dispatch_entry [NUM_LANES];
    payload_t dispatch_word [NUM_LANES];
    bit issue_valid [NUM_LANES];
    logic [4:0] issue_entry [NUM_LANES];
    logic [3:0] issue_select1 [NUM_LANES];
    logic [3:0] issue_select2 [NUM_LANES];
    bit load_valid [2];
    logic [5:0] load_tag [2];
    word_t load_data [2];

    // Lane enables as the core sees them
    bit lane_enabled [NUM_LANES];

    // Counters, and the cycles by which a preset may have landed earlier than recorded
    longint unsigned counter [COUNTERS];
    longint unsigned counter_slack [COUNTERS];

    // Reset pipeline: rst_n as driven in the last two cycles
    bit reset_n_last;
    bit reset_n_before;
    bit in_reset;
    int cycle;

    function new();
      cycle = 0;
      reset_n_last = 0;
      reset_n_before = 0;
      in_reset = 1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_enabled[lane] = 1;
        result_known[lane] = 0;
        result_register[lane] = '0;
        for (int entry = 0; entry < 32; entry++) begin
          payload_known[lane][entry] = 0;
          payload[lane][entry] = '0;
        end
      end
      for (int tag = 0; tag < 64; tag++) begin
        register_known[tag] = 0;
        register_file[tag] = '0;
      end
      clear_pipeline();
      clear_requests();
      for (int n = 0; n < COUNTERS; n++) begin
        counter[n] = 0;
        counter_slack[n] = 0;
      end
    endfunction

    function void clear_requests();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        dispatch_valid[lane] = 0;
        dispatch_entry[lane] = '0;
        dispatch_word[lane] = '0;
        issue_valid[lane] = 0;
        issue_entry[lane] = '0;
        issue_select1[lane] = '0;
        issue_select2[lane] = '0;
      end
      for (int port = 0; port < 2; port++) begin
        load_valid[port] = 0;
        load_tag[port] = '0;
        load_data[port] = '0;
      end
    endfunction

    function void clear_pipeline();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int index = 0; index < 8; index++) begin
          slot[lane][index].valid = 0;
        end
        ex1_register[lane].sum_known = 0;
        ex1_register[lane].total_known = 0;
        ex2_known[lane] = 0;
        pending_dispatch[lane] = 0;
      end
      for (int port = 0; port < 2; port++) begin
        load_known[port] = 0;
        pending_load[port] = 0;
      end
    endfunction

    function automatic bit at_stage(int lane, int issue_cycle);
      operation_t operation;
      operation = slot[lane][issue_cycle & 7];
      return operation.valid && operation.issue_cycle == issue_cycle;
    endfunction

    static function longint unsigned wrap48(longint unsigned value);
      return value & 64'h0000_ffff_ffff_ffff;
    endfunction

    function void count(int n, int events);
      counter[n] = wrap48(counter[n] + longint'(events));
    endfunction

    function void preset_counter(int n, longint unsigned value, longint unsigned slack);
      counter[n] = wrap48(value);
      counter_slack[n] = slack;
    endfunction

    // Operand value in EX1 from the effective source code
    function automatic void select_operand(operation_t operation, int operand, output word_t value,
                                           output bit known, output bit forwarded);
      logic [5:0] code6;
      logic [3:0] code;
      bit forced;
      word_t rr_value;
      bit rr_known;
      code6 = operation.entry.op[5:0];
      if (operand == 1) begin
        forced = operation.entry.op[FLAG_ZERO1];
        code = operation.select1;
        rr_value = operation.operand_rr1;
        rr_known = operation.operand_rr1_known;
      end else begin
        forced = operation.entry.op[FLAG_ZERO2] || operation.entry.op[FLAG_IMM2];
        code = operation.select2;
        rr_value = operation.operand_rr2;
        rr_known = operation.operand_rr2_known;
      end
      if (forced) begin
        code = 0;
      end
      forwarded = code >= 1 && code <= NUM_LANES;
      if (code == 0) begin
        value = rr_value;
        known = rr_known;
      end else if (code <= NUM_LANES) begin
        if (accepts_pair(code6, operand)) begin
          value = ex1_register[code - 1].total;
          known = ex1_register[code - 1].total_known;
        end else begin
          value = ex1_register[code - 1].sum;
          known = ex1_register[code - 1].sum_known;
        end
      end else if (code <= 2 * NUM_LANES) begin
        value = ex2_register[code - NUM_LANES - 1];
        known = ex2_known[code - NUM_LANES - 1];
      end else if (code <= 2 * NUM_LANES + 2) begin
        value = load_register[code - CODE_LOAD0];
        known = load_known[code - CODE_LOAD0];
      end else begin
        value = '0;
        known = 1;
      end
    endfunction

    // Advance one clk cycle. The requests are those on the pins in this cycle and reset_n the level of rst_n in
    // it. Afterwards result_register holds what the result ports show in the next cycle.
    function void step(bit reset_n);
      source_t new_ex1 [NUM_LANES];
      bit new_ex1_valid [NUM_LANES];
      cycle++;
      in_reset = !reset_n_before;
      reset_n_before = reset_n_last;
      reset_n_last = reset_n;

      if (in_reset) begin
        apply_reset();
        return;
      end

      // Payload writes of last cycle's dispatches
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (pending_dispatch[lane]) begin
          payload[lane][pending_entry[lane]] = pending_word[lane];
          payload_known[lane][pending_entry[lane]] = 1;
          pending_dispatch[lane] = 0;
        end
      end

      // Register-file writes, lowest priority first
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (at_stage(lane, cycle - 6)) begin
          operation_t operation;
          operation = slot[lane][(cycle - 6) & 7];
          if (!operation.entry_known) begin
            for (int tag = 0; tag < 64; tag++) begin
              register_known[tag] = 0;
            end
          end else if (operation.entry.op[FLAG_WRITE]) begin
            register_file[operation.entry.dst_tag] = operation.result;
            register_known[operation.entry.dst_tag] = operation.result_known;
          end
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (pending_load[port]) begin
          register_file[pending_load_tag[port]] = load_register[port];
          register_known[pending_load_tag[port]] = 1;
          pending_load[port] = 0;
        end
      end

      // RR: register read with write-through, zero and immediate
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (at_stage(lane, cycle - 3)) begin
          operation_t operation;
          payload_t entry;
          operation = slot[lane][(cycle - 3) & 7];
          entry = operation.entry;
          if (entry.op[FLAG_ZERO1]) begin
            operation.operand_rr1 = '0;
            operation.operand_rr1_known = 1;
          end else begin
            operation.operand_rr1 = register_file[entry.src1_tag];
            operation.operand_rr1_known = register_known[entry.src1_tag];
          end
          if (entry.op[FLAG_ZERO2]) begin
            operation.operand_rr2 = '0;
            operation.operand_rr2_known = 1;
          end else if (entry.op[FLAG_IMM2]) begin
            operation.operand_rr2 = sext32(entry.imm);
            operation.operand_rr2_known = 1;
          end else begin
            operation.operand_rr2 = register_file[entry.src2_tag];
            operation.operand_rr2_known = register_known[entry.src2_tag];
          end
          slot[lane][(cycle - 3) & 7] = operation;
        end
      end

      // EX1: operand selection and the whole computation
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        new_ex1_valid[lane] = 0;
        if (at_stage(lane, cycle - 4)) begin
          operation_t operation;
          logic [5:0] code;
          word_t a;
          word_t b;
          bit a_known;
          bit b_known;
          bit forwarded1;
          bit forwarded2;
          operation = slot[lane][(cycle - 4) & 7];
          code = operation.entry.op[5:0];
          select_operand(operation, 1, a, a_known, forwarded1);
          select_operand(operation, 2, b, b_known, forwarded2);
          count(3 * lane + COUNTER_FORWARDS, int'(forwarded1) + int'(forwarded2));
          operation.ex1.sum_known = 0;
          operation.ex1.total_known = 0;
          operation.ex1.sum = '0;
          operation.ex1.total = '0;
          if (is_add_class(code) || is_word_add(code)) begin
            operation.ex1.total = pair_sum(code, a, b);
            operation.ex1.total_known = a_known && b_known;
          end else if (is_resolved_class(code) || is_branch(code)) begin
            operation.ex1.sum = a;
            operation.ex1.sum_known = a_known;
            operation.ex1.total = a + b;
            operation.ex1.total_known = a_known && b_known;
          end
          operation.ex1.sum_known &= operation.entry_known;
          operation.ex1.total_known &= operation.entry_known;
          if (is_defined(code)) begin
            operation.result = execute(code, a, b);
            operation.taken = is_branch(code) && operation.result[0];
            operation.result_known = a_known && b_known && operation.entry_known;
          end else begin
            operation.result = '0;
            operation.taken = 0;
            operation.result_known = operation.entry_known;
          end
          slot[lane][(cycle - 4) & 7] = operation;
          new_ex1[lane] = operation.ex1;
          new_ex1_valid[lane] = 1;
        end
      end

      // EX2 register and taken branches
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (at_stage(lane, cycle - 5)) begin
          operation_t operation;
          operation = slot[lane][(cycle - 5) & 7];
          ex2_register[lane] = operation.result;
          ex2_known[lane] = operation.result_known;
          if (operation.taken) begin
            count(3 * lane + COUNTER_BRANCHES, 1);
          end
        end
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (new_ex1_valid[lane]) begin
          ex1_register[lane] = new_ex1[lane];
        end
      end

      // WB: result port registers
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        result_register[lane].valid = 0;
        if (at_stage(lane, cycle - 6)) begin
          operation_t operation;
          operation = slot[lane][(cycle - 6) & 7];
          result_register[lane].valid = 1;
          result_register[lane].write = operation.entry.op[FLAG_WRITE];
          result_register[lane].tag = operation.entry.dst_tag;
          result_register[lane].data = operation.result;
          result_register[lane].rob = operation.entry.rob;
          result_register[lane].taken = operation.taken;
          result_known[lane] = operation.entry_known && operation.result_known;
          slot[lane][(cycle - 6) & 7].valid = 0;
        end
      end

      // Load port registers
      for (int port = 0; port < 2; port++) begin
        if (load_valid[port]) begin
          load_register[port] = load_data[port];
          load_known[port] = 1;
          pending_load[port] = 1;
          pending_load_tag[port] = load_tag[port];
          count(COUNTER_LOADS, 1);
        end
      end

      // Issue reads the payload before this cycle's dispatch lands
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (issue_valid[lane] && lane_enabled[lane]) begin
          operation_t operation;
          operation.valid = 1;
          operation.issue_cycle = cycle;
          operation.entry = payload[lane][issue_entry[lane]];
          operation.entry_known = payload_known[lane][issue_entry[lane]];
          operation.select1 = issue_select1[lane];
          operation.select2 = issue_select2[lane];
          operation.operand_rr1_known = 0;
          operation.operand_rr2_known = 0;
          operation.result_known = 0;
          operation.taken = 0;
          slot[lane][cycle & 7] = operation;
          count(3 * lane + COUNTER_OPS, 1);
        end
        if (dispatch_valid[lane] && lane_enabled[lane]) begin
          pending_dispatch[lane] = 1;
          pending_entry[lane] = dispatch_entry[lane];
          pending_word[lane] = dispatch_word[lane];
        end
      end

      count(COUNTER_CYCLES, 1);
    endfunction

    // The first cycle in reset discards all in flight. Writes that would land at its end may or may not land.
    function void apply_reset();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (pending_dispatch[lane]) begin
          payload_known[lane][pending_entry[lane]] = 0;
        end
        if (at_stage(lane, cycle - 6)) begin
          operation_t operation;
          operation = slot[lane][(cycle - 6) & 7];
          if (!operation.entry_known) begin
            for (int tag = 0; tag < 64; tag++) begin
              register_known[tag] = 0;
            end
          end else if (operation.entry.op[FLAG_WRITE]) begin
            register_known[operation.entry.dst_tag] = 0;
          end
        end
        result_register[lane] = '0;
        result_known[lane] = 1;
      end
      for (int port = 0; port < 2; port++) begin
        if (pending_load[port]) begin
          register_known[pending_load_tag[port]] = 0;
        end
      end
      clear_pipeline();
      for (int n = 0; n < COUNTERS; n++) begin
        counter[n] = 0;
        counter_slack[n] = 0;
      end
    endfunction

  endclass

endpackage
