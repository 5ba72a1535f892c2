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
  output logic                   free,

  // Link toward the decoder
  output logic                   link_valid,
  output logic [LINK_BITS-1:0]   link_data,
  output logic                   link_last,
  input  logic                   link_credit
);

  localparam int CREDIT_BITS = $clog2(LINK_CREDITS + 1);

  logic [4*LINK_BITS-1:0] buffer_data;
  logic                   buffer_last;
  logic                   buffer_clk;
  logic [3:0]             waiting;
  logic [3:0]             waiting_after;
  logic [1:0]             word;
  logic [CREDIT_BITS-1:0] credits;
  logic                   send;
  logic                   sent_last;

  // Pick the lowest word still waiting
  always_comb begin
    if (waiting[0]) begin
      word = 2'd0;
    end else if (waiting[1]) begin
      word = 2'd1;
    end else if (waiting[2]) begin
      word = 2'd2;
    end else begin
      word = 2'd3;
    end
  end

  assign waiting_after = waiting & (waiting - 4'd1);

  // Send one word every two cycles while a credit is held, the decoder's share of the input bound
  assign send = (waiting != '0) && (credits != '0) && !sent_last;
  assign link_valid = send;
  assign link_data = buffer_data[word*LINK_BITS +: LINK_BITS];
  assign link_last = send & buffer_last & (waiting_after == '0);

  // Free the buffer on the cycle its last word leaves
  assign free = (waiting == '0) | (send & (waiting_after == '0));

  // Word and credit state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      credits <= CREDIT_BITS'(LINK_CREDITS);
      sent_last <= 1'b0;
    end else begin
      sent_last <= send;
      if (write) begin
        waiting <= beat_words;
      end else if (send) begin
        waiting <= waiting_after;
      end
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(link_credit);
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
  assert property (@(posedge clk) (checking && rst_n) |-> !(credits == '0 && send));
  assert property (@(posedge clk) (checking && rst_n && write) |-> free);
  assert property (@(posedge clk) (checking && rst_n && sent_last) |-> !send);

endmodule
