// Decode cluster top

module decode_cluster
  import pdc_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                apb_clk,
  input  logic                                core_rst_n,
  input  logic                                apb_rst_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [CLUSTER_SCAN_CHAINS-1:0]      scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0]      scan_out,

  // DMA link
  input  logic                                dma_tvalid,
  output logic                                dma_tready,
  input  logic [4*LINK_BITS-1:0]              dma_tdata,
  input  logic [4*LINK_BITS/8-1:0]            dma_tkeep,
  input  logic                                dma_tlast,
  input  logic [$clog2(DECODERS)-1:0]         dma_tdest,

  // Filter links
  output logic [DECODERS-1:0]                 filter_valid,
  input  logic [DECODERS-1:0]                 filter_ready,
  output logic [DECODERS*LANE_BITS-1:0]       filter_data,
  output logic [DECODERS*LANE_SLOTS-1:0]      filter_keep,
  output logic [DECODERS-1:0]                 filter_last,

  // APB
  input  logic                                apb_psel,
  input  logic                                apb_penable,
  input  logic                                apb_pwrite,
  input  logic [11:0]                         apb_paddr,
  input  logic [31:0]                         apb_pwdata,
  output logic [31:0]                         apb_prdata,
  output logic                                apb_pready,
  output logic                                apb_pslverr,
  output logic                                irq
);

  // Link pipeline depth by distance from the notch. Decoders fill the
  // three-by-three grid row by row from the north, skipping the north-west
  // place, so decoders 0 (north), 2 (west) and 3 (centre) are the nearest.
  localparam int LINK_STAGES [DECODERS] = '{1, 2, 1, 1, 2, 2, 2, 2};

  localparam int VALUE_COUNT_BITS = $clog2(LANE_SLOTS + 1);

  logic                                core_reset_n;
  logic                                apb_reset_n;
  logic                                dispatch_reset_early_n;
  logic                                dispatch_reset_n;
  logic                                status_reset_n;
  logic [DECODERS-1:0]                 filter_reset_early_n;
  logic [DECODERS-1:0]                 filter_reset_n;
  logic [DECODERS-1:0]                 decoder_reset_n;

  logic [DECODERS-1:0]                 adapter_link_valid;
  logic [DECODERS-1:0][LINK_BITS-1:0]  adapter_link_data;
  logic [DECODERS-1:0]                 adapter_link_last;
  logic [DECODERS-1:0]                 adapter_link_credit;

  logic [DECODERS-1:0]                 link_valid;
  logic [DECODERS-1:0][LINK_BITS-1:0]  link_data;
  logic [DECODERS-1:0]                 link_last;
  logic [DECODERS-1:0]                 link_credit;

  logic [DECODERS-1:0]                 lane_valid;
  logic [DECODERS-1:0][LANE_BITS-1:0]  lane_data;
  logic [DECODERS-1:0][LANE_SLOTS-1:0] lane_keep;
  logic [DECODERS-1:0]                 lane_last;
  logic [DECODERS-1:0]                 lane_credit;

  logic [DECODERS-1:0]                 cfg_enable;
  logic [DECODERS-1:0]                 stat_busy;
  logic [DECODERS-1:0]                 stat_page_done;
  logic [DECODERS-1:0]                 stat_error;
  logic [DECODERS-1:0][3:0]            stat_error_code;
  logic [DECODERS-1:0][VALUE_COUNT_BITS-1:0] value_count;

  logic [DECODERS-1:0][DECODER_SCAN_CHAINS-1:0] decoder_scan_in;
  logic [DECODERS-1:0][DECODER_SCAN_CHAINS-1:0] decoder_scan_out;

  logic [DECODERS-1:0]                 busy;
  logic [DECODERS-1:0]                 error_toggle;
  logic [DECODERS-1:0]                 error_toggle_seen;
  logic                                ctrl_request;
  logic [DECODERS-1:0]                 ctrl_word;
  logic                                ctrl_acknowledge;
  logic                                snapshot_request;
  logic                                snapshot_acknowledge;
  logic [DECODERS-1:0][31:0]           snapshot_pages;
  logic [DECODERS-1:0][31:0]           snapshot_values;
  logic [DECODERS-1:0][31:0]           snapshot_errors;
  logic [DECODERS-1:0][3:0]            snapshot_error_code;

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  // Core reset pipelines, one per region, all of the same depth
  reset_pipe #(.STAGES(RESET_PIPE_STAGES - 1)) u_dispatch_reset_early (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .rst_n_out (dispatch_reset_early_n)
  );

  reset_pipe #(.STAGES(1)) u_dispatch_reset (
    .clk       (core_clk),
    .rst_n_in  (dispatch_reset_early_n),
    .rst_n_out (dispatch_reset_n)
  );

  reset_pipe #(.STAGES(RESET_PIPE_STAGES)) u_status_reset (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .rst_n_out (status_reset_n)
  );

  // Decoders register their reset once more, so they get one stage fewer
  for (genvar i = 0; i < DECODERS; i++) begin : gen_reset
    reset_pipe #(.STAGES(RESET_PIPE_STAGES - 1)) u_decoder_reset (
      .clk       (core_clk),
      .rst_n_in  (core_reset_n),
      .rst_n_out (decoder_reset_n[i])
    );

    reset_pipe #(.STAGES(RESET_PIPE_STAGES - 1)) u_filter_reset_early (
      .clk       (core_clk),
      .rst_n_in  (core_reset_n),
      .rst_n_out (filter_reset_early_n[i])
    );

    reset_pipe #(.STAGES(1)) u_filter_reset (
      .clk       (core_clk),
      .rst_n_in  (filter_reset_early_n[i]),
      .rst_n_out (filter_reset_n[i])
    );
  end

  // Page dispatcher at the notch
  page_dispatcher u_dispatcher (
    .clk           (core_clk),
    .rst_n         (dispatch_reset_n),
    .rst_n_early   (dispatch_reset_early_n),
    .scan_en       (scan_en),
    .dma_tvalid    (dma_tvalid),
    .dma_tready    (dma_tready),
    .dma_tdata     (dma_tdata),
    .dma_tkeep     (dma_tkeep),
    .dma_tlast     (dma_tlast),
    .dma_tdest     (dma_tdest),
    .link_valid    (adapter_link_valid),
    .link_data     (adapter_link_data),
    .link_last     (adapter_link_last),
    .link_credit   (adapter_link_credit)
  );

  // Link pipelines and filter links
  for (genvar i = 0; i < DECODERS; i++) begin : gen_link
    link_pipe #(.STAGES(LINK_STAGES[i])) u_link_pipe (
      .clk        (core_clk),
      .rst_n      (dispatch_reset_n),
      .in_valid   (adapter_link_valid[i]),
      .in_data    (adapter_link_data[i]),
      .in_last    (adapter_link_last[i]),
      .out_valid  (link_valid[i]),
      .out_data   (link_data[i]),
      .out_last   (link_last[i]),
      .credit_in  (link_credit[i]),
      .credit_out (adapter_link_credit[i])
    );

    filter_link u_filter_link (
      .clk           (core_clk),
      .rst_n         (filter_reset_n[i]),
      .rst_n_early   (filter_reset_early_n[i]),
      .scan_en       (scan_en),
      .lane_valid    (lane_valid[i]),
      .lane_data     (lane_data[i]),
      .lane_keep     (lane_keep[i]),
      .lane_last     (lane_last[i]),
      .lane_credit   (lane_credit[i]),
      .filter_valid  (filter_valid[i]),
      .filter_ready  (filter_ready[i]),
      .filter_data   (filter_data[i*LANE_BITS +: LANE_BITS]),
      .filter_keep   (filter_keep[i*LANE_SLOTS +: LANE_SLOTS]),
      .filter_last   (filter_last[i]),
      .value_count   (value_count[i])
    );

    // Join each decoder's chains in series
    assign decoder_scan_in[i] = {decoder_scan_out[i][DECODER_SCAN_CHAINS-2:0], scan_in[i]};
    assign scan_out[i] = decoder_scan_out[i][DECODER_SCAN_CHAINS-1];
  end

  // Chains of the top's own registers are stitched after synthesis
  assign scan_out[CLUSTER_SCAN_CHAINS-1:DECODERS] = '0;

  // Status and counters
  core_status u_core_status (
    .clk                  (core_clk),
    .rst_n                (status_reset_n),
    .scan_en              (scan_en),
    .stat_busy            (stat_busy),
    .stat_page_done       (stat_page_done),
    .stat_error           (stat_error),
    .stat_error_code      (stat_error_code),
    .value_count          (value_count),
    .busy                 (busy),
    .error_toggle         (error_toggle),
    .error_toggle_seen    (error_toggle_seen),
    .ctrl_request         (ctrl_request),
    .ctrl_word            (ctrl_word),
    .ctrl_acknowledge     (ctrl_acknowledge),
    .cfg_enable           (cfg_enable),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_pages       (snapshot_pages),
    .snapshot_values      (snapshot_values),
    .snapshot_errors      (snapshot_errors),
    .snapshot_error_code  (snapshot_error_code)
  );

  // Register file
  apb_regfile u_regfile (
    .clk                  (apb_clk),
    .rst_n_sync           (apb_reset_n),
    .scan_en              (scan_en),
    .psel                 (apb_psel),
    .penable              (apb_penable),
    .pwrite               (apb_pwrite),
    .paddr                (apb_paddr),
    .pwdata               (apb_pwdata),
    .prdata               (apb_prdata),
    .pready               (apb_pready),
    .pslverr              (apb_pslverr),
    .irq                  (irq),
    .core_reset_n         (core_reset_n),
    .core_busy            (busy),
    .error_toggle         (error_toggle),
    .error_toggle_seen    (error_toggle_seen),
    .ctrl_request         (ctrl_request),
    .ctrl_word            (ctrl_word),
    .ctrl_acknowledge     (ctrl_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_pages       (snapshot_pages),
    .snapshot_values      (snapshot_values),
    .snapshot_errors      (snapshot_errors),
    .snapshot_error_code  (snapshot_error_code)
  );

  // Decoders
  page_decoder u_decoder_0 (
    .core_clk        (core_clk),
    .core_rst_n      (decoder_reset_n[0]),
    .scan_en         (scan_en),
    .scan_in         (decoder_scan_in[0]),
    .scan_out        (decoder_scan_out[0]),
    .link_valid      (link_valid[0]),
    .link_data       (link_data[0]),
    .link_last       (link_last[0]),
    .link_credit     (link_credit[0]),
    .lane_valid      (lane_valid[0]),
    .lane_data       (lane_data[0]),
    .lane_keep       (lane_keep[0]),
    .lane_last       (lane_last[0]),
    .lane_credit     (lane_credit[0]),
    .cfg_enable      (cfg_enable[0]),
    .stat_busy       (stat_busy[0]),
    .stat_page_done  (stat_page_done[0]),
    .stat_error      (stat_error[0]),
    .stat_error_code (stat_error_code[0])
  );

  page_decoder u_decoder_1 (
    .core_clk        (core_clk),
    .core_rst_n      (decoder_reset_n[1]),
    .scan_en         (scan_en),
    .scan_in         (decoder_scan_in[1]),
    .scan_out        (decoder_scan_out[1]),
    .link_valid      (link_valid[1]),
    .link_data       (link_data[1]),
    .link_last       (link_last[1]),
    .link_credit     (link_credit[1]),
    .lane_valid      (lane_valid[1]),
    .lane_data       (lane_data[1]),
    .lane_keep       (lane_keep[1]),
    .lane_last       (lane_last[1]),
    .lane_credit     (lane_credit[1]),
    .cfg_enable      (cfg_enable[1]),
    .stat_busy       (stat_busy[1]),
    .stat_page_done  (stat_page_done[1]),
    .stat_error      (stat_error[1]),
    .stat_error_code (stat_error_code[1])
  );

  page_decoder u_decoder_2 (
    .core_clk        (core_clk),
    .core_rst_n      (decoder_reset_n[2]),
    .scan_en         (scan_en),
    .scan_in         (decoder_scan_in[2]),
    .scan_out        (decoder_scan_out[2]),
    .link_valid      (link_valid[2]),
    .link_data       (link_data[2]),
    .link_last       (link_last[2]),
    .link_credit     (link_credit[2]),
    .lane_valid      (lane_valid[2]),
    .lane_data       (lane_data[2]),
    .lane_keep       (lane_keep[2]),
    .lane_last       (lane_last[2]),
    .lane_credit     (lane_credit[2]),
    .cfg_enable      (cfg_enable[2]),
    .stat_busy       (stat_busy[2]),
    .stat_page_done  (stat_page_done[2]),
    .stat_error      (stat_error[2]),
    .stat_error_code (stat_error_code[2])
  );

  page_decoder u_decoder_3 (
    .core_clk        (core_clk),
    .core_rst_n      (decoder_reset_n[3]),
    .scan_en         (scan_en),
    .scan_in         (decoder_scan_in[3]),
    .scan_out        (decoder_scan_out[3]),
    .link_valid      (link_valid[3]),
    .link_data       (link_data[3]),
    .link_last       (link_last[3]),
    .link_credit     (link_credit[3]),
    .lane_valid      (lane_valid[3]),
    .lane_data       (lane_data[3]),
    .lane_keep       (lane_keep[3]),
    .lane_last       (lane_last[3]),
    .lane_credit     (lane_credit[3]),
    .cfg_enable      (cfg_enable[3]),
    .stat_busy       (stat_busy[3]),
    .stat_page_done  (stat_page_done[3]),
    .stat_error      (stat_error[3]),
    .stat_error_code (stat_error_code[3])
  );

  page_decoder u_decoder_4 (
    .core_clk        (core_clk),
    .core_rst_n      (decoder_reset_n[4]),
    .scan_en         (scan_en),
    .scan_in         (decoder_scan_in[4]),
    .scan_out        (decoder_scan_out[4]),
    .link_valid      (link_valid[4]),
    .link_data       (link_data[4]),
    .link_last       (link_last[4]),
    .link_credit     (link_credit[4]),
    .lane_valid      (lane_valid[4]),
    .lane_data       (lane_data[4]),
    .lane_keep       (lane_keep[4]),
    .lane_last       (lane_last[4]),
    .lane_credit     (lane_credit[4]),
    .cfg_enable      (cfg_enable[4]),
    .stat_busy       (stat_busy[4]),
    .stat_page_done  (stat_page_done[4]),
    .stat_error      (stat_error[4]),
    .stat_error_code (stat_error_code[4])
  );

  page_decoder u_decoder_5 (
    .core_clk        (core_clk),
    .core_rst_n      (decoder_reset_n[5]),
    .scan_en         (scan_en),
    .scan_in         (decoder_scan_in[5]),
    .scan_out        (decoder_scan_out[5]),
    .link_valid      (link_valid[5]),
    .link_data       (link_data[5]),
    .link_last       (link_last[5]),
    .link_credit     (link_credit[5]),
    .lane_valid      (lane_valid[5]),
    .lane_data       (lane_data[5]),
    .lane_keep       (lane_keep[5]),
    .lane_last       (lane_last[5]),
    .lane_credit     (lane_credit[5]),
    .cfg_enable      (cfg_enable[5]),
    .stat_busy       (stat_busy[5]),
    .stat_page_done  (stat_page_done[5]),
    .stat_error      (stat_error[5]),
    .stat_error_code (stat_error_code[5])
  );

  page_decoder u_decoder_6 (
    .core_clk        (core_clk),
    .core_rst_n      (decoder_reset_n[6]),
    .scan_en         (scan_en),
    .scan_in         (decoder_scan_in[6]),
    .scan_out        (decoder_scan_out[6]),
    .link_valid      (link_valid[6]),
    .link_data       (link_data[6]),
    .link_last       (link_last[6]),
    .link_credit     (link_credit[6]),
    .lane_valid      (lane_valid[6]),
    .lane_data       (lane_data[6]),
    .lane_keep       (lane_keep[6]),
    .lane_last       (lane_last[6]),
    .lane_credit     (lane_credit[6]),
    .cfg_enable      (cfg_enable[6]),
    .stat_busy       (stat_busy[6]),
    .stat_page_done  (stat_page_done[6]),
    .stat_error      (stat_error[6]),
    .stat_error_code (stat_error_code[6])
  );

  page_decoder u_decoder_7 (
    .core_clk        (core_clk),
    .core_rst_n      (decoder_reset_n[7]),
    .scan_en         (scan_en),
    .scan_in         (decoder_scan_in[7]),
    .scan_out        (decoder_scan_out[7]),
    .link_valid      (link_valid[7]),
    .link_data       (link_data[7]),
    .link_last       (link_last[7]),
    .link_credit     (link_credit[7]),
    .lane_valid      (lane_valid[7]),
    .lane_data       (lane_data[7]),
    .lane_keep       (lane_keep[7]),
    .lane_last       (lane_last[7]),
    .lane_credit     (lane_credit[7]),
    .cfg_enable      (cfg_enable[7]),
    .stat_busy       (stat_busy[7]),
    .stat_page_done  (stat_page_done[7]),
    .stat_error      (stat_error[7]),
    .stat_error_code (stat_error_code[7])
  );

  // Invariants
  logic checking;
  logic apb_checking;

  check_enable u_check_enable (
    .clk    (core_clk),
    .rst_n  (dispatch_reset_n),
    .enable (checking)
  );

  check_enable u_apb_check_enable (
    .clk    (apb_clk),
    .rst_n  (apb_reset_n),
    .enable (apb_checking)
  );

  // Port latencies from the pins in functional mode, counted from the first edge that samples the change
  assert property (@(posedge core_clk) (checking && !test_mode && !($past(core_rst_n, 5) && $past(core_rst_n, 6)))
                   |-> (!dma_tready && filter_valid == '0));
  assert property (@(posedge apb_clk) (apb_checking && !test_mode) |-> (apb_pready == ($past(apb_rst_n, 3) && $past(apb_rst_n, 4))));
  assert property (@(posedge apb_clk) (apb_checking && !test_mode && !$past(apb_rst_n, 4)) |-> !irq);

  // The APB side watches tap 0 through a synchronizer as deep as the toggles',
  // so tap 0 must change four edges before the toggles are cleared or released
  assert property (@(posedge core_clk) (checking && !test_mode && !status_reset_n && $past(status_reset_n))
                   |-> !(core_reset_n || $past(core_reset_n, 1) || $past(core_reset_n, 2) || $past(core_reset_n, 3)));
  assert property (@(posedge core_clk) (checking && !test_mode && status_reset_n && !$past(status_reset_n))
                   |-> (core_reset_n && $past(core_reset_n, 1) && $past(core_reset_n, 2) && $past(core_reset_n, 3)));

endmodule
