// Carry-save row

module delta_carry_save #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  assign sum = a ^ b ^ c;

  // Shift the majority up one bit and drop the top carry, because sums wrap modulo 2^WIDTH
  assign carry = ((a & b) | (a & c) | (b & c)) << 1;

endmodule
