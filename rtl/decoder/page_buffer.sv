// Page buffer

module page_buffer
  import pdc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 check_hold,
  input  logic                 scan_en,
  input  logic                 link_valid,
  input  logic [LINK_BITS-1:0] link_data,
  input  logic                 link_last,
  output logic                 link_credit,
  output logic                 word_valid,
  output logic [LINK_BITS-1:0] word_data,
  input  logic                 word_take,
  output logic                 page_arrived,
  output logic                 empty
);

  // The queue covers the two-cycle read latency plus the cycle of the read decision
  localparam int QUEUE_WORDS = 4;
  localparam int HOLD_WORDS = 2;

  // Link receiver
  logic                 receive_valid;
  logic [LINK_BITS-1:0] receive_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_valid <= 1'b0;
      page_arrived <= 1'b0;
    end else begin
      receive_valid <= link_valid;
      page_arrived <= link_valid & link_last;
    end
  end

  always_ff @(posedge clk) begin
    receive_data <= link_data;
  end

  // Buffer state
  logic [LINK_BITS-1:0] hold_data [HOLD_WORDS];
  logic                 hold_first;
  logic                 hold_next;
  logic [1:0]           hold_count;
  logic [7:0]           read_address;
  logic [7:0]           write_address;
  logic [8:0]           stored_count;
  logic                 read_in_macro;
  logic                 read_in_wrapper;
  logic                 read_data_select;
  logic [2:0]           queue_reserved;

  // Port rule
  logic hold_full;
  logic read_issue;
  logic hold_write;

  assign hold_full = hold_count == 2'(HOLD_WORDS);
  assign read_issue = (stored_count != 9'd0) & (queue_reserved < 3'(QUEUE_WORDS)) & ~hold_full;
  assign hold_write = (hold_count != 2'd0) & ~read_issue;

  // Bypass the SRAM while nothing older waits outside the queue
  logic bypass;
  logic hold_push;

  assign bypass = receive_valid
                & (hold_count == 2'd0)
                & (stored_count == 9'd0)
                & ~read_in_macro
                & ~read_in_wrapper
                & (queue_reserved < 3'(QUEUE_WORDS));
  assign hold_push = receive_valid & ~bypass;

  // Holding FIFO pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_first <= 1'b0;
      hold_next <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      if (hold_write) begin
        hold_first <= ~hold_first;
      end

      if (hold_push) begin
        hold_next <= ~hold_next;
      end

      hold_count <= hold_count + {1'b0, hold_push} - {1'b0, hold_write};
    end
  end

  // Holding FIFO words
  for (genvar i = 0; i < HOLD_WORDS; i++) begin : g_hold
    logic hold_gated_clk;

    clock_gate u_hold_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (hold_push & (hold_next == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (hold_gated_clk)
    );

    logic [LINK_BITS-1:0] word;

    always_ff @(posedge hold_gated_clk) begin
      word <= receive_data;
    end

    assign hold_data[i] = word;
  end

  // Circular buffer pointers and read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= 8'd0;
      write_address <= 8'd0;
      stored_count <= 9'd0;
      read_in_macro <= 1'b0;
      read_in_wrapper <= 1'b0;
    end else begin
      if (read_issue) begin
        read_address <= read_address + 8'd1;
      end

      if (hold_write) begin
        write_address <= write_address + 8'd1;
      end

      if (hold_write) begin
        stored_count <= stored_count + 9'd1;
      end else if (read_issue) begin
        stored_count <= stored_count - 9'd1;
      end

      read_in_macro <= read_issue;
      read_in_wrapper <= read_in_macro;
    end
  end

  // Drive the wide read data select from a copy of the last read stage, to keep its load off the port rule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_select <= 1'b0;
    end else begin
      read_data_select <= read_in_macro;
    end
  end

  // Count queue words and reads in flight
  logic word_taken;

  assign word_taken = word_valid & word_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_reserved <= 3'd0;
    end else if (read_issue | bypass) begin
      if (!word_taken) begin
        queue_reserved <= queue_reserved + 3'd1;
      end
    end else if (word_taken) begin
      queue_reserved <= queue_reserved - 3'd1;
    end
  end

  // Buffer SRAM
  logic [LINK_BITS-1:0] sram_rdata;

  sram_256x128 u_sram (
    .clk    (clk),
    .enable (read_issue | hold_write),
    .write  (hold_write),
    .addr   (read_issue ? read_address : write_address),
    .wdata  (hold_data[hold_first]),
    .rdata  (sram_rdata)
  );

  // Read-ahead queue
  page_buffer_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .check_hold (check_hold),
    .scan_en    (scan_en),
    .push_valid (read_in_wrapper | bypass),
    .push_data  (read_data_select ? sram_rdata : receive_data),
    .head_valid (word_valid),
    .head_data  (word_data),
    .head_take  (word_take)
  );

  // Return one credit for each word taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit <= 1'b0;
    end else begin
      link_credit <= word_taken;
    end
  end

  assign empty = ~receive_valid
               & (hold_count == 2'd0)
               & (stored_count == 9'd0)
               & (queue_reserved == 3'd0);

  // Check buffer bounds
  logic [9:0] held_words;

  assign held_words = {9'd0, receive_valid}
                    + {8'd0, hold_count}
                    + {1'b0, stored_count}
                    + {7'd0, queue_reserved};

  // Start the checks once reset has settled
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  hold_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checking || check_hold)
    hold_push |-> !hold_full || hold_write);

  sram_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checking || check_hold)
    hold_write |-> stored_count < 9'(BUFFER_WORDS));

  credit_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checking || check_hold)
    held_words <= 10'(LINK_CREDITS));

  queue_bound : assert property (@(posedge clk) disable iff (!rst_n || !checking || check_hold)
    queue_reserved <= 3'(QUEUE_WORDS));

endmodule
