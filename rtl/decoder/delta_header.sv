// Delta header decoder

module delta_header
  import pdc_pkg::*;
(
  input  logic [9:0][7:0] bytes,
  input  logic [4:0]      page_bytes,
  input  logic [4:0]      known_bytes,
  input  logic [31:0]     page_count,

  output logic [6:0]      block_units,
  output logic [4:0]      miniblocks,
  output logic [2:0]      miniblock_shift,
  output logic [3:0]      head_length,
  output logic [3:0]      head_code,
  output logic            head_retry,

  output logic [63:0]     zigzag_value,
  output logic [3:0]      zigzag_length,
  output logic [3:0]      zigzag_code,
  output logic            zigzag_retry
);

  // Block size
  logic [13:0] size_value;
  logic [3:0]  size_length;
  logic        size_overrun;
  logic        size_retry;
  logic        size_too_long;

  varint_decoder #(
    .BOUND      (2),
    .VALUE_BITS (14)
  ) u_size (
    .bytes       (bytes[1:0]),
    .page_bytes  (page_bytes),
    .known_bytes (known_bytes),
    .value       (size_value),
    .length      (size_length),
    .overrun     (size_overrun),
    .retry       (size_retry),
    .too_long    (size_too_long)
  );

  assign block_units = size_value[13:7];

  // Miniblock count byte
  logic       second_size_byte;
  logic [7:0] count_byte;
  logic [4:0] count_position;
  logic       count_byte_valid;
  logic       count_fits;

  assign second_size_byte = size_length == 4'd2;
  assign count_byte = second_size_byte ? bytes[2] : bytes[1];
  assign count_position = second_size_byte ? 5'd2 : 5'd1;
  assign miniblocks = count_byte[4:0];

  always_comb begin
    case (count_byte)
      8'd2: miniblock_shift = 3'd1;
      8'd4: miniblock_shift = 3'd2;
      8'd8: miniblock_shift = 3'd3;
      8'd16: miniblock_shift = 3'd4;
      default: miniblock_shift = 3'd0;
    endcase
  end

  assign count_byte_valid = (count_byte == 8'd1) | (count_byte == 8'd2) | (count_byte == 8'd4)
                          | (count_byte == 8'd8) | (count_byte == 8'd16);

  // Keep every miniblock a multiple of 32 values
  assign count_fits = (count_byte == 8'd8) ? ~block_units[0]
                    : (count_byte == 8'd16) ? (block_units[1:0] == 2'd0)
                    : 1'b1;

  // Decode the total count at both possible starts
  logic [1:0][34:0] total_value;
  logic [1:0][3:0]  total_length;
  logic [1:0]       total_overrun;
  logic [1:0]       total_retry;
  logic [1:0]       total_too_long;

  for (genvar s = 0; s < 2; s++) begin : g_total
    logic [4:0] start;
    logic [4:0] page_left;
    logic [4:0] known_left;

    assign start = 5'(s + 2);
    assign page_left = (page_bytes > start) ? page_bytes - start : 5'd0;
    assign known_left = (known_bytes > start) ? known_bytes - start : 5'd0;

    varint_decoder #(
      .BOUND      (5),
      .VALUE_BITS (35)
    ) u_total (
      .bytes       (bytes[s+6:s+2]),
      .page_bytes  (page_left),
      .known_bytes (known_left),
      .value       (total_value[s]),
      .length      (total_length[s]),
      .overrun     (total_overrun[s]),
      .retry       (total_retry[s]),
      .too_long    (total_too_long[s])
    );
  end

  logic [34:0] total;
  logic [3:0]  total_bytes;
  logic        total_end_overrun;
  logic        total_end_retry;
  logic        total_end_too_long;

  assign total = total_value[second_size_byte];
  assign total_bytes = total_length[second_size_byte];
  assign total_end_overrun = total_overrun[second_size_byte];
  assign total_end_retry = total_retry[second_size_byte];
  assign total_end_too_long = total_too_long[second_size_byte];

  // Check the fields in stream order
  always_comb begin
    head_code = ERR_NONE;
    head_retry = 1'b0;
    if (size_overrun) begin
      head_code = ERR_OVERRUN;
    end else if (size_retry) begin
      head_retry = 1'b1;
    end else if (size_too_long) begin
      head_code = ERR_VARINT;
    end else if (size_value[6:0] != 7'd0 || block_units == 7'd0) begin
      head_code = ERR_BLOCK;
    end else if (count_position >= page_bytes) begin
      head_code = ERR_OVERRUN;
    end else if (count_position >= known_bytes) begin
      head_retry = 1'b1;
    end else if (count_byte[7]) begin
      head_code = ERR_VARINT;
    end else if (!count_byte_valid || !count_fits) begin
      head_code = ERR_BLOCK;
    end else if (total_end_overrun) begin
      head_code = ERR_OVERRUN;
    end else if (total_end_retry) begin
      head_retry = 1'b1;
    end else if (total_end_too_long) begin
      head_code = ERR_VARINT;
    end else if (total != {3'd0, page_count}) begin
      head_code = ERR_COUNT;
    end
  end

  assign head_length = size_length + 4'd1 + total_bytes;

  // Decode a zigzag field
  logic [63:0] zigzag_raw;
  logic        zigzag_overrun;
  logic        zigzag_too_long;

  varint_decoder #(
    .BOUND      (10),
    .VALUE_BITS (64)
  ) u_zigzag (
    .bytes       (bytes),
    .page_bytes  (page_bytes),
    .known_bytes (known_bytes),
    .value       (zigzag_raw),
    .length      (zigzag_length),
    .overrun     (zigzag_overrun),
    .retry       (zigzag_retry),
    .too_long    (zigzag_too_long)
  );

  assign zigzag_value = {1'b0, zigzag_raw[63:1]} ^ {64{zigzag_raw[0]}};

  always_comb begin
    zigzag_code = ERR_NONE;
    if (zigzag_overrun) begin
      zigzag_code = ERR_OVERRUN;
    end else if (zigzag_too_long) begin
      zigzag_code = ERR_VARINT;
    end
  end

endmodule
