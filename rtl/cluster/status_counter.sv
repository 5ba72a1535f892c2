// Status counter

module status_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [STEP_BITS-1:0] step,
  input  logic                 capture,
  output logic [31:0]          snapshot
);

  logic [31:0] count;
  logic        snapshot_clk;

  // Count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'(step);
    end
  end

  // Snapshot copy. Its gate stays closed through a reset, so that the
  // copy changes only on a capture and never while the APB side reads it.
  clock_gate u_snapshot_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count;
  end

endmodule
