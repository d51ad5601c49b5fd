// The EX2 shifter: one right barrel shifter serves every shift. The EX1 stage has already extended a word operand
// and bit-reversed the operand of a left shift, and the result select reverses a left shift's result back. The
// distance comes as three one-hot digits of radix 4, so the shift takes three 4:1 select levels and no decoding.
module iex_shifter (
  input  logic [63:0] value,
  input  logic        fill,
  input  logic [3:0]  distance_fine,
  input  logic [3:0]  distance_middle,
  input  logic [3:0]  distance_coarse,
  output logic [63:0] result
);

  logic [63:0] fine;
  logic [63:0] middle;

  // Right shift by 0 to 3, 0 to 12 and 0 to 48
  always_comb begin
    fine = '0;
    middle = '0;
    result = '0;
    for (int k = 0; k < 4; k++) begin
      fine = fine | ({64{distance_fine[k]}} & 64'($signed({fill, value}) >>> k));
    end
    for (int k = 0; k < 4; k++) begin
      middle = middle | ({64{distance_middle[k]}} & 64'($signed({fill, fine}) >>> (4 * k)));
    end
    for (int k = 0; k < 4; k++) begin
      result = result | ({64{distance_coarse[k]}} & 64'($signed({fill, middle}) >>> (16 * k)));
    end
  end

endmodule
