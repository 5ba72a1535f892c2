// Core status and counters

module core_status
  import pdc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Decoder status
  input  logic [DECODERS-1:0]       stat_busy,
  input  logic [DECODERS-1:0]       stat_page_done,
  input  logic [DECODERS-1:0]       stat_error,
  input  logic [DECODERS-1:0][3:0]  stat_error_code,
  input  logic [DECODERS-1:0][$clog2(LANE_SLOTS+1)-1:0] value_count,
  output logic [DECODERS-1:0]       busy,
  output logic [DECODERS-1:0]       error_toggle,
  input  logic [DECODERS-1:0]       error_toggle_seen,

  // CTRL transfer
  input  logic                      ctrl_request,
  input  logic [DECODERS-1:0]       ctrl_word,
  output logic                      ctrl_acknowledge,
  output logic [DECODERS-1:0]       cfg_enable,

  // Snapshot transfer
  input  logic                      snapshot_request,
  output logic                      snapshot_acknowledge,
  output logic [DECODERS-1:0][31:0] snapshot_pages,
  output logic [DECODERS-1:0][31:0] snapshot_values,
  output logic [DECODERS-1:0][31:0] snapshot_errors,
  output logic [DECODERS-1:0][3:0]  snapshot_error_code
);

  logic [DECODERS-1:0]       page_done;
  logic [DECODERS-1:0]       error;
  logic [DECODERS-1:0][3:0]  error_code;
  logic [DECODERS-1:0]       error_pending;
  logic [DECODERS-1:0]       toggle_returned;
  logic [DECODERS-1:0]       error_send;

  logic                      ctrl_request_sync;
  logic                      snapshot_request_sync;
  logic                      capture;
  logic                      snapshot_clk;

  // Status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      page_done <= '0;
      error <= '0;
      error_code <= '0;
    end else begin
      busy <= stat_busy;
      page_done <= stat_page_done;
      error <= stat_error;
      error_code <= stat_error_code;
    end
  end

  // Error toggles. Flip one again only once the APB side's copy has come back
  // equal to it, so no flip is lost between its samples. A report that comes
  // before then waits as pending, and reports that meet there go as one.
  sync_2ff #(.WIDTH(DECODERS)) u_toggle_return_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (error_toggle_seen),
    .q     (toggle_returned)
  );

  assign error_send = (error | error_pending) & ~(error_toggle ^ toggle_returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_toggle <= '0;
      error_pending <= '0;
    end else begin
      error_toggle <= error_toggle ^ error_send;
      error_pending <= (error_pending | error) & ~error_send;
    end
  end

  // Counters with their snapshot copies, one set per decoder
  for (genvar i = 0; i < DECODERS; i++) begin : gen_decoder
    status_counter u_pages (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .step     (page_done[i]),
      .capture  (capture),
      .snapshot (snapshot_pages[i])
    );

    status_counter #(.STEP_BITS($clog2(LANE_SLOTS+1))) u_values (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .step     (value_count[i]),
      .capture  (capture),
      .snapshot (snapshot_values[i])
    );

    status_counter u_errors (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .step     (error[i]),
      .capture  (capture),
      .snapshot (snapshot_errors[i])
    );
  end

  // CTRL handshake, word held stable while the request is high. The enables
  // reset to 0, so that no decoder starts a page on a stale enable before the
  // APB side has sent CTRL again.
  sync_2ff u_ctrl_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_request),
    .q     (ctrl_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_acknowledge <= 1'b0;
      cfg_enable <= '0;
    end else begin
      ctrl_acknowledge <= ctrl_request_sync;
      if (ctrl_request_sync) begin
        cfg_enable <= ctrl_word;
      end
    end
  end

  // Snapshot handshake
  sync_2ff u_snapshot_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  assign capture = snapshot_request_sync & ~snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  // Error code copy, on the counters' edge and closed through a reset like them
  clock_gate u_snapshot_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_error_code <= error_code;
  end

  // Invariants
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  // Enables cleared by the reset and changed only by a transfer
  assert property (@(posedge clk) (checking && !$past(rst_n)) |-> (cfg_enable == '0));
  assert property (@(posedge clk) (checking && $past(rst_n) && !$past(ctrl_request_sync)) |-> (cfg_enable == $past(cfg_enable)));

  // A toggle flips only while the APB side's copy has come back equal to it,
  // and a report is held until it is sent
  assert property (@(posedge clk) (checking && rst_n)
                   |=> (((error_toggle ^ $past(error_toggle)) & ($past(error_toggle) ^ $past(toggle_returned))) == '0));
  assert property (@(posedge clk) (checking && rst_n)
                   |=> ((($past(error) | $past(error_pending)) & ~(error_toggle ^ $past(error_toggle)) & ~error_pending) == '0));

  // Snapshot words change only on a capture, through a reset too. scan_en opens
  // the gate, so the check holds off on an edge that samples it high.
  assert property (@(posedge clk) (checking && !capture && !scan_en) |=> (snapshot_pages === $past(snapshot_pages)
                                                             && snapshot_values === $past(snapshot_values)
                                                             && snapshot_errors === $past(snapshot_errors)
                                                             && snapshot_error_code === $past(snapshot_error_code)));

endmodule
