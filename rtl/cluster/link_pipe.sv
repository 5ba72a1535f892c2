// Link pipeline

module link_pipe
  import pdc_pkg::*;
#(
  parameter int STAGES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Toward the decoder
  input  logic                 in_valid,
  input  logic [LINK_BITS-1:0] in_data,
  input  logic                 in_last,
  output logic                 out_valid,
  output logic [LINK_BITS-1:0] out_data,
  output logic                 out_last,

  // Credits back to the adapter
  input  logic                 credit_in,
  output logic                 credit_out
);

  logic [STAGES-1:0]                valid_stage;
  logic [STAGES-1:0]                last_stage;
  logic [STAGES-1:0]                credit_stage;
  logic [STAGES-1:0][LINK_BITS-1:0] data_stage;

  // Control stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      last_stage <= '0;
      credit_stage <= '0;
    end else begin
      valid_stage[0] <= in_valid;
      last_stage[0] <= in_last;
      credit_stage[0] <= credit_in;
      for (int s = 1; s < STAGES; s++) begin
        valid_stage[s] <= valid_stage[s-1];
        last_stage[s] <= last_stage[s-1];
        credit_stage[s] <= credit_stage[s-1];
      end
    end
  end

  // Data stages
  always_ff @(posedge clk) begin
    data_stage[0] <= in_data;
    for (int s = 1; s < STAGES; s++) begin
      data_stage[s] <= data_stage[s-1];
    end
  end

  assign out_valid = valid_stage[STAGES-1];
  assign out_data = data_stage[STAGES-1];
  assign out_last = last_stage[STAGES-1];
  assign credit_out = credit_stage[STAGES-1];

endmodule
