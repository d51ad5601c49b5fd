// Scheduler, APB requester and runs of the top-level testbench.
package iex_tb_pkg;

  import iex_pkg::*;
  import iex_model_pkg::*;

  localparam int NUM_LANES = 5;
  localparam int CODE_EX2 = NUM_LANES + 1;
  localparam int CODE_LOAD0 = 2 * NUM_LANES + 1;
  localparam int COUNTERS = 3 * NUM_LANES + 2;
  localparam int COUNTER_LOADS = 3 * NUM_LANES;
  localparam int COUNTER_CYCLES = 3 * NUM_LANES + 1;
  localparam int NEVER = 32'h3fff_ffff;
  localparam real PCLK_PERIOD_NS = 4.0;
  localparam int LOAD_AHEAD = 5;
  localparam int RANDOM_ENTRIES = 28;
  localparam logic [47:0] MASK48 = 48'hffff_ffff_ffff;

  localparam logic [31:0] ALL_LANES = 32'((64'd1 << NUM_LANES) - 1);
  localparam logic [NUM_LANES-1:0] SOME_LANES = NUM_LANES'(32'hffff_fff5);

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h008;

  typedef struct {
    logic [4:0] entry;
    payload_t word;
  } dispatch_plan_t;

  typedef struct {
    logic [4:0] entry;
    logic [3:0] select1;
    logic [3:0] select2;
    payload_t word;
    int phase;
  } issue_plan_t;

  typedef struct {
    logic [5:0] tag;
    word_t data;
  } load_plan_t;

  typedef struct {
    bit is_load;
    int unit;
    int cycle;
    logic [5:0] tag;
    bit writes;
    bit pair;
  } producer_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    bit early;
  } apb_request_t;

  class iex_bench;

    // Pins as the bench drives and samples them
    logic rst_n = 0;
    logic presetn = 0;
    logic [NUM_LANES-1:0] dispatch_valid = '0;
    logic [NUM_LANES*5-1:0] dispatch_entry = '0;
    logic [NUM_LANES*10-1:0] dispatch_op = '0;
    logic [NUM_LANES*32-1:0] dispatch_imm = '0;
    logic [NUM_LANES*6-1:0] dispatch_src1_tag = '0;
    logic [NUM_LANES*6-1:0] dispatch_src2_tag = '0;
    logic [NUM_LANES*6-1:0] dispatch_dst_tag = '0;
    logic [NUM_LANES*8-1:0] dispatch_rob = '0;
    logic [NUM_LANES-1:0] issue_valid = '0;
    logic [NUM_LANES*5-1:0] issue_entry = '0;
    logic [NUM_LANES*4-1:0] issue_src1_sel = '0;
    logic [NUM_LANES*4-1:0] issue_src2_sel = '0;
    logic [1:0] load_valid = '0;
    logic [11:0] load_tag = '0;
    logic [127:0] load_data = '0;
    logic [NUM_LANES-1:0] result_valid;
    logic [NUM_LANES-1:0] result_write;
    logic [NUM_LANES*6-1:0] result_tag;
    logic [NUM_LANES*64-1:0] result_data;
    logic [NUM_LANES*8-1:0] result_rob;
    logic [NUM_LANES-1:0] result_taken;
    logic apb_psel = 0;
    logic apb_penable = 0;
    logic apb_pwrite = 0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic apb_pready;
    logic apb_pslverr;

    iex_model #(NUM_LANES) model;

    string test_name = "random";
    real clk_period_ns = 0.851;
    int errors = 0;

    // Cycle numbers and reset requests of both domains
    int cycle = 1;
    event cycle_done;
    int check_from = 32'h3fff_ffff;
    logic rst_n_next = 0;
    int pcycle = 1;
    event pcycle_done;
    int apb_check_from = 32'h3fff_ffff;
    logic presetn_next = 0;
    int presetn_fall_pcycle = -100;
    int presetn_rise_pcycle = -100;
    realtime presetn_fall_time = 0;
    realtime presetn_rise_time = 0;

    // An APB reset pulse that a run schedules in one cycle of its next access, and where its edges fall within the
    // low phase of pclk. A rise delay of 0 or more replaces the delay for the rising edge alone, and may place it
    // after the next rising pclk edge.
    int pulse_cycle = 0;
    int pulse_edges = 2;
    int pulse_fall_pcycle = -100;
    int pulse_rise_pcycle = -100;
    real presetn_delay_ns = 0.0;
    real presetn_rise_delay_ns = -1.0;

    // The value that the last low-half read copied lies in [lower, upper], modulo 2^48
    logic [31:0] last_low = '0;
    longint unsigned last_lower = 0;
    longint unsigned last_upper = 0;

    // Error reporting
    function void fail(string message);
      errors++;
      $display("MISMATCH at %0t, clk cycle %0d: %s", $realtime, cycle, message);
      $error("%s", message);
      if (errors >= 20) begin
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // Plans by cycle, and the values that later operations can name
    dispatch_plan_t dispatch_plan [int];
    issue_plan_t issue_plan [int];
    load_plan_t load_plan [int];

    producer_t producers [$];

    // Recent operations of each lane and loads of each port, in rings of eight
    int history_issue [NUM_LANES][8];
    logic [5:0] history_code [NUM_LANES][8];
    int history_count [NUM_LANES];
    int load_history [2][8];
    int load_count [2];
    int tag_ready [64];
    int entry_busy [NUM_LANES][32];

    // Traffic settings
    bit traffic_enable = 0;
    bit lane_traffic [NUM_LANES];
    int load_percent = 25;
    int wrong_source_percent = 0;
    int delay_percent = 0;
    int undefined_percent = 0;
    bit independent_only = 0;
    bit garbage_in_reset = 0;
    int rob_counter = 0;
    int phase = 0;

    // Measurements from the result ports
    int issue_cycle_of [NUM_LANES][256];
    int issue_phase_of [NUM_LANES][256];
    int phase_count [4];
    int phase_first [4];
    int phase_last [4];
    int latency_max = 0;
    int latency_min = NEVER;
    int completions = 0;

    // Counter history of the model, for the window of a counter copy
    longint unsigned counter_history [128][COUNTERS];

    function void initialize_scheduler();
      dispatch_plan.delete();
      issue_plan.delete();
      load_plan.delete();
      producers.delete();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        history_count[lane] = 0;
        lane_traffic[lane] = 1;
        for (int entry = 0; entry < 32; entry++) begin
          entry_busy[lane][entry] = 0;
        end
        for (int rob = 0; rob < 256; rob++) begin
          issue_cycle_of[lane][rob] = NEVER;
          issue_phase_of[lane][rob] = 0;
        end
      end
      for (int port = 0; port < 2; port++) begin
        load_count[port] = 0;
      end
      for (int tag = 0; tag < 64; tag++) begin
        tag_ready[tag] = NEVER;
      end
      for (int index = 0; index < 4; index++) begin
        phase_count[index] = 0;
        phase_first[index] = NEVER;
        phase_last[index] = 0;
      end
      for (int index = 0; index < 128; index++) begin
        for (int n = 0; n < COUNTERS; n++) begin
          counter_history[index][n] = 0;
        end
      end
    endfunction

    // After a core reset the model knows exactly what was kept
    function void resynchronize_scheduler();
      producers.delete();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        history_count[lane] = 0;
        for (int entry = 0; entry < 32; entry++) begin
          entry_busy[lane][entry] = 0;
        end
      end
      for (int port = 0; port < 2; port++) begin
        load_count[port] = 0;
      end
      for (int tag = 0; tag < 64; tag++) begin
        tag_ready[tag] = model.register_known[tag] ? 0 : NEVER;
      end
    endfunction

    function void purge_plans(int from_cycle);
      int keys [$];
      foreach (dispatch_plan[key]) begin
        if (key / 8 >= from_cycle) begin
          keys.push_back(key);
        end
      end
      foreach (keys[index]) begin
        dispatch_plan.delete(keys[index]);
      end
      keys.delete();
      foreach (issue_plan[key]) begin
        if (key / 8 >= from_cycle) begin
          keys.push_back(key);
        end
      end
      foreach (keys[index]) begin
        issue_plan.delete(keys[index]);
      end
      keys.delete();
      foreach (load_plan[key]) begin
        if (key / 2 >= from_cycle) begin
          keys.push_back(key);
        end
      end
      foreach (keys[index]) begin
        load_plan.delete(keys[index]);
      end
    endfunction

    function int minimum(int a, int b);
      return a < b ? a : b;
    endfunction

    function int percent(int chance);
      return $urandom_range(99, 0) < chance;
    endfunction

    // Random values with many edge cases
    function word_t random_word();
      case ($urandom_range(9, 0))
        0: return '0;
        1: return '1;
        2: return 64'h8000_0000_0000_0000;
        3: return 64'h7fff_ffff_ffff_ffff;
        4: return {32'h0, $urandom()};
        5: return {{32{1'b1}}, $urandom()};
        6: return word_t'($urandom_range(64, 0));
        7: return 64'h0000_0000_8000_0000 + word_t'($urandom_range(3, 0)) - 2;
        default: return {$urandom(), $urandom()};
      endcase
    endfunction

    function logic [31:0] random_immediate();
      case ($urandom_range(7, 0))
        0: return 32'(int'($urandom_range(127, 0)) - 64);
        1: return 32'($urandom_range(63, 0));
        2: return {$urandom_range(20'hfffff, 0), 12'h000};
        3: return 32'h7fff_ffff;
        4: return 32'h8000_0000;
        5: return 32'hffff_ffff;
        default: return $urandom();
      endcase
    endfunction

    function logic [5:0] random_code();
      int pick;
      if (percent(undefined_percent)) begin
        logic [5:0] code;
        do begin
          code = 6'($urandom_range(63, 0));
        end while (is_defined(code));
        return code;
      end
      pick = $urandom_range(99, 0);
      if (pick < 45) begin
        return 6'($urandom_range(int'(OP_SH3ADD_UW), 0));
      end
      if (pick < 85) begin
        return 6'($urandom_range(int'(OP_SLLI_UW), int'(OP_AND)));
      end
      return 6'($urandom_range(int'(OP_BGEU), int'(OP_BEQ)));
    endfunction

    // Source codes

    function int producer_code(producer_t producer, int consumer_ex1, bit pair);
      int distance;
      distance = consumer_ex1 - producer.cycle;
      if (producer.is_load) begin
        if (distance == 1) begin
          return CODE_LOAD0 + producer.unit;
        end
        return distance >= 2 ? 0 : -1;
      end
      if (distance == 1) begin
        return (producer.pair && pair) ? 1 + producer.unit : -1;
      end
      if (distance == 2) begin
        return CODE_EX2 + producer.unit;
      end
      return (distance >= 3 && producer.writes) ? 0 : -1;
    endfunction

    // Latest operation of a lane whose EX1 cycle is before the given cycle, or -1
    function int holder_code(int lane, int before_ex1);
      int best;
      best = -1;
      for (int index = 0; index < minimum(history_count[lane], 8); index++) begin
        if (history_issue[lane][index] + 4 < before_ex1) begin
          if (best < 0 || history_issue[lane][index] > history_issue[lane][best]) begin
            best = index;
          end
        end
      end
      return best < 0 ? -1 : int'(history_code[lane][best]);
    endfunction

    function bit lane_has_result(int lane, int before_ex2);
      for (int index = 0; index < minimum(history_count[lane], 8); index++) begin
        if (history_issue[lane][index] + 5 < before_ex2) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit port_has_load(int port, int before_cycle);
      for (int index = 0; index < minimum(load_count[port], 8); index++) begin
        if (load_history[port][index] < before_cycle) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Whether a source holds a known value for an operand in a given EX1 cycle, whatever it holds
    function bit source_known(int code, logic [5:0] tag, int consumer_ex1, bit pair);
      if (code == 0) begin
        return tag_ready[tag] <= consumer_ex1 - 1;
      end
      if (code <= NUM_LANES) begin
        int holder;
        holder = holder_code(code - 1, consumer_ex1);
        if (holder < 0) begin
          return 0;
        end
        if (is_resolved_class(6'(holder)) && !is_word_add(6'(holder)) || is_branch(6'(holder))) begin
          return 1;
        end
        return pair && (is_add_class(6'(holder)) || is_word_add(6'(holder)));
      end
      if (code <= 2 * NUM_LANES) begin
        return lane_has_result(code - CODE_EX2, consumer_ex1);
      end
      if (code <= 2 * NUM_LANES + 2) begin
        return port_has_load(code - CODE_LOAD0, consumer_ex1);
      end
      return 1;
    endfunction

    // Pick a source for one operand: a recent producer at a random legal distance, or an old register
    function bit pick_source(int consumer_ex1, bit pair, bit allow_recent, output logic [5:0] tag,
                             output logic [3:0] code);
      producer_t candidates [$];
      int codes [$];
      if (allow_recent && percent(70)) begin
        foreach (producers[index]) begin
          int candidate_code;
          candidate_code = producer_code(producers[index], consumer_ex1, pair);
          if (candidate_code >= 0 && consumer_ex1 - producers[index].cycle <= 3) begin
            candidates.push_back(producers[index]);
            codes.push_back(candidate_code);
          end
        end
        if (candidates.size() > 0) begin
          int choice;
          choice = $urandom_range(candidates.size() - 1, 0);
          tag = candidates[choice].tag;
          code = 4'(codes[choice]);
          return 1;
        end
      end
      for (int attempt = 0; attempt < 16; attempt++) begin
        tag = 6'($urandom_range(63, 0));
        if (tag_ready[tag] <= consumer_ex1 - 1) begin
          code = 0;
          return 1;
        end
      end
      for (int candidate = 0; candidate < 64; candidate++) begin
        if (tag_ready[candidate] <= consumer_ex1 - 1) begin
          tag = 6'(candidate);
          code = 0;
          return 1;
        end
      end
      tag = '0;
      code = 0;
      return 0;
    endfunction

    // Planning

    function void plan_dispatch(int lane, int at_cycle, int entry, payload_t word);
      int key;
      key = at_cycle * 8 + lane;
      if (dispatch_plan.exists(key)) begin
        fail($sformatf("bench planned two dispatches for lane %0d in cycle %0d", lane, at_cycle));
      end
      dispatch_plan[key] = '{entry: 5'(entry), word: word};
    endfunction

    // Plan an issue of an entry that will hold the given word, and note what it produces
    function void plan_issue(int lane, int at_cycle, int entry, payload_t word, logic [3:0] select1,
                             logic [3:0] select2, bit accepted = 1);
      int key;
      logic [5:0] code;
      key = at_cycle * 8 + lane;
      if (issue_plan.exists(key)) begin
        fail($sformatf("bench planned two issues for lane %0d in cycle %0d", lane, at_cycle));
      end
      issue_plan[key] = '{entry: 5'(entry), select1: select1, select2: select2, word: word, phase: phase};
      if (!accepted) begin
        return;
      end
      code = word.op[5:0];
      producers.push_back('{is_load: 0, unit: lane, cycle: at_cycle + 4, tag: word.dst_tag, writes: word.op[FLAG_WRITE],
                            pair: is_add_class(code)});
      history_issue[lane][history_count[lane] % 8] = at_cycle;
      history_code[lane][history_count[lane] % 8] = code;
      history_count[lane]++;
      if (word.op[FLAG_WRITE]) begin
        tag_ready[word.dst_tag] = minimum(tag_ready[word.dst_tag], at_cycle + 6);
      end
      if (entry_busy[lane][entry] < at_cycle) begin
        entry_busy[lane][entry] = at_cycle;
      end
    endfunction

    function void plan_load(int port, int at_cycle, logic [5:0] tag, word_t data);
      int key;
      key = at_cycle * 2 + port;
      if (load_plan.exists(key)) begin
        fail($sformatf("bench planned two loads for port %0d in cycle %0d", port, at_cycle));
      end
      load_plan[key] = '{tag: tag, data: data};
      producers.push_back('{is_load: 1, unit: port, cycle: at_cycle, tag: tag, writes: 1, pair: 0});
      load_history[port][load_count[port] % 8] = at_cycle;
      load_count[port]++;
      tag_ready[tag] = minimum(tag_ready[tag], at_cycle + 1);
    endfunction

    function int free_entry(int lane, int at_cycle);
      int entry;
      for (int attempt = 0; attempt < 64; attempt++) begin
        entry = $urandom_range(RANDOM_ENTRIES - 1, 0);
        if (entry_busy[lane][entry] <= at_cycle) begin
          return entry;
        end
      end
      for (entry = 0; entry < RANDOM_ENTRIES; entry++) begin
        if (entry_busy[lane][entry] <= at_cycle) begin
          return entry;
        end
      end
      return -1;
    endfunction

    // One random operation, dispatched now and issued in the next cycle or a few cycles later
    function void random_operation(int lane);
      payload_t word;
      logic [5:0] code;
      logic [3:0] select1;
      logic [3:0] select2;
      int issue_at;
      int entry;
      int consumer_ex1;
      bit delayed;
      bit allow_recent;

      delayed = percent(delay_percent);
      issue_at = cycle + 1 + (delayed ? $urandom_range(4, 1) : 0);
      if (issue_plan.exists(issue_at * 8 + lane) || dispatch_plan.exists(cycle * 8 + lane)) begin
        return;
      end
      entry = free_entry(lane, cycle);
      if (entry < 0) begin
        return;
      end
      consumer_ex1 = issue_at + 4;
      allow_recent = !independent_only;

      code = random_code();
      word = '0;
      word.op[5:0] = code;
      word.op[FLAG_WRITE] = is_branch(code) ? percent(20) : percent(92);
      word.imm = random_immediate();
      word.dst_tag = 6'($urandom_range(63, 0));
      word.rob = 8'(rob_counter);
      rob_counter = (rob_counter + 1) % 256;

      // Operand 1
      if (percent(6)) begin
        word.op[FLAG_ZERO1] = 1;
        word.src1_tag = 6'($urandom_range(63, 0));
        select1 = 4'($urandom_range(15, 0));
      end else if (!pick_source(consumer_ex1, accepts_pair(code, 1), allow_recent, word.src1_tag, select1)) begin
        word.op[FLAG_ZERO1] = 1;
      end

      // Operand 2
      if (percent(30)) begin
        word.op[FLAG_IMM2] = 1;
        word.op[FLAG_ZERO2] = percent(5);
        word.src2_tag = 6'($urandom_range(63, 0));
        select2 = 4'($urandom_range(15, 0));
      end else if (percent(5)) begin
        word.op[FLAG_ZERO2] = 1;
        word.src2_tag = 6'($urandom_range(63, 0));
        select2 = 4'($urandom_range(15, 0));
      end else if (percent(10) && !word.op[FLAG_ZERO1]) begin
        word.src2_tag = word.src1_tag;
        select2 = select1;
        if (select2 >= 1 && select2 <= NUM_LANES && !accepts_pair(code, 2)) begin
          word.op[FLAG_ZERO2] = 1;
        end
      end else if (!pick_source(consumer_ex1, accepts_pair(code, 2), allow_recent, word.src2_tag, select2)) begin
        word.op[FLAG_ZERO2] = 1;
      end

      // A source that does not hold the operand, where the model knows what it holds
      if (!delayed && percent(wrong_source_percent)) begin
        logic [3:0] wrong;
        wrong = 4'($urandom_range(15, 0));
        if (!word.op[FLAG_ZERO1] && source_known(int'(wrong), word.src1_tag, consumer_ex1, accepts_pair(code, 1))) begin
          select1 = wrong;
        end
        wrong = 4'($urandom_range(15, 0));
        if (!word.op[FLAG_ZERO2] && !word.op[FLAG_IMM2] &&
            source_known(int'(wrong), word.src2_tag, consumer_ex1, accepts_pair(code, 2))) begin
          select2 = wrong;
        end
      end

      plan_dispatch(lane, cycle, entry, word);
      plan_issue(lane, issue_at, entry, word, select1, select2);
    endfunction

    function void random_load(int port, int at_cycle);
      if (load_plan.exists(at_cycle * 2 + port)) begin
        return;
      end
      plan_load(port, at_cycle, 6'($urandom_range(63, 0)), random_word());
    endfunction

    function void prune_producers();
      while (producers.size() > 0 && producers[0].cycle < cycle - 8) begin
        void'(producers.pop_front());
      end
    endfunction

    function void generate_traffic();
      prune_producers();
      for (int port = 0; port < 2; port++) begin
        if (percent(load_percent)) begin
          random_load(port, cycle + LOAD_AHEAD);
        end
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_traffic[lane]) begin
          random_operation(lane);
        end
      end
    endfunction

    // Core ports

    function void drive_core_ports();
      bit garbage;
      rst_n = rst_n_next;
      model.clear_requests();
      garbage = garbage_in_reset && model.reset_n_before == 0;

      for (int lane = 0; lane < NUM_LANES; lane++) begin
        int key;
        key = cycle * 8 + lane;
        dispatch_entry[5*lane +: 5] = 5'($urandom());
        dispatch_op[10*lane +: 10] = 10'($urandom());
        dispatch_imm[32*lane +: 32] = $urandom();
        dispatch_src1_tag[6*lane +: 6] = 6'($urandom());
        dispatch_src2_tag[6*lane +: 6] = 6'($urandom());
        dispatch_dst_tag[6*lane +: 6] = 6'($urandom());
        dispatch_rob[8*lane +: 8] = 8'($urandom());
        dispatch_valid[lane] = garbage && percent(50);
        if (dispatch_plan.exists(key)) begin
          dispatch_plan_t plan;
          plan = dispatch_plan[key];
          dispatch_plan.delete(key);
          dispatch_valid[lane] = 1;
          dispatch_entry[5*lane +: 5] = plan.entry;
          dispatch_op[10*lane +: 10] = plan.word.op;
          dispatch_imm[32*lane +: 32] = plan.word.imm;
          dispatch_src1_tag[6*lane +: 6] = plan.word.src1_tag;
          dispatch_src2_tag[6*lane +: 6] = plan.word.src2_tag;
          dispatch_dst_tag[6*lane +: 6] = plan.word.dst_tag;
          dispatch_rob[8*lane +: 8] = plan.word.rob;
        end
        model.dispatch_valid[lane] = dispatch_valid[lane];
        model.dispatch_entry[lane] = dispatch_entry[5*lane +: 5];
        model.dispatch_word[lane] = '{op: dispatch_op[10*lane +: 10], imm: dispatch_imm[32*lane +: 32],
                                      src1_tag: dispatch_src1_tag[6*lane +: 6], src2_tag: dispatch_src2_tag[6*lane +: 6],
                                      dst_tag: dispatch_dst_tag[6*lane +: 6], rob: dispatch_rob[8*lane +: 8]};

        issue_entry[5*lane +: 5] = 5'($urandom());
        issue_src1_sel[4*lane +: 4] = 4'($urandom());
        issue_src2_sel[4*lane +: 4] = 4'($urandom());
        issue_valid[lane] = garbage && percent(50);
        if (issue_plan.exists(key)) begin
          issue_plan_t plan;
          plan = issue_plan[key];
          issue_plan.delete(key);
          issue_valid[lane] = 1;
          issue_entry[5*lane +: 5] = plan.entry;
          issue_src1_sel[4*lane +: 4] = plan.select1;
          issue_src2_sel[4*lane +: 4] = plan.select2;
          issue_cycle_of[lane][plan.word.rob] = cycle;
          issue_phase_of[lane][plan.word.rob] = plan.phase;
        end
        model.issue_valid[lane] = issue_valid[lane];
        model.issue_entry[lane] = issue_entry[5*lane +: 5];
        model.issue_select1[lane] = issue_src1_sel[4*lane +: 4];
        model.issue_select2[lane] = issue_src2_sel[4*lane +: 4];
      end

      for (int port = 0; port < 2; port++) begin
        int key;
        key = cycle * 2 + port;
        load_tag[6*port +: 6] = 6'($urandom());
        load_data[64*port +: 64] = {$urandom(), $urandom()};
        load_valid[port] = garbage && percent(50);
        if (load_plan.exists(key)) begin
          load_plan_t plan;
          plan = load_plan[key];
          load_plan.delete(key);
          load_valid[port] = 1;
          load_tag[6*port +: 6] = plan.tag;
          load_data[64*port +: 64] = plan.data;
        end
        model.load_valid[port] = load_valid[port];
        model.load_tag[port] = load_tag[6*port +: 6];
        model.load_data[port] = load_data[64*port +: 64];
      end
    endfunction

    // Every result port against the model, in every cycle
    function void check_result_ports();
      if (cycle < check_from) begin
        return;
      end
      if ($isunknown({result_valid, result_write, result_tag, result_data, result_rob, result_taken})) begin
        fail("a result output is unknown");
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        result_t expected;
        result_t seen;
        expected = model.result_register[lane];
        seen = '{valid: result_valid[lane], write: result_write[lane], tag: result_tag[6*lane +: 6],
                 data: result_data[64*lane +: 64], rob: result_rob[8*lane +: 8], taken: result_taken[lane]};
        if (!model.result_known[lane]) begin
          fail($sformatf("lane %0d: the model cannot predict this result (the bench named an unknown value)", lane));
        end else if (seen !== expected) begin
          fail($sformatf({"lane %0d: result valid %0b write %0b tag %0d data %016h rob %02h taken %0b, ",
                          "expected valid %0b write %0b tag %0d data %016h rob %02h taken %0b"},
                         lane, seen.valid, seen.write, seen.tag, seen.data, seen.rob, seen.taken,
                         expected.valid, expected.write, expected.tag, expected.data, expected.rob, expected.taken));
        end
        if (seen.valid === 1'b1) begin
          int issued;
          completions++;
          issued = issue_cycle_of[lane][seen.rob];
          if (issued != NEVER) begin
            int latency;
            int phase_index;
            latency = cycle - issued;
            phase_index = issue_phase_of[lane][seen.rob];
            if (latency > latency_max) begin
              latency_max = latency;
            end
            if (latency < latency_min) begin
              latency_min = latency;
            end
            phase_count[phase_index]++;
            if (cycle < phase_first[phase_index]) begin
              phase_first[phase_index] = cycle;
            end
            if (cycle > phase_last[phase_index]) begin
              phase_last[phase_index] = cycle;
            end
            issue_cycle_of[lane][seen.rob] = NEVER;
          end
        end
      end
    endfunction

    // One clk cycle, at the falling edge: check the result ports, plan, decide the pins, step the model
    function void core_cycle();
      cycle++;
      check_result_ports();
      if (traffic_enable) begin
        generate_traffic();
      end
      drive_core_ports();
      model.step(rst_n);
      for (int n = 0; n < COUNTERS; n++) begin
        counter_history[cycle % 128][n] = model.counter[n];
      end
    endfunction

    task wait_cycles(int count);
      repeat (count) @(cycle_done);
    endtask

    // APB requester

    apb_request_t apb_queue [$];
    int apb_started = 0;
    int apb_finished = 0;
    logic [31:0] apb_last_data;
    bit apb_last_error;
    bit apb_last_abandoned;
    int apb_last_index;
    int apb_last_ready_pcycle;
    int apb_last_setup_clk;
    int apb_last_setup_pcycle;
    int apb_last_end_clk;
    realtime apb_last_setup_time;
    logic [31:0] expected_prdata = '0;
    bit idle_counter_write = 0;

    // During a scheduled pulse the requester acts as one in the APB reset domain with its own two-flop copy of
    // presetn. It keeps an access on the bus until its reset takes hold, two edges after the fall, and only then
    // gives it up.
    int apb_cut_pcycle = -100;

    function bit is_counter_address(logic [11:0] address);
      return address >= 12'h100 && address <= 12'h100 + 8 * (COUNTERS - 1) + 4 && address[1:0] == 0;
    endfunction

    function bit crosses_domains(apb_request_t request);
      return is_counter_address(request.address) && (request.write == request.address[2]);
    endfunction

    int apb_state = 0;
    int apb_index = 0;
    apb_request_t apb_current;

    // One pclk cycle of the requester, at the falling edge: sample, decide the pins, check
    function void apb_cycle();
      logic ready;
      logic error;
      logic [31:0] data;
      pcycle++;
      ready = apb_pready;
      error = apb_pslverr;
      data = apb_prdata;

      // Reset pin
      if (presetn_next !== presetn) begin
        if (!presetn_next) begin
          presetn_fall_pcycle = pcycle;
          presetn_fall_time = $realtime + presetn_delay_ns * 1ns;
          last_low = '0;
          last_lower = 0;
          last_upper = 0;
          if (pcycle == pulse_fall_pcycle) begin
            apb_cut_pcycle = pcycle + 2;
          end else if (apb_state != 0) begin
            apb_last_abandoned = 1;
            apb_last_error = 0;
            apb_last_data = 'x;
            apb_state = 0;
            apb_finished++;
          end
        end else begin
          presetn_rise_pcycle = pcycle;
          presetn_rise_time = $realtime + (presetn_rise_delay_ns >= 0.0 ? presetn_rise_delay_ns : presetn_delay_ns) *
                              1ns;
        end
      end
      presetn = presetn_next;

      // Access given up as the requester's own reset takes hold, unless it ends right now
      if (pcycle == apb_cut_pcycle && apb_state != 0 && !(apb_state == 2 && ready === 1'b1)) begin
        apb_last_abandoned = 1;
        apb_last_error = 0;
        apb_last_data = 'x;
        apb_state = 0;
        apb_finished++;
      end

      // Requester apb_state for this cycle
      if (apb_state == 2) begin
        apb_index++;
      end else if (apb_state == 1) begin
        apb_state = 2;
        apb_penable = 1;
        apb_index++;
      end else begin
        apb_psel = 0;
        apb_penable = 0;
        apb_pwrite = 1'($urandom());
        apb_paddr = 12'($urandom());
        apb_pwdata = $urandom();

        // A block that takes the bus outside an access would preset counter 2 from this
        if (idle_counter_write) begin
          apb_pwrite = 1;
          apb_paddr = 12'h100 + 12'(8 * 2 + 4);
          apb_pwdata = 32'h0000_dead;
        end
        if (apb_queue.size() > 0 && (presetn === 1'b1 && presetn_rise_pcycle < pcycle || apb_queue[0].early)) begin
          apb_current = apb_queue.pop_front();
          apb_state = 1;
          apb_index = 1;
          apb_psel = 1;
          apb_pwrite = apb_current.write;
          apb_paddr = apb_current.address;
          apb_pwdata = apb_current.data;
          apb_last_setup_clk = cycle;
          apb_last_setup_pcycle = pcycle;
          apb_last_setup_time = $realtime;
          apb_started++;
        end
      end

      // Output checks
      if (pcycle == presetn_fall_pcycle + 3) begin
        expected_prdata = '0;
      end
      if (pcycle >= apb_check_from && (pcycle > presetn_fall_pcycle + 2 || presetn_fall_pcycle == pulse_fall_pcycle)) begin
        if ($isunknown({ready, error, data})) begin
          fail("an APB output is unknown");
        end
        if (error === 1'b1 && ready !== 1'b1) begin
          fail("apb_pslverr high without apb_pready");
        end
        if (ready === 1'b1 && apb_state != 2) begin
          fail("apb_pready high outside an access phase");
        end
        if (ready !== 1'b1 && data !== expected_prdata) begin
          fail($sformatf("apb_prdata changed to %08h between accesses, held %08h", data, expected_prdata));
        end
      end

      // End of the access
      if (apb_state == 2 && ready === 1'b1) begin
        apb_last_data = data;
        apb_last_error = error;
        apb_last_abandoned = 0;
        apb_last_index = apb_index;
        apb_last_ready_pcycle = pcycle;
        apb_last_end_clk = cycle;
        expected_prdata = (apb_current.write || error) ? '0 : data;
        if ((apb_current.write || error) && data !== '0) begin
          fail($sformatf("apb_prdata %08h at the end of a write or failed access, expected 0", data));
        end
        if (!apb_current.early) begin
          if (error || !crosses_domains(apb_current)) begin
            if (apb_index != 4) begin
              fail($sformatf("apb_pready in cycle %0d of an access to %03h, expected cycle 4", apb_index,
                             apb_current.address));
            end
          end else if (clk_period_ns > 0.84 && clk_period_ns < 0.86 && (apb_index < 7 || apb_index > 10)) begin
            fail($sformatf("apb_pready in cycle %0d of a counter access to %03h, expected 7 to 10", apb_index,
                           apb_current.address));
          end
        end
        apb_state = 0;
        apb_finished++;
      end else if (apb_state != 0 && apb_index > 100) begin
        fail($sformatf("APB access to %03h never ended", apb_current.address));
        apb_last_abandoned = 1;
        apb_state = 0;
        apb_finished++;
      end

      // Scheduled reset pulse
      if (pulse_cycle > 0 && apb_state != 0 && apb_index + 1 == pulse_cycle) begin
        presetn_next = 0;
        pulse_cycle = 0;
        pulse_fall_pcycle = pcycle + 1;
        pulse_rise_pcycle = pcycle + 1 + pulse_edges;
      end
      if (pcycle + 1 == pulse_rise_pcycle) begin
        presetn_next = 1;
      end
    endfunction

    // One access; returns when it ended or was abandoned by an APB reset
    task apb_access(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data,
                    output bit error, output bit abandoned, input bit early = 0);
      int ticket;
      ticket = apb_started + apb_queue.size() + 1;
      apb_queue.push_back('{write: write, address: address, data: write_data, early: early});
      wait (apb_finished >= ticket);
      read_data = apb_last_data;
      error = apb_last_error;
      abandoned = apb_last_abandoned;
    endtask

    task apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
      bit abandoned;
      apb_access(0, address, '0, data, error, abandoned);
      if (abandoned) begin
        fail($sformatf("read of %03h abandoned", address));
      end
    endtask

    task apb_write(logic [11:0] address, logic [31:0] data, output bit error);
      logic [31:0] unused;
      bit abandoned;
      apb_access(1, address, data, unused, error, abandoned);
      if (abandoned) begin
        fail($sformatf("write of %03h abandoned", address));
      end
    endtask

    task expect_read(logic [11:0] address, logic [31:0] expected, bit expected_error = 0);
      logic [31:0] data;
      bit error;
      apb_read(address, data, error);
      if (error !== expected_error) begin
        fail($sformatf("read of %03h: pslverr %0b, expected %0b", address, error, expected_error));
      end else if (!error && data !== expected) begin
        fail($sformatf("read of %03h: %08h, expected %08h", address, data, expected));
      end
    endtask

    task expect_write(logic [11:0] address, logic [31:0] data, bit expected_error = 0);
      bit error;
      apb_write(address, data, error);
      if (error !== expected_error) begin
        fail($sformatf("write of %03h: pslverr %0b, expected %0b", address, error, expected_error));
      end
    endtask

    // Counters through APB

    function longint unsigned counter_at(int at_cycle, int n);
      return counter_history[at_cycle % 128][n];
    endfunction

    function bit in_window(longint unsigned value, longint unsigned lower, longint unsigned upper);
      return ((value - lower) & MASK48) <= ((upper - lower) & MASK48);
    endfunction

    function bit low_in_window(logic [31:0] value, longint unsigned lower, longint unsigned upper);
      longint unsigned span;
      span = (upper - lower) & MASK48;
      return span >= 64'h1_0000_0000 || longint'((value - 32'(lower)) & 32'hffff_ffff) <= span;
    endfunction

    task read_counter_low(int n, output logic [31:0] value, output bit error);
      int start;
      longint unsigned lower;
      longint unsigned upper;
      apb_read(12'h100 + 12'(8 * n), value, error);
      if (error) begin
        return;
      end
      start = apb_last_setup_clk;
      wait_cycles(3);
      lower = counter_at(start - 3, n);
      upper = (model.counter[n] + model.counter_slack[n]) & MASK48;
      last_low = value;
      last_lower = lower;
      last_upper = upper;
      if (!low_in_window(value, lower, upper)) begin
        fail($sformatf("counter %0d low half %08h, expected between %012h and %012h", n, value, lower, upper));
      end
    endtask

    task read_counter_high(int n, output logic [15:0] value);
      logic [31:0] data;
      bit error;
      apb_read(12'h104 + 12'(8 * n), data, error);
      if (error) begin
        fail($sformatf("counter %0d high half read failed", n));
      end
      if (data[31:16] !== 16'h0) begin
        fail($sformatf("counter %0d high half has upper bits %04h", n, data[31:16]));
      end
      value = data[15:0];
      if (!in_window({16'h0, data[15:0], last_low}, last_lower, last_upper)) begin
        fail($sformatf("counter high half %04h with low half %08h, expected between %012h and %012h", data[15:0], last_low,
                       last_lower, last_upper));
      end
    endtask

    // Low half then high half gives one value
    task read_counter(int n, output longint unsigned value);
      logic [31:0] low;
      logic [15:0] high;
      bit error;
      read_counter_low(n, low, error);
      if (error) begin
        fail($sformatf("counter %0d low half read failed", n));
      end
      read_counter_high(n, high);
      value = {16'h0, high, low};
    endtask

    task preset_counter(int n, longint unsigned value);
      int start;
      expect_write(12'h100 + 12'(8 * n), value[31:0]);
      start = apb_last_setup_clk;
      expect_write(12'h104 + 12'(8 * n), {16'hdead, value[47:32]});
      model.preset_counter(n, value, n == COUNTER_CYCLES ? longint'(cycle - start + 3) : 0);
    endtask

    task check_all_counters();
      longint unsigned value;
      for (int n = 0; n < COUNTERS; n++) begin
        read_counter(n, value);
      end
    endtask

    // Lane enables

    task wait_status(logic [NUM_LANES-1:0] enables);
      logic [31:0] data;
      bit error;
      for (int attempt = 0; attempt < 20; attempt++) begin
        apb_read(ADDRESS_STATUS, data, error);
        if (!error && data[NUM_LANES-1:0] === enables) begin
          return;
        end
      end
      fail($sformatf("STATUS never showed lane enables %b", enables));
    endtask

    // Stop scheduling, let the lane drain, clear its enable
    task disable_lanes(logic [NUM_LANES-1:0] lanes, logic [NUM_LANES-1:0] control);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lanes[lane]) begin
          lane_traffic[lane] = 0;
        end
      end
      wait_cycles(16);
      expect_write(ADDRESS_CONTROL, 32'(control & ~lanes));
      wait_status(control & ~lanes);
      @(cycle_done);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lanes[lane]) begin
          model.lane_enabled[lane] = 0;
        end
      end
    endtask

    // Set the enable, wait for STATUS, then schedule again (every operation is dispatched anew)
    task enable_lanes(logic [NUM_LANES-1:0] lanes, logic [NUM_LANES-1:0] control, bit schedule = 1);
      expect_write(ADDRESS_CONTROL, 32'(control | lanes));
      wait_status(control | lanes);
      @(cycle_done);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lanes[lane]) begin
          model.lane_enabled[lane] = 1;
          lane_traffic[lane] = schedule;
        end
      end
    endtask

    // Common sequences

    task fill_register_file();
      int start;
      start = cycle + 2;
      for (int tag = 0; tag < 64; tag += 2) begin
        plan_load(0, start + tag / 2, 6'(tag), random_word());
        plan_load(1, start + tag / 2, 6'(tag + 1), random_word());
      end
      wait_cycles(36);
    endtask

    // Both resets from time 0, APB reset released first
    task power_on(bit fill, bit release_core = 1);
      presetn_next = 0;
      rst_n_next = 0;
      check_from = 6;
      apb_check_from = 5;
      wait_cycles(4);
      repeat (6) @(pcycle_done);
      presetn_next = 1;
      repeat (4) @(pcycle_done);
      if (release_core) begin
        release_core_reset_quietly();
      end
      if (fill) begin
        fill_register_file();
      end
    endtask

    // Release rst_n; returns in the cycle before the first accepting cycle, which it returns
    task release_core_reset(output int first_accepting);
      @(cycle_done);
      rst_n_next = 1;
      @(cycle_done);
      first_accepting = cycle + 2;
      @(cycle_done);
      resynchronize_scheduler();
    endtask

    task release_core_reset_quietly();
      int first_accepting;
      release_core_reset(first_accepting);
    endtask

    // Assert rst_n from the next cycle in mid-traffic; plans from the first reset cycle on are dropped
    task assert_core_reset();
      @(cycle_done);
      rst_n_next = 0;
      traffic_enable = 0;
      purge_plans(cycle + 3);
      @(cycle_done);
    endtask

    task drain();
      traffic_enable = 0;
      wait_cycles(12);
    endtask

    function payload_t make_word(logic [5:0] code, bit write, bit zero1, bit zero2, bit immediate,
                                 logic [31:0] imm, logic [5:0] src1, logic [5:0] src2, logic [5:0] dst,
                                 logic [7:0] rob);
      payload_t word;
      word.op = {immediate, zero2, zero1, write, code};
      word.imm = imm;
      word.src1_tag = src1;
      word.src2_tag = src2;
      word.dst_tag = dst;
      word.rob = rob;
      return word;
    endfunction

    // Dispatch in one cycle and issue in a later one
    function void plan_operation(int lane, int dispatch_at, int issue_at, int entry, payload_t word,
                                 logic [3:0] select1, logic [3:0] select2);
      plan_dispatch(lane, dispatch_at, entry, word);
      plan_issue(lane, issue_at, entry, word, select1, select2);
    endfunction

    // Runs

    task run_workload();
      int length;
      int chain_length;
      int start;
      real ops_per_lane_cycle;
      real adds_per_cycle;
      power_on(1);

      // Independent work on every lane, every cycle
      length = 3000;
      load_percent = 30;
      independent_only = 1;
      phase = 1;
      traffic_enable = 1;
      wait_cycles(length);
      traffic_enable = 0;
      wait_cycles(12);

      // Dependent add chain across lanes, one add per cycle
      phase = 2;
      chain_length = 96;
      start = cycle + 2;
      for (int index = 0; index < chain_length; index++) begin
        payload_t word;
        logic [5:0] code;
        int lane;
        int previous_lane;
        lane = index % NUM_LANES;
        previous_lane = (index + NUM_LANES - 1) % NUM_LANES;
        case (index % 6)
          0, 3: code = OP_ADD;
          1: code = OP_SUB;
          2: code = OP_SH1ADD;
          4: code = OP_SH2ADD_UW;
          default: code = OP_SH3ADD;
        endcase
        // The chain runs through operand 2 of the .UW forms and operand 1 of the others
        if (index == 0) begin
          word = make_word(OP_ADD, 1, 0, 0, 1, 32'd1, 6'd10, 6'd0, 6'(20 + index % 40), 8'(index));
          plan_operation(lane, start + index - 1, start + index, 29, word, 4'd0, 4'd0);
        end else if (code == OP_SH2ADD_UW) begin
          word = make_word(code, 1, 0, 0, 0, 32'd0, 6'(index % 20), 6'(20 + (index - 1) % 40), 6'(20 + index % 40),
                           8'(index));
          plan_operation(lane, start + index - 1, start + index, 29, word, 4'd0, 4'(1 + previous_lane));
        end else begin
          word = make_word(code, 1, 0, 0, 1, 32'(index * 7919), 6'(20 + (index - 1) % 40), 6'd0, 6'(20 + index % 40),
                           8'(index));
          plan_operation(lane, start + index - 1, start + index, 29, word, 4'(1 + previous_lane), 4'd0);
        end
      end
      wait_cycles(chain_length + 12);

      ops_per_lane_cycle = real'(phase_count[1]) / real'(NUM_LANES * (phase_last[1] - phase_first[1] + 1));
      adds_per_cycle = real'(phase_count[2]) / real'(phase_last[2] - phase_first[2] + 1);
      if (phase_count[1] == 0 || phase_count[2] != chain_length) begin
        fail($sformatf("workload saw %0d independent and %0d of %0d chained completions", phase_count[1], phase_count[2],
                       chain_length));
      end
      $display("FIGURE ops_per_lane_cycle %0.3f", ops_per_lane_cycle);
      $display("FIGURE dependent_adds_per_cycle %0.3f", adds_per_cycle);
      $display("FIGURE issue_to_result_cycles %0d", latency_max);
      if (latency_min != latency_max) begin
        fail($sformatf("issue to result ranged from %0d to %0d cycles", latency_min, latency_max));
      end
      check_all_counters();
    endtask

    task run_random();
      longint unsigned value;
      power_on(1);
      load_percent = 35;
      wrong_source_percent = 8;
      delay_percent = 15;
      undefined_percent = 3;
      traffic_enable = 1;
      for (int round = 0; round < 10; round++) begin
        wait_cycles(300);
        read_counter($urandom_range(COUNTERS - 1, 0), value);
      end
      drain();
      check_all_counters();
    endtask

    task run_zero_operand();
      int start;
      power_on(0);
      start = cycle + 2;

      // Registers stay unwritten: no operation below writes, and values pass through the bypass
      plan_operation(0, start, start + 1, 0, make_word(OP_ADD, 0, 1, 0, 1, 32'h12345000, 6'd3, 6'd4, 6'd5, 8'h01), 4'd7,
                     4'd9);
      plan_operation(1, start, start + 1, 0, make_word(OP_ADD, 0, 1, 0, 1, 32'h80000000, 6'd6, 6'd7, 6'd8, 8'h02), 4'd0,
                     4'd0);
      plan_operation(2, start, start + 1, 0, make_word(OP_ADD, 0, 1, 0, 1, 32'hfffffffb, 6'd9, 6'd10, 6'd11, 8'h03),
                     4'd3, 4'd12);
      plan_operation(3, start, start + 1, 0, make_word(OP_SUB, 0, 1, 0, 1, 32'h00000123, 6'd12, 6'd13, 6'd14, 8'h04),
                     4'd0, 4'd0);
      plan_operation(0, start + 1, start + 2, 1, make_word(OP_SUB, 0, 1, 0, 0, 32'h0, 6'd15, 6'd16, 6'd17, 8'h05), 4'd2,
                     4'd1);
      plan_operation(1, start + 1, start + 2, 1, make_word(OP_ADD_UW, 0, 1, 0, 1, 32'hfedcba98, 6'd18, 6'd19, 6'd20,
                                                          8'h06), 4'd0, 4'd0);
      plan_operation(2, start + 1, start + 2, 1, make_word(OP_SUB, 0, 1, 1, 0, 32'h5555, 6'd21, 6'd22, 6'd23, 8'h07), 4'd0,
                     4'd0);
      plan_operation(3, start + 1, start + 2, 1, make_word(OP_BEQ, 0, 1, 1, 0, 32'h0, 6'd24, 6'd25, 6'd26, 8'h08), 4'd8,
                     4'd8);
      plan_operation(0, start + 2, start + 3, 2, make_word(OP_ADD_UW, 0, 0, 1, 0, 32'h0, 6'd27, 6'd28, 6'd29, 8'h09),
                     4'(CODE_EX2 + 1), 4'd3);
      plan_operation(1, start + 2, start + 3, 2, make_word(OP_SLTU, 0, 1, 0, 0, 32'h0, 6'd30, 6'd31, 6'd32, 8'h0a), 4'd0,
                     4'(CODE_EX2 + 2));
      plan_operation(2, start + 2, start + 3, 2, make_word(OP_SLTU, 0, 0, 1, 1, 32'h1, 6'd33, 6'd34, 6'd35, 8'h0b),
                     4'(CODE_EX2 + 3), 4'd0);
      plan_operation(3, start + 2, start + 3, 2, make_word(OP_ADDW, 0, 1, 1, 0, 32'h0, 6'd36, 6'd37, 6'd38, 8'h0c), 4'd0,
                     4'd0);
      plan_operation(0, start + 3, start + 4, 3, make_word(OP_OR, 0, 1, 1, 1, 32'hffffffff, 6'd39, 6'd40, 6'd41, 8'h0d),
                     4'd1, 4'd1);
      plan_operation(1, start + 3, start + 4, 3, make_word(OP_BNE, 0, 1, 0, 1, 32'h0, 6'd42, 6'd43, 6'd44, 8'h0e), 4'd0,
                     4'd0);
      plan_operation(2, start + 3, start + 4, 3, make_word(OP_SLLI_UW, 0, 1, 0, 1, 32'h5, 6'd45, 6'd46, 6'd47, 8'h0f),
                     4'd0, 4'd0);
      plan_operation(3, start + 3, start + 4, 3, make_word(OP_SH3ADD_UW, 0, 1, 1, 0, 32'h0, 6'd48, 6'd49, 6'd50, 8'h10),
                     4'd0, 4'd0);
      wait_cycles(16);

      // Flags still force zero once registers hold values
      plan_load(0, cycle + 2, 6'd5, 64'hdead_beef_0123_4567);
      plan_load(1, cycle + 2, 6'd6, 64'hffff_ffff_ffff_ffff);
      wait_cycles(4);
      start = cycle + 2;
      plan_operation(0, start, start + 1, 4, make_word(OP_ADD, 1, 1, 0, 1, 32'h00001000, 6'd5, 6'd6, 6'd7, 8'h11), 4'd0,
                     4'd0);
      plan_operation(1, start, start + 1, 4, make_word(OP_SUB, 1, 1, 0, 0, 32'h0, 6'd5, 6'd6, 6'd8, 8'h12), 4'd0, 4'd0);
      plan_operation(2, start, start + 1, 4, make_word(OP_ADD_UW, 1, 0, 1, 0, 32'h0, 6'd5, 6'd6, 6'd9, 8'h13), 4'd0,
                     4'd0);
      plan_operation(3, start, start + 1, 4, make_word(OP_XOR, 1, 0, 1, 1, 32'h7, 6'd6, 6'd5, 6'd10, 8'h14), 4'd0, 4'd0);
      wait_cycles(16);

      // Random traffic on every lane that names only registers written since the reset
      load_percent = 10;
      traffic_enable = 1;
      wait_cycles(200);
      drain();
    endtask

    task run_collisions();
      int start;
      int entry;
      payload_t word_a;
      payload_t word_b;
      payload_t word_c;
      power_on(1);

      // Dispatch and issue of one entry in one cycle: the issue reads the old word
      start = cycle + 2;
      word_a = make_word(OP_ADD, 1, 1, 0, 1, 32'h0000_0a0a, 6'd1, 6'd2, 6'd40, 8'ha1);
      word_b = make_word(OP_XOR, 1, 0, 0, 1, 32'h0000_0b0b, 6'd3, 6'd4, 6'd41, 8'hb2);
      word_c = make_word(OP_SUB, 0, 0, 1, 0, 32'h0, 6'd5, 6'd6, 6'd42, 8'hc3);
      plan_dispatch(2, start, 7, word_a);
      plan_issue(2, start + 1, 7, word_a, 4'd0, 4'd0);
      plan_dispatch(2, start + 4, 7, word_b);
      plan_issue(2, start + 4, 7, word_a, 4'd0, 4'd0);
      plan_dispatch(0, start + 4, 7, word_c);
      plan_issue(2, start + 5, 7, word_b, 4'd0, 4'd0);
      plan_issue(0, start + 5, 7, word_c, 4'd0, 4'd0);
      plan_issue(1, start + 6, 0, word_a, 4'd0, 4'd0);
      plan_dispatch(1, start + 5, 0, word_a);
      wait_cycles(16);

      // Same-tag writes of four lanes, then of lanes and loads, then of both loads; reads by write-through and later
      start = cycle + 2;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        plan_operation(lane, start, start + 1, 8, make_word(OP_ADD, 1, 1, 0, 1, 32'(lane * 16 + 1), 6'd0, 6'd0, 6'd50,
                                                            8'(lane)), 4'd0, 4'd0);
      end
      plan_operation(0, start + 3, start + 4, 9, make_word(OP_ADD, 1, 0, 1, 0, 32'h0, 6'd50, 6'd0, 6'd51, 8'h10), 4'd0,
                     4'd0);
      plan_operation(1, start + 5, start + 6, 9, make_word(OP_ADD, 1, 0, 1, 0, 32'h0, 6'd50, 6'd0, 6'd52, 8'h11), 4'd0,
                     4'd0);
      plan_operation(0, start + 1, start + 2, 10, make_word(OP_OR, 1, 1, 0, 1, 32'h0000_5000, 6'd0, 6'd0, 6'd53, 8'h12),
                     4'd0, 4'd0);
      plan_operation(1, start + 1, start + 2, 10, make_word(OP_OR, 1, 1, 0, 1, 32'h0000_6000, 6'd0, 6'd0, 6'd53, 8'h13),
                     4'd0, 4'd0);
      plan_operation(2, start + 4, start + 5, 10, make_word(OP_ADD, 1, 0, 1, 0, 32'h0, 6'd53, 6'd0, 6'd54, 8'h14), 4'd0,
                     4'd0);
      wait_cycles(14);

      start = cycle + 2;
      plan_operation(3, start, start + 1, 11, make_word(OP_ADD, 1, 1, 0, 1, 32'h0000_0333, 6'd0, 6'd0, 6'd55, 8'h20), 4'd0,
                     4'd0);
      plan_load(0, start + 6, 6'd55, 64'h0000_0000_0000_0aaa);
      plan_operation(0, start + 3, start + 4, 11, make_word(OP_ADD, 1, 0, 1, 0, 32'h0, 6'd55, 6'd0, 6'd56, 8'h21), 4'd0,
                     4'd0);
      plan_operation(0, start, start + 2, 12, make_word(OP_ADD, 1, 1, 0, 1, 32'h0000_0444, 6'd0, 6'd0, 6'd57, 8'h22), 4'd0,
                     4'd0);
      plan_operation(3, start + 1, start + 2, 12, make_word(OP_ADD, 1, 1, 0, 1, 32'h0000_0555, 6'd0, 6'd0, 6'd57, 8'h23),
                     4'd0, 4'd0);
      plan_load(0, start + 7, 6'd57, 64'h0000_0000_0000_0bbb);
      plan_load(1, start + 7, 6'd57, 64'h0000_0000_0000_0ccc);
      plan_operation(1, start + 4, start + 5, 12, make_word(OP_ADD, 1, 0, 1, 0, 32'h0, 6'd57, 6'd0, 6'd58, 8'h24), 4'd0,
                     4'd0);
      plan_load(0, start + 12, 6'd59, 64'h1111_2222_3333_4444);
      plan_load(1, start + 12, 6'd59, 64'h5555_6666_7777_8888);
      plan_operation(2, start + 9, start + 10, 12, make_word(OP_ADD, 1, 0, 1, 0, 32'h0, 6'd59, 6'd0, 6'd60, 8'h25), 4'd0,
                     4'd0);
      plan_operation(3, start + 8, start + 9, 12, make_word(OP_ADD, 1, 0, 1, 0, 32'h0, 6'd59, 6'd0, 6'd61, 8'h26),
                     4'(CODE_LOAD0), 4'd0);
      plan_operation(2, start + 11, start + 12, 13, make_word(OP_ADD, 1, 0, 1, 0, 32'h0, 6'd59, 6'd0, 6'd62, 8'h27), 4'd0,
                     4'd0);
      wait_cycles(24);

      // Sources that do not hold the operand
      start = cycle + 2;
      plan_load(0, start + 1, 6'd30, 64'h0123_4567_89ab_cdef);
      plan_load(1, start + 1, 6'd31, 64'hfedc_ba98_7654_3210);
      plan_operation(0, start, start + 1, 14, make_word(OP_XOR, 0, 0, 0, 0, 32'h0, 6'd1, 6'd2, 6'd3, 8'h30), 4'd0, 4'd0);
      plan_operation(1, start + 1, start + 2, 14, make_word(OP_ADD, 0, 0, 0, 0, 32'h0, 6'd4, 6'd5, 6'd6, 8'h31), 4'd1,
                     4'd1);
      plan_operation(2, start + 1, start + 2, 14, make_word(OP_AND, 0, 0, 0, 1, 32'hffff_ffff, 6'd7, 6'd8, 6'd9, 8'h32),
                     4'd1, 4'd0);
      plan_operation(3, start + 1, start + 2, 14, make_word(OP_SUB, 0, 0, 0, 0, 32'h0, 6'd10, 6'd11, 6'd12, 8'h33), 4'd11,
                     4'd15);
      plan_operation(0, start + 2, start + 3, 15, make_word(OP_ADDW, 0, 0, 0, 0, 32'h0, 6'd30, 6'd31, 6'd13, 8'h34), 4'd0,
                     4'd0);
      plan_operation(1, start + 4, start + 5, 15, make_word(OP_ADD, 0, 0, 0, 0, 32'h0, 6'd14, 6'd15, 6'd16, 8'h35), 4'd1,
                     4'(CODE_LOAD0 + 1));
      plan_operation(2, start + 4, start + 5, 15, make_word(OP_SH1ADD, 0, 0, 0, 0, 32'h0, 6'd17, 6'd18, 6'd19, 8'h36),
                     4'(CODE_EX2 + 1), 4'(CODE_LOAD0));
      plan_operation(3, start + 4, start + 5, 15, make_word(OP_SRL, 0, 1, 0, 0, 32'h0, 6'd20, 6'd30, 6'd21, 8'h37), 4'd2,
                     4'd0);
      plan_operation(0, start + 5, start + 6, 16, make_word(OP_BLTU, 0, 0, 0, 0, 32'h0, 6'd22, 6'd23, 6'd24, 8'h38),
                     4'(CODE_EX2), 4'(CODE_EX2 + 3));
      plan_operation(1, start + 6, start + 7, 16, make_word(OP_ADD, 0, 0, 0, 0, 32'h0, 6'd25, 6'd26, 6'd27, 8'h39), 4'd1,
                     4'd3);
      plan_operation(2, start + 6, start + 7, 16, make_word(OP_OR, 0, 0, 0, 0, 32'h0, 6'd28, 6'd29, 6'd30, 8'h3a), 4'd1,
                     4'd13);
      wait_cycles(16);

      // Register file read two cycles after the producer returns the old value
      start = cycle + 2;
      plan_operation(1, start, start + 1, 17, make_word(OP_ADD, 1, 1, 0, 1, 32'h0000_7777, 6'd0, 6'd0, 6'd33, 8'h40), 4'd0,
                     4'd0);
      plan_operation(2, start + 1, start + 3, 17, make_word(OP_ADD, 1, 0, 1, 0, 32'h0, 6'd33, 6'd0, 6'd34, 8'h41), 4'd0,
                     4'd0);
      plan_operation(3, start + 3, start + 4, 17, make_word(OP_ADD, 1, 0, 1, 0, 32'h0, 6'd33, 6'd0, 6'd35, 8'h42), 4'd0,
                     4'd0);
      wait_cycles(16);

      // Payload overwrite with every bit changing, in both directions
      start = cycle + 2;
      word_a = '{op: 10'h255, imm: 32'h5555_5555, src1_tag: 6'h15, src2_tag: 6'h2a, dst_tag: 6'h15, rob: 8'h55};
      word_b = '{op: 10'h1aa, imm: 32'haaaa_aaaa, src1_tag: 6'h2a, src2_tag: 6'h15, dst_tag: 6'h2a, rob: 8'haa};
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        plan_operation(lane, start, start + 1, 31, lane % 2 == 0 ? word_a : word_b, 4'd0, 4'd0);
        plan_operation(lane, start + 2, start + 3, 31, lane % 2 == 0 ? word_b : word_a, 4'd0, 4'd0);
        plan_operation(lane, start + 4, start + 5, 31, lane % 2 == 0 ? word_a : word_b, 4'd0, 4'd0);
      end
      wait_cycles(16);

      // The same cases inside random traffic
      wrong_source_percent = 20;
      delay_percent = 10;
      traffic_enable = 1;
      wait_cycles(600);
      drain();
      check_all_counters();
    endtask

    task run_lane_enable();
      logic [NUM_LANES-1:0] control;
      int start;
      payload_t old_word;
      payload_t new_word;
      power_on(1);
      control = '1;
      wrong_source_percent = 10;
      traffic_enable = 1;
      wait_cycles(100);

      // Each lane off and on in mid-traffic
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        disable_lanes(NUM_LANES'(1) << lane, control);
        control[lane] = 0;
        wait_cycles(60);
        enable_lanes(NUM_LANES'(1) << lane, control);
        control[lane] = 1;
        wait_cycles(60);
      end

      // Two lanes with one write
      disable_lanes(NUM_LANES'(9), control);
      control = control & ~NUM_LANES'(9);
      wait_cycles(80);
      enable_lanes(NUM_LANES'(9), control);
      control = '1;
      wait_cycles(40);

      // Broken sequence on lane 2: requests to the disabled lane are dropped
      lane_traffic[2] = 0;
      wait_cycles(4);
      start = cycle + 2;
      old_word = make_word(OP_ADD, 0, 1, 0, 1, 32'h0000_0777, 6'd1, 6'd2, 6'd3, 8'hee);
      new_word = make_word(OP_XOR, 0, 1, 0, 1, 32'h0000_0888, 6'd1, 6'd2, 6'd3, 8'hef);
      plan_operation(2, start, start + 1, 30, old_word, 4'd0, 4'd0);
      wait_cycles(12);
      disable_lanes(NUM_LANES'(4), control);
      control[2] = 0;
      start = cycle + 2;
      plan_dispatch(2, start, 30, new_word);
      plan_dispatch(2, start + 1, 5, new_word);
      plan_issue(2, start + 2, 5, new_word, 4'd0, 4'd0, 0);
      plan_issue(2, start + 3, 30, new_word, 4'd0, 4'd0, 0);
      // A consumer of the disabled lane's registers gets their old contents
      plan_operation(0, start + 4, start + 5, 30, make_word(OP_ADD, 0, 0, 0, 0, 32'h0, 6'd1, 6'd2, 6'd3, 8'hf0), 4'd3,
                     4'(CODE_EX2 + 2));
      wait_cycles(20);
      enable_lanes(NUM_LANES'(4), control, 0);
      control[2] = 1;
      start = cycle + 2;
      plan_issue(2, start, 30, old_word, 4'd0, 4'd0);
      wait_cycles(12);
      lane_traffic[2] = 1;
      wait_cycles(100);
      drain();
      check_all_counters();
    endtask

    task run_counters();
      longint unsigned value;
      logic [31:0] data;
      logic [15:0] high;
      bit error;
      power_on(1);

      // Registers and errors
      expect_read(ADDRESS_CONFIG, 32'(NUM_LANES));
      expect_read(ADDRESS_CONTROL, ALL_LANES);
      expect_read(ADDRESS_STATUS, ALL_LANES);
      expect_write(ADDRESS_CONTROL, 32'hffff_fff5);
      expect_read(ADDRESS_CONTROL, 32'(SOME_LANES));
      wait_status(SOME_LANES);
      expect_write(ADDRESS_STATUS, 32'h0, 1);
      expect_write(ADDRESS_CONFIG, 32'h0, 1);
      expect_read(ADDRESS_CONTROL, 32'(SOME_LANES));
      expect_write(ADDRESS_CONTROL, ALL_LANES);
      wait_status('1);
      expect_read(ADDRESS_CONFIG, 32'(NUM_LANES));
      expect_read(12'h00c, 32'h0, 1);
      expect_read(12'h001, 32'h0, 1);
      expect_read(12'h0fc, 32'h0, 1);
      expect_read(12'h102, 32'h0, 1);
      expect_read(12'h100 + 12'(8 * COUNTERS), 32'h0, 1);
      expect_read(12'h104 + 12'(8 * COUNTERS), 32'h0, 1);
      expect_write(12'h100 + 12'(8 * COUNTERS), 32'h0, 1);
      expect_read(12'h800, 32'h0, 1);
      expect_read(12'hffc, 32'h0, 1);
      expect_write(12'h010, 32'h1, 1);
      expect_read(ADDRESS_CONTROL, ALL_LANES);

      // Every counter after random traffic
      load_percent = 40;
      traffic_enable = 1;
      wait_cycles(400);
      drain();
      check_all_counters();

      // Presets just below 2^32 and 2^48, read across the carry in both half orders
      for (int round = 0; round < 2; round++) begin
        longint unsigned base;
        base = round == 0 ? 64'h0000_ffff_fffd : 64'hffff_ffff_fffd;
        preset_counter(0, base);
        preset_counter(3 * 1 + COUNTER_BRANCHES, base);
        preset_counter(3 * 2 + COUNTER_FORWARDS, base);
        preset_counter(COUNTER_LOADS, base);
        read_counter(0, value);
        if (value != base) begin
          fail($sformatf("counter 0 preset to %012h reads %012h", base, value));
        end
        for (int index = 0; index < 5; index++) begin
          plan_operation(0, cycle + 2 + index, cycle + 3 + index, index, make_word(OP_BEQ, 0, 1, 1, 0, 32'h0, 6'd0, 6'd0,
                                                                                   6'd0, 8'(index)), 4'd0, 4'd0);
          plan_operation(1, cycle + 2 + index, cycle + 3 + index, index, make_word(OP_BGE, 0, 1, 0, 1, 32'hffff_fff0, 6'd0,
                                                                                   6'd0, 6'd0, 8'(index)), 4'd0, 4'd0);
          plan_operation(2, cycle + 2 + index, cycle + 3 + index, index, make_word(OP_ADD, 1, 0, 0, 0, 32'h0, 6'd1, 6'd2,
                                                                                   6'd3, 8'(index)), 4'd1, 4'd0);
          plan_load(0, cycle + 2 + index, 6'(index), 64'(index));
          plan_load(1, cycle + 2 + index, 6'(index + 8), 64'(index + 8));
        end
        wait_cycles(20);

        // Low then high
        read_counter(0, value);
        read_counter(3 * 1 + COUNTER_BRANCHES, value);
        read_counter(3 * 2 + COUNTER_FORWARDS, value);
        read_counter(COUNTER_LOADS, value);
        if (value != ((base + 10) & MASK48)) begin
          fail($sformatf("load counter %012h after ten loads from %012h", value, base));
        end

        // High first returns the previous copy, then low and high of the next counter
        read_counter_high(0, high);
        read_counter_low(0, data, error);
        read_counter_high(0, high);
        if ({16'h0, high, data} != ((base + 5) & MASK48)) begin
          fail($sformatf("counter 0 reads %04h%08h after five issues from %012h", high, data, base));
        end

        // High half of another counter returns the last low-half copy
        read_counter_low(COUNTER_LOADS, data, error);
        read_counter_high(0, high);
      end

      // Every bit of every counter at both levels
      for (int n = 0; n < COUNTERS; n++) begin
        longint unsigned pattern;
        pattern = 64'h5555_aaaa_5555 ^ longint'(n);
        preset_counter(n, pattern);
        read_counter(n, value);
        preset_counter(n, ~pattern & MASK48);
        read_counter(n, value);
      end

      // The cycle counter across its carries, at several distances
      for (int distance = 10; distance <= 70; distance += 12) begin
        preset_counter(COUNTER_CYCLES, 64'h0000_ffff_ffff - longint'(distance));
        read_counter(COUNTER_CYCLES, value);
        preset_counter(COUNTER_CYCLES, 64'hffff_ffff_ffff - longint'(distance));
        read_counter(COUNTER_CYCLES, value);
      end

      // The staging register is shared and a low-half write alone changes no counter
      preset_counter(3, 64'h0000_0000_0100);
      expect_write(12'h100 + 12'(8 * 3), 32'h1234_5678);
      read_counter(3, value);
      if (value != 64'h100) begin
        fail($sformatf("counter 3 changed to %012h by a low-half write", value));
      end
      expect_write(12'h104 + 12'(8 * 6), 32'hffff_abcd);
      model.preset_counter(6, 64'habcd_1234_5678, 0);
      read_counter(6, value);
      read_counter(3, value);

      // Counters of a lane and of load ports that have seen no event for a long time, while the other lanes work
      lane_traffic[NUM_LANES - 1] = 0;
      load_percent = 0;
      traffic_enable = 1;
      wait_cycles(1500);
      preset_idle_counter(3 * (NUM_LANES - 1) + COUNTER_OPS, 64'h0000_ffff_ffff);
      preset_idle_counter(3 * (NUM_LANES - 1) + COUNTER_FORWARDS, 64'hffff_ffff_fffe);
      preset_idle_counter(3 * (NUM_LANES - 1) + COUNTER_BRANCHES, 64'h5a5a_c3c3_0ff0);
      preset_idle_counter(COUNTER_LOADS, 64'ha5a5_3c3c_f00f);
      wait_cycles(600);
      check_idle_counter(3 * (NUM_LANES - 1) + COUNTER_OPS, 64'h0000_ffff_ffff);
      check_idle_counter(3 * (NUM_LANES - 1) + COUNTER_FORWARDS, 64'hffff_ffff_fffe);
      check_idle_counter(3 * (NUM_LANES - 1) + COUNTER_BRANCHES, 64'h5a5a_c3c3_0ff0);
      check_idle_counter(COUNTER_LOADS, 64'ha5a5_3c3c_f00f);

      // Counting goes on from the preset values
      lane_traffic[NUM_LANES - 1] = 1;
      load_percent = 40;
      wait_cycles(300);
      drain();
      check_all_counters();
    endtask

    task preset_idle_counter(int n, longint unsigned value);
      longint unsigned seen;
      preset_counter(n, value);
      read_counter(n, seen);
      if (seen != value) begin
        fail($sformatf("idle counter %0d reads %012h after a preset to %012h", n, seen, value));
      end
    endtask

    task check_idle_counter(int n, longint unsigned value);
      longint unsigned seen;
      read_counter(n, seen);
      if (seen != value) begin
        fail($sformatf("idle counter %0d changed from its preset %012h to %012h", n, value, seen));
      end
    endtask

    // Core reset in mid-traffic with lane 1 disabled, requests in the first accepting cycle
    task run_core_reset();
      logic [NUM_LANES-1:0] control;
      int first_accepting;
      longint unsigned value;
      payload_t kept [NUM_LANES];
      payload_t fresh [NUM_LANES];
      power_on(1);
      control = '1;

      // Words that stay in the payload through the reset
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        kept[lane] = make_word(lane % 2 == 0 ? OP_ADD : OP_XOR, 1, 1, 0, 1, 32'hc000_0000 + 32'(lane), 6'd0, 6'd0,
                               6'(60 + lane), 8'(8'h80 + lane));
        fresh[lane] = make_word(OP_SUB, 1, 1, 0, 1, 32'h0000_1000 + 32'(lane), 6'd0, 6'd0, 6'(50 + lane),
                                8'(8'h90 + lane));
        plan_dispatch(lane, cycle + 2, 31, kept[lane]);
      end
      wrong_source_percent = 5;
      traffic_enable = 1;
      wait_cycles(150);
      disable_lanes(NUM_LANES'(2), control);
      control[1] = 0;
      traffic_enable = 1;
      wait_cycles(100);

      for (int round = 0; round < 3; round++) begin
        garbage_in_reset = 1;
        assert_core_reset();
        wait_cycles(6 + 7 * round);
        if (round == 0) begin
          wait_cycles(30);
          expect_read(ADDRESS_STATUS, 32'h0001_0000 | 32'(control));
          expect_read(12'h100, 32'h0, 1);
          expect_write(12'h104, 32'h0, 1);
          expect_read(ADDRESS_CONFIG, 32'(NUM_LANES));
          expect_write(ADDRESS_CONTROL, 32'(control));
        end
        release_core_reset(first_accepting);
        garbage_in_reset = 0;

        // Every port in the first accepting cycle, and the new entry in the next one
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          plan_dispatch(lane, first_accepting, 30, fresh[lane]);
          plan_issue(lane, first_accepting, 31, kept[lane], 4'($urandom_range(15, 0)), 4'($urandom_range(15, 0)),
                     lane != 1);
          if (lane != 1) begin
            plan_issue(lane, first_accepting + 1, 30, fresh[lane], 4'd0, 4'd0);
          end
        end
        plan_load(0, first_accepting, 6'd44, 64'h4444_0000_4444_0000 + 64'(round));
        plan_load(1, first_accepting, 6'd45, 64'h5555_0000_5555_0000 + 64'(round));
        plan_operation(0, first_accepting + 1, first_accepting + 2, 29, make_word(OP_ADD, 1, 0, 0, 0, 32'h0, 6'd44, 6'd45,
                                                                                   6'd46, 8'hd0), 4'd0, 4'd0);
        plan_operation(2, first_accepting + 1, first_accepting + 2, 29, make_word(OP_OR, 1, 0, 1, 0, 32'h0, 6'd44, 6'd45,
                                                                                   6'd47, 8'hd1), 4'(CODE_LOAD0), 4'd0);
        wait_cycles(12);
        traffic_enable = 1;
        wait_cycles(80);
        if (round == 0) begin
          check_all_counters();
        end
      end

      // Lane 1 back in use
      enable_lanes(NUM_LANES'(2), control);
      control[1] = 1;
      wait_cycles(100);
      drain();

      // A core reset at each point of a counter read or preset. PSLVERR if the core was in reset when the access
      // started, otherwise a read returns the count before the reset or 0, never a mix.
      for (int offset = -36; offset <= 48; offset += 4) begin
        longint unsigned old_count;
        longint unsigned new_count;
        logic [31:0] low;
        logic [15:0] high;
        bit error;
        bit abandoned;
        bit preset;
        int started;
        preset = (offset + 36) % 12 == 8;
        old_count = 64'h5a5a_a5a5_c3c3 + longint'(offset);
        new_count = 64'h3c3c_0f0f_1e1e + longint'(offset);
        preset_counter(0, old_count);
        if (preset) begin
          expect_write(12'h100, new_count[31:0]);
        end
        wait_cycles(2);
        if (offset < 0) begin
          rst_n_next = 0;
          wait_cycles(-offset);
        end
        started = apb_started;
        fork
          apb_access(preset, preset ? 12'h104 : 12'h100, 32'(new_count[47:32]), low, error, abandoned);
          if (offset >= 0) begin
            wait (apb_started > started);
            @(cycle_done);
            wait_cycles(offset);
            rst_n_next = 0;
          end
        join
        wait_cycles(6);
        if (abandoned) begin
          fail("counter access abandoned by a core reset");
        end else if (error && offset >= 4) begin
          fail($sformatf("counter access started %0d cycles before the core reset ended with PSLVERR", offset));
        end else if (!error && offset <= -28) begin
          fail($sformatf("counter access started %0d cycles into the core reset ended without PSLVERR", -offset));
        end else if (!error && !preset) begin
          if (low !== old_count[31:0] && low !== 32'h0) begin
            fail($sformatf("counter read across a core reset returned %08h, expected %08h or 0", low, old_count[31:0]));
          end
          last_low = low;
          last_lower = low === 32'h0 ? 0 : old_count;
          last_upper = last_lower;
        end
        release_core_reset_quietly();
        wait_cycles(4);
        read_counter_high(0, high);
        read_counter(0, value);
      end
      check_all_counters();
    endtask

    // Outcomes of the scheduled APB resets
    int pulse_runs = 0;
    int pulse_completed = 0;
    int pulse_landed = 0;

    // Two-edge APB reset in one cycle of a preset of idle lane 3's branch counter
    task apb_reset_during_preset(int index, int count);
      int n;
      int fall_cycle;
      int end_cycle;
      bit ended;
      bit error;
      bit abandoned;
      longint unsigned old_value;
      longint unsigned new_value;
      longint unsigned next_value;
      longint unsigned value;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] unused;
      n = 3 * 3 + COUNTER_BRANCHES;
      fall_cycle = 2 + index % 7;
      old_value = 64'h0000_3c3c_5a5a_0000 + longint'(index);
      new_value = 64'h0000_c3c3_a5a5_ff00 + longint'(index);
      next_value = 64'h0000_7e7e_8181_0000 + longint'(index);
      presetn_delay_ns = 0.7 * real'(index / 7);

      // Staging filled, then the high half with the reset in the given cycle
      preset_counter(n, old_value);
      expect_write(12'h100 + 12'(8 * n), new_value[31:0]);
      pulse_cycle = fall_cycle;
      apb_access(1, 12'h104 + 12'(8 * n), {16'hc0de, new_value[47:32]}, unused, error, abandoned);
      ended = !abandoned;
      end_cycle = apb_last_index;
      pulse_runs++;
      if (presetn_fall_pcycle - apb_last_setup_pcycle + 1 != fall_cycle) begin
        fail($sformatf("bench put the APB reset in cycle %0d of the preset, planned %0d",
                       presetn_fall_pcycle - apb_last_setup_pcycle + 1, fall_cycle));
      end
      if (ended && error) begin
        fail($sformatf("preset with the APB reset in its cycle %0d ended with PSLVERR", fall_cycle));
      end
      if (ended) begin
        pulse_completed++;
      end

      // Low then high gives the counter as the preset left it
      apb_access(0, 12'h100 + 12'(8 * n), '0, low, error, abandoned);
      if (error || abandoned) begin
        fail("low-half read after the APB reset failed");
      end
      apb_access(0, 12'h104 + 12'(8 * n), '0, high, error, abandoned);
      if (error || abandoned || high[31:16] !== 16'h0) begin
        fail($sformatf("high-half read after the APB reset gave %08h, pslverr %0b", high, error));
      end
      value = {16'h0, high[15:0], low};
      if (value == new_value) begin
        pulse_landed++;
      end else if (ended) begin
        fail($sformatf("counter %0d reads %012h after its preset to %012h ended in cycle %0d, APB reset in cycle %0d",
                       n, value, new_value, end_cycle, fall_cycle));
      end else if (value != old_value) begin
        fail($sformatf("counter %0d reads %012h after an APB reset in cycle %0d of its preset, expected %012h or %012h",
                       n, value, fall_cycle, old_value, new_value));
      end
      model.preset_counter(n, value, 0);
      last_low = low;
      last_lower = value;
      last_upper = value;

      // The high half repeated alone presets {H, 0}
      // The APB reset cleared the staging register, whichever way the preset ended (review case C4).
      expect_write(12'h104 + 12'(8 * n), {16'hc0de, new_value[47:32]});
      model.preset_counter(n, {16'h0, new_value[47:32], 32'h0}, 0);
      read_counter(n, value);
      if (value != {16'h0, new_value[47:32], 32'h0}) begin
        fail($sformatf("counter %0d reads %012h after its high half alone was written again after the APB reset, expected %012h",
                       n, value, {16'h0, new_value[47:32], 32'h0}));
      end

      // The next preset and read, and counting went on
      preset_counter(n, next_value);
      read_counter(n, value);
      if (value != next_value) begin
        fail($sformatf("counter %0d reads %012h after a preset to %012h", n, value, next_value));
      end
      read_counter(COUNTER_CYCLES, value);
      read_counter(0, value);
      if (index % 7 == 6) begin
        check_all_counters();
      end
      if (index == count - 1) begin
        $display("APB reset during a preset: %0d of %0d ended, %0d landed", pulse_completed, pulse_runs, pulse_landed);
      end
    endtask

    // Two-edge APB reset in one cycle of a low-half read, from the request on, of idle lane 3's issue counter or of
    // the cycle counter
    task apb_reset_during_read(int index, int count);
      int n;
      int fall_cycle;
      int start;
      bit error;
      bit abandoned;
      longint unsigned pattern;
      longint unsigned value;
      logic [31:0] data;
      logic [15:0] high;
      fall_cycle = 4 + index % 5;
      presetn_delay_ns = 0.7 * real'((index / 5) % 3);
      n = index < count / 2 ? 3 * 3 + COUNTER_OPS : COUNTER_CYCLES;
      pattern = 64'h0000_9abc_1357_2468 + (longint'(index) << 40);
      if (n != COUNTER_CYCLES) begin
        preset_counter(n, pattern);
      end

      pulse_cycle = fall_cycle;
      apb_access(0, 12'h100 + 12'(8 * n), '0, data, error, abandoned);
      start = apb_last_setup_clk;
      pulse_runs++;
      if (presetn_fall_pcycle - apb_last_setup_pcycle + 1 != fall_cycle) begin
        fail($sformatf("bench put the APB reset in cycle %0d of the read, planned %0d",
                       presetn_fall_pcycle - apb_last_setup_pcycle + 1, fall_cycle));
      end
      if (!abandoned) begin
        pulse_completed++;
        if (error) begin
          fail($sformatf("read of counter %0d with the APB reset in its cycle %0d ended with PSLVERR", n, fall_cycle));
        end else if (n != COUNTER_CYCLES && data !== pattern[31:0]) begin
          fail($sformatf("read of counter %0d with the APB reset in its cycle %0d returned %08h, expected %08h", n,
                         fall_cycle, data, pattern[31:0]));
        end else if (n == COUNTER_CYCLES &&
                     !low_in_window(data, counter_at(start - 3, n), (model.counter[n] + model.counter_slack[n]) & MASK48)) begin
          fail($sformatf("read of the cycle counter with the APB reset in its cycle %0d returned %08h, expected %012h to %012h",
                         fall_cycle, data, counter_at(start - 3, n), model.counter[n]));
        end
      end

      read_counter_high(n, high);
      read_counter(n, value);
      if (n != COUNTER_CYCLES && value != pattern) begin
        fail($sformatf("counter %0d reads %012h after the APB reset, expected %012h", n, value, pattern));
      end
      if (index == count - 1) begin
        $display("APB reset during a counter read: %0d of %0d ended", pulse_completed, pulse_runs);
      end
    endtask

    task run_apb_reset();
      logic [NUM_LANES-1:0] control;
      longint unsigned value;
      logic [31:0] data;
      logic [15:0] high;
      bit error;
      bit abandoned;
      realtime enable_time;
      int started;
      power_on(1);
      control = '1;
      wrong_source_percent = 5;
      traffic_enable = 1;
      wait_cycles(100);
      disable_lanes(NUM_LANES'(8), control);
      control[3] = 0;
      wait_cycles(50);

      // APB reset in mid-traffic and in the middle of an access; lane 3 comes back
      started = apb_started;
      fork
        apb_access(0, ADDRESS_STATUS, '0, data, error, abandoned);
        begin
          wait (apb_started > started);
          @(pcycle_done);
          presetn_next = 0;
        end
      join
      if (!abandoned) begin
        fail("STATUS read in progress was not abandoned by the APB reset");
      end
      @(pcycle_done);

      // CONTROL is reset at Q2 after the fall, and the core follows within three clk cycles
      enable_time = presetn_fall_time + 10.0ns + 4.0 * clk_period_ns * 1ns;
      if (enable_time > $realtime) begin
        #(enable_time - $realtime);
      end
      @(cycle_done);
      model.lane_enabled[3] = 1;
      lane_traffic[3] = 1;
      control = '1;
      repeat (4) @(pcycle_done);
      presetn_next = 1;

      // An access in the first cycle after the release ends in the cycle after Q3
      @(pcycle_done);
      expect_read(ADDRESS_STATUS, ALL_LANES);
      if (apb_last_ready_pcycle != presetn_rise_pcycle + 4) begin
        fail($sformatf("first access after the APB reset ended %0d cycles after Q0, expected 4",
                       apb_last_ready_pcycle - presetn_rise_pcycle));
      end
      read_counter_high(COUNTER_CYCLES, high);
      if (high !== 16'h0) begin
        fail("high half after an APB reset is not 0");
      end
      read_counter(COUNTER_CYCLES, value);
      wait_cycles(100);

      // An access waiting since before the release is served once
      lane_traffic[3] = 0;
      wait_cycles(12);
      @(pcycle_done);
      presetn_next = 0;
      repeat (3) @(pcycle_done);
      fork
        begin
          bit abandoned_write;
          logic [31:0] unused;
          apb_access(1, ADDRESS_CONTROL, ALL_LANES & ~32'h8, unused, error, abandoned_write, 1);
          if (error || abandoned_write) begin
            fail("CONTROL write waiting across the APB reset failed");
          end
          if (apb_last_ready_pcycle != presetn_rise_pcycle + 4) begin
            fail($sformatf("access waiting across the APB reset ended %0d cycles after Q0, expected 4",
                           apb_last_ready_pcycle - presetn_rise_pcycle));
          end
        end
        begin
          repeat (3) @(pcycle_done);
          presetn_next = 1;
        end
      join
      wait_status(NUM_LANES'(ALL_LANES & ~32'h8));
      @(cycle_done);
      model.lane_enabled[3] = 0;
      control = NUM_LANES'(ALL_LANES & ~32'h8);

      // The staging register is 0 after the APB reset
      expect_write(12'h104 + 12'(8 * 9), 32'h0000_1234);
      model.preset_counter(9, 64'h1234_0000_0000, 0);
      read_counter(9, value);

      // APB reset at each point of a counter read and of a preset: no hang, and the preset lands whole or not at all
      idle_counter_write = 1;
      for (int offset = 0; offset < 12; offset++) begin
        longint unsigned old_value;
        longint unsigned new_value;
        old_value = 64'h0001_1111_0000 + longint'(offset);
        new_value = 64'h0002_2222_0000 + longint'(offset);
        preset_counter(10, old_value);
        started = apb_started;
        fork
          begin
            logic [31:0] unused;
            bit abandoned_read;
            if (offset % 2 == 0) begin
              apb_access(0, 12'h100 + 12'(8 * 10), '0, unused, error, abandoned_read);
            end else begin
              apb_access(1, 12'h100 + 12'(8 * 10), new_value[31:0], unused, error, abandoned_read);
              if (!abandoned_read) begin
                apb_access(1, 12'h104 + 12'(8 * 10), 32'(new_value[47:32]), unused, error, abandoned_read);
              end
            end
          end
          begin
            wait (apb_started > started + offset % 2);
            repeat (offset / 2) @(pcycle_done);
            presetn_next = 0;
            repeat (3) @(pcycle_done);
            presetn_next = 1;
          end
        join
        repeat (2) @(pcycle_done);
        apb_read(12'h100 + 12'(8 * 10), data, error);
        if (error || data !== old_value[31:0] && !(offset % 2 == 1 && data === new_value[31:0])) begin
          fail($sformatf("counter 10 reads %08h after an APB reset, expected %08h or %08h", data, old_value[31:0],
                         new_value[31:0]));
        end
        if (data === new_value[31:0]) begin
          model.preset_counter(10, new_value, 0);
        end
        last_low = data;
        last_lower = model.counter[10];
        last_upper = model.counter[10];
        read_counter_high(10, high);
      end
      // Two-edge APB resets in each cycle of a preset and of a read, at three phases against clk. A preset lands whole
      // or not at all, a read ends with the true copy or not at all, and no other counter changes. Each pass is a
      // task of its own, because Verilator drops a class member's store before a loop whose body waits in a task
      // call when the member is stored again after the loop.
      for (int index = 0; index < 21; index++) begin
        apb_reset_during_preset(index, 21);
      end
      pulse_runs = 0;
      pulse_completed = 0;
      for (int index = 0; index < 30; index++) begin
        apb_reset_during_read(index, 30);
      end
      presetn_delay_ns = 0.0;
      idle_counter_write = 0;

      enable_lanes(NUM_LANES'(8), control);
      wait_cycles(100);
      drain();
      check_all_counters();
    endtask

    // Rising pclk edge that ends cycle 4 of the last access, where a counter request leaves
    function realtime request_time();
      return apb_last_setup_time + 3.5 * PCLK_PERIOD_NS * 1ns;
    endfunction

    // APB reset from cycle 3 of a preset of idle lane 3's branch counter, released just after the edge that ends
    // cycle 4. The core side is in reset when the request leaves and out of it while the request is still up. It acts
    // only on a request that it has first seen low, so the preset never lands.
    task preset_in_handshake_reset(int index);
      int n;
      bit error;
      bit abandoned;
      longint unsigned old_value;
      longint unsigned new_value;
      longint unsigned value;
      logic [31:0] unused;
      realtime leaves;
      n = 3 * 3 + COUNTER_BRANCHES;
      old_value = 64'h0000_2d2d_4b4b_0000 + longint'(index);
      new_value = 64'h0000_d2d2_b4b4_ff00 + longint'(index);
      preset_counter(n, old_value);
      expect_write(12'h100 + 12'(8 * n), new_value[31:0]);

      // One pcycle between the edges, with the rise past the rising edge, keeps presetn low at two rising edges
      presetn_delay_ns = index % 2 == 0 ? 0.3 : 1.5;
      presetn_rise_delay_ns = 0.5 * PCLK_PERIOD_NS + 0.1 + 0.24 * real'(index / 2);
      pulse_cycle = 3;
      pulse_edges = 1;
      apb_access(1, 12'h104 + 12'(8 * n), {16'hbeef, new_value[47:32]}, unused, error, abandoned);
      leaves = request_time();
      if (presetn_fall_pcycle - apb_last_setup_pcycle + 1 != 3 ||
          presetn_fall_time + 3.0 * clk_period_ns * 1ns >= leaves || presetn_rise_time <= leaves) begin
        fail($sformatf("bench placed the APB reset from %0t to %0t around a request at %0t", presetn_fall_time,
                       presetn_rise_time, leaves));
      end
      if (!abandoned) begin
        fail("preset with the APB reset from its cycle 3 ended");
      end

      read_counter(n, value);
      if (value != old_value) begin
        fail($sformatf({"counter %0d reads %012h after a preset whose request left while the core side was in reset, ",
                        "expected %012h"}, n, value, old_value));
      end
    endtask

    // APB reset from cycle 5 of a preset of the cycle counter, released just after the edge that ends cycle 6. The
    // core side takes the preset before its reset and leaves reset while the request is still up. The preset lands
    // once, so a later copy counts the cycles from the preset's request to the copy's, within the four cycles that
    // each takes to be acknowledged.
    task cycle_preset_in_handshake_reset(int index);
      int n;
      int start;
      int elapsed;
      bit error;
      bit abandoned;
      longint unsigned value;
      longint unsigned copy;
      logic [31:0] data;
      logic [31:0] unused;
      logic [15:0] high;
      realtime leaves;
      real distance;
      n = COUNTER_CYCLES;
      value = 64'h0000_7fff_ffc0 + (longint'(index) << 40);
      expect_write(12'h100 + 12'(8 * n), value[31:0]);

      presetn_delay_ns = index % 2 == 0 ? 0.3 : 1.5;
      presetn_rise_delay_ns = 0.5 * PCLK_PERIOD_NS + 0.1 + 0.24 * real'(index / 2);
      pulse_cycle = 5;
      pulse_edges = 1;
      apb_access(1, 12'h104 + 12'(8 * n), 32'(value[47:32]), unused, error, abandoned);
      leaves = request_time();
      if (presetn_fall_pcycle - apb_last_setup_pcycle + 1 != 5 ||
          leaves + 4.0 * clk_period_ns * 1ns >= presetn_fall_time + 2.0 * clk_period_ns * 1ns ||
          presetn_rise_time <= leaves + 2.0 * PCLK_PERIOD_NS * 1ns) begin
        fail($sformatf("bench placed the APB reset from %0t to %0t around a request at %0t", presetn_fall_time,
                       presetn_rise_time, leaves));
      end
      if (!abandoned) begin
        fail("preset with the APB reset from its cycle 5 ended");
      end

      // Copy
      apb_read(12'h100 + 12'(8 * n), data, error);
      start = apb_last_setup_clk;
      if (error) begin
        fail("cycle counter read after the APB reset ended with PSLVERR");
      end
      distance = (request_time() - leaves) / (clk_period_ns * 1ns);
      elapsed = int'(data - value[31:0]);
      if (real'(elapsed) < distance - 5.0 || real'(elapsed) > distance + 5.0) begin
        fail($sformatf({"cycle counter copy %08h is %0d cycles past its preset to %012h, whose request left %0.1f cycles ",
                        "before the copy's"}, data, elapsed, value, distance));
      end
      copy = (value + longint'(elapsed)) & MASK48;
      model.preset_counter(n, copy, longint'(cycle - start + 3));
      last_low = data;
      last_lower = copy;
      last_upper = copy;
      read_counter_high(n, high);
    endtask

    task run_handshake_reset();
      power_on(1);
      wrong_source_percent = 5;
      traffic_enable = 1;
      wait_cycles(100);

      // Lane 3 stops, so that its counters hold still
      lane_traffic[3] = 0;
      wait_cycles(12);

      // APB resets whose core-side release comes while a preset request is still up, at several phases against clk
      for (int index = 0; index < 12; index++) begin
        preset_in_handshake_reset(index);
      end
      for (int index = 0; index < 12; index++) begin
        cycle_preset_in_handshake_reset(index);
      end
      presetn_delay_ns = 0.0;
      presetn_rise_delay_ns = -1.0;
      pulse_edges = 2;

      lane_traffic[3] = 1;
      wait_cycles(100);
      drain();
      check_all_counters();
    endtask

    task run_power_up();
      int first_accepting;
      logic [NUM_LANES-1:0] disabled;
      logic [NUM_LANES-1:0] enabled;
      disabled = NUM_LANES'(10);
      enabled = ~disabled;

      // APB reset done, lanes 1 and 3 disabled while the core is still in reset
      power_on(0, 0);
      expect_write(ADDRESS_CONTROL, 32'(enabled));
      wait_status(enabled);
      expect_read(ADDRESS_STATUS, 32'h0001_0000 | 32'(enabled));
      @(cycle_done);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        model.lane_enabled[lane] = !disabled[lane];
      end

      for (int round = 0; round < 2; round++) begin
        release_core_reset(first_accepting);
        for (int index = 0; index < 40; index++) begin
          for (int lane = 0; lane < NUM_LANES; lane++) begin
            if (disabled[lane]) begin
              plan_dispatch(lane, first_accepting + index, index % 32, make_word(OP_ADD, 1, 1, 0, 1, 32'(index), 6'd0,
                                                                               6'd0, 6'(index), 8'(index)));
              plan_issue(lane, first_accepting + index, (index + 31) % 32, '0, 4'd0, 4'd0, 0);
            end
          end
          plan_load(index % 2, first_accepting + index, 6'(index), 64'(index));
        end
        wait_cycles(60);
        if (result_valid !== '0 || result_data !== '0 || result_tag !== '0 || result_rob !== '0 ||
            result_write !== '0 || result_taken !== '0) begin
          fail("a result output is not 0 with the requested lanes disabled");
        end
        assert_core_reset();
        wait_cycles(5);
      end
      release_core_reset(first_accepting);
      wait_cycles(20);

      // The lanes work once enabled
      enable_lanes(disabled, ~disabled);
      fill_register_file();
      traffic_enable = 1;
      wait_cycles(200);
      drain();
      check_all_counters();
    endtask

    task run();
      int seed;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("period_ns=%f", clk_period_ns));
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
      end
      $display("run %s", test_name);
      case (test_name)
        "workload": run_workload();
        "random": run_random();
        "core_reset": run_core_reset();
        "apb_reset": run_apb_reset();
        "counters": run_counters();
        "collisions": run_collisions();
        "lane_enable": run_lane_enable();
        "zero_operand": run_zero_operand();
        "power_up": run_power_up();
        "handshake_reset": run_handshake_reset();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
      wait_cycles(10);
      $display("%0d completions checked in %0d clk cycles", completions, cycle);
    endtask

    function new();
      model = new();
      model.cycle = 1;
      apb_current = '{write: 0, address: '0, data: '0, early: 0};
      initialize_scheduler();
    endfunction

  endclass

endpackage
