// Core reset pipeline

module reset_pipe #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // Shift the released reset one stage per edge
  always_ff @(posedge clk) begin
    stage[0] <= rst_n_in;
    for (int s = 1; s < STAGES; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  assign rst_n_out = stage[STAGES-1];

endmodule
