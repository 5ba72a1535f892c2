// Gather group queue

module gather_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_hold,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             take,
  output logic             empty,
  output logic             slot_free
);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] write_pointer_next;
  logic [DEPTH-1:0] read_pointer_next;
  logic             full;
  logic             push;
  logic             pop;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] selected [DEPTH];
  logic [WIDTH-1:0] stored_head;

  // Pass a group straight to a ready serializer while the queue is empty, because the five-cycle read latency has no cycle for the queue
  assign head_valid = in_valid | ~empty;
  assign head_data = empty ? in_data : stored_head;

  // Store only what the serializer does not take at once
  assign pop = take & ~empty;
  assign push = in_valid & ~(take & empty);

  // Advance one-hot pointers
  assign write_pointer_next = {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
  assign read_pointer_next = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer_next;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      if (push && !pop) begin
        empty <= 1'b0;
        full <= write_pointer_next == read_pointer;
      end
      if (pop && !push) begin
        full <= 1'b0;
        empty <= read_pointer_next == write_pointer;
      end
    end
  end

  // Entry storage
  assign entry_write = write_pointer & {DEPTH{push}};

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (entry_write[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[k]) begin
      data <= in_data;
    end

    assign selected[k] = data & {WIDTH{read_pointer[k]}};
  end

  // Select the head entry
  always_comb begin
    stored_head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      stored_head = stored_head | selected[k];
    end
  end

  // Return a credit for every group that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= take;
    end
  end

  // Start the checks once reset has settled
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  // The issue credits must keep the queue from overflowing
  queue_overflow: assert property (
    @(posedge clk) disable iff (!rst_n || !checking || check_hold)
    !(push && full && !pop)
  );

endmodule
