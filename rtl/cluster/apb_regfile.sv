// APB register file

module apb_regfile
  import pdc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // APB
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,
  output logic                      irq,

  // Core domain levels, not yet synchronized
  input  logic                      core_reset_n,
  input  logic [DECODERS-1:0]       core_busy,
  input  logic [DECODERS-1:0]       error_toggle,

  // CTRL transfer
  output logic                      ctrl_request,
  output logic [DECODERS-1:0]       ctrl_word,
  input  logic                      ctrl_acknowledge,

  // Snapshot transfer
  output logic                      snapshot_request,
  input  logic                      snapshot_acknowledge,
  input  logic [DECODERS-1:0][31:0] snapshot_pages,
  input  logic [DECODERS-1:0][31:0] snapshot_values,
  input  logic [DECODERS-1:0][31:0] snapshot_errors,
  input  logic [DECODERS-1:0][3:0]  snapshot_error_code
);

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h010;
  localparam logic [11:0] ADDR_ERROR_CODE = 12'h014;
  localparam logic [4:0]  COUNTER_PAGE = 5'b00010;

  // Error events are ignored for this many edges after reset
  localparam int SETTLE_EDGES = 3;

  logic                      write_access;
  logic                      load_response;
  logic                      mapped;
  logic [31:0]               read_data;
  logic [2:0]                counter_decoder;

  logic [DECODERS-1:0]       ctrl;
  logic [DECODERS-1:0]       irq_enable;
  logic [DECODERS-1:0]       irq_status;
  logic [DECODERS-1:0]       error_event;

  logic                      core_in_reset;
  logic [DECODERS-1:0]       busy_sync;
  logic [DECODERS-1:0]       toggle_sync;
  logic [DECODERS-1:0]       toggle_seen;
  logic [1:0]                settle_count;
  logic                      ctrl_acknowledge_sync;
  logic                      snapshot_acknowledge_sync;

  logic                      ctrl_pending;
  logic                      ctrl_start;
  logic                      snapshot_pending;
  logic                      snapshot_write;
  logic                      snapshot_start;
  logic                      snapshot_done;
  logic                      copy_load;
  logic                      copy_clk;

  logic [DECODERS-1:0][31:0] copy_pages;
  logic [DECODERS-1:0][31:0] copy_values;
  logic [DECODERS-1:0][31:0] copy_errors;
  logic [DECODERS-1:0][3:0]  copy_error_code;

  // Level synchronizers, not reset, so that they follow the core domain through an APB reset
  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (~core_reset_n),
    .q     (core_in_reset)
  );

  sync_2ff #(.WIDTH(DECODERS)) u_busy_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_busy),
    .q     (busy_sync)
  );

  sync_2ff #(.WIDTH(DECODERS)) u_toggle_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (error_toggle),
    .q     (toggle_sync)
  );

  sync_2ff #(.WIDTH(1)) u_ctrl_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ctrl_acknowledge),
    .q     (ctrl_acknowledge_sync)
  );

  sync_2ff #(.WIDTH(1)) u_snapshot_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_sync)
  );

  // Access decode, ready exactly while the domain is out of reset
  assign pready = rst_n;
  assign write_access = psel & penable & pwrite & pready;
  assign load_response = psel & (~penable | ~pready);
  assign counter_decoder = paddr[6:4];

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    case (paddr)
      ADDR_CTRL: read_data[DECODERS-1:0] = ctrl;
      ADDR_IRQ_ENABLE: read_data[DECODERS-1:0] = irq_enable;
      ADDR_IRQ_STATUS: read_data[DECODERS-1:0] = irq_status;
      ADDR_STATUS: read_data[10:0] = {snapshot_pending, ctrl_pending | ctrl_request, core_in_reset, busy_sync};
      ADDR_SNAPSHOT: read_data[0] = snapshot_pending;
      ADDR_ERROR_CODE: read_data = copy_error_code;
      default: begin
        mapped = 1'b0;
        if (paddr[11:7] == COUNTER_PAGE && paddr[1:0] == 2'b00) begin
          case (paddr[3:2])
            2'd0: begin
              read_data = copy_pages[counter_decoder];
              mapped = 1'b1;
            end
            2'd1: begin
              read_data = copy_values[counter_decoder];
              mapped = 1'b1;
            end
            2'd2: begin
              read_data = copy_errors[counter_decoder];
              mapped = 1'b1;
            end
            default: begin
              mapped = 1'b0;
            end
          endcase
        end
      end
    endcase
  end

  // Response registers, loaded in the setup phase and while a reset holds the access.
  // They load in reset too, from the reset values, so that an access whose setup
  // phase ends on the release edge completes without a wait state.
  always_ff @(posedge clk) begin
    prdata <= (load_response && !pwrite) ? read_data : '0;
    pslverr <= load_response & ~mapped;
  end

  // Control registers and interrupt
  assign error_event = (toggle_sync ^ toggle_seen) & {DECODERS{settle_count == 2'(SETTLE_EDGES) && !core_in_reset}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= '1;
      irq_enable <= '0;
      irq_status <= '0;
      irq <= 1'b0;
      settle_count <= '0;
    end else begin
      if (write_access && paddr == ADDR_CTRL) begin
        ctrl <= pwdata[DECODERS-1:0];
      end
      if (write_access && paddr == ADDR_IRQ_ENABLE) begin
        irq_enable <= pwdata[DECODERS-1:0];
      end
      if (write_access && paddr == ADDR_IRQ_STATUS) begin
        irq_status <= (irq_status & ~pwdata[DECODERS-1:0]) | error_event;
      end else begin
        irq_status <= irq_status | error_event;
      end
      irq <= (irq_status & irq_enable) != '0;
      if (settle_count != 2'(SETTLE_EDGES)) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  // Take the reference for error events from the synchronizer, in reset too
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  // CTRL handshake, sent again after either reset
  assign ctrl_start = ctrl_pending & ~ctrl_request & ~ctrl_acknowledge_sync & ~core_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_pending <= 1'b1;
      ctrl_request <= 1'b0;
      ctrl_word <= '1;
    end else begin
      ctrl_pending <= core_in_reset | (write_access && paddr == ADDR_CTRL) | (ctrl_pending & ~ctrl_start);
      ctrl_request <= ~core_in_reset & (ctrl_start | (ctrl_request & ~ctrl_acknowledge_sync));
      if (ctrl_start) begin
        ctrl_word <= ctrl;
      end
    end
  end

  // Snapshot handshake, completed at once with zero copies while the core domain is in reset
  assign snapshot_write = write_access && paddr == ADDR_SNAPSHOT && pwdata[0];
  assign snapshot_start = snapshot_pending & ~snapshot_request & ~snapshot_acknowledge_sync & ~core_in_reset;
  assign snapshot_done = snapshot_pending & snapshot_request & snapshot_acknowledge_sync & ~core_in_reset;
  assign copy_load = snapshot_done | (core_in_reset & (snapshot_pending | snapshot_write));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_pending <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      snapshot_pending <= ~core_in_reset & ((snapshot_pending & ~snapshot_done) | snapshot_write);
      snapshot_request <= ~core_in_reset & (snapshot_start | (snapshot_request & ~snapshot_acknowledge_sync));
    end
  end

  // Copies, taken when the synchronized acknowledge is seen
  clock_gate u_copy_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (copy_load),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n || core_in_reset) begin
      copy_pages <= '0;
      copy_values <= '0;
      copy_errors <= '0;
      copy_error_code <= '0;
    end else begin
      copy_pages <= snapshot_pages;
      copy_values <= snapshot_values;
      copy_errors <= snapshot_errors;
      copy_error_code <= snapshot_error_code;
    end
  end

endmodule
