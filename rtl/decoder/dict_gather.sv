// Dictionary gather

module dict_gather
  import pdc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  check_hold,
  input  logic                                  scan_en,
  input  logic                                  in_valid,
  input  group_t                                in_group,
  output logic                                  slot_free,
  output logic                                  out_valid,
  output logic [LANE_SLOTS-1:0][VALUE_BITS-1:0] out_data,
  output logic [2:0]                            out_count,
  output logic                                  out_last
);

  localparam int BANK_BITS = 2;

  typedef struct packed {
    group_kind_t                                kind;
    logic [2:0]                                 count;
    logic                                       last;
    logic [LANE_SLOTS-1:0][VALUE_BITS-1:0]      field;
    logic [LANE_SLOTS-1:0][DICT_INDEX_BITS-1:0] entry;
    logic [LANE_SLOTS-1:0]                      active;
  } queued_group_t;

  localparam int QUEUED_BITS = 3 + 3 + 1 + LANE_SLOTS * (VALUE_BITS + DICT_INDEX_BITS + 1);

  queued_group_t                                arrival;
  queued_group_t                                head;
  logic                                         head_valid;
  logic                                         queue_empty;
  logic                                         serializer_ready;
  logic                                         take;
  logic [LANE_SLOTS-1:0]                        lead;
  logic [LANE_SLOTS-1:0]                        served;
  logic                                         emit;
  logic                                         write_group;
  logic                                         value_group;
  logic [2:0]                                   count;
  logic                                         last;
  logic [LANE_SLOTS-1:0][VALUE_BITS-1:0]        field;
  logic [LANE_SLOTS-1:0][DICT_INDEX_BITS-1:0]   entry;
  logic [LANE_SLOTS-1:0][1:0]                   bank_select;
  logic [DICT_BANKS-1:0]                        bank_enable;
  logic [DICT_BANKS-1:0]                        bank_write;
  logic [DICT_BANKS-1:0][7:0]                   bank_address;
  logic [DICT_BANKS-1:0][VALUE_BITS-1:0]        bank_data;
  logic [DICT_BANKS-1:0][VALUE_BITS-1:0]        bank_rdata;
  logic                                         read_emit;
  logic                                         read_value;
  logic [LANE_SLOTS-1:0]                        read_served;
  logic [LANE_SLOTS-1:0][1:0]                   read_bank_select;
  logic [2:0]                                   read_count;
  logic                                         read_last;
  logic [LANE_SLOTS-1:0][VALUE_BITS-1:0]        read_value_data;
  logic                                         unused_min_delta;
  logic                                         arrival_conflict;
  logic                                         idle_read;

  // Queue entry
  assign arrival.kind = in_group.kind;
  assign arrival.count = in_group.count;
  assign arrival.last = in_group.last;
  assign arrival.field = in_group.field;

  // Number the dictionary entry of each slot
  always_comb begin
    for (int i = 0; i < LANE_SLOTS; i++) begin
      if (in_group.kind == GROUP_DICT_WRITE) begin
        arrival.entry[i] = in_group.dict_base + DICT_INDEX_BITS'(i);
      end else begin
        arrival.entry[i] = in_group.field[i][DICT_INDEX_BITS-1:0];
      end
      arrival.active[i] = (in_group.kind == GROUP_INDEX || in_group.kind == GROUP_DICT_WRITE) && 3'(i) < in_group.count;
    end
  end

  // Drop the delta minimum, which no group reaching the gather uses
  assign unused_min_delta = ^in_group.min_delta;

  // Group queue
  gather_queue #(
    .DEPTH (GATHER_QUEUE_GROUPS),
    .WIDTH (QUEUED_BITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .check_hold (check_hold),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (arrival),
    .head_valid (head_valid),
    .head_data  (head),
    .take       (take),
    .empty      (queue_empty),
    .slot_free  (slot_free)
  );

  // Conflict serializer
  gather_serializer u_serializer (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (head_valid),
    .head_kind   (head.kind),
    .head_count  (head.count),
    .head_last   (head.last),
    .head_field  (head.field),
    .head_entry  (head.entry),
    .head_active (head.active),
    .ready       (serializer_ready),
    .take        (take),
    .lead        (lead),
    .served      (served),
    .emit        (emit),
    .write_group (write_group),
    .value_group (value_group),
    .count       (count),
    .last        (last),
    .field       (field),
    .entry       (entry)
  );

  // Address crossbar
  dict_address_crossbar u_address_crossbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .lead         (lead),
    .entry        (entry),
    .field        (field),
    .write_group  (write_group),
    .value_group  (value_group),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_address (bank_address),
    .bank_data    (bank_data)
  );

  // Dictionary banks
  for (genvar b = 0; b < DICT_BANKS; b++) begin : g_bank
    sram_256x64 u_bank (
      .clk    (clk),
      .enable (bank_enable[b]),
      .write  (bank_write[b]),
      .addr   (bank_address[b]),
      .wdata  (bank_data[b]),
      .rdata  (bank_rdata[b])
    );
  end

  // Group tracking beside the banks
  for (genvar i = 0; i < LANE_SLOTS; i++) begin : g_select
    assign bank_select[i] = entry[i][BANK_BITS-1:0];
  end

  gather_track u_track (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .emit             (emit),
    .value_group      (value_group),
    .served           (served),
    .bank_select      (bank_select),
    .count            (count),
    .last             (last),
    .access_value     (bank_data),
    .read_emit        (read_emit),
    .read_value       (read_value),
    .read_served      (read_served),
    .read_bank_select (read_bank_select),
    .read_count       (read_count),
    .read_last        (read_last),
    .read_value_data  (read_value_data)
  );

  // Data crossbar and output registers
  dict_data_crossbar u_data_crossbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .bank_rdata       (bank_rdata),
    .read_emit        (read_emit),
    .read_value       (read_value),
    .read_served      (read_served),
    .read_bank_select (read_bank_select),
    .read_count       (read_count),
    .read_last        (read_last),
    .read_value_data  (read_value_data),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_count        (out_count),
    .out_last         (out_last)
  );

  // Find bank conflicts among the arriving slots
  always_comb begin
    arrival_conflict = 1'b0;
    for (int i = 0; i < LANE_SLOTS; i++) begin
      for (int j = 0; j < i; j++) begin
        if (arrival.active[i] && arrival.active[j] && arrival.entry[i][BANK_BITS-1:0] == arrival.entry[j][BANK_BITS-1:0] && arrival.entry[i] != arrival.entry[j]) begin
          arrival_conflict = 1'b1;
        end
      end
    end
  end

  assign idle_read = rst_n && in_valid && in_group.kind == GROUP_INDEX && !arrival_conflict && queue_empty && serializer_ready;

  // Start the checks once reset has settled
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  // A conflict-free read that finds the queue empty and the serializer ready must leave five cycles later
  read_latency: assert property (
    @(posedge clk) disable iff (!rst_n || !checking || check_hold)
    $past(idle_read, 5) |-> out_valid
  );

endmodule
