// Page dispatcher

module page_dispatcher
  import pdc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               rst_n_early,
  input  logic                               reset_async_n,
  input  logic                               scan_en,

  // DMA link
  input  logic                               dma_tvalid,
  output logic                               dma_tready,
  input  logic [4*LINK_BITS-1:0]             dma_tdata,
  input  logic [4*LINK_BITS/8-1:0]           dma_tkeep,
  input  logic                               dma_tlast,
  input  logic [$clog2(DECODERS)-1:0]        dma_tdest,

  // Link words, one link per decoder
  output logic [DECODERS-1:0]                link_valid,
  output logic [DECODERS-1:0][LINK_BITS-1:0] link_data,
  output logic [DECODERS-1:0]                link_last,
  input  logic [DECODERS-1:0]                link_credit
);

  localparam int BEAT_BITS = 4 * LINK_BITS;
  localparam int KEEP_BITS = BEAT_BITS / 8;
  localparam int WORD_KEEP_BITS = LINK_BITS / 8;
  localparam int DEST_BITS = $clog2(DECODERS);

  logic                 ready;
  logic                 accept;
  logic                 pop;
  logic [DECODERS-1:0]  adapter_free;

  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic [KEEP_BITS-1:0] head_keep;
  logic                 head_last;
  logic [DEST_BITS-1:0] head_dest;
  logic [3:0]           head_words;
  logic                 head_load;
  logic                 head_from_skid;
  logic                 head_clk;

  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_data;
  logic [KEEP_BITS-1:0] skid_keep;
  logic                 skid_last;
  logic [DEST_BITS-1:0] skid_dest;
  logic                 skid_load;
  logic                 skid_clk;

  logic                 skid_valid_next;

  // Take a beat only while ready and out of reset
  assign dma_tready = ready & reset_async_n;
  assign accept = dma_tvalid & dma_tready;

  // Move the head beat when its adapter has room
  assign pop = head_valid & adapter_free[head_dest];

  // Steer the arriving beat
  assign head_from_skid = pop & skid_valid;
  assign head_load = head_from_skid | (accept & (~head_valid | pop));
  assign skid_load = accept & head_valid & ~pop;
  assign skid_valid_next = skid_load | (skid_valid & ~pop);

  // Input control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      // Follow the stage ahead so that ready rises on the edge that ends the reset
      ready <= rst_n_early;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
      skid_valid <= skid_valid_next;
      ready <= ~skid_valid_next;
    end
  end

  // Head register
  clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_skid) begin
      head_data <= skid_data;
      head_keep <= skid_keep;
      head_last <= skid_last;
      head_dest <= skid_dest;
    end else begin
      head_data <= dma_tdata;
      head_keep <= dma_tkeep;
      head_last <= dma_tlast;
      head_dest <= dma_tdest;
    end
  end

  // Skid entry
  clock_gate u_skid_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= dma_tdata;
    skid_keep <= dma_tkeep;
    skid_last <= dma_tlast;
    skid_dest <= dma_tdest;
  end

  // Drop the empty words of a last beat
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      head_words[w] = ~head_last | (head_keep[w*WORD_KEEP_BITS +: WORD_KEEP_BITS] != '0);
    end
  end

  // Adapters
  for (genvar i = 0; i < DECODERS; i++) begin : gen_adapter
    link_adapter u_adapter (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write       (pop && head_dest == DEST_BITS'(i)),
      .beat_data   (head_data),
      .beat_words  (head_words),
      .beat_last   (head_last),
      .free        (adapter_free[i]),
      .link_valid  (link_valid[i]),
      .link_data   (link_data[i]),
      .link_last   (link_last[i]),
      .link_credit (link_credit[i])
    );
  end

  // Invariants
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  assert property (@(posedge clk) (checking && rst_n && accept) |-> !skid_valid);
  assert property (@(posedge clk) (checking && rst_n) |-> (ready == !skid_valid));
  assert property (@(posedge clk) (checking && !rst_n) |-> !dma_tready);

endmodule
