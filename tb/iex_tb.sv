// Top-level testbench of the integer execution cluster, with clocks, pins and the run selected by +test.
module iex_tb;

  import iex_tb_pkg::*;

  logic clk = 0;
  logic pclk = 0;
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
  logic scan_en = 0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real clk_period_ns = 0.851;
  iex_bench bench;

  // Core clock from +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns * 0.5 * 1ns);
      clk = 1;
      #(clk_period_ns * 0.5 * 1ns);
      clk = 0;
    end
  end

  // The APB clock starts at an offset that keeps its edges away from clk edges for a long time
  initial begin
    #(1.4142ns);
    forever begin
      pclk = 1;
      #(PCLK_PERIOD_NS * 0.5 * 1ns);
      pclk = 0;
      #(PCLK_PERIOD_NS * 0.5 * 1ns);
    end
  end

  initial begin
    bench = new();
    fork
      // Core side: outputs sampled and inputs driven at the falling edge
      forever begin
        @(negedge clk);
        bench.result_valid = result_valid;
        bench.result_write = result_write;
        bench.result_tag = result_tag;
        bench.result_data = result_data;
        bench.result_rob = result_rob;
        bench.result_taken = result_taken;
        bench.core_cycle();
        rst_n = bench.rst_n;
        dispatch_valid = bench.dispatch_valid;
        dispatch_entry = bench.dispatch_entry;
        dispatch_op = bench.dispatch_op;
        dispatch_imm = bench.dispatch_imm;
        dispatch_src1_tag = bench.dispatch_src1_tag;
        dispatch_src2_tag = bench.dispatch_src2_tag;
        dispatch_dst_tag = bench.dispatch_dst_tag;
        dispatch_rob = bench.dispatch_rob;
        issue_valid = bench.issue_valid;
        issue_entry = bench.issue_entry;
        issue_src1_sel = bench.issue_src1_sel;
        issue_src2_sel = bench.issue_src2_sel;
        load_valid = bench.load_valid;
        load_tag = bench.load_tag;
        load_data = bench.load_data;
        ->bench.cycle_done;
      end

      // APB side, the same on pclk
      forever begin
        @(negedge pclk);
        bench.apb_prdata = apb_prdata;
        bench.apb_pready = apb_pready;
        bench.apb_pslverr = apb_pslverr;
        bench.apb_cycle();
        apb_psel = bench.apb_psel;
        apb_penable = bench.apb_penable;
        apb_pwrite = bench.apb_pwrite;
        apb_paddr = bench.apb_paddr;
        apb_pwdata = bench.apb_pwdata;
        ->bench.pcycle_done;

        // A run may move the reset edges later in the low phase, which shifts them against clk but not against pclk,
        // and may move the rising edge past the next rising pclk edge
        if (bench.presetn !== presetn) begin
          real delay_ns;
          delay_ns = bench.presetn_delay_ns;
          if (bench.presetn === 1'b1 && bench.presetn_rise_delay_ns >= 0.0) begin
            delay_ns = bench.presetn_rise_delay_ns;
          end
          if (delay_ns > 0.0) begin
            #(delay_ns * 1ns);
          end
          presetn = bench.presetn;
        end
      end

      begin
        bench.run();
        if (bench.errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
        end
        $finish;
      end

      begin
        #(30us);
        $display("MISMATCH: watchdog expired in run %s", bench.test_name);
        $display("BENCH FAIL");
        $error("watchdog expired");
        $finish;
      end
    join
  end

endmodule
