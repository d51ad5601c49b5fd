module iex_load (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic [1:0]   load_valid,
  input  logic [11:0]  load_tag,
  input  logic [127:0] load_data,

  output logic [1:0]   valid,
  output logic [11:0]  tag,
  output logic [127:0] data
);

  logic [1:0] accept;
  logic [1:0] valid_q;

  assign accept = load_valid & {2{~core_reset}};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_q <= 2'b00;
    end else begin
      valid_q <= accept;
    end
  end

  // Tag and data per load, gated by valid
  for (genvar i = 0; i < 2; i++) begin : g_port
    logic        port_clk;
    logic [5:0]  tag_q;
    logic [63:0] data_q;

    iex_clock_gate u_gate (
      .clk(clk),
      .enable(accept[i]),
      .test_enable(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      tag_q <= load_tag[i*6 +: 6];
      data_q <= load_data[i*64 +: 64];
    end

    assign tag[i*6 +: 6] = tag_q;
    assign data[i*64 +: 64] = data_q;
  end

  assign valid = valid_q;

endmodule
