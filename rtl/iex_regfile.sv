// Physical register file of 64 entries of 64 bits in flops, each entry behind its own clock
// gate. Each read tag is predecoded into two 3-to-8 one-hot groups from the payload word in PL,
// so the RR read is one AND per entry select and an AND-OR gather. The write-through compare of
// each read port runs beside the array read on the tag of the lane's PL register, and a final
// 2:1 select takes the write value on a hit. Writes to one tag in one cycle resolve by port
// number, the highest port winning.
module iex_regfile #(
  parameter int NUM_LANES = 4
) (
  input  logic                            clk,
  input  logic                            scan_en,

  input  logic [NUM_LANES+1:0]            write_valid,
  input  logic [(NUM_LANES+2)*6-1:0]      write_tag,
  input  logic [(NUM_LANES+2)*64-1:0]     write_data,

  input  logic [NUM_LANES-1:0]            payload_valid,
  input  logic [2*NUM_LANES*6-1:0]        payload_tag,

  input  logic [2*NUM_LANES*6-1:0]        read_tag,
  output logic [2*NUM_LANES*64-1:0]       read_data
);

  localparam int WRITE_PORTS = NUM_LANES + 2;
  localparam int READ_PORTS = 2 * NUM_LANES;
  localparam int ENTRIES = 64;

  logic [ENTRIES-1:0] write_hit [WRITE_PORTS];
  logic [ENTRIES-1:0] write_select [WRITE_PORTS];
  logic [ENTRIES-1:0] entry_enable;
  logic [ENTRIES-1:0] entry_clk;
  logic [63:0]        entry_next [ENTRIES];
  logic [63:0]        entry [ENTRIES];

  // Write decode
  always_comb begin
    for (int w = 0; w < WRITE_PORTS; w++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        write_hit[w][e] = write_valid[w] & (write_tag[w*6 +: 6] == e[5:0]);
      end
    end
  end

  // Write priority, highest port first
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic taken;
      taken = 1'b0;
      for (int w = WRITE_PORTS - 1; w >= 0; w--) begin
        write_select[w][e] = write_hit[w][e] & ~taken;
        taken = taken | write_hit[w][e];
      end
      entry_enable[e] = taken;
    end
  end

  // Write data select
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_next[e] = '0;
      for (int w = 0; w < WRITE_PORTS; w++) begin
        entry_next[e] = entry_next[e] | ({64{write_select[w][e]}} & write_data[w*64 +: 64]);
      end
    end
  end

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    iex_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [63:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= entry_next[e];
    end

    assign entry[e] = value;
  end

  // Read tag predecode in PL, gated like the lane's PL register
  logic [NUM_LANES-1:0] predecode_clk;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_predecode_gate
    iex_clock_gate u_gate (
      .clk(clk),
      .enable(payload_valid[lane]),
      .test_enable(scan_en),
      .gated_clk(predecode_clk[lane])
    );
  end

  // Read ports
  for (genvar r = 0; r < READ_PORTS; r++) begin : g_read
    logic [7:0]             select_high;
    logic [7:0]             select_low;
    logic [5:0]             tag;
    logic [ENTRIES-1:0]     read_select;
    logic [63:0]            array_value;
    logic [WRITE_PORTS-1:0] through_hit;
    logic [WRITE_PORTS-1:0] through_select;
    logic                   through_any;
    logic [63:0]            through_value;

    always_ff @(posedge predecode_clk[r / 2]) begin
      for (int k = 0; k < 8; k++) begin
        select_high[k] <= (payload_tag[r*6+3 +: 3] == k[2:0]);
        select_low[k] <= (payload_tag[r*6 +: 3] == k[2:0]);
      end
    end

    // One-hot array read
    always_comb begin
      array_value = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        read_select[e] = select_high[e / 8] & select_low[e % 8];
        array_value = array_value | ({64{read_select[e]}} & entry[e]);
      end
    end

    assign tag = read_tag[r*6 +: 6];

    // Write-through beside the read
    always_comb begin
      logic taken;
      taken = 1'b0;
      through_value = '0;
      for (int w = WRITE_PORTS - 1; w >= 0; w--) begin
        through_hit[w] = write_valid[w] & (write_tag[w*6 +: 6] == tag);
        through_select[w] = through_hit[w] & ~taken;
        taken = taken | through_hit[w];
        through_value = through_value | ({64{through_select[w]}} & write_data[w*64 +: 64]);
      end
      through_any = taken;
    end

    assign read_data[r*64 +: 64] = through_any ? through_value : array_value;
  end

endmodule
