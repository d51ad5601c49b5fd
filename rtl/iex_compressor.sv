// The EX1 arithmetic on two stored-carry operands. Operand 1 is shifted left by 0 to 3 with both rails, its upper half
// masked first for the .UW forms, and both rails of operand 2 are inverted for a subtract. Two 3:2 levels then reduce
// the four rails to one pair, with the subtract's +2 entering at the free bit-0 carry input of each level, and every
// carry out of the top bit is dropped, so the pair is exact modulo 2^WIDTH.
module iex_compressor #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] operand1_sum,
  input  logic [WIDTH-1:0] operand1_carry,
  input  logic [WIDTH-1:0] operand2_sum,
  input  logic [WIDTH-1:0] operand2_carry,
  input  logic [3:0]       shift_low,
  input  logic [3:0]       shift_high,
  input  logic             subtract,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int HALF = WIDTH / 2;

  logic [WIDTH-1:0] shifted_sum;
  logic [WIDTH-1:0] shifted_carry;
  logic [WIDTH-1:0] inverted_sum;
  logic [WIDTH-1:0] inverted_carry;
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;

  // Shift of operand 1
  // shift_high picks the shift for source bits of the upper half and is all zero for the .UW forms, which gives the
  // zero extension without a separate masking level.
  always_comb begin
    shifted_sum = '0;
    shifted_carry = '0;
    for (int k = 0; k < 4; k++) begin
      shifted_sum = shifted_sum | ((operand1_sum & {{HALF{shift_high[k]}}, {HALF{shift_low[k]}}}) << k);
      shifted_carry = shifted_carry | ((operand1_carry & {{HALF{shift_high[k]}}, {HALF{shift_low[k]}}}) << k);
    end
  end

  // Inversion of operand 2
  assign inverted_sum = operand2_sum ^ {WIDTH{subtract}};
  assign inverted_carry = operand2_carry ^ {WIDTH{subtract}};

  // First 3:2 level
  iex_carry_save_adder #(
    .WIDTH(WIDTH)
  ) u_first (
    .a(shifted_sum),
    .b(shifted_carry),
    .c(inverted_sum),
    .carry_in(subtract),
    .sum(first_sum),
    .carry(first_carry)
  );

  // Second 3:2 level
  iex_carry_save_adder #(
    .WIDTH(WIDTH)
  ) u_second (
    .a(first_sum),
    .b(first_carry),
    .c(inverted_carry),
    .carry_in(subtract),
    .sum(sum),
    .carry(carry)
  );

endmodule
