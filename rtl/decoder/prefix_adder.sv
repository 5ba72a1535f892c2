// Parallel-prefix adder

module prefix_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Group generate and propagate, one row per level
  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]             half_sum;

  // Form bit generate and propagate
  assign half_sum = a ^ b;
  assign group_generate[0] = a & b;
  assign group_propagate[0] = half_sum;

  // Sklansky tree
  // At each level the upper half of every block of 2 * SPAN bits joins the top bit of the lower
  // half, with the carry operator (g, p) o (g', p') = (g | p & g', p & p') of "Paralleladdierer
  // mit Übertragsvorausberechnung", section CLA-Addierer. The last level needs no propagate row.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      localparam bit UPPER = ((position >> level) % 2) == 1;
      localparam int SOURCE = ((position >> level) << level) - 1;

      if (UPPER) begin : g_join
        assign group_generate[level+1][position] = group_generate[level][position]
                                                 | (group_propagate[level][position] & group_generate[level][SOURCE]);
      end else begin : g_pass
        assign group_generate[level+1][position] = group_generate[level][position];
      end

      if (level < LEVELS - 1) begin : g_propagate
        if (UPPER) begin : g_join
          assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][SOURCE];
        end else begin : g_pass
          assign group_propagate[level+1][position] = group_propagate[level][position];
        end
      end
    end
  end

  // Add the carry into each bit
  assign sum[0] = half_sum[0];
  assign sum[WIDTH-1:1] = half_sum[WIDTH-1:1] ^ group_generate[LEVELS][WIDTH-2:0];

endmodule
