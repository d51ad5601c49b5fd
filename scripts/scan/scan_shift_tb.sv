// Shifts a random pattern through every scan chain of the stitched netlist, with
// scan_en high and both clocks at 5 ns, and checks it at every scan_out. The chain
// lengths and inversion counts come from the netlist trace, in the file that
// +scan_chains names.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam real HALF_PERIOD = 2.5;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inversions [CHAINS];
  int longest;
  int window;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;
  string chain_file;
  int file;

  iex dut (
    .clk(clock),
    .rst_n(1'b1),
    .pclk(clock),
    .presetn(1'b1),
    .dispatch_valid('0),
    .dispatch_entry('0),
    .dispatch_op('0),
    .dispatch_imm('0),
    .dispatch_src1_tag('0),
    .dispatch_src2_tag('0),
    .dispatch_dst_tag('0),
    .dispatch_rob('0),
    .issue_valid('0),
    .issue_entry('0),
    .issue_src1_sel('0),
    .issue_src2_sel('0),
    .load_valid('0),
    .load_tag('0),
    .load_data('0),
    .result_valid(),
    .result_write(),
    .result_tag(),
    .result_data(),
    .result_rob(),
    .result_taken(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clock = ~clock;

  initial begin
    // Chain figures
    if (!$value$plusargs("scan_chains=%s", chain_file)) begin
      $fatal(1, "FAIL scan: no +scan_chains=FILE with the traced chains");
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "FAIL scan: cannot read %s", chain_file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      if ($fscanf(file, " chain %d length %d inversions %d", index, length[chain], inversions[chain]) != 3 ||
          index != chain) begin
        $fatal(1, "FAIL scan: %s gives no figures for chain %0d", chain_file, chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "FAIL scan: chain %0d has length %0d", chain, length[chain]);
      end
    end
    $fclose(file);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Each chain is checked for as many cycles as the longest chain holds flops
    window = longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest + window];
      for (int bit_index = 0; bit_index < longest + window; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
    end

    // Shift
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 1; cycle < longest + window; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = cycle - length[chain];
        if (first >= 0 && first < window) begin
          expected = pattern[chain][first] ^ inversions[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("chain %0d cycle %0d: scan_out is %b, expected %b (bit %0d of the pattern)",
                       chain, cycle, scan_out[chain], expected, first);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    @(negedge clock);

    // Verdict
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %5d inversions %5d checked %5d mismatches %5d",
               chain, length[chain], inversions[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] != window) begin
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $error("FAIL scan: %0d of %0d chains do not shift as traced", failed_chains, CHAINS);
    end else begin
      $display("PASS scan: %0d chains, %0d bits checked at each scan_out", CHAINS, window);
    end
    $finish;
  end

endmodule
