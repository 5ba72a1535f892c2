// Delta prefix sums

module delta_prefix_sum
  import pdc_pkg::*;
(
  input  logic [LANE_SLOTS-1:0][VALUE_BITS-1:0] field,
  input  logic [VALUE_BITS-1:0]                 min_delta,
  output logic [LANE_SLOTS-1:0][VALUE_BITS-1:0] running
);

  // Minimum delta multiples
  logic [VALUE_BITS-1:0] min_delta_twice;
  logic [VALUE_BITS-1:0] min_delta_four;

  assign min_delta_twice = min_delta << 1;
  assign min_delta_four = min_delta << 2;

  // Reduce each running sum to two rows
  // running[i] = field[0] + ... + field[i] + (i + 1) * min_delta
  logic [VALUE_BITS-1:0] pair_sum;
  logic [VALUE_BITS-1:0] pair_carry;
  logic [VALUE_BITS-1:0] triple_sum;
  logic [VALUE_BITS-1:0] triple_carry;
  logic [VALUE_BITS-1:0] third_partial_sum;
  logic [VALUE_BITS-1:0] third_partial_carry;
  logic [VALUE_BITS-1:0] third_sum;
  logic [VALUE_BITS-1:0] third_carry;
  logic [VALUE_BITS-1:0] fourth_partial_sum;
  logic [VALUE_BITS-1:0] fourth_partial_carry;
  logic [VALUE_BITS-1:0] fourth_sum;
  logic [VALUE_BITS-1:0] fourth_carry;

  delta_carry_save #(.WIDTH(VALUE_BITS)) u_pair (
    .a     (field[0]),
    .b     (field[1]),
    .c     (min_delta_twice),
    .sum   (pair_sum),
    .carry (pair_carry)
  );

  delta_carry_save #(.WIDTH(VALUE_BITS)) u_triple (
    .a     (field[0]),
    .b     (field[1]),
    .c     (field[2]),
    .sum   (triple_sum),
    .carry (triple_carry)
  );

  delta_carry_save #(.WIDTH(VALUE_BITS)) u_third_partial (
    .a     (triple_sum),
    .b     (triple_carry),
    .c     (min_delta),
    .sum   (third_partial_sum),
    .carry (third_partial_carry)
  );

  delta_carry_save #(.WIDTH(VALUE_BITS)) u_third (
    .a     (third_partial_sum),
    .b     (third_partial_carry),
    .c     (min_delta_twice),
    .sum   (third_sum),
    .carry (third_carry)
  );

  delta_carry_save #(.WIDTH(VALUE_BITS)) u_fourth_partial (
    .a     (triple_sum),
    .b     (triple_carry),
    .c     (field[3]),
    .sum   (fourth_partial_sum),
    .carry (fourth_partial_carry)
  );

  delta_carry_save #(.WIDTH(VALUE_BITS)) u_fourth (
    .a     (fourth_partial_sum),
    .b     (fourth_partial_carry),
    .c     (min_delta_four),
    .sum   (fourth_sum),
    .carry (fourth_carry)
  );

  // Resolve the rows
  prefix_adder #(.WIDTH(VALUE_BITS)) u_first_adder (
    .a   (field[0]),
    .b   (min_delta),
    .sum (running[0])
  );

  prefix_adder #(.WIDTH(VALUE_BITS)) u_second_adder (
    .a   (pair_sum),
    .b   (pair_carry),
    .sum (running[1])
  );

  prefix_adder #(.WIDTH(VALUE_BITS)) u_third_adder (
    .a   (third_sum),
    .b   (third_carry),
    .sum (running[2])
  );

  prefix_adder #(.WIDTH(VALUE_BITS)) u_fourth_adder (
    .a   (fourth_sum),
    .b   (fourth_carry),
    .sum (running[3])
  );

endmodule
