// Header byte shifter

module header_cutter (
  input  logic [511:0]      view,
  input  logic [5:0]        offset,
  output logic [15:0][7:0]  bytes
);

  logic [79:0][7:0] padded;

  assign padded = {128'd0, view};

  // Take sixteen bytes from the offset on
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      bytes[j] = padded[7'(offset) + 7'(j)];
    end
  end

endmodule
