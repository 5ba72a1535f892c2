// Page buffer read-ahead queue

module page_buffer_queue
  import pdc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 check_hold,
  input  logic                 scan_en,
  input  logic                 push_valid,
  input  logic [LINK_BITS-1:0] push_data,
  output logic                 head_valid,
  output logic [LINK_BITS-1:0] head_data,
  input  logic                 head_take
);

  // The head register drives the aligner directly, and three more words wait behind it
  localparam int TAIL_WORDS = 3;

  logic [LINK_BITS-1:0] tail_data [TAIL_WORDS];
  logic [1:0]           tail_first;
  logic [1:0]           tail_next;
  logic [1:0]           tail_count;

  // Head and tail moves
  logic head_load;
  logic tail_pop;
  logic head_from_push;
  logic tail_push;

  assign head_load = ~head_valid | head_take;
  assign tail_pop = head_load & (tail_count != 2'd0);
  assign head_from_push = head_load & (tail_count == 2'd0) & push_valid;
  assign tail_push = push_valid & ~head_from_push;

  // Head valid and tail pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_first <= 2'd0;
      tail_next <= 2'd0;
      tail_count <= 2'd0;
    end else begin
      if (head_load) begin
        head_valid <= tail_pop | head_from_push;
      end

      if (tail_pop) begin
        tail_first <= (tail_first == 2'(TAIL_WORDS - 1)) ? 2'd0 : tail_first + 2'd1;
      end

      if (tail_push) begin
        tail_next <= (tail_next == 2'(TAIL_WORDS - 1)) ? 2'd0 : tail_next + 2'd1;
      end

      tail_count <= tail_count + {1'b0, tail_push} - {1'b0, tail_pop};
    end
  end

  // Head word
  logic head_gated_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (tail_pop | head_from_push),
    .scan_en   (scan_en),
    .gated_clk (head_gated_clk)
  );

  // Pick the oldest tail word
  logic [LINK_BITS-1:0] tail_oldest;

  always_comb begin
    tail_oldest = '0;
    for (int i = 0; i < TAIL_WORDS; i++) begin
      if (tail_first == 2'(i)) begin
        tail_oldest = tail_oldest | tail_data[i];
      end
    end
  end

  // Select on the tail alone, so that the late take reaches only the gate enable
  always_ff @(posedge head_gated_clk) begin
    head_data <= (tail_count != 2'd0) ? tail_oldest : push_data;
  end

  // Tail words
  for (genvar i = 0; i < TAIL_WORDS; i++) begin : g_tail
    logic tail_gated_clk;

    clock_gate u_tail_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (tail_push & (tail_next == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (tail_gated_clk)
    );

    logic [LINK_BITS-1:0] word;

    always_ff @(posedge tail_gated_clk) begin
      word <= push_data;
    end

    assign tail_data[i] = word;
  end

  // Start the checks once reset has settled
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  // Check queue bounds
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checking || check_hold)
    tail_push |-> (tail_count < 2'(TAIL_WORDS)) || tail_pop);

  take_without_word : assert property (@(posedge clk) disable iff (!rst_n || !checking || check_hold)
    head_take |-> head_valid);

endmodule
