// Assertion enable

module check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  // Reset stages can hold any value at power-up, so the checks wait until the
  // reset has been seen on four edges in a row. The initial block serves
  // simulation only, and the register has no load after synthesis.
  localparam logic [2:0] SETTLED = 3'd4;

  logic [2:0] reset_edges;

  initial begin
    reset_edges = '0;
  end

  // Count only a reset that is known to be low, so an unknown reset in a four-state run never enables the checks
  always_ff @(posedge clk) begin
    if (reset_edges != SETTLED) begin
      if (rst_n) begin
        reset_edges <= '0;
      end else if (!rst_n) begin
        reset_edges <= reset_edges + 3'd1;
      end
    end
  end

  assign enable = (reset_edges == SETTLED);

endmodule
