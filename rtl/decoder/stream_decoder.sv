// Stream decoder

module stream_decoder
  import pdc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_hold,
  input  logic         cfg_enable,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  output logic         word_take,

  output logic         group_valid,
  output group_t       group,
  input  logic         gather_slot_free,
  input  logic         lane_slot_free,

  output logic         page_done,
  output logic         error,
  output logic [3:0]   error_code,
  output logic         page_active
);

  // Bit aligner
  logic            advance;
  logic [7:0]      group_length;
  logic            load;
  logic [1:0]      load_words;
  logic [3:0][7:0] load_offset;
  logic            seek_load;
  logic [31:0]     seek_words;
  logic            drop_enable;
  logic [2:0]      drop_words;
  logic [255:0]    window;
  logic [511:0]    view;
  logic [2:0]      view_words;
  logic [1:0]      word_count;
  logic [31:0]     base_word;
  logic [3:0][7:0] offset_copy;
  logic [6:0]      offset_issue;
  logic            seeking;
  logic [2:0]      shift_words;

  bit_aligner u_bit_aligner (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_hold   (check_hold),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_take    (word_take),
    .advance      (advance),
    .group_length (group_length),
    .load         (load),
    .load_words   (load_words),
    .load_offset  (load_offset),
    .seek_load    (seek_load),
    .seek_words   (seek_words),
    .drop_enable  (drop_enable),
    .drop_words   (drop_words),
    .window       (window),
    .view         (view),
    .view_words   (view_words),
    .word_count   (word_count),
    .base_word    (base_word),
    .offset_copy  (offset_copy),
    .offset_issue (offset_issue),
    .seeking      (seeking),
    .shift_words  (shift_words)
  );

  // Header scanner
  logic        queue_room;
  logic        segment_push;
  group_kind_t segment_kind;
  logic [3:0]  segment_code;
  logic [6:0]  segment_width;
  logic [63:0] segment_value;
  logic [31:0] segment_count;
  logic [31:0] segment_word;
  logic [6:0]  segment_bit;
  logic        segment_last;
  logic        segment_near;
  logic [3:0]  segment_distance;
  logic        page_start;

  run_decoder u_run_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .check_hold       (check_hold),
    .cfg_enable       (cfg_enable),
    .view             (view),
    .view_words       (view_words),
    .word_count       (word_count),
    .shift_words      (shift_words),
    .queue_room       (queue_room),
    .segment_push     (segment_push),
    .segment_kind     (segment_kind),
    .segment_code     (segment_code),
    .segment_width    (segment_width),
    .segment_value    (segment_value),
    .segment_count    (segment_count),
    .segment_word     (segment_word),
    .segment_bit      (segment_bit),
    .segment_last     (segment_last),
    .segment_near     (segment_near),
    .segment_distance (segment_distance),
    .page_start       (page_start),
    .scan_words_ahead (drop_words)
  );

  // Segment queue
  localparam int SEGMENT_BITS = 3 + 4 + 7 + 64 + 32 + 32 + 7 + 1;

  logic                    head_valid;
  logic                    head_bypass;
  logic [SEGMENT_BITS-1:0] head_data;
  logic                    head_pop;
  group_kind_t             head_kind;
  logic [3:0]              head_code;
  logic [6:0]              head_width;
  logic [63:0]             head_value;
  logic [31:0]             head_count;
  logic [31:0]             head_word;
  logic [6:0]              head_bit;
  logic                    head_last;

  segment_queue #(
    .WIDTH (SEGMENT_BITS),
    .DEPTH (2)
  ) u_segment_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .check_hold (check_hold),
    .push       (segment_push),
    .push_data  ({segment_kind, segment_code, segment_width, segment_value,
                  segment_count, segment_word, segment_bit, segment_last}),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_bypass (head_bypass),
    .room       (queue_room)
  );

  assign {head_kind, head_code, head_width, head_value, head_count, head_word, head_bit, head_last} = head_data;

  // Issue point
  logic        issue_valid;
  group_kind_t issue_kind;
  logic [2:0]  issue_count;
  logic        issue_last;
  logic [9:0]  issue_dict_base;
  logic [63:0] issue_value;
  logic        issue_constant;
  logic [63:0] issue_mask;
  logic [3:0]  issue_code;

  segment_issue u_segment_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .check_hold       (check_hold),
    .head_valid       (head_valid),
    .head_kind        (head_kind),
    .head_code        (head_code),
    .head_width       (head_width),
    .head_value       (head_value),
    .head_count       (head_count),
    .head_word        (head_word),
    .head_bit         (head_bit),
    .head_last        (head_last),
    .head_direct      (head_bypass & segment_near),
    .head_distance    (segment_distance),
    .head_pop         (head_pop),
    .base_word        (base_word),
    .word_count       (word_count),
    .offset_issue     (offset_issue),
    .seeking          (seeking),
    .shift_words      (shift_words),
    .advance          (advance),
    .group_length     (group_length),
    .load             (load),
    .load_words       (load_words),
    .load_offset      (load_offset),
    .seek_load        (seek_load),
    .seek_words       (seek_words),
    .drop_enable      (drop_enable),
    .gather_slot_free (gather_slot_free),
    .lane_slot_free   (lane_slot_free),
    .issue_valid      (issue_valid),
    .issue_kind       (issue_kind),
    .issue_count      (issue_count),
    .issue_last       (issue_last),
    .issue_dict_base  (issue_dict_base),
    .issue_value      (issue_value),
    .issue_constant   (issue_constant),
    .issue_mask       (issue_mask),
    .issue_code       (issue_code)
  );

  // Field extractor
  field_extractor u_field_extractor (
    .clk             (clk),
    .rst_n           (rst_n),
    .window          (window),
    .offset_copy     (offset_copy),
    .issue_valid     (issue_valid),
    .issue_kind      (issue_kind),
    .issue_count     (issue_count),
    .issue_last      (issue_last),
    .issue_dict_base (issue_dict_base),
    .issue_value     (issue_value),
    .issue_constant  (issue_constant),
    .issue_mask      (issue_mask),
    .issue_code      (issue_code),
    .group_valid     (group_valid),
    .group           (group),
    .page_done       (page_done),
    .error           (error),
    .error_code      (error_code)
  );

  // Count the pages in progress
  logic [3:0] open_pages;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_pages <= 4'd0;
    end else begin
      open_pages <= open_pages + 4'(page_start) - 4'(page_done);
    end
  end

  assign page_active = open_pages != 4'd0;

endmodule
