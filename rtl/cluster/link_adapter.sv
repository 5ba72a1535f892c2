// Link adapter

module link_adapter
  import pdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Beat from the dispatcher
  input  logic                   write,
  input  logic [4*LINK_BITS-1:0] beat_data,
  input  logic [3:0]             beat_words,
  input  logic                   beat_last,
  output logic                   ready,

  // Link toward the decoder
  output logic                   link_valid,
  output logic [LINK_BITS-1:0]   link_data,
  output logic                   link_last,
  input  logic                   link_credit
);

  localparam int CREDIT_BITS = $clog2(LINK_CREDITS + 1);

  // The word select is copied for each 32-bit quarter of the link word, so
  // that each copy drives 32 bits of the word mux
  localparam int SLICES = 4;
  localparam int SLICE_BITS = LINK_BITS / SLICES;

  logic [4*LINK_BITS-1:0] buffer_data;
  logic                   buffer_last;
  logic                   buffer_clk;
  logic [3:0]             waiting;
  logic [3:0]             waiting_next;
  logic [3:0]             select;
  logic [SLICES-1:0][3:0] slice_select;
  logic [3:0]             select_next;
  logic [CREDIT_BITS-1:0] credits;
  logic                   has_credit;
  logic                   has_credit_next;
  logic                   send;
  logic                   sent_last;
  logic                   final_word;
  logic                   ready_next;

  // Send one word every two cycles while a credit is held, the decoder's share of the input bound
  assign send = (waiting != '0) && has_credit && !sent_last;
  assign final_word = (waiting & ~select) == '0;

  // Drive the link from the registered word selects
  always_comb begin
    link_data = '0;
    for (int w = 0; w < 4; w++) begin
      for (int c = 0; c < SLICES; c++) begin
        link_data[c*SLICE_BITS +: SLICE_BITS] = link_data[c*SLICE_BITS +: SLICE_BITS]
          | (buffer_data[w*LINK_BITS + c*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{slice_select[c][w]}});
      end
    end
  end

  assign link_valid = send;
  assign link_last = send & buffer_last & final_word;

  // Find the words left after this cycle
  always_comb begin
    if (write) begin
      waiting_next = beat_words;
    end else if (send) begin
      waiting_next = waiting & ~select;
    end else begin
      waiting_next = waiting;
    end
  end

  // Pick the lowest word still waiting
  assign select_next = waiting_next & ~(waiting_next - 4'd1);

  // Predict the credit flag without the count's carry chain
  assign has_credit_next = link_credit | (credits[CREDIT_BITS-1:1] != '0) | (credits[0] & ~send);

  // Predict whether the buffer can take a beat next cycle. It can when it
  // is empty, or when its only word left will be sent then, which needs a
  // credit and no word sent in this cycle.
  assign ready_next = (waiting_next == '0) | ((waiting_next == select_next) & has_credit_next & ~send);

  // Word and credit state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      select <= '0;
      slice_select <= '0;
      credits <= CREDIT_BITS'(LINK_CREDITS);
      has_credit <= 1'b1;
      sent_last <= 1'b0;
      ready <= 1'b1;
    end else begin
      waiting <= waiting_next;
      select <= select_next;
      slice_select <= {SLICES{select_next}};
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(link_credit);
      has_credit <= has_credit_next;
      sent_last <= send;
      ready <= ready_next;
    end
  end

  // Beat buffer
  clock_gate u_buffer_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data <= beat_data;
    buffer_last <= beat_last;
  end

  // Invariants
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  assert property (@(posedge clk) (checking && rst_n) |-> (credits <= CREDIT_BITS'(LINK_CREDITS)));
  assert property (@(posedge clk) (checking && rst_n) |-> (has_credit == (credits != '0)));
  assert property (@(posedge clk) (checking && rst_n) |-> (select == (waiting & ~(waiting - 4'd1))));
  assert property (@(posedge clk) (checking && rst_n) |-> (slice_select == {SLICES{select}}));
  assert property (@(posedge clk) (checking && rst_n && write) |-> ready);
  assert property (@(posedge clk) (checking && rst_n) |-> (ready == ((waiting == '0) | (send & final_word))));
  assert property (@(posedge clk) (checking && rst_n && sent_last) |-> !send);

endmodule
