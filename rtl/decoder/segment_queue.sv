// Segment queue

module segment_queue #(
  parameter int WIDTH = 150,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_hold,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_bypass,
  output logic             room
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS:0]       fill;

  // Pass a segment straight to the head when the queue is empty
  logic empty;
  logic store;
  logic advance;

  assign empty = fill == '0;
  assign store = push & ~(empty & pop);
  assign advance = pop & ~empty;

  // Store the segments
  always_ff @(posedge clk) begin
    if (store) begin
      entries[write_pointer] <= push_data;
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (advance) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_BITS+1)'(store) - (POINTER_BITS+1)'(advance);
    end
  end

  assign head_valid = ~empty | push;
  assign head_data = empty ? push_data : entries[read_pointer];
  assign head_bypass = empty & push;

  // Count the segment being pushed, because the scanner checks for room a cycle before its push
  assign room = (fill + (POINTER_BITS+1)'(push)) < DEPTH[POINTER_BITS:0];

  // Start the checks once reset has settled
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  // Check the queue bound
  // Sample on the falling edge, after the reset register has taken its first value, because simulation may start every register at random
  always_ff @(negedge clk) begin
    if ((rst_n) && checking && !check_hold) begin
      assert (!(store && fill == DEPTH[POINTER_BITS:0]));
    end
  end

endmodule
