// Filter link staging

module filter_link
  import pdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_early,
  input  logic                  scan_en,

  // Lane words from the decoder
  input  logic                  lane_valid,
  input  logic [LANE_BITS-1:0]  lane_data,
  input  logic [LANE_SLOTS-1:0] lane_keep,
  input  logic                  lane_last,
  output logic                  lane_credit,

  // Filter link
  output logic                  filter_valid,
  input  logic                  filter_ready,
  output logic [LANE_BITS-1:0]  filter_data,
  output logic [LANE_SLOTS-1:0] filter_keep,
  output logic                  filter_last,

  // Values taken in, for the counters
  output logic [$clog2(LANE_SLOTS+1)-1:0] value_count
);

  // The output register is the head entry, so the queue holds one entry fewer
  localparam int QUEUE_ENTRIES = STAGE_ENTRIES - 1;
  localparam int COUNT_BITS = $clog2(QUEUE_ENTRIES + 1);
  localparam int WORD_BITS = LANE_BITS + LANE_SLOTS + 1;
  localparam int VALUE_COUNT_BITS = $clog2(LANE_SLOTS + 1);

  // The read select and the empty flag are copied for each value slot, so
  // that each copy drives a quarter of the output word
  localparam int SLICES = LANE_SLOTS;
  localparam int SLICE_BITS = LANE_BITS / SLICES;

  logic [WORD_BITS-1:0]  lane_word;
  logic [WORD_BITS-1:0]  queue [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] write_select;
  logic [SLICES-1:0][QUEUE_ENTRIES-1:0] read_select;
  logic [SLICES-1:0]     slice_empty;
  logic [WORD_BITS-1:0]  queue_head;
  logic [COUNT_BITS-1:0] queue_count;
  logic [COUNT_BITS-1:0] queue_count_next;
  logic                  queue_empty;
  logic                  queue_write;
  logic                  queue_read;

  logic                  out_valid;
  logic [WORD_BITS-1:0]  out_word;
  logic                  out_load;
  logic                  out_clk;
  logic                  take;
  logic                  queue_empty_next;

  // Next queue state with the output word held (0) or taken (1)
  logic [1:0]            held_open;
  logic [1:0]            held_load;
  logic [1:0]            held_read;
  logic [1:0]            held_write;
  logic [COUNT_BITS-1:0] held_count [2];
  logic [1:0]            held_empty;

  logic [VALUE_COUNT_BITS-1:0] keep_count;

  assign lane_word = {lane_last, lane_keep, lane_data};

  // Drive the port straight from the valid flop
  assign filter_valid = out_valid;
  assign take = out_valid & filter_ready;

  // Fill the output register from the queue, or straight from the lane
  // The queue's next state is worked out for a held and for a taken word,
  // and filter_ready picks one in the last gate, because it arrives late
  // in the cycle and is far from most of the queue's flops.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      held_open[r] = ~out_valid | (r == 1);
      held_load[r] = held_open[r] & (~queue_empty | lane_valid);
      held_read[r] = held_open[r] & ~queue_empty;
      held_write[r] = lane_valid & ~(held_open[r] & queue_empty);
      held_count[r] = queue_count + COUNT_BITS'(held_write[r]) - COUNT_BITS'(held_read[r]);
      held_empty[r] = (held_count[r] == '0);
    end
  end

  assign out_load = filter_ready ? held_load[1] : held_load[0];
  assign queue_read = filter_ready ? held_read[1] : held_read[0];
  assign queue_write = filter_ready ? held_write[1] : held_write[0];
  assign queue_count_next = filter_ready ? held_count[1] : held_count[0];
  assign queue_empty_next = filter_ready ? held_empty[1] : held_empty[0];

  // Count the values of each lane word
  always_comb begin
    keep_count = '0;
    for (int s = 0; s < LANE_SLOTS; s++) begin
      keep_count = keep_count + VALUE_COUNT_BITS'(lane_keep[s]);
    end
  end

  // Queue state, credit and value count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= QUEUE_ENTRIES'(1);
      read_select <= {SLICES{QUEUE_ENTRIES'(1)}};
      queue_count <= '0;
      // Keep the empty flag in a flop of its own, because it selects every bit of the output word
      queue_empty <= 1'b1;
      slice_empty <= '1;
      lane_credit <= 1'b0;
      value_count <= '0;
    end else begin
      if (queue_write) begin
        write_select <= {write_select[QUEUE_ENTRIES-2:0], write_select[QUEUE_ENTRIES-1]};
      end
      if (queue_read) begin
        for (int c = 0; c < SLICES; c++) begin
          read_select[c] <= {read_select[c][QUEUE_ENTRIES-2:0], read_select[c][QUEUE_ENTRIES-1]};
        end
      end
      queue_count <= queue_count_next;
      queue_empty <= queue_empty_next;
      slice_empty <= {SLICES{queue_empty_next}};
      lane_credit <= take;
      value_count <= lane_valid ? keep_count : '0;
    end
  end

  // Clear the valid flop from the stage ahead, so that it falls one edge
  // before the queue and its decoder enter reset, and hold it low until they
  // have left it. Keep it on the ungated clock and out of the output word's
  // gate, which opens only on the later stage.
  always_ff @(posedge clk) begin
    if (!rst_n_early) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rst_n & (out_load | (out_valid & ~take));
    end
  end

  // Queue entries
  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : gen_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] entry;

    clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (queue_write & write_select[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= lane_word;
    end

    assign queue[e] = entry;
  end

  // Read the head entry, each slot by its own select, keep and last by the first
  always_comb begin
    queue_head = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      for (int c = 0; c < SLICES; c++) begin
        queue_head[c*SLICE_BITS +: SLICE_BITS] = queue_head[c*SLICE_BITS +: SLICE_BITS]
          | (queue[e][c*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{read_select[c][e]}});
      end
      queue_head[WORD_BITS-1:LANE_BITS] = queue_head[WORD_BITS-1:LANE_BITS]
        | (queue[e][WORD_BITS-1:LANE_BITS] & {(WORD_BITS-LANE_BITS){read_select[0][e]}});
    end
  end

  // Output register
  clock_gate u_out_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int c = 0; c < SLICES; c++) begin
      out_word[c*SLICE_BITS +: SLICE_BITS] <= slice_empty[c] ? lane_word[c*SLICE_BITS +: SLICE_BITS]
                                                             : queue_head[c*SLICE_BITS +: SLICE_BITS];
    end
  end

  // Reset keep and last, so that no control output is unknown after reset
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_word[WORD_BITS-1:LANE_BITS] <= '0;
    end else begin
      out_word[WORD_BITS-1:LANE_BITS] <= queue_empty ? lane_word[WORD_BITS-1:LANE_BITS] : queue_head[WORD_BITS-1:LANE_BITS];
    end
  end

  assign {filter_last, filter_keep, filter_data} = out_word;

  // Invariants
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  assert property (@(posedge clk) (checking && rst_n) |-> (queue_count <= COUNT_BITS'(QUEUE_ENTRIES)));
  assert property (@(posedge clk) (checking && rst_n && queue_write && !queue_read) |-> (queue_count < COUNT_BITS'(QUEUE_ENTRIES)));
  assert property (@(posedge clk) (checking && rst_n) |-> (int'(queue_count) + int'(out_valid) <= STAGE_ENTRIES));
  assert property (@(posedge clk) (checking && rst_n) |-> (queue_empty == (queue_count == '0)));
  assert property (@(posedge clk) (checking && rst_n) |-> (slice_empty == {SLICES{queue_empty}}));
  assert property (@(posedge clk) (checking && rst_n) |-> (read_select == {SLICES{read_select[0]}}));

  // Port quiet from the edge before the reset to the edge that ends it
  assert property (@(posedge clk) (checking && !rst_n) |-> !filter_valid);
  assert property (@(posedge clk) (checking && !$past(rst_n)) |-> !filter_valid);
  assert property (@(posedge clk) (checking && !rst_n_early) |=> !filter_valid);

endmodule
