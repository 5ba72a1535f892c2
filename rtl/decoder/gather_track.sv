// Gather group tracking

module gather_track
  import pdc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  emit,
  input  logic                                  value_group,
  input  logic [LANE_SLOTS-1:0]                 served,
  input  logic [LANE_SLOTS-1:0][1:0]            bank_select,
  input  logic [2:0]                            count,
  input  logic                                  last,
  input  logic [LANE_SLOTS-1:0][VALUE_BITS-1:0] access_value,
  output logic                                  read_emit,
  output logic                                  read_value,
  output logic [LANE_SLOTS-1:0]                 read_served,
  output logic [LANE_SLOTS-1:0][1:0]            read_bank_select,
  output logic [2:0]                            read_count,
  output logic                                  read_last,
  output logic [LANE_SLOTS-1:0][VALUE_BITS-1:0] read_value_data
);

  logic                                  access_emit;
  logic                                  access_value_group;
  logic [LANE_SLOTS-1:0]                 access_served;
  logic [LANE_SLOTS-1:0][1:0]            access_bank_select;
  logic [2:0]                            access_count;
  logic                                  access_last;
  logic                                  array_emit;
  logic                                  array_value_group;
  logic [LANE_SLOTS-1:0]                 array_served;
  logic [LANE_SLOTS-1:0][1:0]            array_bank_select;
  logic [2:0]                            array_count;
  logic                                  array_last;
  logic [LANE_SLOTS-1:0][VALUE_BITS-1:0] array_value_data;
  logic                                  array_clk;
  logic                                  read_clk;

  // Follow the bank request, the macro and the read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_emit <= 1'b0;
      access_value_group <= 1'b0;
      access_served <= '0;
      array_emit <= 1'b0;
      array_value_group <= 1'b0;
      array_served <= '0;
      read_emit <= 1'b0;
      read_value <= 1'b0;
      read_served <= '0;
    end else begin
      access_emit <= emit;
      access_value_group <= value_group;
      access_served <= served;
      array_emit <= access_emit;
      array_value_group <= access_value_group;
      array_served <= access_served;
      read_emit <= array_emit;
      read_value <= array_value_group;
      read_served <= array_served;
    end
  end

  always_ff @(posedge clk) begin
    access_bank_select <= bank_select;
    access_count <= count;
    access_last <= last;
    array_bank_select <= access_bank_select;
    array_count <= access_count;
    array_last <= access_last;
    read_bank_select <= array_bank_select;
    read_count <= array_count;
    read_last <= array_last;
  end

  // Delay value groups
  clock_gate u_array_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (access_value_group),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  always_ff @(posedge array_clk) begin
    array_value_data <= access_value;
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (array_value_group),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_value_data <= array_value_data;
  end

endmodule
