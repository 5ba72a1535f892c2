// Run decoder and header scanner

module run_decoder
  import pdc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               check_hold,
  input  logic               cfg_enable,

  input  logic [511:0]       view,
  input  logic [2:0]         view_words,
  input  logic [1:0]         word_count,
  input  logic [2:0]         shift_words,
  input  logic               queue_room,

  output logic               segment_push,
  output group_kind_t        segment_kind,
  output logic [3:0]         segment_code,
  output logic [6:0]         segment_width,
  output logic [63:0]        segment_value,
  output logic [31:0]        segment_count,
  output logic [31:0]        segment_word,
  output logic [6:0]         segment_bit,
  output logic               segment_last,
  output logic               segment_near,
  output logic [3:0]         segment_distance,

  output logic               page_start,
  output logic [2:0]         scan_words_ahead
);

  typedef enum logic [2:0] {
    STEP_PAGE,
    STEP_RUN,
    STEP_DELTA_HEAD,
    STEP_DELTA_FIRST,
    STEP_BLOCK,
    STEP_BLOCK_WIDTHS,
    STEP_MINIBLOCK
  } step_t;

  localparam logic [2:0] PHASE_CUT = 3'd0;
  localparam logic [2:0] PHASE_DECODE = 3'd1;
  localparam logic [2:0] PHASE_MEASURE = 3'd2;
  localparam logic [2:0] PHASE_SETTLE = 3'd3;
  localparam logic [2:0] PHASE_COMMIT = 3'd4;

  step_t       step;
  logic [2:0]  phase;

  // Scan position, absolute and from the window base, in bytes
  logic [35:0] scan_position;
  logic [35:0] scan_offset;
  logic        scan_near;
  logic [35:0] pending;
  logic        pending_small;

  // Page context
  logic [2:0]  page_kind;
  logic [6:0]  page_width;
  logic [31:0] page_count;
  logic [31:0] page_count_less;
  logic [31:0] page_word;
  logic [31:0] page_bytes;
  logic [35:0] page_next;
  logic [35:0] page_left;
  logic        page_left_far;
  logic [31:0] remaining;
  logic [63:0] width_mask;
  logic [3:0]  value_bytes;

  // Delta block context
  logic [4:0]       miniblocks;
  logic [3:0]       miniblock_index;
  logic [63:0]      min_delta;
  logic [15:0][7:0] widths;
  logic [13:0]      miniblock_values;
  logic             miniblock_power;
  logic [3:0]       miniblock_log;

  // Place the scan position in the view
  logic [35:0] position;
  logic [35:0] offset;
  logic [35:0] page_left_now;

  assign position = scan_position + pending;
  assign offset = scan_offset + pending;
  assign page_left_now = page_left - pending;

  // Cut only after a short advance, so that the view offset needs no wide adder
  logic [7:0] near_offset;
  logic [7:0] near_left;
  logic       in_view;
  logic [4:0] page_bytes_near;
  logic [6:0] view_bytes;

  assign near_offset = {1'b0, scan_offset[6:0]} + {2'b00, pending[5:0]};
  assign near_left = {1'b0, page_left[6:0]} - {2'b00, pending[5:0]};
  assign in_view = pending_small && scan_near && (near_offset[7:6] == 2'b00)
                 && ({1'b0, near_offset[5:4]} < view_words);
  assign page_bytes_near = (page_left_far || near_left > 8'd16) ? 5'd16 : near_left[4:0];
  assign view_bytes = {view_words, 4'b0000} - {1'b0, near_offset[5:0]};

  // Wait for the bytes a header usually needs while more words can still come in
  logic [4:0] wanted;
  logic [4:0] wanted_here;
  logic       enough;
  logic       cut_fire;

  always_comb begin
    case (step)
      STEP_RUN: wanted = 5'd1 + {1'b0, value_bytes};
      STEP_DELTA_HEAD: wanted = 5'd8;
      STEP_BLOCK: wanted = 5'd2 + miniblocks;
      STEP_BLOCK_WIDTHS: wanted = miniblocks;
      default: wanted = 5'd1;
    endcase
  end

  assign wanted_here = (wanted > page_bytes_near) ? page_bytes_near : wanted;
  assign enough = (view_bytes >= {2'b00, wanted_here}) || (word_count == 2'd3);

  // Find the scan position at the end of the payload
  // A header cut there is an overrun whatever the bytes hold, so it must not wait for the word behind the page, which may never come
  logic page_spent;

  assign page_spent = pending_small && !page_left_far && (page_left[6:0] == {1'b0, pending[5:0]});

  always_comb begin
    cut_fire = (phase == PHASE_CUT) && queue_room;
    if (step == STEP_PAGE) begin
      cut_fire = cut_fire && cfg_enable && in_view;
    end else if (step != STEP_MINIBLOCK) begin
      cut_fire = cut_fire && ((in_view && enough) || page_spent);
    end
  end

  // Cut the header bytes
  logic [15:0][7:0] cut_now;
  logic [15:0][7:0] cut;
  logic [35:0]      cut_position;
  logic [35:0]      cut_left;
  logic [4:0]       cut_page_bytes;
  logic [4:0]       cut_known_bytes;

  header_cutter u_cutter (
    .view   (view),
    .offset (near_offset[5:0]),
    .bytes  (cut_now)
  );

  always_ff @(posedge clk) begin
    if (cut_fire) begin
      cut <= cut_now;
      cut_position <= position;
      cut_left <= page_left_now;
      cut_page_bytes <= page_bytes_near;
      cut_known_bytes <= (view_bytes > 7'd16) ? 5'd16 : view_bytes[4:0];
    end
  end

  // Page header fields
  logic [7:0]  header_kind;
  logic [7:0]  header_width;
  logic [31:0] header_count;
  logic [31:0] header_bytes;
  logic [3:0]  header_code;
  logic [3:0]  header_value_bytes;
  logic [63:0] header_width_mask;

  assign header_kind = cut[0];
  assign header_width = cut[1];
  assign header_count = {cut[5], cut[4], cut[3], cut[2]};
  assign header_bytes = {cut[9], cut[8], cut[7], cut[6]};
  assign header_value_bytes = header_width[6:3] + {3'd0, header_width[2:0] != 3'd0};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      header_width_mask[i] = header_width > 8'(i);
    end
  end

  // Check the page header for kind, then width, then count
  always_comb begin
    header_code = ERR_NONE;
    if (header_kind > 8'd4) begin
      header_code = ERR_KIND;
    end else if (header_kind == 8'd3 && (header_width == 8'd0 || header_width > 8'd10)) begin
      header_code = ERR_WIDTH;
    end else if (header_kind < 8'd3 && (header_width == 8'd0 || header_width > 8'd64)) begin
      header_code = ERR_WIDTH;
    end else if (header_count == 32'd0) begin
      header_code = ERR_COUNT;
    end else if (header_kind == 8'd1 && header_count > 32'd1024) begin
      header_code = ERR_COUNT;
    end
  end

  // Run header
  logic [27:0] run_header;
  logic [3:0]  run_length;
  logic        run_overrun;
  logic        run_retry;
  logic        run_too_long;

  varint_decoder #(
    .BOUND      (4),
    .VALUE_BITS (28)
  ) u_run_header (
    .bytes       (cut[3:0]),
    .page_bytes  (cut_page_bytes),
    .known_bytes (cut_known_bytes),
    .value       (run_header),
    .length      (run_length),
    .overrun     (run_overrun),
    .retry       (run_retry),
    .too_long    (run_too_long)
  );

  // Delta page and block headers
  logic [6:0]  head_block_units;
  logic [4:0]  head_miniblocks;
  logic [2:0]  head_miniblock_shift;
  logic [3:0]  head_length;
  logic [3:0]  head_code;
  logic        head_retry;
  logic [63:0] zigzag_value;
  logic [3:0]  zigzag_length;
  logic [3:0]  zigzag_code;
  logic        zigzag_retry;

  delta_header u_delta_header (
    .bytes           (cut[9:0]),
    .page_bytes      (cut_page_bytes),
    .known_bytes     (cut_known_bytes),
    .page_count      (page_count),
    .block_units     (head_block_units),
    .miniblocks      (head_miniblocks),
    .miniblock_shift (head_miniblock_shift),
    .head_length     (head_length),
    .head_code       (head_code),
    .head_retry      (head_retry),
    .zigzag_value    (zigzag_value),
    .zigzag_length   (zigzag_length),
    .zigzag_code     (zigzag_code),
    .zigzag_retry    (zigzag_retry)
  );

  // Find the width bytes behind the minimum delta
  logic [31:0][7:0] cut_padded;
  logic [15:0][7:0] block_widths;
  logic [4:0]       block_end;

  assign cut_padded = {128'd0, cut};
  assign block_end = {1'b0, zigzag_length} + miniblocks;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      block_widths[j] = cut_padded[5'(zigzag_length) + 5'(j)];
    end
  end

  // Decode the step
  logic [3:0]  decode_code;
  logic        decode_retry;
  logic        decode_split;
  logic [4:0]  decode_length;
  logic [63:0] decode_value;
  logic [6:0]  factor_width;
  logic [31:0] factor_count;
  logic [7:0]  miniblock_width;
  logic [4:0]  repeat_end;
  logic [31:0] run_count;

  assign miniblock_width = widths[miniblock_index];
  assign repeat_end = {1'b0, run_length} + {1'b0, value_bytes};
  assign run_count = run_header[0] ? {2'b00, run_header[27:1], 3'b000} : {5'd0, run_header[27:1]};

  always_comb begin
    decode_code = ERR_NONE;
    decode_retry = 1'b0;
    decode_split = 1'b0;
    decode_length = 5'd0;
    decode_value = 64'd0;
    factor_width = page_width;
    factor_count = 32'd0;
    case (step)
      STEP_PAGE: begin
        decode_code = header_code;
        factor_width = header_width[6:0];
        factor_count = header_count;
      end
      STEP_RUN: begin
        decode_length = {1'b0, run_length};
        decode_value = {36'd0, run_header};
        factor_count = {5'd0, run_header[27:1]};
        if (run_overrun) begin
          decode_code = ERR_OVERRUN;
        end else if (run_retry) begin
          decode_retry = 1'b1;
        end else if (run_too_long) begin
          decode_code = ERR_VARINT;
        end else if (run_header[27:1] == 27'd0) begin
          decode_code = ERR_COUNT;
        end
      end
      STEP_DELTA_HEAD: begin
        decode_code = head_code;
        decode_retry = head_retry;
        decode_length = {1'b0, head_length};
      end
      STEP_DELTA_FIRST: begin
        decode_code = zigzag_code;
        decode_retry = zigzag_retry;
        decode_length = {1'b0, zigzag_length};
        decode_value = zigzag_value;
      end
      STEP_BLOCK: begin
        decode_length = {1'b0, zigzag_length};
        decode_value = zigzag_value;
        factor_width = block_widths[0][6:0];
        factor_count = {18'd0, miniblock_values};
        if (zigzag_code != ERR_NONE) begin
          decode_code = zigzag_code;
        end else if (zigzag_retry) begin
          decode_retry = 1'b1;
        end else if (block_end > cut_page_bytes) begin
          // Leave width bytes that run past a full cut to a step of their own
          decode_split = cut_page_bytes == 5'd16;
          decode_code = decode_split ? ERR_NONE : ERR_OVERRUN;
        end else if (block_end > cut_known_bytes) begin
          decode_retry = 1'b1;
        end else if (block_widths[0] > 8'd64) begin
          decode_code = ERR_WIDTH;
        end
      end
      STEP_BLOCK_WIDTHS: begin
        decode_length = miniblocks;
        if (miniblocks > cut_page_bytes) begin
          decode_code = ERR_OVERRUN;
        end else if (miniblocks > cut_known_bytes) begin
          decode_retry = 1'b1;
        end
      end
      STEP_MINIBLOCK: begin
        factor_width = miniblock_width[6:0];
        factor_count = {18'd0, miniblock_values};
        if (miniblock_width > 8'd64) begin
          decode_code = ERR_WIDTH;
        end
      end
      default: begin
      end
    endcase
  end

  // Register the decoded step
  logic [3:0]       stage_code;
  logic             stage_retry;
  logic             stage_split;
  logic [4:0]       stage_length;
  logic [63:0]      stage_value;
  logic [6:0]       stage_factor_width;
  logic [31:0]      stage_factor_count;
  logic [6:0]       stage_block_units;
  logic [4:0]       stage_miniblocks;
  logic [2:0]       stage_miniblock_shift;
  logic [15:0][7:0] stage_widths;
  logic [4:0]       stage_block_end;
  logic             stage_short;
  logic [12:0]      stage_short_product;
  logic [4:0]       stage_repeat_end;
  logic             stage_repeat_overrun;
  logic             stage_repeat_wait;
  logic [31:0]      stage_run_count;
  logic [31:0]      stage_run_shortfall;
  logic             stage_run_ends;

  always_ff @(posedge clk) begin
    if (phase == PHASE_DECODE) begin
      stage_code <= decode_code;
      stage_retry <= decode_retry;
      stage_split <= decode_split;
      stage_length <= decode_length;
      stage_value <= decode_value;
      stage_factor_width <= factor_width;
      stage_factor_count <= factor_count;
      stage_block_units <= head_block_units;
      stage_miniblocks <= head_miniblocks;
      stage_miniblock_shift <= head_miniblock_shift;
      stage_widths <= block_widths;
      stage_block_end <= block_end;
      stage_short <= ~cut[0][7];
      stage_short_product <= {6'd0, page_width} * {7'd0, cut[0][6:1]};
      stage_repeat_end <= repeat_end;
      stage_repeat_overrun <= repeat_end > cut_page_bytes;
      stage_repeat_wait <= repeat_end > cut_known_bytes;
      stage_run_count <= run_count;
      stage_run_shortfall <= remaining - run_count;
      stage_run_ends <= remaining <= run_count;
    end
  end

  // Measure the segment
  logic        repeated;
  logic [3:0]  measure_code;
  logic        measure_retry;

  assign repeated = ~stage_value[0];

  always_comb begin
    measure_code = stage_code;
    measure_retry = stage_retry;
    if (step == STEP_RUN && stage_code == ERR_NONE && !stage_retry && repeated) begin
      if (stage_repeat_overrun) begin
        measure_code = ERR_OVERRUN;
      end else if (stage_repeat_wait) begin
        measure_retry = 1'b1;
      end
    end
  end

  // Take the repeated value behind its run header
  logic [63:0] repeat_value;

  always_comb begin
    case (stage_length[2:0])
      3'd1: repeat_value = cut[8:1];
      3'd2: repeat_value = cut[9:2];
      3'd3: repeat_value = cut[10:3];
      default: repeat_value = cut[11:4];
    endcase
    repeat_value = repeat_value & width_mask;
  end

  // Multiply in two halves of the width, added a cycle later
  logic [35:0] product_low;
  logic [34:0] product_high;

  assign product_low = {32'd0, stage_factor_width[3:0]} * {4'd0, stage_factor_count};
  assign product_high = {32'd0, stage_factor_width[6:4]} * {3'd0, stage_factor_count};

  // Measure one-byte run headers and power-of-two miniblocks without the multiplier
  logic [39:0] quick_product;
  logic        quick;

  always_comb begin
    if (step == STEP_RUN) begin
      quick_product = {27'd0, stage_short_product};
      quick = stage_short;
    end else begin
      quick_product = {33'd0, stage_factor_width} << miniblock_log;
      quick = miniblock_power && !(step == STEP_BLOCK && stage_split);
    end
  end

  // Decode the first value behind the delta page header
  logic [9:0][7:0] first_bytes;
  logic [4:0]      first_page_bytes;
  logic [4:0]      first_known_bytes;
  logic [63:0]     first_raw;
  logic [3:0]      first_length;
  logic            first_overrun;
  logic            first_retry;
  logic            first_too_long;
  logic [63:0]     first_value;
  logic [3:0]      first_code;
  logic            first_split;
  logic            first_wait;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      first_bytes[j] = cut_padded[stage_length + 5'(j)];
    end
  end

  assign first_page_bytes = (cut_page_bytes == 5'd16) ? 5'd16 : cut_page_bytes - stage_length;
  assign first_known_bytes = cut_known_bytes - stage_length;

  varint_decoder #(
    .BOUND      (10),
    .VALUE_BITS (64)
  ) u_first_value (
    .bytes       (first_bytes),
    .page_bytes  (first_page_bytes),
    .known_bytes (first_known_bytes),
    .value       (first_raw),
    .length      (first_length),
    .overrun     (first_overrun),
    .retry       (first_retry),
    .too_long    (first_too_long)
  );

  assign first_value = {1'b0, first_raw[63:1]} ^ {64{first_raw[0]}};
  assign first_code = first_overrun ? ERR_OVERRUN : first_too_long ? ERR_VARINT : ERR_NONE;

  // Leave a first value that runs past a full cut to a step of its own
  assign first_split = first_retry & (cut_known_bytes == 5'd16);
  assign first_wait = first_retry & (cut_known_bytes != 5'd16);

  // Round the payload up to whole words
  logic [31:0] rounded_bytes;
  logic [35:0] page_stride;

  assign rounded_bytes = {header_bytes[31:4] + {27'd0, header_bytes[3:0] != 4'd0}, 4'b0000};
  assign page_stride = 36'd16 + {4'd0, rounded_bytes};

  // Gather what the measure stage knows
  // The delta page header always commits late, so its first value stays off the early paths
  logic [63:0] early_value;
  logic [4:0]  early_header_length;
  logic [63:0] measured_value;
  logic [4:0]  measured_header_length;
  logic [35:0] measured_to_next;

  assign early_value = (step == STEP_RUN) ? repeat_value : stage_value;
  assign early_header_length = (step == STEP_RUN && repeated) ? stage_repeat_end
                             : (step == STEP_BLOCK && !stage_split) ? stage_block_end
                             : stage_length;
  assign measured_value = (step == STEP_DELTA_HEAD) ? first_value : early_value;
  assign measured_header_length = (step == STEP_DELTA_HEAD && !first_split) ? stage_length + {1'b0, first_length}
                                : early_header_length;
  assign measured_to_next = page_next - cut_position;

  logic [3:0]  commit_code;
  logic        commit_retry;
  logic        commit_split;
  logic [35:0] commit_product_low;
  logic [34:0] commit_product_high;
  logic [39:0] commit_product;
  logic [63:0] commit_value;
  logic [4:0]  commit_header_length;
  logic [35:0] commit_to_next;
  logic [35:0] commit_page_stride;

  always_ff @(posedge clk) begin
    if (phase == PHASE_MEASURE) begin
      commit_code <= measure_code;
      commit_retry <= measure_retry;
      if (step == STEP_DELTA_HEAD && measure_code == ERR_NONE && !measure_retry) begin
        commit_code <= first_code;
        commit_retry <= first_wait;
      end
      commit_split <= (step == STEP_DELTA_HEAD) ? first_split : stage_split;
      commit_product_low <= product_low;
      commit_product_high <= product_high;
      commit_value <= measured_value;
      commit_header_length <= measured_header_length;
      commit_to_next <= measured_to_next;
      commit_page_stride <= page_stride;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_SETTLE) begin
      commit_product <= {4'd0, commit_product_low} + {1'd0, commit_product_high, 4'd0};
    end
  end

  // Commit early where no product is needed, and the delta page header before the product settles
  logic early_page;
  logic early_measure;
  logic late;
  logic committing;
  logic advancing;

  assign early_page = (phase == PHASE_DECODE) && (step == STEP_PAGE)
                    && !(header_code == ERR_NONE && header_kind < 8'd2);
  assign early_measure = (phase == PHASE_MEASURE)
                       && (measure_retry || measure_code != ERR_NONE
                           || step == STEP_DELTA_FIRST || step == STEP_BLOCK_WIDTHS
                           || (step == STEP_RUN && repeated) || (step == STEP_BLOCK && stage_split)
                           || ((step == STEP_RUN || step == STEP_BLOCK || step == STEP_MINIBLOCK) && quick));
  assign late = (phase == PHASE_COMMIT) || (phase == PHASE_SETTLE && step == STEP_DELTA_HEAD);
  assign committing = early_measure || late;
  assign advancing = committing || early_page;

  logic [3:0]  step_code;
  logic        step_retry;
  logic        step_split;
  logic [63:0] step_value;
  logic [4:0]  step_header_length;
  logic [35:0] step_to_next;
  logic [39:0] step_product;

  assign step_code = late ? commit_code : measure_code;
  assign step_retry = late ? commit_retry : measure_retry;
  assign step_split = late ? commit_split : stage_split;
  assign step_value = late ? commit_value : early_value;
  assign step_header_length = late ? commit_header_length : early_header_length;
  assign step_to_next = late ? commit_to_next : measured_to_next;
  assign step_product = late ? commit_product : quick_product;

  // Size the miniblocks of the page
  logic [13:0] block_values;
  logic        block_values_power;
  logic [3:0]  block_values_log;

  assign block_values = {stage_block_units, 7'd0} >> stage_miniblock_shift;
  assign block_values_power = (block_values & (block_values - 14'd1)) == 14'd0;

  always_comb begin
    block_values_log = 4'd0;
    for (int i = 0; i < 14; i++) begin
      if (block_values[i]) begin
        block_values_log = 4'(i);
      end
    end
  end

  // Compare the count with a miniblock a cycle ahead, because only a commit changes the count
  logic [31:0] miniblock_shortfall;
  logic        miniblock_ends;
  logic        block_index_last;

  always_ff @(posedge clk) begin
    miniblock_shortfall <= remaining - {18'd0, miniblock_values};
    miniblock_ends <= remaining <= {18'd0, miniblock_values};
  end

  assign block_index_last = (step == STEP_BLOCK) ? (miniblocks == 5'd1)
                          : ({1'b0, miniblock_index} == miniblocks - 5'd1);

  // Commit the step
  logic        emit;
  group_kind_t emit_kind;
  logic [3:0]  emit_code;
  logic [6:0]  emit_width;
  logic [63:0] emit_value;
  logic [31:0] emit_count;
  logic [4:0]  emit_lead;
  logic [31:0] emit_word;
  logic        emit_last;
  logic [35:0] next_pending;
  step_t       next_step;
  logic [31:0] next_remaining;
  logic        take_page;
  logic        take_block;
  logic        take_widths;
  logic        next_miniblock;
  logic        count_ends;
  logic [35:0] segment_bytes;
  logic [35:0] segment_end;

  always_comb begin
    emit = 1'b0;
    emit_kind = GROUP_ERROR;
    emit_code = step_code;
    emit_width = 7'd0;
    emit_value = step_value;
    emit_count = 32'd1;
    emit_lead = 5'd0;
    emit_last = 1'b1;
    next_pending = 36'd0;
    next_step = step;
    next_remaining = remaining;
    take_page = 1'b0;
    take_block = 1'b0;
    take_widths = 1'b0;
    next_miniblock = 1'b0;
    count_ends = 1'b0;
    segment_bytes = 36'd0;
    segment_end = 36'd0;

    if (early_page) begin
      take_page = 1'b1;
      next_remaining = header_count;
      if (header_code != ERR_NONE) begin
        emit = 1'b1;
        emit_code = header_code;
        next_pending = page_stride;
      end else begin
        next_pending = 36'd16;
        next_step = (header_kind == 8'd4) ? STEP_DELTA_HEAD : STEP_RUN;
      end
    end else if (committing && !step_retry) begin
      if (step_code != ERR_NONE) begin
        emit = 1'b1;
        next_step = STEP_PAGE;
        next_pending = step_to_next;
      end else begin
        case (step)
          STEP_PAGE: begin
            take_page = 1'b1;
            emit = 1'b1;
            next_pending = commit_page_stride;
            if (step_product > {5'd0, header_bytes, 3'b000}) begin
              emit_code = ERR_OVERRUN;
            end else begin
              emit_kind = (header_kind == 8'd1) ? GROUP_DICT_WRITE : GROUP_VALUE;
              emit_lead = 5'd16;
              emit_width = header_width[6:0];
              emit_count = header_count;
            end
          end
          STEP_RUN: begin
            segment_bytes = repeated ? 36'd0 : step_product[35:0];
            segment_end = segment_bytes + {31'd0, step_header_length};
            emit = 1'b1;
            if (!repeated && segment_end > cut_left) begin
              emit_code = ERR_OVERRUN;
              next_step = STEP_PAGE;
              next_pending = step_to_next;
            end else begin
              count_ends = stage_run_ends;
              emit_kind = (page_kind == 3'd3) ? GROUP_INDEX : GROUP_VALUE;
              emit_width = repeated ? 7'd0 : page_width;
              emit_count = count_ends ? remaining : stage_run_count;
              emit_lead = step_header_length;
              emit_last = count_ends;
              next_remaining = stage_run_shortfall;
              next_step = count_ends ? STEP_PAGE : STEP_RUN;
              next_pending = count_ends ? step_to_next : segment_end;
            end
          end
          STEP_DELTA_HEAD: begin
            take_block = 1'b1;
            next_remaining = page_count_less;
            if (step_split) begin
              next_step = STEP_DELTA_FIRST;
              next_pending = {31'd0, step_header_length};
            end else begin
              emit = 1'b1;
              emit_kind = GROUP_DELTA_FIRST;
              emit_lead = step_header_length;
              emit_last = page_count == 32'd1;
              next_step = emit_last ? STEP_PAGE : STEP_BLOCK;
              next_pending = emit_last ? step_to_next : {31'd0, step_header_length};
            end
          end
          STEP_DELTA_FIRST: begin
            emit = 1'b1;
            emit_kind = GROUP_DELTA_FIRST;
            emit_lead = step_header_length;
            emit_last = remaining == 32'd0;
            next_step = emit_last ? STEP_PAGE : STEP_BLOCK;
            next_pending = emit_last ? step_to_next : {31'd0, step_header_length};
          end
          STEP_BLOCK_WIDTHS: begin
            take_widths = 1'b1;
            next_step = STEP_MINIBLOCK;
            next_pending = {31'd0, step_header_length};
          end
          STEP_BLOCK, STEP_MINIBLOCK: begin
            segment_bytes = {3'd0, step_product[35:3]};
            segment_end = segment_bytes + {31'd0, step_header_length};
            if (step == STEP_BLOCK && step_split) begin
              next_step = STEP_BLOCK_WIDTHS;
              next_pending = {31'd0, step_header_length};
            end else if (segment_end > cut_left) begin
              emit = 1'b1;
              emit_code = ERR_OVERRUN;
              next_step = STEP_PAGE;
              next_pending = step_to_next;
            end else begin
              emit = 1'b1;
              count_ends = miniblock_ends;
              emit_kind = GROUP_DELTA;
              emit_width = (step == STEP_BLOCK) ? stage_widths[0][6:0] : miniblock_width[6:0];
              emit_value = (step == STEP_BLOCK) ? step_value : min_delta;
              emit_count = count_ends ? remaining : {18'd0, miniblock_values};
              emit_lead = step_header_length;
              emit_last = count_ends;
              next_remaining = miniblock_shortfall;
              next_miniblock = 1'b1;
              if (count_ends) begin
                next_step = STEP_PAGE;
                next_pending = step_to_next;
              end else begin
                next_step = block_index_last ? STEP_BLOCK : STEP_MINIBLOCK;
                next_pending = segment_end;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign emit_word = cut_position[35:4] + {30'd0, start_sum[5:4]};

  // Ready the count less one and the next header a cycle after the page header, which is used cycles later
  logic page_partial;

  assign page_partial = page_bytes[3:0] != 4'd0;

  always_ff @(posedge clk) begin
    page_count_less <= page_count - 32'd1;
    page_next <= {page_word + {4'd0, page_bytes[31:4]} + {30'd0, page_partial, ~page_partial}, 4'b0000};
  end

  // Count the payload bytes left from the scan position
  always_ff @(posedge clk) begin
    if (advancing && take_page) begin
      page_left <= {4'd0, header_bytes} + 36'd16;
      page_left_far <= header_bytes >= 32'd112;
    end else begin
      page_left <= page_left_now;
      page_left_far <= page_left_now[35:7] != 29'd0;
    end
  end

  // Advance the phase and the position
  logic [35:0] offset_after;

  assign offset_after = offset - {29'd0, shift_words, 4'b0000};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_PAGE;
      phase <= PHASE_CUT;
      scan_position <= 36'd0;
      scan_offset <= 36'd0;
      scan_near <= 1'b1;
      pending <= 36'd0;
      pending_small <= 1'b1;
      page_start <= 1'b0;
    end else begin
      scan_position <= position;
      scan_offset <= offset_after;
      scan_near <= offset_after[35:6] == 30'd0;
      pending <= next_pending;
      pending_small <= next_pending[35:6] == 30'd0;
      page_start <= advancing && step == STEP_PAGE;
      if (advancing) begin
        phase <= PHASE_CUT;
        step <= next_step;
      end else if (phase == PHASE_DECODE && decode_retry) begin
        phase <= PHASE_CUT;
      end else if (phase != PHASE_CUT || cut_fire) begin
        phase <= phase + 3'd1;
      end
    end
  end

  // Keep the page and block context
  always_ff @(posedge clk) begin
    if (advancing) begin
      remaining <= next_remaining;
      if (take_page) begin
        page_kind <= header_kind[2:0];
        page_width <= header_width[6:0];
        page_count <= header_count;
        page_word <= cut_position[35:4];
        page_bytes <= header_bytes;
        width_mask <= header_width_mask;
        value_bytes <= header_value_bytes;
      end
      if (take_block) begin
        miniblocks <= stage_miniblocks;
        miniblock_values <= block_values;
        miniblock_power <= block_values_power;
        miniblock_log <= block_values_log;
      end
      if (step == STEP_BLOCK) begin
        min_delta <= late ? commit_value : stage_value;
      end
      if (take_widths) begin
        widths <= cut;
        miniblock_index <= 4'd0;
      end else if (step == STEP_BLOCK && next_miniblock) begin
        widths <= stage_widths;
        miniblock_index <= 4'd1;
      end else if (next_miniblock) begin
        miniblock_index <= miniblock_index + 4'd1;
      end
    end
  end

  // Follow the cut word with the window, so that a segment can tell its start word without a wide subtraction
  logic [3:0] cut_words;
  logic       cut_in_view;

  always_ff @(posedge clk) begin
    if (cut_fire) begin
      cut_words <= {2'b00, near_offset[5:4]} - {1'b0, shift_words};
      cut_in_view <= in_view && step != STEP_MINIBLOCK;
    end else begin
      cut_words <= cut_words - {1'b0, shift_words};
    end
  end

  // Place the segment start from the window base
  logic [5:0] start_sum;
  logic [3:0] start_words;

  assign start_sum = {2'b00, cut_position[3:0]} + {1'b0, emit_lead};
  assign start_words = cut_words + {2'b00, start_sum[5:4]} - {1'b0, shift_words};

  // Offer the segment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_push <= 1'b0;
    end else begin
      segment_push <= emit;
    end
  end

  always_ff @(posedge clk) begin
    segment_near <= cut_in_view && start_words[3:2] == 2'b00;
    segment_distance <= start_words;
  end

  always_ff @(posedge clk) begin
    segment_kind <= emit_kind;
    segment_code <= emit_code;
    segment_width <= emit_width;
    segment_value <= emit_value;
    segment_count <= emit_count;
    segment_word <= emit_word;
    segment_bit <= {start_sum[3:0], 3'b000};
    segment_last <= emit_last;
  end

  assign scan_words_ahead = (scan_offset[35:4] >= 32'd7) ? 3'd7 : scan_offset[6:4];

  // Start the checks once reset has settled
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  // Check that the scan stays within the payload
  // Sample on the falling edge, after the reset register has taken its first value, because simulation may start every register at random
  always_ff @(negedge clk) begin
    if ((rst_n && step != STEP_PAGE) && checking && !check_hold) begin
      assert (!page_left_now[35]);
    end
  end

endmodule
