// ULEB128 field decoder

module varint_decoder #(
  parameter int BOUND = 4,
  parameter int VALUE_BITS = 64
) (
  input  logic [BOUND-1:0][7:0] bytes,
  input  logic [4:0]            page_bytes,
  input  logic [4:0]            known_bytes,
  output logic [VALUE_BITS-1:0] value,
  output logic [3:0]            length,
  output logic                  overrun,
  output logic                  retry,
  output logic                  too_long
);

  // Mark the bytes that end the scan
  logic [BOUND-1:0] beyond_page;
  logic [BOUND-1:0] unknown;
  logic [BOUND-1:0] stop;

  always_comb begin
    for (int i = 0; i < BOUND; i++) begin
      beyond_page[i] = 5'(i) >= page_bytes;
      unknown[i] = 5'(i) >= known_bytes;
      stop[i] = beyond_page[i] | unknown[i] | ~bytes[i][7];
    end
  end

  // Keep the bytes up to the first stop
  logic [BOUND-1:0] reached;

  assign reached[0] = 1'b1;

  for (genvar i = 1; i < BOUND; i++) begin : g_reach
    assign reached[i] = reached[i-1] & ~stop[i-1];
  end

  // Classify the end of the field
  always_comb begin
    overrun = 1'b0;
    retry = 1'b0;
    length = 4'd0;
    for (int i = 0; i < BOUND; i++) begin
      if (reached[i] && stop[i]) begin
        overrun = beyond_page[i];
        retry = ~beyond_page[i] & unknown[i];
        length = 4'(i + 1);
      end
    end
  end

  assign too_long = reached[BOUND-1] & ~stop[BOUND-1];

  // Join the seven-bit groups, dropping bits above the value
  always_comb begin
    value = '0;
    for (int i = 0; i < BOUND; i++) begin
      for (int b = 0; b < 7; b++) begin
        if (7 * i + b < VALUE_BITS) begin
          value[7*i+b] = reached[i] & bytes[i][b];
        end
      end
    end
  end

endmodule
