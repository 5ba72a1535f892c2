// Bit aligner

module bit_aligner (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               check_hold,

  input  logic               word_valid,
  input  logic [127:0]       word_data,
  output logic               word_take,

  input  logic               advance,
  input  logic [7:0]         group_length,
  input  logic               load,
  input  logic [1:0]         load_words,
  input  logic [3:0][7:0]    load_offset,
  input  logic               seek_load,
  input  logic [31:0]        seek_words,
  input  logic               drop_enable,
  input  logic [2:0]         drop_words,

  output logic [255:0]       window,
  output logic [511:0]       view,
  output logic [2:0]         view_words,
  output logic [1:0]         word_count,
  output logic [31:0]        base_word,
  output logic [3:0][7:0]    offset_copy,
  output logic [6:0]         offset_issue,
  output logic               seeking,
  output logic [2:0]         shift_words
);

  // Held words, the window first
  logic [2:0][127:0] slot;

  assign window = {slot[1], slot[0]};

  // Show the offered word right behind the held words
  logic [2:0][127:0] view_slot;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      view_slot[j] = (2'(j) == word_count) ? word_data : slot[j];
    end
  end

  assign view = {word_data, view_slot[2], view_slot[1], view_slot[0]};
  assign view_words = {1'b0, word_count} + {2'b00, word_valid};

  // Words left to skip, split so that the wide part only ever steps down by one
  logic [2:0]  skip_low;
  logic [28:0] skip_high;
  logic [28:0] skip_high_less;
  logic        skip_high_more;
  logic        skip_high_less_more;

  assign seeking = (skip_low != 3'd0) | skip_high_more;

  // Take a word while a slot is free or a seek drops words
  assign word_take = word_valid & ((word_count != 2'd3) | seeking);

  // Step the offset copies and the issue offset
  // Each extractor has a copy of its own, so that no register drives all four shifters
  logic [3:0][8:0] step_offset;
  logic [7:0]      step_issue;
  logic            loop_shift;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      step_offset[i] = {1'b0, offset_copy[i]} + (advance ? {1'b0, group_length} : 9'd0);
    end
  end

  assign step_issue = {1'b0, offset_issue} + (advance ? group_length : 8'd0);
  assign loop_shift = step_issue[7];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (seek_load || load) begin
        offset_copy[i] <= load_offset[i];
      end else begin
        offset_copy[i] <= loop_shift ? {step_offset[i][8], step_offset[i][6:0]} : step_offset[i][7:0];
      end
    end
    if (seek_load || load) begin
      offset_issue <= load_offset[0][6:0];
    end else begin
      offset_issue <= step_issue[6:0];
    end
  end

  // Choose the words to drop
  logic [1:0] seek_shift;
  logic [1:0] drop_shift;
  logic [1:0] slot_shift;
  logic       skip_beyond;
  logic       drop_beyond;
  logic       discard;

  assign skip_beyond = skip_high_more | (skip_low > {1'b0, word_count});
  assign drop_beyond = drop_words > {1'b0, word_count};
  assign seek_shift = skip_beyond ? word_count : skip_low[1:0];
  assign drop_shift = drop_beyond ? word_count : drop_words[1:0];

  always_comb begin
    if (seeking) begin
      slot_shift = seek_shift;
    end else if (load) begin
      slot_shift = load_words;
    end else if (loop_shift) begin
      slot_shift = 2'd1;
    end else if (drop_enable) begin
      slot_shift = drop_shift;
    end else begin
      slot_shift = 2'd0;
    end
  end

  // Drop the offered word too when a seek goes past every slot
  assign discard = word_take & seeking & skip_beyond;
  assign shift_words = {1'b0, slot_shift} + {2'b00, discard};

  // Move the words
  logic [1:0]        kept;
  logic [5:0][127:0] source;

  assign kept = word_count - slot_shift;
  assign source = {word_data, word_data, word_data, slot};

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (2'(j) < kept) begin
        slot[j] <= source[j + int'(slot_shift)];
      end else if (word_take && !discard && 2'(j) == kept) begin
        slot[j] <= word_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 2'd0;
      base_word <= 32'd0;
      skip_low <= 3'd0;
      skip_high <= 29'd0;
      skip_high_more <= 1'b0;
    end else begin
      word_count <= kept + {1'b0, word_take & ~discard};
      base_word <= base_word + {29'd0, shift_words};
      if (seek_load) begin
        skip_low <= seek_words[2:0];
        skip_high <= seek_words[31:3];
        skip_high_more <= seek_words[31:3] != 29'd0;
      end else if (seeking) begin
        skip_low <= skip_low - shift_words;
        if (shift_words > skip_low) begin
          skip_high <= skip_high_less;
          skip_high_more <= skip_high_less_more;
        end
      end
    end
  end

  // Keep the wide part less one ready a cycle behind, because a seek never borrows twice in a row
  always_ff @(posedge clk) begin
    if (seek_load) begin
      skip_high_less <= seek_words[31:3] - 29'd1;
      skip_high_less_more <= seek_words[31:3] > 29'd1;
    end else begin
      skip_high_less <= skip_high - 29'd1;
      skip_high_less_more <= skip_high > 29'd1;
    end
  end

  // Start the checks once reset has settled
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  // Check the window moves
  // Sample on the falling edge, after the reset register has taken its first value, because simulation may start every register at random
  always_ff @(negedge clk) begin
    if ((rst_n) && checking && !check_hold) begin
      assert ({1'b0, slot_shift} <= {1'b0, word_count});
      assert (!(seeking && (load || seek_load)));
    end
  end

endmodule
