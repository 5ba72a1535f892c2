// Field extractor

module field_extractor
  import pdc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [255:0]         window,
  input  logic [3:0][7:0]      offset_copy,
  input  logic                 issue_valid,
  input  group_kind_t          issue_kind,
  input  logic [2:0]           issue_count,
  input  logic                 issue_last,
  input  logic [9:0]           issue_dict_base,
  input  logic [63:0]          issue_value,
  input  logic                 issue_constant,
  input  logic [63:0]          issue_mask,
  input  logic [3:0]           issue_code,
  output logic                 group_valid,
  output group_t               group,
  output logic                 page_done,
  output logic                 error,
  output logic [3:0]           error_code
);

  logic [3:0][63:0] raw_field;

  // Cut four fields
  for (genvar i = 0; i < 4; i++) begin : g_lane
    field_shifter u_shifter (
      .clk    (clk),
      .window (window),
      .offset (offset_copy[i]),
      .field  (raw_field[i])
    );
  end

  // Carry the group beside the shifters
  logic        stage_valid;
  group_kind_t stage_kind;
  logic [2:0]  stage_count;
  logic        stage_last;
  logic [9:0]  stage_dict_base;
  logic [63:0] stage_value;
  logic        stage_constant;
  logic [63:0] stage_mask;
  logic [3:0]  stage_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_kind <= issue_kind;
    stage_count <= issue_count;
    stage_last <= issue_last;
    stage_dict_base <= issue_dict_base;
    stage_value <= issue_value;
    stage_constant <= issue_constant;
    stage_mask <= issue_mask;
    stage_code <= issue_code;
  end

  // Assemble the group
  logic [3:0][63:0] field;
  logic [63:0]      constant_field;
  logic             is_delta;

  assign is_delta = stage_kind == GROUP_DELTA;
  assign constant_field = is_delta ? 64'd0 : stage_value;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      field[i] = stage_constant ? constant_field : (raw_field[i] & stage_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      page_done <= 1'b0;
      error <= 1'b0;
      error_code <= 4'd0;
    end else begin
      group_valid <= stage_valid;
      page_done <= stage_valid & stage_last;
      error <= stage_valid & (stage_kind == GROUP_ERROR);
      if (stage_valid && stage_kind == GROUP_ERROR) begin
        error_code <= stage_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    group.kind <= stage_kind;
    group.count <= stage_count;
    group.last <= stage_last;
    group.dict_base <= stage_dict_base;
    group.min_delta <= stage_value;
    group.field <= field;
  end

endmodule
