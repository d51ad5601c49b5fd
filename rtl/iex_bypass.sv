// One operand's dual-rail bypass select. The sum rail is a flat AND-OR over every source and the carry rail a flat
// AND-OR over the EX1 sources alone, both driven by one-hot selects held in the RR register, so neither decoding nor
// priority sits in the add loop. No select set gives zero on both rails.
module iex_bypass #(
  parameter int SOURCES = 11,
  parameter int CARRY_SOURCES = 4,
  parameter int WIDTH = 64
) (
  input  logic [SOURCES-1:0]             sum_select,
  input  logic [CARRY_SOURCES-1:0]       carry_select,
  input  logic [SOURCES*WIDTH-1:0]       sum_sources,
  input  logic [CARRY_SOURCES*WIDTH-1:0] carry_sources,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  // Sum rail
  always_comb begin
    sum = '0;
    for (int k = 0; k < SOURCES; k++) begin
      sum = sum | ({WIDTH{sum_select[k]}} & sum_sources[k*WIDTH +: WIDTH]);
    end
  end

  // Carry rail
  always_comb begin
    carry = '0;
    for (int k = 0; k < CARRY_SOURCES; k++) begin
      carry = carry | ({WIDTH{carry_select[k]}} & carry_sources[k*WIDTH +: WIDTH]);
    end
  end

endmodule
