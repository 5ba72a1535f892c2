// Bank conflict serializer

module gather_serializer
  import pdc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       head_valid,
  input  group_kind_t                                head_kind,
  input  logic [2:0]                                 head_count,
  input  logic                                       head_last,
  input  logic [LANE_SLOTS-1:0][VALUE_BITS-1:0]      head_field,
  input  logic [LANE_SLOTS-1:0][DICT_INDEX_BITS-1:0] head_entry,
  input  logic [LANE_SLOTS-1:0]                      head_active,
  output logic                                       ready,
  output logic                                       take,
  output logic [LANE_SLOTS-1:0]                      lead,
  output logic [LANE_SLOTS-1:0]                      served,
  output logic                                       emit,
  output logic                                       write_group,
  output logic                                       value_group,
  output logic [2:0]                                 count,
  output logic                                       last,
  output logic [LANE_SLOTS-1:0][VALUE_BITS-1:0]      field,
  output logic [LANE_SLOTS-1:0][DICT_INDEX_BITS-1:0] entry
);

  localparam int BANK_BITS = 2;

  logic                  valid;
  group_kind_t           kind;
  logic [LANE_SLOTS-1:0] pending;
  logic [LANE_SLOTS-1:0] issue;
  logic [LANE_SLOTS-1:0] remaining;
  logic                  done;

  // Find the lowest pending slot of each bank
  always_comb begin
    for (int i = 0; i < LANE_SLOTS; i++) begin
      lead[i] = pending[i];
      for (int j = 0; j < i; j++) begin
        if (pending[j] && entry[j][BANK_BITS-1:0] == entry[i][BANK_BITS-1:0]) begin
          lead[i] = 1'b0;
        end
      end
    end
  end

  // Serve every pending slot that wants its bank leader's word
  always_comb begin
    for (int i = 0; i < LANE_SLOTS; i++) begin
      issue[i] = pending[i];
      for (int j = 0; j < i; j++) begin
        if (lead[j] && entry[j][BANK_BITS-1:0] == entry[i][BANK_BITS-1:0] && entry[j] != entry[i]) begin
          issue[i] = 1'b0;
        end
      end
    end
  end

  // Finish the group once no slot is left
  assign remaining = pending & ~issue;
  assign done = valid & ~|remaining;
  assign ready = ~valid | done;
  assign take = head_valid & ready;

  // Group flags
  assign write_group = valid & (kind == GROUP_DICT_WRITE);
  assign value_group = valid & (kind == GROUP_VALUE);
  assign emit = done & (kind != GROUP_DICT_WRITE);
  assign served = issue & {LANE_SLOTS{kind == GROUP_INDEX}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      pending <= '0;
    end else if (take) begin
      valid <= 1'b1;
      pending <= head_active;
    end else begin
      valid <= valid & ~done;
      pending <= remaining;
    end
  end

  // Group under service
  always_ff @(posedge clk) begin
    if (take) begin
      kind <= head_kind;
      count <= head_count;
      last <= head_last;
      field <= head_field;
      entry <= head_entry;
    end
  end

endmodule
