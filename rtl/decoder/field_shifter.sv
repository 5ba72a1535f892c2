// Field funnel shifter

module field_shifter (
  input  logic         clk,
  input  logic [255:0] window,
  input  logic [7:0]   offset,
  output logic [63:0]  field
);

  // Select the 16-bit step
  logic [19:0][15:0] steps;
  logic [4:0][15:0]  coarse;
  logic [3:0]        fine;

  assign steps = {64'd0, window};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      coarse[k] <= steps[5'(offset[7:4]) + 5'(k)];
    end
    fine <= offset[3:0];
  end

  // Shift the last bits
  logic [79:0] coarse_bits;

  assign coarse_bits = coarse;
  assign field = coarse_bits[7'(fine) +: 64];

endmodule
