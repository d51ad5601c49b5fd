// Event counters and the core side of the counter handshake. A request from the APB block is
// seen through a synchronizer; the first cycle it is up while the acknowledge is low either
// copies the indexed counter into the hold register or presets it, and raises the acknowledge,
// which falls again once the request has fallen. The index, direction and preset value cross
// unsynchronized because the APB block holds them while its request is up.
module iex_counters
  import iex_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          handshake_reset,
  input  logic                          scan_en,

  input  logic [NUM_LANES-1:0]          issue_accepted,
  input  logic [NUM_LANES*2-1:0]        forward_count,
  input  logic [NUM_LANES-1:0]          branch_taken,
  input  logic [1:0]                    load_valid,

  input  logic                          request,
  input  logic [4:0]                    request_index,
  input  logic                          request_write,
  input  logic [COUNTER_WIDTH-1:0]      request_preset,
  output logic                          acknowledge,
  output logic [COUNTER_WIDTH-1:0]      hold
);

  localparam int COUNTERS = COUNTERS_PER_LANE * NUM_LANES + 2;
  localparam int COUNTER_LOADS = COUNTERS_PER_LANE * NUM_LANES;
  localparam int COUNTER_CYCLES = COUNTERS_PER_LANE * NUM_LANES + 1;

  logic                     request_sync;
  logic                     acknowledge_q;
  logic                     request_armed;
  logic                     start;
  logic [COUNTER_WIDTH-1:0] hold_q;
  logic [COUNTER_WIDTH-1:0] selected;
  logic [NUM_LANES-1:0]     issue_event;
  logic [NUM_LANES*2-1:0]   forward_event;
  logic [NUM_LANES-1:0]     branch_event;
  logic [1:0]               load_event;
  logic [1:0]               increment [COUNTERS];
  logic [COUNTERS-1:0]      preset_hit;
  logic [COUNTER_WIDTH-1:0] count [COUNTERS];

  // Request synchronizer
  iex_synchronizer u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  // Request armed
  // After the APB reset this side acts only on a request that it has first seen low, because
  // the APB block may raise one from an abandoned access in the pclk cycles before its own reset
  // takes hold, and that request can still be up when this side leaves reset.
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      request_armed <= 1'b0;
    end else if (!request_sync) begin
      request_armed <= 1'b1;
    end
  end

  assign start = request_sync & request_armed & ~acknowledge_q & ~handshake_reset;

  // Acknowledge
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      acknowledge_q <= 1'b0;
    end else if (start) begin
      acknowledge_q <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // Hold register
  always_comb begin
    selected = '0;
    for (int n = 0; n < COUNTERS; n++) begin
      if (request_index == n[4:0]) begin
        selected = count[n];
      end
    end
  end

  // The hold register is data and has no reset, so that an APB reset in the clk domain cannot
  // clear it while the pclk side, still out of reset, is taking a copy.
  always_ff @(posedge clk) begin
    if (start && !request_write) begin
      hold_q <= selected;
    end
  end

  assign acknowledge = acknowledge_q;
  assign hold = hold_q;

  // Event registers
  // Events are counted one cycle after they occur, because their sources are spread over the
  // whole block while the counters sit together at its south edge.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_event <= '0;
      forward_event <= '0;
      branch_event <= '0;
      load_event <= '0;
    end else begin
      issue_event <= issue_accepted;
      forward_event <= forward_count;
      branch_event <= branch_taken;
      load_event <= load_valid;
    end
  end

  // Increments
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      increment[COUNTERS_PER_LANE*lane + COUNTER_OPS] = {1'b0, issue_event[lane]};
      increment[COUNTERS_PER_LANE*lane + COUNTER_FORWARDS] = forward_event[lane*2 +: 2];
      increment[COUNTERS_PER_LANE*lane + COUNTER_BRANCHES] = {1'b0, branch_event[lane]};
    end
    increment[COUNTER_LOADS] = {1'b0, load_event[0]} + {1'b0, load_event[1]};
    increment[COUNTER_CYCLES] = 2'd1;
  end

  // Counters
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic                     counter_clk;
    logic [COUNTER_WIDTH-1:0] value;

    assign preset_hit[n] = start & request_write & (request_index == n);

    // The cycle counter changes every cycle and takes the free clock
    if (n == COUNTER_CYCLES) begin : g_free
      assign counter_clk = clk;
    end else begin : g_gated
      iex_clock_gate u_gate (
        .clk(clk),
        .enable(core_reset | preset_hit[n] | (increment[n] != 2'd0)),
        .test_enable(scan_en),
        .gated_clk(counter_clk)
      );
    end

    always_ff @(posedge counter_clk) begin
      if (core_reset) begin
        value <= '0;
      end else if (preset_hit[n]) begin
        value <= request_preset;
      end else begin
        value <= value + COUNTER_WIDTH'(increment[n]);
      end
    end

    assign count[n] = value;
  end

endmodule
