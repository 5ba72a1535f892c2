// Dictionary data crossbar

module dict_data_crossbar
  import pdc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [DICT_BANKS-1:0][VALUE_BITS-1:0] bank_rdata,
  input  logic                                  read_emit,
  input  logic                                  read_value,
  input  logic [LANE_SLOTS-1:0]                 read_served,
  input  logic [LANE_SLOTS-1:0][1:0]            read_bank_select,
  input  logic [2:0]                            read_count,
  input  logic                                  read_last,
  input  logic [LANE_SLOTS-1:0][VALUE_BITS-1:0] read_value_data,
  output logic                                  out_valid,
  output logic [LANE_SLOTS-1:0][VALUE_BITS-1:0] out_data,
  output logic [2:0]                            out_count,
  output logic                                  out_last
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_emit) begin
      out_count <= read_count;
      out_last <= read_last;
    end
  end

  // Collect each slot as its bank answers, since a conflicting group arrives over several cycles
  for (genvar i = 0; i < LANE_SLOTS; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (read_served[i]) begin
        out_data[i] <= bank_rdata[read_bank_select[i]];
      end else if (read_value) begin
        out_data[i] <= read_value_data[i];
      end
    end
  end

endmodule
