// Delta decoder datapath

module delta_decoder
  import pdc_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   check_hold,
  input  logic   in_valid,
  input  group_t in_group,
  output logic   out_valid,
  output group_t out_group
);

  // Input group kind
  logic is_delta;
  logic is_first;

  assign is_delta = (in_group.kind == GROUP_DELTA);
  assign is_first = (in_group.kind == GROUP_DELTA_FIRST);

  // Running sums of the deltas
  logic [LANE_SLOTS-1:0][VALUE_BITS-1:0] running;

  delta_prefix_sum u_prefix_sum (
    .field     (in_group.field),
    .min_delta (in_group.min_delta),
    .running   (running)
  );

  // Select the addends of the next stage
  // A group that does not continue the base is added to zero in the next stage, so slots 0 to 2
  // carry raw fields and the total carries field[3] or, for a first value, field[0].
  logic [2:0][VALUE_BITS-1:0] partial_next;
  logic [VALUE_BITS-1:0]      total_next;
  logic [1:0]                 last_slot;

  assign last_slot = in_group.count[1:0] - 2'd1;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      partial_next[slot] = is_delta ? running[slot] : in_group.field[slot];
    end
    if (is_delta) begin
      total_next = running[last_slot];
    end else if (is_first) begin
      total_next = in_group.field[0];
    end else begin
      total_next = in_group.field[3];
    end
  end

  // Sum stage
  logic                       sum_valid;
  group_kind_t                sum_kind;
  logic [2:0]                 sum_count;
  logic                       sum_last;
  logic [DICT_INDEX_BITS-1:0] sum_dict_base;
  logic                       sum_continue;
  logic                       sum_load_base;
  logic [2:0][VALUE_BITS-1:0] sum_partial;
  logic [VALUE_BITS-1:0]      sum_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_kind <= (is_delta || is_first) ? GROUP_VALUE : in_group.kind;
    sum_count <= in_group.count;
    sum_last <= in_group.last;
    sum_dict_base <= in_group.dict_base;
    sum_continue <= is_delta;
    sum_load_base <= is_delta || is_first;
    sum_partial <= partial_next;
    sum_total <= total_next;
  end

  // Base operand
  // The base has no reset, so it is undefined until the first GROUP_DELTA_FIRST of a page.
  logic [VALUE_BITS-1:0] base;
  logic [VALUE_BITS-1:0] base_operand;
  logic [VALUE_BITS-1:0] base_next;

  assign base_operand = sum_continue ? base : '0;

  // Advance the base by the group's total
  prefix_adder #(.WIDTH(VALUE_BITS)) u_base_adder (
    .a   (base_operand),
    .b   (sum_total),
    .sum (base_next)
  );

  always_ff @(posedge clk) begin
    if (sum_valid && sum_load_base) begin
      base <= base_next;
    end
  end

  // Add the base to slots 0 to 2
  logic [2:0][VALUE_BITS-1:0] value;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    prefix_adder #(.WIDTH(VALUE_BITS)) u_value_adder (
      .a   (base_operand),
      .b   (sum_partial[slot]),
      .sum (value[slot])
    );
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  // Slot 3 takes the new base, which equals base + running[3] whenever count is 4.
  always_ff @(posedge clk) begin
    out_group.kind <= sum_kind;
    out_group.count <= sum_count;
    out_group.last <= sum_last;
    out_group.dict_base <= sum_dict_base;
    out_group.field[0] <= value[0];
    out_group.field[1] <= value[1];
    out_group.field[2] <= value[2];
    out_group.field[3] <= base_next;
  end

  // Drop the minimum delta, which no later unit reads
  assign out_group.min_delta = '0;

  // Start the checks once reset has settled
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  // Check delta group counts
  assert property (@(posedge clk) disable iff (!rst_n || !checking || check_hold)
    in_valid && is_delta |-> in_group.count inside {[3'd1 : 3'd4]});
  assert property (@(posedge clk) disable iff (!rst_n || !checking || check_hold)
    in_valid && is_first |-> in_group.count == 3'd1);

endmodule
