// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam int MAX_REPORTS = 10;
`ifdef FOUR_STATE_CLUSTER
  localparam int OUTPUTS = 8;
  localparam string NAMES [OUTPUTS] = '{"dma_tready", "filter_valid", "filter_keep", "filter_last", "scan_out",
                                         "apb_pready", "apb_pslverr", "irq"};
`else
  localparam int OUTPUTS = 9;
  localparam string NAMES [OUTPUTS] = '{"link_credit", "lane_valid", "lane_keep", "lane_last", "stat_busy",
                                         "stat_page_done", "stat_error", "stat_error_code", "scan_out"};
`endif

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  int core_unknown = 0;
  int apb_unknown = 0;
  int unknown_cycles [OUTPUTS];
  int core_checked = 0;
  int apb_checked = 0;
  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;

  // Core clock at 1.0 GHz
  always #0.5 core_clk = ~core_clk;

`ifdef FOUR_STATE_CLUSTER
  wire dma_tready;
  wire [7:0] filter_valid;
  wire [31:0] filter_keep;
  wire [7:0] filter_last;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [15:0] scan_out;

  // Register clock at 100 MHz, offset from the core clock
  initial begin
    #0.35;
    forever #5 apb_clk = ~apb_clk;
  end

  decode_cluster dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .dma_tvalid  (1'b0),
    .dma_tready  (dma_tready),
    .dma_tdata   ('0),
    .dma_tkeep   ('0),
    .dma_tlast   (1'b0),
    .dma_tdest   ('0),
    .filter_valid(filter_valid),
    .filter_ready('1),
    .filter_data (),
    .filter_keep (filter_keep),
    .filter_last (filter_last),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  // Check the core domain outputs
  always @(negedge core_clk) begin
    if (core_watch) begin
      core_checked++;
      if ($isunknown(dma_tready)) unknown_cycles[0]++;
      if ($isunknown(filter_valid)) unknown_cycles[1]++;
      if ($isunknown(filter_keep)) unknown_cycles[2]++;
      if ($isunknown(filter_last)) unknown_cycles[3]++;
      if ($isunknown(scan_out)) unknown_cycles[4]++;
      if ($isunknown({dma_tready, filter_valid, filter_keep, filter_last, scan_out})) begin
        core_unknown++;
        if (core_unknown + apb_unknown <= MAX_REPORTS) begin
          $display("ERROR %0t: unknown core output: dma_tready %b filter_valid %b filter_keep %h filter_last %b scan_out %b",
                   $time, dma_tready, filter_valid, filter_keep, filter_last, scan_out);
        end
      end
    end
  end

  // Check the APB domain outputs
  always @(negedge apb_clk) begin
    if (apb_watch) begin
      apb_checked++;
      if ($isunknown(apb_pready)) unknown_cycles[5]++;
      if ($isunknown(apb_pslverr)) unknown_cycles[6]++;
      if ($isunknown(irq)) unknown_cycles[7]++;
      if ($isunknown({apb_pready, apb_pslverr, irq})) begin
        apb_unknown++;
        if (core_unknown + apb_unknown <= MAX_REPORTS) begin
          $display("ERROR %0t: unknown APB output: apb_pready %b apb_pslverr %b irq %b", $time, apb_pready, apb_pslverr, irq);
        end
      end
    end
  end
`else
  wire link_credit;
  wire lane_valid;
  wire [3:0] lane_keep;
  wire lane_last;
  wire stat_busy;
  wire stat_page_done;
  wire stat_error;
  wire [3:0] stat_error_code;
  wire [3:0] scan_out;

  page_decoder dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .link_valid     (1'b0),
    .link_data      ('0),
    .link_last      (1'b0),
    .link_credit    (link_credit),
    .lane_valid     (lane_valid),
    .lane_data      (),
    .lane_keep      (lane_keep),
    .lane_last      (lane_last),
    .lane_credit    (1'b0),
    .cfg_enable     (1'b1),
    .stat_busy      (stat_busy),
    .stat_page_done (stat_page_done),
    .stat_error     (stat_error),
    .stat_error_code(stat_error_code)
  );

  // Check the partition outputs
  always @(negedge core_clk) begin
    if (core_watch) begin
      core_checked++;
      if ($isunknown(link_credit)) unknown_cycles[0]++;
      if ($isunknown(lane_valid)) unknown_cycles[1]++;
      if ($isunknown(lane_keep)) unknown_cycles[2]++;
      if ($isunknown(lane_last)) unknown_cycles[3]++;
      if ($isunknown(stat_busy)) unknown_cycles[4]++;
      if ($isunknown(stat_page_done)) unknown_cycles[5]++;
      if ($isunknown(stat_error)) unknown_cycles[6]++;
      if ($isunknown(stat_error_code)) unknown_cycles[7]++;
      if ($isunknown(scan_out)) unknown_cycles[8]++;
      if ($isunknown({link_credit, lane_valid, lane_keep, lane_last, stat_busy, stat_page_done, stat_error,
                      stat_error_code, scan_out})) begin
        core_unknown++;
        if (core_unknown <= MAX_REPORTS) begin
          $display("ERROR %0t: unknown output: link_credit %b lane_valid %b lane_keep %b lane_last %b stat_busy %b stat_page_done %b stat_error %b stat_error_code %b scan_out %b",
                   $time, link_credit, lane_valid, lane_keep, lane_last, stat_busy, stat_page_done, stat_error,
                   stat_error_code, scan_out);
        end
      end
    end
  end
`endif

  initial begin
    int cycles;
    int failed;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    $timeformat(-9, 2, " ns", 0);

`ifdef FOUR_STATE_CLUSTER
    // Hold both resets for 4 register clock cycles, which also covers 8 core cycles
    repeat (4) @(posedge apb_clk);
    #0.2;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    $display("four state: resets released at %0t", $time);

    // Wait for the synchronizers and the reset pipeline
    fork
      begin
        repeat (5) @(posedge core_clk);
        core_watch = 1'b1;
      end
      begin
        repeat (3) @(posedge apb_clk);
        apb_watch = 1'b1;
      end
    join
`else
    // Hold the reset for 8 cycles, then wait for the partition's own reset stage
    repeat (8) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    $display("four state: reset released at %0t", $time);
    repeat (2) @(posedge core_clk);
    core_watch = 1'b1;
`endif

    // Run idle for the requested core cycles
    for (int cycle = 0; cycle < cycles; cycle += 500) begin
      repeat ((cycles - cycle < 500) ? cycles - cycle : 500) @(posedge core_clk);
      $display("four state: %0d cycles checked, %0d unknown", core_checked, core_unknown + apb_unknown);
    end
    @(negedge core_clk);

    // Report each output
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("FOUR STATE OUTPUT %s unknown %0d", NAMES[i], unknown_cycles[i]);
    end
    failed = (core_unknown + apb_unknown != 0) || core_checked < cycles;
    $display("FOUR STATE %s core cycles %0d unknown %0d apb cycles %0d unknown %0d",
             failed ? "FAIL" : "PASS", core_checked, core_unknown, apb_checked, apb_unknown);
    if (failed) $error("unknown outputs after reset");
    $finish;
  end

endmodule
