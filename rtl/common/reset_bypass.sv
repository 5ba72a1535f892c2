// Reset test-mode bypass

module reset_bypass (
  input  logic test_mode,
  input  logic rst_n_sync,
  input  logic rst_n_pin,
  output logic rst_n_out
);

  // Keep this mux in a module of its own, so that synthesis never merges it with the logic that the reset drives
  assign rst_n_out = test_mode ? rst_n_pin : rst_n_sync;

endmodule
