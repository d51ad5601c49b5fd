// APB3 completer on pclk with the lane enables, lane status and the counter window. An access is
// served when the registered PSEL and PENABLE are both high, answered with a one-cycle PREADY,
// and the block then waits for the registered PENABLE to fall. Counter reads and presets cross
// into the core through a 4-phase request and acknowledge. The index, direction and preset value
// never change while a request is up, since the core has taken them once it acknowledges.
module iex_apb
  import iex_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                     pclk,
  input  logic                     apb_reset,

  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [11:0]              paddr,
  input  logic [31:0]              pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,

  output logic [NUM_LANES-1:0]     lane_enable,
  input  logic [NUM_LANES-1:0]     core_lane_enable,
  input  logic                     core_reset_n,

  output logic                     request,
  output logic [4:0]               request_index,
  output logic                     request_write,
  output logic [COUNTER_WIDTH-1:0] request_preset,
  input  logic                     acknowledge,
  input  logic [COUNTER_WIDTH-1:0] hold
);

  localparam int COUNTERS = COUNTERS_PER_LANE * NUM_LANES + 2;

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    REQUEST,
    DONE
  } state_t;

  logic                       psel_q;
  logic                       penable_q;
  logic                       pwrite_q;
  logic [11:0]                paddr_q;
  logic [31:0]                pwdata_q;

  logic [NUM_LANES-1:0]       lane_status;
  logic                       core_reset_n_sync;
  logic                       core_in_reset;
  logic                       acknowledge_sync;

  state_t                     state;
  logic [NUM_LANES-1:0]       control;
  logic                       request_q;
  logic [4:0]                 request_index_q;
  logic                       request_write_q;
  logic [15:0]                preset_high;
  logic [31:0]                staging;
  logic [COUNTER_WIDTH-1:32]  read_high;
  logic [31:0]                prdata_q;
  logic                       pready_q;
  logic                       pslverr_q;

  logic                       access;
  logic                       is_control;
  logic                       is_status;
  logic                       is_config;
  logic                       is_counter;
  logic                       counter_high;
  logic [31:0]                status_value;
  logic [31:0]                config_value;

  // Pin registers
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= psel;
      penable_q <= penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= pwrite;
    paddr_q <= paddr;
    pwdata_q <= pwdata;
  end

  // Synchronizers from the core
  iex_synchronizer #(
    .WIDTH(NUM_LANES)
  ) u_lane_status_sync (
    .clk(pclk),
    .async_in(core_lane_enable),
    .sync_out(lane_status)
  );

  iex_synchronizer u_core_reset_sync (
    .clk(pclk),
    .async_in(core_reset_n),
    .sync_out(core_reset_n_sync)
  );

  iex_synchronizer u_acknowledge_sync (
    .clk(pclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  assign core_in_reset = ~core_reset_n_sync;

  // Address decode
  assign access = psel_q & penable_q;
  assign is_control = (paddr_q == 12'h000);
  assign is_status = (paddr_q == 12'h004);
  assign is_config = (paddr_q == 12'h008);
  assign is_counter = (paddr_q[11:8] == 4'h1) & (paddr_q[1:0] == 2'b00) & (paddr_q[7:3] < 5'(COUNTERS));
  assign counter_high = paddr_q[2];

  assign status_value = {15'd0, core_in_reset, {(16 - NUM_LANES){1'b0}}, lane_status};
  assign config_value = 32'(NUM_LANES);

  // Access state
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state <= IDLE;
      control <= '1;
      request_q <= 1'b0;
      request_index_q <= '0;
      request_write_q <= 1'b0;
      preset_high <= '0;
      staging <= '0;
      read_high <= '0;
      prdata_q <= '0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      case (state)
        IDLE: begin
          if (access) begin
            if (is_control) begin
              if (pwrite_q) begin
                control <= pwdata_q[NUM_LANES-1:0];
                prdata_q <= '0;
              end else begin
                prdata_q <= 32'(control);
              end
              pready_q <= 1'b1;
              state <= DONE;
            end else if ((is_status || is_config) && !pwrite_q) begin
              prdata_q <= is_status ? status_value : config_value;
              pready_q <= 1'b1;
              state <= DONE;
            end else if (is_counter && !core_in_reset && pwrite_q && !counter_high) begin
              staging <= pwdata_q;
              prdata_q <= '0;
              pready_q <= 1'b1;
              state <= DONE;
            end else if (is_counter && !core_in_reset && !pwrite_q && counter_high) begin
              prdata_q <= 32'(read_high);
              pready_q <= 1'b1;
              state <= DONE;
            end else if (is_counter && !core_in_reset) begin
              state <= ARM;
            end else begin
              prdata_q <= '0;
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
              state <= DONE;
            end
          end
        end

        // A new request waits until the previous acknowledge has fallen
        ARM: begin
          if (!acknowledge_sync) begin
            request_q <= 1'b1;
            request_index_q <= paddr_q[7:3];
            request_write_q <= pwrite_q;
            if (pwrite_q) begin
              preset_high <= pwdata_q[15:0];
            end
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (acknowledge_sync) begin
            request_q <= 1'b0;
            if (request_write_q) begin
              prdata_q <= '0;
            end else begin
              read_high <= hold[COUNTER_WIDTH-1:32];
              prdata_q <= hold[31:0];
            end
            pready_q <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!penable_q) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Outputs
  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign lane_enable = control;
  assign request = request_q;
  assign request_index = request_index_q;
  assign request_write = request_write_q;
  assign request_preset = {preset_high, staging};

endmodule
