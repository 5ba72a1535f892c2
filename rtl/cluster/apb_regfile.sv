// APB register file

module apb_regfile
  import pdc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n_sync,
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
  output logic [DECODERS-1:0]       error_toggle_seen,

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

  // The toggle synchronizers follow the core through an APB reset, so only a
  // toggle that reached them in the last reset cycle can still show an edge.
  // Ignore error events for this many edges after reset to drop it.
  localparam int SETTLE_EDGES = 2;

  logic                      rst_n;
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

  // Last reset stage, one behind the ready flop
  reset_pipe #(.STAGES(1)) u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_sync),
    .rst_n_out (rst_n)
  );

  // Clear ready from the synchronizer, so that it falls one edge before the
  // registers enter reset, and hold it low until they have left it. Keep it
  // on the ungated clock, so that no enable can skip the clearing edge.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pready <= 1'b0;
    end else begin
      pready <= rst_n;
    end
  end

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

  // Access decode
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

  // Response registers, loaded in the setup phase and on every edge of an
  // access phase that a reset holds, so that an access that waited into or
  // through a reset returns what the registers hold after it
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

  // Take the reference for error events from the synchronizer, in reset too.
  // The reference goes back to the core side, which flips a toggle again only
  // once it has come back equal to the toggle.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  assign error_toggle_seen = toggle_seen;

  // CTRL handshake, sent again after either reset. Only the request is
  // reset, because the core side may still be taking the word when this
  // domain's reset starts.
  assign ctrl_start = ctrl_pending & ~ctrl_request & ~ctrl_acknowledge_sync & ~core_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_pending <= 1'b1;
      ctrl_request <= 1'b0;
    end else begin
      ctrl_pending <= core_in_reset | (write_access && paddr == ADDR_CTRL) | (ctrl_pending & ~ctrl_start);
      ctrl_request <= ~core_in_reset & (ctrl_start | (ctrl_request & ~ctrl_acknowledge_sync));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && ctrl_start) begin
      ctrl_word <= ctrl;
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

  // Invariants
  logic checking;

  check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  // Ready low while either reset stage is low, high once both are high
  assert property (@(posedge clk) (checking && !rst_n) |-> !pready);
  assert property (@(posedge clk) (checking && !$past(rst_n)) |-> !pready);
  assert property (@(posedge clk) (checking && (!rst_n_sync || !rst_n)) |=> !pready);
  assert property (@(posedge clk) (checking && rst_n_sync && rst_n) |=> pready);

  // Held access reloads its response on every edge
  assert property (@(posedge clk) (checking && psel && penable && !pready)
                   |=> (prdata == ($past(pwrite) ? '0 : $past(read_data)) && pslverr == !$past(mapped)));
  assert property (@(posedge clk) (checking && psel && !penable)
                   |=> (prdata == ($past(pwrite) ? '0 : $past(read_data)) && pslverr == !$past(mapped)));

  // No write lands while the register file is in reset
  assert property (@(posedge clk) (checking && !rst_n) |-> !write_access);

  // No interrupt bit set in the two edges after reset or while the core is seen in reset
  assert property (@(posedge clk) (checking && !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)))
                   |-> ((irq_status & ~$past(irq_status)) == '0));
  assert property (@(posedge clk) (checking && $past(core_in_reset)) |-> ((irq_status & ~$past(irq_status)) == '0));

  // Toggle synchronizers and their copies follow the core through an APB reset
  assert property (@(posedge clk) (checking && !rst_n) |=> (toggle_seen == $past(toggle_sync)));

  // Word held while the core side may take it
  assert property (@(posedge clk) (checking && (ctrl_request || ctrl_acknowledge_sync)) |=> (ctrl_word === $past(ctrl_word)));

endmodule
