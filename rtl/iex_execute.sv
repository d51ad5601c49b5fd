// The EX2 arithmetic and logic. An add-class pair (sum, carry) is resolved by the adder, and a resolved-class
// operation finds its two operands in the same two vectors (operand 1 in sum, operand 2 in carry), with the shift
// operand prepared beside them. One-hot selects from the EX1 register pick the result, and word forms sign-extend it
// from bit 31. Compares and branches give the condition in bit 0.
module iex_execute (
  input  logic [63:0] sum,
  input  logic [63:0] carry,
  input  logic        select_add,
  input  logic        select_and,
  input  logic        select_or,
  input  logic        select_xor,
  input  logic        select_shift_right,
  input  logic        select_shift_left,
  input  logic        select_condition,
  input  logic        extend_word,
  input  logic [3:0]  distance_fine,
  input  logic [3:0]  distance_middle,
  input  logic [3:0]  distance_coarse,
  input  logic [63:0] shift_operand,
  input  logic        shift_fill,
  input  logic        compare_equal,
  input  logic        compare_unsigned,
  input  logic        compare_negate,
  input  logic        branch,
  output logic [63:0] result,
  output logic        taken
);

  logic [63:0] total;
  logic [63:0] shifted;
  logic [63:0] unreversed;
  logic        equal;
  logic        less_unsigned;
  logic        less_signed;
  logic        condition;
  logic [63:0] selected;

  // Resolution adder
  assign total = sum + carry;

  // Shifter
  iex_shifter u_shifter (
    .value(shift_operand),
    .fill(shift_fill),
    .distance_fine(distance_fine),
    .distance_middle(distance_middle),
    .distance_coarse(distance_coarse),
    .result(shifted)
  );

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      unreversed[i] = shifted[63-i];
    end
  end

  // Compare
  assign equal = sum == carry;
  assign less_unsigned = sum < carry;
  assign less_signed = (sum[63] == carry[63]) ? less_unsigned : sum[63];

  always_comb begin
    if (compare_equal) begin
      condition = equal ^ compare_negate;
    end else if (compare_unsigned) begin
      condition = less_unsigned ^ compare_negate;
    end else begin
      condition = less_signed ^ compare_negate;
    end
  end

  assign taken = branch & condition;

  // Result select
  assign selected = ({64{select_add}} & total)
                  | ({64{select_and}} & (sum & carry))
                  | ({64{select_or}} & (sum | carry))
                  | ({64{select_xor}} & (sum ^ carry))
                  | ({64{select_shift_right}} & shifted)
                  | ({64{select_shift_left}} & unreversed)
                  | {63'b0, select_condition & condition};

  assign result = extend_word ? {{32{selected[31]}}, selected[31:0]} : selected;

endmodule
