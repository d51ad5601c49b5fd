// One 3:2 level: three addends become a sum and a carry vector. The carry out of the top bit is dropped and the free
// bit-0 carry position takes carry_in, so sum + carry = a + b + c + carry_in modulo 2^WIDTH.
module iex_carry_save_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  assign sum = a ^ b ^ c;

  always_comb begin
    carry[0] = carry_in;
    for (int i = 1; i < WIDTH; i++) begin
      carry[i] = (a[i-1] & b[i-1]) | (a[i-1] & c[i-1]) | (b[i-1] & c[i-1]);
    end
  end

endmodule
