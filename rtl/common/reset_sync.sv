// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Sample the pin on every edge, in assertion and release alike
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Let the tester drive reset directly in test mode
  reset_bypass u_bypass (
    .test_mode  (test_mode),
    .rst_n_sync (stage2),
    .rst_n_pin  (rst_n_in),
    .rst_n_out  (rst_n_out)
  );

endmodule
