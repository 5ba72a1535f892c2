// Segment issue point

module segment_issue
  import pdc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               check_hold,

  input  logic               head_valid,
  input  group_kind_t        head_kind,
  input  logic [3:0]         head_code,
  input  logic [6:0]         head_width,
  input  logic [63:0]        head_value,
  input  logic [31:0]        head_count,
  input  logic [31:0]        head_word,
  input  logic [6:0]         head_bit,
  input  logic               head_last,
  input  logic               head_direct,
  input  logic [3:0]         head_distance,
  output logic               head_pop,

  input  logic [31:0]        base_word,
  input  logic [1:0]         word_count,
  input  logic [6:0]         offset_issue,
  input  logic               seeking,
  input  logic [2:0]         shift_words,

  output logic               advance,
  output logic [7:0]         group_length,
  output logic               load,
  output logic [1:0]         load_words,
  output logic [3:0][7:0]    load_offset,
  output logic               seek_load,
  output logic [31:0]        seek_words,
  output logic               drop_enable,

  input  logic               gather_slot_free,
  input  logic               lane_slot_free,

  output logic               issue_valid,
  output group_kind_t        issue_kind,
  output logic [2:0]         issue_count,
  output logic               issue_last,
  output logic [9:0]         issue_dict_base,
  output logic [63:0]        issue_value,
  output logic               issue_constant,
  output logic [63:0]        issue_mask,
  output logic [3:0]         issue_code
);

  localparam int GATHER_CREDIT_BITS = $clog2(GATHER_QUEUE_GROUPS + 1);
  localparam int LANE_CREDIT_BITS = $clog2(LANE_FIFO_GROUPS + 1);

  // Shape the groups of the head segment
  logic [2:0]      head_lanes;
  logic [7:0]      head_triple;
  logic [7:0]      head_length;
  logic [7:0]      head_last_length;
  logic [3:0][7:0] head_start;
  logic [63:0]     head_mask;
  logic            head_single;

  always_comb begin
    if (head_width <= 7'd32) begin
      head_lanes = 3'(ROW_LANES);
    end else if (head_width <= 7'd42) begin
      head_lanes = (ROW_LANES < 3) ? 3'(ROW_LANES) : 3'd3;
    end else begin
      head_lanes = (ROW_LANES < 2) ? 3'(ROW_LANES) : 3'd2;
    end
  end

  assign head_triple = {1'b0, head_width} + {head_width, 1'b0};

  always_comb begin
    case (head_lanes)
      3'd1: head_length = {1'b0, head_width};
      3'd2: head_length = {head_width, 1'b0};
      3'd3: head_length = head_triple;
      default: head_length = {head_width[5:0], 2'b00};
    endcase
  end

  always_comb begin
    case (head_count[2:0])
      3'd1: head_last_length = {1'b0, head_width};
      3'd2: head_last_length = {head_width, 1'b0};
      3'd3: head_last_length = head_triple;
      default: head_last_length = {head_width[5:0], 2'b00};
    endcase
  end

  // Start each lane one field further on
  assign head_start[0] = {1'b0, head_bit};
  assign head_start[1] = {1'b0, head_bit} + {1'b0, head_width};
  assign head_start[2] = {1'b0, head_bit} + {head_width, 1'b0};
  assign head_start[3] = {1'b0, head_bit} + head_triple;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      head_mask[i] = head_width > 7'(i);
    end
  end

  assign head_single = head_count <= {29'd0, head_lanes};

  // Next segment
  logic            next_valid;
  group_kind_t     next_kind;
  logic [3:0]      next_code;
  logic [6:0]      next_width;
  logic [63:0]     next_value;
  logic [31:0]     next_count;
  logic [28:0]     next_count_less;
  logic            next_last;
  logic [2:0]      next_lanes;
  logic [7:0]      next_triple;
  logic [7:0]      next_length;
  logic [7:0]      next_last_length;
  logic [3:0][7:0] next_start;
  logic [63:0]     next_mask;
  logic            next_single;
  logic [31:0]     next_word;
  logic [3:0]      next_distance;

  // Current segment
  logic            current_valid;
  group_kind_t     current_kind;
  logic [3:0]      current_code;
  logic [6:0]      current_width;
  logic [63:0]     current_value;
  logic            current_constant;
  logic [63:0]     current_mask;
  logic [31:0]     current_remaining;
  logic [28:0]     current_remaining_less;
  logic [2:0]      current_lanes;
  logic [7:0]      current_triple;
  logic [7:0]      current_length;
  logic [7:0]      current_last_length;
  logic            current_final;
  logic            current_page_last;
  logic [9:0]      current_dict_base;

  // Find room downstream
  logic [GATHER_CREDIT_BITS-1:0] gather_credits;
  logic [LANE_CREDIT_BITS-1:0]   lane_credits;
  logic                          credit_ok;

  assign credit_ok = (gather_credits != '0) && (current_kind == GROUP_DICT_WRITE || lane_credits != '0);

  // Decide the issue
  logic [8:0] need_end;
  logic       data_ok;
  logic       issue;
  logic       finish;
  logic       take_next;
  logic       next_near;
  logic       next_constant;

  assign need_end = {2'b00, offset_issue} + {1'b0, current_final ? current_last_length : current_length};
  assign data_ok = current_constant
                 | (~seeking & (word_count != 2'd0) & ((word_count != 2'd1) | (need_end <= 9'd128)));
  assign issue = current_valid & credit_ok & data_ok;
  assign finish = issue & current_final;
  assign take_next = next_valid & (~current_valid | finish);

  // Load a fresh segment straight from the scanner when nothing waits ahead of it
  logic direct;

  assign direct = head_direct & (head_distance <= {2'b00, word_count}) & ~next_valid & (~current_valid | finish);
  assign next_near = (next_distance[3:2] == 2'd0) & (next_distance[1:0] <= word_count);
  assign next_constant = next_width == 7'd0;

  // Drive the aligner
  assign advance = issue & ~current_final & ~current_constant;
  assign group_length = current_length;
  assign load = (take_next & next_near) | direct;
  assign load_words = direct ? head_distance[1:0] : next_distance[1:0];
  assign load_offset = direct ? head_start : next_start;
  assign seek_load = take_next & ~next_near & ~next_constant;
  assign seek_words = next_word - base_word;
  assign drop_enable = ~(current_valid & ~current_constant) & ~next_valid & ~head_valid;

  // Fill the next segment
  logic        fill_next;
  logic [31:0] distance;
  logic [4:0]  distance_after;

  logic [31:0] head_gap;
  logic [31:0] next_gap;

  assign fill_next = head_valid & ~next_valid & ~direct;
  assign head_pop = fill_next | direct;
  assign head_gap = head_word - base_word;
  assign next_gap = next_word - base_word;
  assign distance = fill_next ? head_gap : next_gap;
  assign distance_after = distance[4:0] - {2'b00, shift_words};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (fill_next) begin
      next_valid <= 1'b1;
    end else if (take_next) begin
      next_valid <= 1'b0;
    end
  end

  // Track the word distance only up to 15, which is far enough to call for a seek
  always_ff @(posedge clk) begin
    if (distance[31:5] != 27'd0 || distance_after > 5'd15) begin
      next_distance <= 4'd15;
    end else begin
      next_distance <= distance_after[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (fill_next) begin
      next_word <= head_word;
      next_kind <= head_kind;
      next_code <= head_code;
      next_width <= head_width;
      next_value <= head_value;
      next_count <= head_count;
      next_count_less <= head_count[31:3] - 29'd1;
      next_last <= head_last;
      next_lanes <= head_lanes;
      next_triple <= head_triple;
      next_length <= (head_width == 7'd0) ? 8'd0 : head_length;
      next_last_length <= head_last_length;
      next_start <= head_start;
      next_mask <= head_mask;
      next_single <= head_single;
    end
  end

  // Step the current segment
  // The count borrows from a wide part kept less one, because a group of at most four never borrows twice in a row
  logic [3:0]  low_after;
  logic [31:0] remaining_after;
  logic [2:0]  count_after;
  logic [7:0]  last_length_after;

  assign low_after = {1'b0, current_remaining[2:0]} - {1'b0, current_lanes};
  assign remaining_after = {low_after[3] ? current_remaining_less : current_remaining[31:3], low_after[2:0]};
  assign count_after = low_after[2:0];

  always_comb begin
    case (count_after)
      3'd1: last_length_after = {1'b0, current_width};
      3'd2: last_length_after = {current_width, 1'b0};
      3'd3: last_length_after = current_triple;
      default: last_length_after = {current_width[5:0], 2'b00};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (take_next || direct) begin
      current_valid <= 1'b1;
    end else if (finish) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      current_kind <= next_kind;
      current_code <= next_code;
      current_width <= next_width;
      current_value <= next_value;
      current_constant <= next_constant;
      current_mask <= next_mask;
      current_remaining <= next_count;
      current_lanes <= next_lanes;
      current_triple <= next_triple;
      current_length <= next_length;
      current_last_length <= next_last_length;
      current_final <= next_single;
      current_page_last <= next_last;
      current_dict_base <= 10'd0;
    end else if (direct) begin
      current_kind <= head_kind;
      current_code <= head_code;
      current_width <= head_width;
      current_value <= head_value;
      current_constant <= head_width == 7'd0;
      current_mask <= head_mask;
      current_remaining <= head_count;
      current_lanes <= head_lanes;
      current_triple <= head_triple;
      current_length <= (head_width == 7'd0) ? 8'd0 : head_length;
      current_last_length <= head_last_length;
      current_final <= head_single;
      current_page_last <= head_last;
      current_dict_base <= 10'd0;
    end else if (issue) begin
      current_remaining <= remaining_after;
      current_last_length <= last_length_after;
      current_final <= (current_remaining[31:4] == 28'd0) && (current_remaining[3:0] <= {current_lanes, 1'b0});
      current_dict_base <= current_dict_base + {7'd0, current_lanes};
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      current_remaining_less <= next_count_less;
    end else if (direct) begin
      current_remaining_less <= head_count[31:3] - 29'd1;
    end else begin
      current_remaining_less <= current_remaining[31:3] - 29'd1;
    end
  end

  // Keep the credit pools
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_credits <= GATHER_CREDIT_BITS'(GATHER_QUEUE_GROUPS);
      lane_credits <= LANE_CREDIT_BITS'(LANE_FIFO_GROUPS);
    end else begin
      gather_credits <= gather_credits - GATHER_CREDIT_BITS'(issue) + GATHER_CREDIT_BITS'(gather_slot_free);
      lane_credits <= lane_credits - LANE_CREDIT_BITS'(issue && current_kind != GROUP_DICT_WRITE)
                    + LANE_CREDIT_BITS'(lane_slot_free);
    end
  end

  // Hand the group to the extractor
  logic is_error;

  assign is_error = current_kind == GROUP_ERROR;
  assign issue_valid = issue;
  assign issue_kind = current_kind;
  assign issue_count = is_error ? 3'd0 : (current_final ? current_remaining[2:0] : current_lanes);
  assign issue_last = is_error | (current_final & current_page_last);
  assign issue_dict_base = current_dict_base;
  assign issue_value = current_value;
  assign issue_constant = current_constant;
  assign issue_mask = current_mask;
  assign issue_code = current_code;

  // Start the checks once reset has settled
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  // Check the credit pools
  // Sample on the falling edge, after the reset register has taken its first value, because simulation may start every register at random
  always_ff @(negedge clk) begin
    if ((rst_n) && checking && !check_hold) begin
      assert (gather_credits <= GATHER_CREDIT_BITS'(GATHER_QUEUE_GROUPS));
      assert (lane_credits <= LANE_CREDIT_BITS'(LANE_FIFO_GROUPS));
    end
  end

endmodule
