// Page dispatcher

module page_dispatcher
  import pdc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               rst_n_early,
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
  localparam int WORD_KEEP_BITS = LINK_BITS / 8;

  // The input register and its skid entry are two equal entries, written
  // in turn straight from the port and read in turn, so no decision about
  // the adapters reaches their wide enables or data selects.
  localparam int ENTRIES = 2;

  // The read pointer is copied for each 64-bit slice of the beat, so that
  // each copy drives one slice of the read select
  localparam int SLICES = 8;
  localparam int SLICE_BITS = BEAT_BITS / SLICES;

  logic                     ready;
  logic                     accept;
  logic                     pop;
  logic [1:0]               count;
  logic [1:0]               count_next;
  logic                     write_pointer;
  logic                     read_pointer;
  logic [SLICES-1:0]        slice_pointer;
  logic [3:0]               arriving_words;
  logic [DECODERS-1:0]      arriving_target;

  logic [BEAT_BITS-1:0]     entry_data [ENTRIES];
  logic [3:0]               entry_words [ENTRIES];
  logic                     entry_last [ENTRIES];
  logic [DECODERS-1:0]      entry_target [ENTRIES];

  logic                     head_valid;
  logic [BEAT_BITS-1:0]     head_data;
  logic [3:0]               head_words;
  logic                     head_last;
  logic [DECODERS-1:0]      head_target;
  logic [DECODERS-1:0]      request;
  logic [DECODERS-1:0]      request_next;
  logic [DECODERS-1:0]      adapter_ready;
  logic [DECODERS-1:0]      adapter_write;

  // Next count and target, by dma_tvalid and then by pop
  logic [1:0][1:0][1:0]     step_count;
  logic [1:0][1:0][DECODERS-1:0] step_request;

  // Drive the port straight from the ready flop
  assign dma_tready = ready;
  assign accept = dma_tvalid & ready;

  // Mark the words of a last beat that carry data, and decode the target
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      arriving_words[w] = ~dma_tlast | (dma_tkeep[w*WORD_KEEP_BITS +: WORD_KEEP_BITS] != '0);
    end
  end

  assign arriving_target = DECODERS'(1) << dma_tdest;

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] data;
    logic [3:0]           words;
    logic                 last;
    logic [DECODERS-1:0]  target;

    clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (accept & (write_pointer == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= dma_tdata;
      words <= arriving_words;
      last <= dma_tlast;
      target <= arriving_target;
    end

    assign entry_data[e] = data;
    assign entry_words[e] = words;
    assign entry_last[e] = last;
    assign entry_target[e] = target;
  end

  // Read the oldest entry
  assign head_valid = (count != '0);
  always_comb begin
    for (int c = 0; c < SLICES; c++) begin
      head_data[c*SLICE_BITS +: SLICE_BITS] = entry_data[slice_pointer[c]][c*SLICE_BITS +: SLICE_BITS];
    end
  end

  assign head_words = entry_words[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_target = entry_target[read_pointer];

  // Write the head into its adapter when the adapter's registered ready allows
  assign adapter_write = request & adapter_ready;
  assign pop = (adapter_write != '0);

  // Register the head's target, so that the write decision is two gates from flops.
  // The next head is the arriving beat when nothing else is left in the entries.
  // The next count and target are worked out for each value of dma_tvalid
  // and pop, which then pick one in the last gates, because dma_tvalid
  // comes late from its port and pop from the adapters across the region.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int p = 0; p < 2; p++) begin
        step_count[a][p] = count + 2'(ready & (a == 1)) - 2'(p);
        if (step_count[a][p] == '0) begin
          step_request[a][p] = '0;
        end else if (count == 2'(p)) begin
          step_request[a][p] = arriving_target;
        end else begin
          step_request[a][p] = entry_target[read_pointer ^ 1'(p)];
        end
      end
    end
  end

  assign count_next = dma_tvalid ? step_count[1][pop] : step_count[0][pop];
  assign request_next = dma_tvalid ? step_request[1][pop] : step_request[0][pop];

  // Input control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      slice_pointer <= '0;
      request <= '0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      slice_pointer <= slice_pointer ^ {SLICES{pop}};
      request <= request_next;
    end
  end

  // Clear ready from the stage ahead, so that it falls one edge before the
  // entries and adapters enter reset, and hold it low until they have left it.
  // Keep it on the ungated clock, so that no enable can skip the clearing edge.
  always_ff @(posedge clk) begin
    if (!rst_n_early) begin
      ready <= 1'b0;
    end else begin
      ready <= rst_n & (count_next != 2'(ENTRIES));
    end
  end

  // Adapters
  for (genvar i = 0; i < DECODERS; i++) begin : gen_adapter
    link_adapter u_adapter (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write       (adapter_write[i]),
      .beat_data   (head_data),
      .beat_words  (head_words),
      .beat_last   (head_last),
      .ready       (adapter_ready[i]),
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

  assert property (@(posedge clk) (checking && rst_n && accept) |-> (count < 2'(ENTRIES)));
  assert property (@(posedge clk) checking |-> (accept == (dma_tvalid && dma_tready)));
  assert property (@(posedge clk) (checking && rst_n && $past(rst_n)) |-> (ready == (count < 2'(ENTRIES))));
  assert property (@(posedge clk) (checking && rst_n) |-> (count <= 2'(ENTRIES)));
  assert property (@(posedge clk) (checking && rst_n) |-> (slice_pointer == {SLICES{read_pointer}}));
  assert property (@(posedge clk) (checking && rst_n) |-> (request == (head_valid ? head_target : '0)));

  // Port quiet from the edge before the reset to the edge that ends it
  assert property (@(posedge clk) (checking && !rst_n) |-> !dma_tready);
  assert property (@(posedge clk) (checking && !$past(rst_n)) |-> !dma_tready);
  assert property (@(posedge clk) (checking && !rst_n_early) |=> !dma_tready);

endmodule
