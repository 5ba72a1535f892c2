// Page decoder partition

module page_decoder
  import pdc_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,
  input  logic [DECODER_SCAN_CHAINS-1:0] scan_in,
  output logic [DECODER_SCAN_CHAINS-1:0] scan_out,
  input  logic                           link_valid,
  input  logic [LINK_BITS-1:0]           link_data,
  input  logic                           link_last,
  output logic                           link_credit,
  output logic                           lane_valid,
  output logic [LANE_BITS-1:0]           lane_data,
  output logic [LANE_SLOTS-1:0]          lane_keep,
  output logic                           lane_last,
  input  logic                           lane_credit,
  input  logic                           cfg_enable,
  output logic                           stat_busy,
  output logic                           stat_page_done,
  output logic                           stat_error,
  output logic [3:0]                     stat_error_code
);

  // Last reset stage
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Hold the checks from the first edge in scan shift until a reset outside it
  // Shift and capture leave the ports and registers in no legal state, so a check
  // can fail on any edge before the next reset. The register has no load after synthesis.
  logic check_hold;

  always_ff @(posedge core_clk) begin
    if (scan_en) begin
      check_hold <= 1'b1;
    end else if (!rst_n) begin
      check_hold <= 1'b0;
    end
  end

  // Enable input
  logic decode_enable;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decode_enable <= 1'b0;
    end else begin
      decode_enable <= cfg_enable;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Page buffer
  logic                 word_valid;
  logic [LINK_BITS-1:0] word_data;
  logic                 word_take;
  logic                 page_arrived;
  logic                 buffer_empty;

  page_buffer u_page_buffer (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .check_hold   (check_hold),
    .scan_en      (scan_en),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .link_last    (link_last),
    .link_credit  (link_credit),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_take    (word_take),
    .page_arrived (page_arrived),
    .empty        (buffer_empty)
  );

  // Stream decoder
  logic       group_valid;
  group_t     group;
  logic       gather_slot_free;
  logic       lane_slot_free;
  logic       page_done;
  logic       error;
  logic [3:0] error_code;
  logic       page_active;

  stream_decoder u_stream_decoder (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .check_hold       (check_hold),
    .cfg_enable       (decode_enable),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_take        (word_take),
    .group_valid      (group_valid),
    .group            (group),
    .gather_slot_free (gather_slot_free),
    .lane_slot_free   (lane_slot_free),
    .page_done        (page_done),
    .error            (error),
    .error_code       (error_code),
    .page_active      (page_active)
  );

  // Delta decoder
  logic   delta_valid;
  group_t delta_group;

  delta_decoder u_delta_decoder (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .check_hold (check_hold),
    .in_valid   (group_valid),
    .in_group   (group),
    .out_valid  (delta_valid),
    .out_group  (delta_group)
  );

  // Dictionary gather
  logic                                  gather_valid;
  logic [LANE_SLOTS-1:0][VALUE_BITS-1:0] gather_data;
  logic [2:0]                            gather_count;
  logic                                  gather_last;

  dict_gather u_dict_gather (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .check_hold (check_hold),
    .scan_en    (scan_en),
    .in_valid   (delta_valid),
    .in_group   (delta_group),
    .slot_free  (gather_slot_free),
    .out_valid  (gather_valid),
    .out_data   (gather_data),
    .out_count  (gather_count),
    .out_last   (gather_last)
  );

  // Lane output
  lane_output u_lane_output (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .check_hold  (check_hold),
    .scan_en     (scan_en),
    .in_valid    (gather_valid),
    .in_data     (gather_data),
    .in_count    (gather_count),
    .in_last     (gather_last),
    .slot_free   (lane_slot_free),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_keep   (lane_keep),
    .lane_last   (lane_last),
    .lane_credit (lane_credit)
  );

  // Pages held in the buffer
  // A malformed page can end before its last word arrives, so the count may dip below zero and wraps.
  logic [9:0] pages_held;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pages_held <= 10'd0;
    end else begin
      pages_held <= pages_held + {9'd0, page_arrived} - {9'd0, page_done};
    end
  end

  // Groups between the stream decoder and the lane port
  logic       counted_group;
  logic [4:0] groups_in_flight;

  assign counted_group = group_valid && (group.kind != GROUP_DICT_WRITE);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      groups_in_flight <= 5'd0;
    end else begin
      groups_in_flight <= groups_in_flight + {4'd0, counted_group} - {4'd0, lane_slot_free};
    end
  end

  // Status flops
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
      stat_page_done <= 1'b0;
      stat_error <= 1'b0;
      stat_error_code <= ERR_NONE;
    end else begin
      stat_busy <= (pages_held != 10'd0) | page_active | ~buffer_empty | (groups_in_flight != 5'd0);
      stat_page_done <= page_done;
      stat_error <= error;
      if (error) begin
        stat_error_code <= error_code;
      end
    end
  end

endmodule
