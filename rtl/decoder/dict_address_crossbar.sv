// Dictionary address crossbar

module dict_address_crossbar
  import pdc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [LANE_SLOTS-1:0]                      lead,
  input  logic [LANE_SLOTS-1:0][DICT_INDEX_BITS-1:0] entry,
  input  logic [LANE_SLOTS-1:0][VALUE_BITS-1:0]      field,
  input  logic                                       write_group,
  input  logic                                       value_group,
  output logic [DICT_BANKS-1:0]                      bank_enable,
  output logic [DICT_BANKS-1:0]                      bank_write,
  output logic [DICT_BANKS-1:0][7:0]                 bank_address,
  output logic [DICT_BANKS-1:0][VALUE_BITS-1:0]      bank_data
);

  localparam int BANK_BITS = 2;

  logic [DICT_BANKS-1:0][LANE_SLOTS-1:0] hit;
  logic [DICT_BANKS-1:0][LANE_SLOTS-1:0] data_select;
  logic [DICT_BANKS-1:0]                 enable_next;
  logic [DICT_BANKS-1:0][7:0]            address_next;
  logic [DICT_BANKS-1:0][VALUE_BITS-1:0] data_next;
  logic [DICT_BANKS-1:0]                 data_load;

  // Route each bank leader to its bank
  always_comb begin
    for (int b = 0; b < DICT_BANKS; b++) begin
      for (int i = 0; i < LANE_SLOTS; i++) begin
        hit[b][i] = lead[i] & (entry[i][BANK_BITS-1:0] == BANK_BITS'(b));
      end
      enable_next[b] = |hit[b];
    end
  end

  always_comb begin
    for (int b = 0; b < DICT_BANKS; b++) begin
      address_next[b] = '0;
      for (int i = 0; i < LANE_SLOTS; i++) begin
        address_next[b] = address_next[b] | (entry[i][DICT_INDEX_BITS-1:BANK_BITS] & {8{hit[b][i]}});
      end
    end
  end

  // Carry a value group's fields here too, slot i in bank i, which saves one stage of the value delay
  always_comb begin
    for (int b = 0; b < DICT_BANKS; b++) begin
      for (int i = 0; i < LANE_SLOTS; i++) begin
        data_select[b][i] = value_group ? (i == b) : hit[b][i];
      end
      data_load[b] = value_group | (write_group & enable_next[b]);
    end
  end

  always_comb begin
    for (int b = 0; b < DICT_BANKS; b++) begin
      data_next[b] = '0;
      for (int i = 0; i < LANE_SLOTS; i++) begin
        data_next[b] = data_next[b] | (field[i] & {VALUE_BITS{data_select[b][i]}});
      end
    end
  end

  // Bank request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= enable_next;
      bank_write <= enable_next & {DICT_BANKS{write_group}};
    end
  end

  for (genvar b = 0; b < DICT_BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (enable_next[b]) begin
        bank_address[b] <= address_next[b];
      end
      if (data_load[b]) begin
        bank_data[b] <= data_next[b];
      end
    end
  end

endmodule
