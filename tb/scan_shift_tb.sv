// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_SHIFT_CLUSTER
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 32768;
  localparam int MAX_REPORTS = 4;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int out_index [CHAINS];
  int length [CHAINS];
  int polarity [CHAINS];
  bit [MAX_CYCLES-1:0] history [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  logic [31:0] state [CHAINS];

  // Both clocks at the shift period of 10 ns
  always #5 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

`ifdef SCAN_SHIFT_CLUSTER
  decode_cluster dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (1'b1),
    .apb_rst_n   (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .dma_tvalid  (1'b0),
    .dma_tready  (),
    .dma_tdata   ('0),
    .dma_tkeep   ('0),
    .dma_tlast   (1'b0),
    .dma_tdest   ('0),
    .filter_valid(),
    .filter_ready('0),
    .filter_data (),
    .filter_keep (),
    .filter_last (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         ()
  );
`else
  page_decoder dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .link_valid     (1'b0),
    .link_data      ('0),
    .link_last      (1'b0),
    .link_credit    (),
    .lane_valid     (),
    .lane_data      (),
    .lane_keep      (),
    .lane_last      (),
    .lane_credit    (1'b0),
    .cfg_enable     (1'b0),
    .stat_busy      (),
    .stat_page_done (),
    .stat_error     (),
    .stat_error_code()
  );
`endif

  initial begin
    string table_name;
    int table_file;
    int chain;
    int fields;
    int check_bits;
    int seed;
    int cycles;
    int failed;
    logic observed;
    logic expected;

    // Read the chain table that the trace wrote
    if (!$value$plusargs("chains=%s", table_name)) begin
      $display("SCAN FAIL no +chains table");
      $fatal(1);
    end
    if (!$value$plusargs("check_bits=%d", check_bits)) check_bits = 256;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    table_file = $fopen(table_name, "r");
    if (table_file == 0) begin
      $display("SCAN FAIL cannot open %s", table_name);
      $fatal(1);
    end
    for (int c = 0; c < CHAINS; c++) length[c] = -1;
    cycles = 0;
    while (!$feof(table_file)) begin
      int out_number;
      int chain_length;
      int chain_polarity;
      fields = $fscanf(table_file, "%d %d %d %d\n", chain, out_number, chain_length, chain_polarity);
      if (fields != 4 || chain < 0 || chain >= CHAINS || out_number < 0 || out_number >= CHAINS
          || chain_length < 1 || chain_length + check_bits > MAX_CYCLES) begin
        $display("SCAN FAIL unreadable line in %s", table_name);
        $fatal(1);
      end
      out_index[chain] = out_number;
      length[chain] = chain_length;
      polarity[chain] = chain_polarity;
      if (chain_length + check_bits > cycles) cycles = chain_length + check_bits;
    end
    $fclose(table_file);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        $display("SCAN FAIL chain %0d missing from %s", c, table_name);
        $fatal(1);
      end
      state[c] = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (c * 32'h2545_f491);
      if (state[c] == 0) state[c] = 32'h1;
    end
    $display("scan shift: %0d chains, %0d cycles at 10 ns", CHAINS, cycles);

    // Compare each output with the bit sent one chain length earlier, then send the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && cycle < length[c] + check_bits) begin
          observed = scan_out[out_index[c]];
          expected = history[c][cycle - length[c]] ^ polarity[c][0];
          compared[c]++;
          if (observed !== expected) begin
            mismatches[c]++;
            if ($isunknown(observed)) unknown[c]++;
            if (mismatches[c] <= MAX_REPORTS) begin
              $display("ERROR chain %0d cycle %0d: scan_out[%0d] is %b, expected %b", c, cycle, out_index[c], observed, expected);
            end
          end
        end
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 17;
        state[c] ^= state[c] << 5;
        history[c][cycle] = state[c][0];
        scan_in[c] = state[c][0];
      end
      if (cycle % 2000 == 0) $display("scan shift: cycle %0d", cycle);
    end

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0 || compared[c] != check_bits) failed++;
      $display("SCAN CHAIN %0d out %0d length %0d polarity %0d compared %0d mismatches %0d unknown %0d %s",
               c, out_index[c], length[c], polarity[c], compared[c], mismatches[c], unknown[c],
               (mismatches[c] == 0 && compared[c] == check_bits) ? "PASS" : "FAIL");
    end
    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
