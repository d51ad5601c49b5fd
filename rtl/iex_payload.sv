// Payload store of one lane. A dispatch is captured at the port and written into the two
// macros at the end of the next cycle. An issue is captured at the port, its entry is read at
// the end of the next cycle (PR), and the word leaves the macros in the PL cycle together with
// the select codes, which follow it through the PR register.
module iex_payload
  import iex_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    lane_enable,

  input  logic                    dispatch_valid,
  input  logic [ENTRY_WIDTH-1:0]  dispatch_entry,
  input  logic [OP_WIDTH-1:0]     dispatch_op,
  input  logic [31:0]             dispatch_imm,
  input  logic [TAG_WIDTH-1:0]    dispatch_src1_tag,
  input  logic [TAG_WIDTH-1:0]    dispatch_src2_tag,
  input  logic [TAG_WIDTH-1:0]    dispatch_dst_tag,
  input  logic [ROB_WIDTH-1:0]    dispatch_rob,

  input  logic                    issue_valid,
  input  logic [ENTRY_WIDTH-1:0]  issue_entry,
  input  logic [SELECT_WIDTH-1:0] issue_src1_sel,
  input  logic [SELECT_WIDTH-1:0] issue_src2_sel,

  output logic                    issue_accepted,

  output logic                    read_valid,
  output logic [OP_WIDTH-1:0]     read_op,
  output logic [31:0]             read_imm,
  output logic [TAG_WIDTH-1:0]    read_src1_tag,
  output logic [TAG_WIDTH-1:0]    read_src2_tag,
  output logic [TAG_WIDTH-1:0]    read_dst_tag,
  output logic [ROB_WIDTH-1:0]    read_rob,
  output logic [SELECT_WIDTH-1:0] read_src1_sel,
  output logic [SELECT_WIDTH-1:0] read_src2_sel
);

  localparam int SPARE_WIDTH = PAYLOAD_WIDTH - PAYLOAD_USED;

  logic                    dispatch_accept;
  logic                    dispatch_clk;
  logic                    dispatch_valid_q;
  logic [ENTRY_WIDTH-1:0]  dispatch_entry_q;
  logic [OP_WIDTH-1:0]     dispatch_op_q;
  logic [31:0]             dispatch_imm_q;
  logic [TAG_WIDTH-1:0]    dispatch_src1_tag_q;
  logic [TAG_WIDTH-1:0]    dispatch_src2_tag_q;
  logic [TAG_WIDTH-1:0]    dispatch_dst_tag_q;
  logic [ROB_WIDTH-1:0]    dispatch_rob_q;

  logic                    issue_accept;
  logic                    issue_clk;
  logic                    issue_valid_q;
  logic [ENTRY_WIDTH-1:0]  issue_entry_q;
  logic [SELECT_WIDTH-1:0] issue_src1_sel_q;
  logic [SELECT_WIDTH-1:0] issue_src2_sel_q;

  logic                    read_clk;
  logic                    read_valid_q;
  logic [SELECT_WIDTH-1:0] read_src1_sel_q;
  logic [SELECT_WIDTH-1:0] read_src2_sel_q;

  logic                    macro_enable;
  logic                    macro_clk;
  logic [PAYLOAD_WIDTH-1:0] write_word;
  logic [PAYLOAD_WIDTH-1:0] read_word;

  // Dispatch port register
  assign dispatch_accept = dispatch_valid & lane_enable & ~core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dispatch_valid_q <= 1'b0;
    end else begin
      dispatch_valid_q <= dispatch_accept;
    end
  end

  iex_clock_gate u_dispatch_gate (
    .clk(clk),
    .enable(dispatch_accept),
    .test_enable(scan_en),
    .gated_clk(dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_entry_q <= dispatch_entry;
    dispatch_op_q <= dispatch_op;
    dispatch_imm_q <= dispatch_imm;
    dispatch_src1_tag_q <= dispatch_src1_tag;
    dispatch_src2_tag_q <= dispatch_src2_tag;
    dispatch_dst_tag_q <= dispatch_dst_tag;
    dispatch_rob_q <= dispatch_rob;
  end

  // Issue port register
  assign issue_accept = issue_valid & lane_enable & ~core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_accept;
    end
  end

  iex_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_accept),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_entry_q <= issue_entry;
    issue_src1_sel_q <= issue_src1_sel;
    issue_src2_sel_q <= issue_src2_sel;
  end

  assign issue_accepted = issue_valid_q;

  // PR register beside the macro read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue_valid_q;
    end
  end

  iex_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue_valid_q),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_src1_sel_q <= issue_src1_sel_q;
    read_src2_sel_q <= issue_src2_sel_q;
  end

  // Payload macros
  assign macro_enable = dispatch_valid_q | issue_valid_q;

  iex_clock_gate u_macro_gate (
    .clk(clk),
    .enable(macro_enable),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  assign write_word = {
    {SPARE_WIDTH{1'b0}},
    dispatch_rob_q,
    dispatch_dst_tag_q,
    dispatch_src2_tag_q,
    dispatch_src1_tag_q,
    dispatch_imm_q,
    dispatch_op_q
  };

  iex_payload_ram u_ram_low (
    .clk(macro_clk),
    .read_enable(issue_valid_q),
    .read_address(issue_entry_q),
    .read_data(read_word[MACRO_WIDTH-1:0]),
    .write_enable(dispatch_valid_q),
    .write_address(dispatch_entry_q),
    .write_data(write_word[MACRO_WIDTH-1:0])
  );

  iex_payload_ram u_ram_high (
    .clk(macro_clk),
    .read_enable(issue_valid_q),
    .read_address(issue_entry_q),
    .read_data(read_word[PAYLOAD_WIDTH-1:MACRO_WIDTH]),
    .write_enable(dispatch_valid_q),
    .write_address(dispatch_entry_q),
    .write_data(write_word[PAYLOAD_WIDTH-1:MACRO_WIDTH])
  );

  // PL outputs
  assign read_valid = read_valid_q;
  assign read_src1_sel = read_src1_sel_q;
  assign read_src2_sel = read_src2_sel_q;
  assign read_op = read_word[9:0];
  assign read_imm = read_word[41:10];
  assign read_src1_tag = read_word[47:42];
  assign read_src2_tag = read_word[53:48];
  assign read_dst_tag = read_word[59:54];
  assign read_rob = read_word[67:60];

endmodule
