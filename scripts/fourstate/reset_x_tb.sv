// Starts the block from an unknown state and resets each clock domain alone, first
// from power-up and then again in mid-traffic, and checks that no control output is
// unknown once its own domain has been reset. Data inputs are unknown whenever no
// request carries them, and request inputs are unknown while their domain is in
// reset. +first_reset=core or +first_reset=apb chooses which domain is reset first.
`timescale 1ns / 1ps

module reset_x_tb;

  parameter int NUM_LANES = 5;

  localparam real CLK_HALF = 0.4255;
  localparam real PCLK_HALF = 2.0;
  localparam logic [9:0] LOAD_IMMEDIATE = 10'b10_1100_0000;
  localparam logic [9:0] BRANCH_EQUAL = 10'b01_1010_0000;
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COUNTER_CYCLES_LOW = 12'h100 + 12'(8 * (3 * NUM_LANES + 1));

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [NUM_LANES-1:0]    dispatch_valid;
  logic [NUM_LANES*5-1:0]  dispatch_entry;
  logic [NUM_LANES*10-1:0] dispatch_op;
  logic [NUM_LANES*32-1:0] dispatch_imm;
  logic [NUM_LANES*6-1:0]  dispatch_src1_tag;
  logic [NUM_LANES*6-1:0]  dispatch_src2_tag;
  logic [NUM_LANES*6-1:0]  dispatch_dst_tag;
  logic [NUM_LANES*8-1:0]  dispatch_rob;
  logic [NUM_LANES-1:0]    issue_valid;
  logic [NUM_LANES*5-1:0]  issue_entry;
  logic [NUM_LANES*4-1:0]  issue_src1_sel;
  logic [NUM_LANES*4-1:0]  issue_src2_sel;
  logic [1:0]              load_valid;
  logic [11:0]             load_tag;
  logic [127:0]            load_data;
  logic                    apb_psel;
  logic                    apb_penable;
  logic                    apb_pwrite;
  logic [11:0]             apb_paddr;
  logic [31:0]             apb_pwdata;

  wire [NUM_LANES-1:0]     result_valid;
  wire [NUM_LANES-1:0]     result_write;
  wire [NUM_LANES*6-1:0]   result_tag;
  wire [NUM_LANES*64-1:0]  result_data;
  wire [NUM_LANES*8-1:0]   result_rob;
  wire [NUM_LANES-1:0]     result_taken;
  wire [31:0]              apb_prdata;
  wire                     apb_pready;
  wire                     apb_pslverr;
  wire [16:0]              scan_out;

  iex dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .dispatch_valid(dispatch_valid),
    .dispatch_entry(dispatch_entry),
    .dispatch_op(dispatch_op),
    .dispatch_imm(dispatch_imm),
    .dispatch_src1_tag(dispatch_src1_tag),
    .dispatch_src2_tag(dispatch_src2_tag),
    .dispatch_dst_tag(dispatch_dst_tag),
    .dispatch_rob(dispatch_rob),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry),
    .issue_src1_sel(issue_src1_sel),
    .issue_src2_sel(issue_src2_sel),
    .load_valid(load_valid),
    .load_tag(load_tag),
    .load_data(load_data),
    .result_valid(result_valid),
    .result_write(result_write),
    .result_tag(result_tag),
    .result_data(result_data),
    .result_rob(result_rob),
    .result_taken(result_taken),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(17'b0),
    .scan_out(scan_out)
  );

  // Clocks, asynchronous to each other
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #0.3;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // Output checks
  // Each domain's control outputs are checked at every falling edge of its clock from
  // the end of its first reset on.
  bit core_armed;
  bit apb_armed;
  int core_samples;
  int apb_samples;
  int unknown_count;
  int results_seen;
  int taken_seen;

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= 10) begin
      $display("%.3f ns: %s is %s after reset", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(result_valid)) report_unknown("result_valid", $sformatf("%b", result_valid));
      if ($isunknown(result_write)) report_unknown("result_write", $sformatf("%b", result_write));
      if ($isunknown(result_taken)) report_unknown("result_taken", $sformatf("%b", result_taken));
      if (!$isunknown(result_valid)) results_seen += $countones(result_valid);
      if (!$isunknown(result_valid & result_taken)) taken_seen += $countones(result_valid & result_taken);
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_samples++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // Idle ports
  task automatic core_idle(logic request);
    dispatch_valid = {NUM_LANES{request}};
    issue_valid = {NUM_LANES{request}};
    load_valid = {2{request}};
    dispatch_entry = 'x;
    dispatch_op = 'x;
    dispatch_imm = 'x;
    dispatch_src1_tag = 'x;
    dispatch_src2_tag = 'x;
    dispatch_dst_tag = 'x;
    dispatch_rob = 'x;
    issue_entry = 'x;
    issue_src1_sel = 'x;
    issue_src2_sel = 'x;
    load_tag = 'x;
    load_data = 'x;
  endtask

  task automatic apb_idle(logic request);
    apb_psel = request;
    apb_penable = request;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // Resets, each held for four edges of its clock while its requests are unknown
  task automatic reset_core();
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    core_idle(1'bx);
    repeat (4) @(posedge clk);
    #0.1;
    core_idle(1'b0);
    rst_n = 1'b1;
    core_armed = 1'b1;
  endtask

  task automatic reset_apb();
    @(posedge pclk);
    #0.1;
    presetn = 1'b0;
    apb_idle(1'bx);
    repeat (4) @(posedge pclk);
    #0.1;
    apb_idle(1'b0);
    presetn = 1'b1;
    apb_armed = 1'b1;
  endtask

  // Core traffic: every lane gets an immediate load or a taken branch with zero
  // operands, so that its results are known whatever the register file holds
  task automatic dispatch_all(int entry, logic [9:0] op);
    @(posedge clk);
    #0.1;
    core_idle(1'b0);
    dispatch_valid = '1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      dispatch_entry[lane*5 +: 5] = 5'(entry);
      dispatch_op[lane*10 +: 10] = op;
      dispatch_imm[lane*32 +: 32] = 32'(entry * 17 + lane);
      dispatch_src1_tag[lane*6 +: 6] = 6'(lane);
      dispatch_src2_tag[lane*6 +: 6] = 6'(lane + 8);
      dispatch_dst_tag[lane*6 +: 6] = 6'(entry + 8 * lane);
      dispatch_rob[lane*8 +: 8] = 8'(entry + 16 * lane);
    end
  endtask

  task automatic issue_all(int entry);
    @(posedge clk);
    #0.1;
    core_idle(1'b0);
    issue_valid = '1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      issue_entry[lane*5 +: 5] = 5'(entry);
      issue_src1_sel[lane*4 +: 4] = 4'd0;
      issue_src2_sel[lane*4 +: 4] = 4'd0;
    end
  endtask

  task automatic load_both(int tag);
    @(posedge clk);
    #0.1;
    core_idle(1'b0);
    load_valid = 2'b11;
    load_tag = {6'(tag + 1), 6'(tag)};
    load_data = {64'(tag * 3 + 1), 64'(tag * 3)};
  endtask

  task automatic core_traffic(int first_entry);
    for (int entry = first_entry; entry < first_entry + 4; entry++) begin
      dispatch_all(entry, entry % 2 == 0 ? LOAD_IMMEDIATE : BRANCH_EQUAL);
    end
    load_both(40 + first_entry);
    for (int entry = first_entry; entry < first_entry + 4; entry++) begin
      issue_all(entry);
    end
    @(posedge clk);
    #0.1;
    core_idle(1'b0);
  endtask

  // APB access with a bounded wait for PREADY
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        #0.1;
        apb_idle(1'b0);
        return;
      end
    end
    $error("FAIL fourstate: no PREADY for the access to 0x%03h", address);
    #0.1;
    apb_idle(1'b0);
  endtask

  // Sequence
  string first_reset;

  initial begin
    core_idle(1'bx);
    apb_idle(1'bx);
    if (!$value$plusargs("first_reset=%s", first_reset) || !(first_reset inside {"core", "apb"})) begin
      $fatal(1, "FAIL fourstate: +first_reset=core or +first_reset=apb is needed");
    end
    repeat (3) @(posedge pclk);

    // Each domain alone from power-up
    if (first_reset == "core") begin
      reset_core();
      repeat (20) @(posedge clk);
      reset_apb();
    end else begin
      reset_apb();
      repeat (5) @(posedge pclk);
      reset_core();
    end
    repeat (4) @(posedge pclk);

    // Traffic in both domains
    fork
      core_traffic(0);
      apb_access(1'b1, CONTROL, '1);
    join
    apb_access(1'b0, STATUS, 'x);

    // Core reset in mid-traffic, then a request in the first cycle that accepts one
    fork
      begin
        core_traffic(4);
        reset_core();
        @(posedge clk);
        core_traffic(8);
      end
      apb_access(1'b0, COUNTER_CYCLES_LOW, 'x);
    join

    // APB reset in the middle of a counter read, then an access in the first cycle after it
    fork
      core_traffic(12);
      begin
        @(posedge pclk);
        #0.1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = COUNTER_CYCLES_LOW;
        @(posedge pclk);
        #0.1;
        apb_penable = 1'b1;
        repeat (2) @(posedge pclk);
      end
    join
    reset_apb();
    apb_access(1'b0, STATUS, 'x);
    core_traffic(16);
    repeat (16) @(posedge pclk);

    // Verdict
    $display("%0d core samples, %0d APB samples, %0d results (%0d branches taken), %0d unknown",
             core_samples, apb_samples, results_seen, taken_seen, unknown_count);
    if (unknown_count > 0) begin
      $error("FAIL fourstate: %0d samples of control outputs are unknown after reset", unknown_count);
    end else if (core_samples == 0 || apb_samples == 0 || results_seen == 0 || taken_seen == 0) begin
      $error("FAIL fourstate: the run checked no outputs or saw no results");
    end else begin
      $display("PASS fourstate: first reset %s", first_reset);
    end
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "FAIL fourstate: the run did not end within 20 us");
  end

endmodule
