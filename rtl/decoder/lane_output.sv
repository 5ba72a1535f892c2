// Lane output

module lane_output
  import pdc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  check_hold,
  input  logic                                  scan_en,
  input  logic                                  in_valid,
  input  logic [LANE_SLOTS-1:0][VALUE_BITS-1:0] in_data,
  input  logic [2:0]                            in_count,
  input  logic                                  in_last,
  output logic                                  slot_free,
  output logic                                  lane_valid,
  output logic [LANE_BITS-1:0]                  lane_data,
  output logic [LANE_SLOTS-1:0]                 lane_keep,
  output logic                                  lane_last,
  input  logic                                  lane_credit
);

  typedef struct packed {
    logic [LANE_BITS-1:0]  data;
    logic [LANE_SLOTS-1:0] keep;
    logic                  last;
  } lane_entry_t;

  // Lane credit input
  logic credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= lane_credit;
    end
  end

  // FIFO state
  // The pointers are one-hot and the empty flag is a flop of its own, to keep the port data path short.
  lane_entry_t                 entry [LANE_FIFO_GROUPS];
  logic [LANE_FIFO_GROUPS-1:0] fifo_first;
  logic [LANE_FIFO_GROUPS-1:0] fifo_next;
  logic [3:0]                  fifo_count;
  logic                        fifo_empty;
  logic [2:0]                  credits;

  // Send while a group and a credit are there
  logic send;
  logic through;
  logic push;
  logic pop;

  assign send = (credits != 3'd0) & (~fifo_empty | in_valid);
  assign through = send & fifo_empty;
  assign push = in_valid & ~through;
  assign pop = send & ~fifo_empty;

  // FIFO pointers and credit counter
  logic [3:0] fifo_count_next;

  assign fifo_count_next = fifo_count + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_first <= LANE_FIFO_GROUPS'(1);
      fifo_next <= LANE_FIFO_GROUPS'(1);
      fifo_count <= 4'd0;
      fifo_empty <= 1'b1;
      credits <= 3'(STAGE_ENTRIES);
    end else begin
      if (pop) begin
        fifo_first <= {fifo_first[LANE_FIFO_GROUPS-2:0], fifo_first[LANE_FIFO_GROUPS-1]};
      end

      if (push) begin
        fifo_next <= {fifo_next[LANE_FIFO_GROUPS-2:0], fifo_next[LANE_FIFO_GROUPS-1]};
      end

      fifo_count <= fifo_count_next;
      fifo_empty <= fifo_count_next == 4'd0;
      credits <= credits + {2'd0, credit_return} - {2'd0, send};
    end
  end

  // Mask unused slots on the way in
  lane_entry_t incoming;

  for (genvar i = 0; i < LANE_SLOTS; i++) begin : g_slot
    assign incoming.keep[i] = (3'(i) < in_count) & (i < ROW_LANES);
    assign incoming.data[VALUE_BITS*i +: VALUE_BITS] = incoming.keep[i] ? in_data[i] : '0;
  end

  assign incoming.last = in_last;

  // FIFO entries
  for (genvar i = 0; i < LANE_FIFO_GROUPS; i++) begin : g_entry
    logic entry_gated_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push & fifo_next[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_gated_clk)
    );

    lane_entry_t stored;

    always_ff @(posedge entry_gated_clk) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

  // Pick the head group, or the incoming one when the FIFO is empty
  lane_entry_t oldest;
  lane_entry_t selected;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < LANE_FIFO_GROUPS; i++) begin
      if (fifo_first[i]) begin
        oldest = oldest | entry[i];
      end
    end
  end

  assign selected = fifo_empty ? incoming : oldest;

  // Port valid and slot return
  // The slot return has a flop of its own, because the port flop is placed at the lane pins, far from the issue point.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      slot_free <= 1'b0;
    end else begin
      lane_valid <= send;
      slot_free <= send;
    end
  end

  // Port word
  logic port_gated_clk;

  clock_gate u_port_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (port_gated_clk)
  );

  always_ff @(posedge port_gated_clk) begin
    lane_data <= selected.data;
  end

  // Reset keep and last, so that no control output is unknown after reset
  always_ff @(posedge port_gated_clk) begin
    if (!rst_n) begin
      lane_keep <= '0;
      lane_last <= 1'b0;
    end else begin
      lane_keep <= selected.keep;
      lane_last <= selected.last;
    end
  end

  // Start the checks once reset has settled
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  // Check FIFO and credit bounds
  fifo_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checking || check_hold)
    push |-> (fifo_count < 4'(LANE_FIFO_GROUPS)) || pop);

  credit_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checking || check_hold)
    credit_return |-> (credits < 3'(STAGE_ENTRIES)) || send);

  empty_flag : assert property (@(posedge clk) disable iff (!rst_n || !checking || check_hold)
    fifo_empty == (fifo_count == 4'd0));

endmodule
