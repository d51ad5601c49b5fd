module iex
  import iex_pkg::*;
#(
  parameter int NUM_LANES = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pclk,
  input  logic                          presetn,

  // Dispatch, north edge
  input  logic [NUM_LANES-1:0]          dispatch_valid,
  input  logic [NUM_LANES*5-1:0]        dispatch_entry,
  input  logic [NUM_LANES*10-1:0]       dispatch_op,
  input  logic [NUM_LANES*32-1:0]       dispatch_imm,
  input  logic [NUM_LANES*6-1:0]        dispatch_src1_tag,
  input  logic [NUM_LANES*6-1:0]        dispatch_src2_tag,
  input  logic [NUM_LANES*6-1:0]        dispatch_dst_tag,
  input  logic [NUM_LANES*8-1:0]        dispatch_rob,

  // Issue, north edge
  input  logic [NUM_LANES-1:0]          issue_valid,
  input  logic [NUM_LANES*5-1:0]        issue_entry,
  input  logic [NUM_LANES*4-1:0]        issue_src1_sel,
  input  logic [NUM_LANES*4-1:0]        issue_src2_sel,

  // Load writebacks, west edge
  input  logic [1:0]                    load_valid,
  input  logic [11:0]                   load_tag,
  input  logic [127:0]                  load_data,

  // Results, east edge
  output logic [NUM_LANES-1:0]          result_valid,
  output logic [NUM_LANES-1:0]          result_write,
  output logic [NUM_LANES*6-1:0]        result_tag,
  output logic [NUM_LANES*64-1:0]       result_data,
  output logic [NUM_LANES*8-1:0]        result_rob,
  output logic [NUM_LANES-1:0]          result_taken,

  // APB3 completer, south edge
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // Scan, south edge
  input  logic                          scan_en,
  input  logic [16:0]                   scan_in,
  output logic [16:0]                   scan_out
);

  localparam int WRITE_PORTS = NUM_LANES + 2;
  localparam int READ_PORTS = 2 * NUM_LANES;

  logic                           core_reset_n;
  logic                           core_reset;
  logic                           presetn_pclk;
  logic                           apb_reset;
  logic                           presetn_clk;
  logic                           handshake_reset;

  logic [NUM_LANES-1:0]           apb_lane_enable;
  logic [NUM_LANES-1:0]           lane_enable;

  logic [NUM_LANES-1:0]           issue_accepted;
  logic [NUM_LANES-1:0]           read_valid;
  logic [NUM_LANES*10-1:0]        read_op;
  logic [NUM_LANES*32-1:0]        read_imm;
  logic [NUM_LANES*6-1:0]         read_src1_tag;
  logic [NUM_LANES*6-1:0]         read_src2_tag;
  logic [NUM_LANES*6-1:0]         read_dst_tag;
  logic [NUM_LANES*8-1:0]         read_rob;
  logic [NUM_LANES*4-1:0]         read_src1_sel;
  logic [NUM_LANES*4-1:0]         read_src2_sel;

  logic [READ_PORTS*6-1:0]        payload_tag;
  logic [READ_PORTS*6-1:0]        rf_read_tag;
  logic [READ_PORTS*64-1:0]       rf_read_data;
  logic [WRITE_PORTS-1:0]         rf_write_valid;
  logic [WRITE_PORTS*6-1:0]       rf_write_tag;
  logic [WRITE_PORTS*64-1:0]      rf_write_data;

  logic [NUM_LANES*64-1:0]        ex1_sum_all;
  logic [NUM_LANES*64-1:0]        ex1_carry_all;
  logic [NUM_LANES*64-1:0]        ex2_result_all;

  logic [1:0]                     load_valid_q;
  logic [11:0]                    load_tag_q;
  logic [127:0]                   load_data_q;

  logic [NUM_LANES*2-1:0]         forward_count;
  logic [NUM_LANES-1:0]           branch_taken;

  logic                           counter_request;
  logic [4:0]                     counter_index;
  logic                           counter_write;
  logic [COUNTER_WIDTH-1:0]       counter_preset;
  logic                           counter_acknowledge;
  logic [COUNTER_WIDTH-1:0]       counter_hold;

  // Core reset
  iex_synchronizer u_core_reset_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_reset_n)
  );

  assign core_reset = ~core_reset_n;

  // APB reset in both domains
  iex_synchronizer u_apb_reset_sync (
    .clk(pclk),
    .async_in(presetn),
    .sync_out(presetn_pclk)
  );

  assign apb_reset = ~presetn_pclk;

  iex_synchronizer u_handshake_reset_sync (
    .clk(clk),
    .async_in(presetn),
    .sync_out(presetn_clk)
  );

  assign handshake_reset = ~presetn_clk;

  // Lane enables, one synchronizer a bit
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_enable_sync
    iex_synchronizer u_sync (
      .clk(clk),
      .async_in(apb_lane_enable[lane]),
      .sync_out(lane_enable[lane])
    );
  end

  // Load port registers
  iex_load u_load (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_tag(load_tag),
    .load_data(load_data),
    .valid(load_valid_q),
    .tag(load_tag_q),
    .data(load_data_q)
  );

  // Lanes
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    iex_payload u_payload (
      .clk(clk),
      .core_reset(core_reset),
      .scan_en(scan_en),
      .lane_enable(lane_enable[lane]),
      .dispatch_valid(dispatch_valid[lane]),
      .dispatch_entry(dispatch_entry[lane*5 +: 5]),
      .dispatch_op(dispatch_op[lane*10 +: 10]),
      .dispatch_imm(dispatch_imm[lane*32 +: 32]),
      .dispatch_src1_tag(dispatch_src1_tag[lane*6 +: 6]),
      .dispatch_src2_tag(dispatch_src2_tag[lane*6 +: 6]),
      .dispatch_dst_tag(dispatch_dst_tag[lane*6 +: 6]),
      .dispatch_rob(dispatch_rob[lane*8 +: 8]),
      .issue_valid(issue_valid[lane]),
      .issue_entry(issue_entry[lane*5 +: 5]),
      .issue_src1_sel(issue_src1_sel[lane*4 +: 4]),
      .issue_src2_sel(issue_src2_sel[lane*4 +: 4]),
      .issue_accepted(issue_accepted[lane]),
      .read_valid(read_valid[lane]),
      .read_op(read_op[lane*10 +: 10]),
      .read_imm(read_imm[lane*32 +: 32]),
      .read_src1_tag(read_src1_tag[lane*6 +: 6]),
      .read_src2_tag(read_src2_tag[lane*6 +: 6]),
      .read_dst_tag(read_dst_tag[lane*6 +: 6]),
      .read_rob(read_rob[lane*8 +: 8]),
      .read_src1_sel(read_src1_sel[lane*4 +: 4]),
      .read_src2_sel(read_src2_sel[lane*4 +: 4])
    );

    assign payload_tag[(2*lane)*6 +: 6] = read_src1_tag[lane*6 +: 6];
    assign payload_tag[(2*lane+1)*6 +: 6] = read_src2_tag[lane*6 +: 6];

    iex_lane #(
      .NUM_LANES(NUM_LANES),
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .core_reset(core_reset),
      .scan_en(scan_en),
      .read_valid(read_valid[lane]),
      .read_op(read_op[lane*10 +: 10]),
      .read_imm(read_imm[lane*32 +: 32]),
      .read_src1_tag(read_src1_tag[lane*6 +: 6]),
      .read_src2_tag(read_src2_tag[lane*6 +: 6]),
      .read_dst_tag(read_dst_tag[lane*6 +: 6]),
      .read_rob(read_rob[lane*8 +: 8]),
      .read_src1_sel(read_src1_sel[lane*4 +: 4]),
      .read_src2_sel(read_src2_sel[lane*4 +: 4]),
      .rf_read_tag1(rf_read_tag[(2*lane)*6 +: 6]),
      .rf_read_tag2(rf_read_tag[(2*lane+1)*6 +: 6]),
      .rf_read_data1(rf_read_data[(2*lane)*64 +: 64]),
      .rf_read_data2(rf_read_data[(2*lane+1)*64 +: 64]),
      .ex1_sum_all(ex1_sum_all),
      .ex1_carry_all(ex1_carry_all),
      .ex2_result_all(ex2_result_all),
      .load_data_all(load_data_q),
      .ex1_sum(ex1_sum_all[lane*64 +: 64]),
      .ex1_carry(ex1_carry_all[lane*64 +: 64]),
      .ex2_result(ex2_result_all[lane*64 +: 64]),
      .wb_valid(rf_write_valid[lane]),
      .wb_tag(rf_write_tag[lane*6 +: 6]),
      .wb_data(rf_write_data[lane*64 +: 64]),
      .result_valid(result_valid[lane]),
      .result_write(result_write[lane]),
      .result_tag(result_tag[lane*6 +: 6]),
      .result_data(result_data[lane*64 +: 64]),
      .result_rob(result_rob[lane*8 +: 8]),
      .result_taken(result_taken[lane]),
      .forward_count(forward_count[lane*2 +: 2]),
      .branch_taken(branch_taken[lane])
    );
  end

  // Register file, loads on the two highest write ports
  assign rf_write_valid[NUM_LANES +: 2] = load_valid_q;
  assign rf_write_tag[NUM_LANES*6 +: 12] = load_tag_q;
  assign rf_write_data[NUM_LANES*64 +: 128] = load_data_q;

  iex_regfile #(
    .NUM_LANES(NUM_LANES)
  ) u_regfile (
    .clk(clk),
    .scan_en(scan_en),
    .write_valid(rf_write_valid),
    .write_tag(rf_write_tag),
    .write_data(rf_write_data),
    .payload_valid(read_valid),
    .payload_tag(payload_tag),
    .read_tag(rf_read_tag),
    .read_data(rf_read_data)
  );

  // Counters, core side
  iex_counters #(
    .NUM_LANES(NUM_LANES)
  ) u_counters (
    .clk(clk),
    .core_reset(core_reset),
    .handshake_reset(handshake_reset),
    .scan_en(scan_en),
    .issue_accepted(issue_accepted),
    .forward_count(forward_count),
    .branch_taken(branch_taken),
    .load_valid(load_valid_q),
    .request(counter_request),
    .request_index(counter_index),
    .request_write(counter_write),
    .request_preset(counter_preset),
    .acknowledge(counter_acknowledge),
    .hold(counter_hold)
  );

  // APB block
  iex_apb #(
    .NUM_LANES(NUM_LANES)
  ) u_apb (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .lane_enable(apb_lane_enable),
    .core_lane_enable(lane_enable),
    .core_reset_n(core_reset_n),
    .request(counter_request),
    .request_index(counter_index),
    .request_write(counter_write),
    .request_preset(counter_preset),
    .acknowledge(counter_acknowledge),
    .hold(counter_hold)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
