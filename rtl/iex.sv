module iex
  import iex_pkg::*;
#(
  parameter int NUM_LANES = 4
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

endmodule
