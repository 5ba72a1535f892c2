// Decode cluster testbench

`timescale 1ns/1ps

module decode_cluster_tb;

  import pdc_pkg::*;

  // Case storage and run limits
  localparam int DMA_DEPTH = 32768;
  localparam int FILTER_DEPTH = 131072;
  localparam int META_DEPTH = 32;
  localparam int LINK_WORDS_MAX = 32768;
  localparam int PAGES_MAX = 1024;
  localparam int CYCLE_LIMIT = 600000;
  localparam int STALL_LIMIT = 20000;
  localparam int ERROR_LIMIT = 10;
  localparam int APB_WAIT_LIMIT = 8;
  localparam int POLL_LIMIT = 40;
  localparam real RATE_SHARE = 0.95;
  localparam real PACED_SHARE = 0.99;
  localparam int SNAPSHOT_SKEW = 2;
  localparam int PAGE_COUNT_REPEATS = 512;
  localparam int PAGE_COUNT_PAGES = 32768;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_OFFSET_NS = 0.35;
  // Drive APB a little after the edge, because the simulator makes a task's nonblocking writes at once
  // and a flop that reads the inputs straight could take the new values on the same edge
  localparam real APB_DRIVE_SKEW_NS = 0.2;

  // Reset latencies and minimum lengths
  // Edges count from the first that samples the pin's change. The values are read from the model's timing file before the first edge.
  localparam int PIN_HISTORY = 12;
  localparam int TIMING_LINES = 14;
  int CORE_PORTS_LOW_AFTER = 5;
  int CORE_ENTER_EDGE = 6;
  int CORE_LEAVE_EDGE = 6;
  int CORE_PORTS_HIGH_AFTER = 6;
  int FIRST_TAKE_EDGE = 7;
  int APB_READY_LOW_AFTER = 3;
  int APB_ENTER_EDGE = 4;
  int APB_LEAVE_EDGE = 4;
  int APB_READY_HIGH_AFTER = 4;
  int APB_FIRST_DONE_EDGE = 5;
  int CORE_MIN_CORE_CYCLES = 8;
  int CORE_MIN_APB_CYCLES = 4;
  int APB_MIN_APB_CYCLES = 4;
  int APB_MIN_CORE_CYCLES = 8;
  logic [31:0] timing_words [TIMING_LINES + 1];

  // Error reports and scan entry
  localparam int BURST_DECODER = 2;
  localparam int STOPPED_DECODER = 5;
  localparam int TIMED_DECODER = 6;
  localparam logic [3:0] KIND_ERROR_CODE = 4'd1;
  localparam int BURST_APB_CYCLES = 100;
  localparam real REPORT_SPACING_NS = 1000.0;
  localparam int RESTART_IRQ_EDGES = 5;
  localparam int REPORT_IRQ_EDGES = 12;
  localparam int CLEAR_SETTLE_EDGES = 20;
  localparam int TIMED_PHASES = 20;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real SHIFT_APB_PHASE_NS = 3.0;
  localparam int SHIFT_EDGES = 40;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h010;
  localparam logic [11:0] ADDR_ERROR_CODE = 12'h014;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;

  // Ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in = '0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;
  logic dma_tvalid = 1'b0;
  logic dma_tready;
  logic [4*LINK_BITS-1:0] dma_tdata = '0;
  logic [4*LINK_BITS/8-1:0] dma_tkeep = '0;
  logic dma_tlast = 1'b0;
  logic [2:0] dma_tdest = '0;
  logic [DECODERS-1:0] filter_valid;
  logic [DECODERS-1:0] filter_ready = '0;
  logic [DECODERS*LANE_BITS-1:0] filter_data;
  logic [DECODERS*LANE_SLOTS-1:0] filter_keep;
  logic [DECODERS-1:0] filter_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  decode_cluster dut (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dma_tvalid   (dma_tvalid),
    .dma_tready   (dma_tready),
    .dma_tdata    (dma_tdata),
    .dma_tkeep    (dma_tkeep),
    .dma_tlast    (dma_tlast),
    .dma_tdest    (dma_tdest),
    .filter_valid (filter_valid),
    .filter_ready (filter_ready),
    .filter_data  (filter_data),
    .filter_keep  (filter_keep),
    .filter_last  (filter_last),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq)
  );

  // Clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Register clock hold and restart
  bit apb_clock_hold = 1'b0;
  bit apb_clock_stopped = 1'b0;
  real apb_restart_ns = 0.0;

  // Offset the register clock so that its edges never meet the core edges
  initial begin
    #(APB_OFFSET_NS);
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;

      // Hold it low on request, and rise again a set time after the release
      if (!apb_clk && apb_clock_hold) begin
        apb_clock_stopped = 1'b1;
        wait (!apb_clock_hold);
        apb_clock_stopped = 1'b0;
        #(apb_restart_ns);
        apb_clk = 1'b1;
      end
    end
  end

  // Case contents
  logic [583:0] dma_words [DMA_DEPTH];
  logic [271:0] filter_words [FILTER_DEPTH];
  logic [31:0] meta_words [META_DEPTH];
  int dma_count = 0;
  int filter_count = 0;
  int meta_count = 0;
  int expect_word [DECODERS][LINK_WORDS_MAX];
  int expect_count [DECODERS];
  int page_words_due [DECODERS][PAGES_MAX];
  int page_total [DECODERS];
  string case_dir = "tests/cases";
  string case_name = "";
  string test_name = "";
  string run_list = "";
  string run_names [$];
  string start_order = "both";
  logic [31:0] start_data;
  int seed = 1;

  // DMA sender
  int dma_order [DMA_DEPTH];
  int dma_position = 0;
  int beats_taken [DECODERS];
  int pages_taken [DECODERS];
  bit dma_live = 1'b0;
  bit dma_gaps = 1'b0;
  int first_take_cycle = -1;
  int last_take_cycle = -1;
  realtime first_take_time = 0.0;
  realtime last_take_time = 0.0;

  // Filter checker
  int link_index [DECODERS];
  longint link_values [DECODERS];
  int link_first_cycle [DECODERS];
  int link_last_cycle [DECODERS];
  int word_cycle [DECODERS][LINK_WORDS_MAX];
  longint word_total [DECODERS][LINK_WORDS_MAX];
  longint total_values = 0;
  int first_word_cycle = -1;
  int last_word_cycle = -1;
  int links_started = 0;
  int window_first_cycle = -1;
  longint window_base_values = 0;
  longint cycle_base_values = 0;
  bit ready_random = 1'b0;
  logic [DECODERS-1:0] ready_held_low = '0;
  int held = 3;

  // Reset pins as each domain's own edges sampled them, newest first
  bit core_pin_history [PIN_HISTORY];
  bit apb_pin_history [PIN_HISTORY];
  int core_samples = 0;
  int apb_samples = 0;
  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;
  int core_edges = 0;
  int apb_edges = 0;
  bit first_take_pending = 1'b0;
  int first_takes = 0;
  int lost_beats = 0;
  realtime core_edge_time = -1.0;
  realtime apb_edge_time = -1.0;
  realtime irq_rise_time = -1.0;

  // Run state
  int cycle = 0;
  int progress_cycle = 0;
  bit stall_allowed = 1'b0;
  bit stream_counted = 1'b0;
  longint due_pages [DECODERS];
  longint due_values [DECODERS];
  longint due_errors [DECODERS];
  int failures = 0;
  bit finished = 1'b0;

  // Report one failed check
  task automatic fail_check(input string message);
    failures++;
    if (failures <= ERROR_LIMIT) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    end
    if (failures >= ERROR_LIMIT) begin
      end_run();
    end
  endtask

  // Print the verdict and stop
  task automatic end_run();
    int words;
    finished = 1'b1;
    words = 0;
    for (int i = 0; i < DECODERS; i++) begin
      words += link_index[i];
    end
    $display("%s: case %s, %0d of %0d beats, %0d filter words, %0d values, cycle %0d",
             test_name, case_name, dma_position, dma_count, words, total_values, cycle);
    if (failures > 0) begin
      $display("BENCH FAIL %s: %0d failed checks", test_name, failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Check that every line of a case file is plain hex of its width
  task automatic check_format(input string path, input int digits, input int words);
    int file;
    int lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail_check($sformatf("cannot open %s", path));
      return;
    end
    lines = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() != digits) begin
        fail_check($sformatf("%s line %0d has %0d digits, expected %0d", path, lines + 1, line.len(), digits));
      end
      for (int i = 0; i < line.len(); i++) begin
        if (!((line[i] >= "0" && line[i] <= "9") || (line[i] >= "a" && line[i] <= "f") || (line[i] >= "A" && line[i] <= "F"))) begin
          fail_check($sformatf("%s line %0d is not plain hex", path, lines + 1));
          break;
        end
      end
      lines++;
    end
    $fclose(file);
    if (lines != words + 1) begin
      fail_check($sformatf("%s has %0d lines, expected %0d words and the end line", path, lines, words));
    end
  endtask

  // Read the reset latencies and minimum lengths
  task automatic load_timing();
    string path;
    path = {case_dir, "/cluster_reset.timing.hex"};
    for (int i = 0; i <= TIMING_LINES; i++) begin
      timing_words[i] = '0;
    end
    $readmemh(path, timing_words);
    if (timing_words[TIMING_LINES] != 32'h8000_0000) begin
      $display("ERROR %s: %s is missing or has no end line", test_name, path);
      failures++;
      end_run();
    end
    check_format(path, 8, TIMING_LINES);
    for (int i = 0; i < TIMING_LINES; i++) begin
      if (timing_words[i] == 0 || (i < 10 && timing_words[i] >= PIN_HISTORY)) begin
        fail_check($sformatf("%s line %0d holds %0d", path, i + 1, timing_words[i]));
      end
    end
    CORE_PORTS_LOW_AFTER = int'(timing_words[0]);
    CORE_ENTER_EDGE = int'(timing_words[1]);
    CORE_LEAVE_EDGE = int'(timing_words[2]);
    CORE_PORTS_HIGH_AFTER = int'(timing_words[3]);
    FIRST_TAKE_EDGE = int'(timing_words[4]);
    APB_READY_LOW_AFTER = int'(timing_words[5]);
    APB_ENTER_EDGE = int'(timing_words[6]);
    APB_LEAVE_EDGE = int'(timing_words[7]);
    APB_READY_HIGH_AFTER = int'(timing_words[8]);
    APB_FIRST_DONE_EDGE = int'(timing_words[9]);
    CORE_MIN_CORE_CYCLES = int'(timing_words[10]);
    CORE_MIN_APB_CYCLES = int'(timing_words[11]);
    APB_MIN_APB_CYCLES = int'(timing_words[12]);
    APB_MIN_CORE_CYCLES = int'(timing_words[13]);
    $display("%s: core ports low after edge %0d, core domain in reset from edge %0d to edge %0d, first beat on edge %0d; apb_pready low after edge %0d, register file in reset from edge %0d to edge %0d, first access on edge %0d",
             test_name, CORE_PORTS_LOW_AFTER, CORE_ENTER_EDGE, CORE_LEAVE_EDGE, FIRST_TAKE_EDGE,
             APB_READY_LOW_AFTER, APB_ENTER_EDGE, APB_LEAVE_EDGE, APB_FIRST_DONE_EDGE);
  endtask

  // Read one case and sort the filter words by link
  task automatic load_case(input string name);
    string base;
    base = {case_dir, "/", name};
    case_name = name;
    for (int i = 0; i < DMA_DEPTH; i++) begin
      dma_words[i] = '0;
    end
    for (int i = 0; i < FILTER_DEPTH; i++) begin
      filter_words[i] = '0;
    end
    for (int i = 0; i < META_DEPTH; i++) begin
      meta_words[i] = '0;
    end
    $readmemh({base, ".dma.hex"}, dma_words);
    $readmemh({base, ".filter.hex"}, filter_words);
    $readmemh({base, ".meta.hex"}, meta_words);

    // Find the end lines
    dma_count = -1;
    for (int i = 0; i < DMA_DEPTH && dma_count < 0; i++) begin
      if (dma_words[i][583]) begin
        dma_count = i;
        if (dma_words[i][582:0] != '0) fail_check($sformatf("%s.dma.hex line %0d: end marker with data", name, i));
      end else if (dma_words[i][582:580] != '0) begin
        fail_check($sformatf("%s.dma.hex line %0d: unused bits set", name, i));
      end
    end
    filter_count = -1;
    for (int i = 0; i < FILTER_DEPTH && filter_count < 0; i++) begin
      if (filter_words[i][271]) begin
        filter_count = i;
        if (filter_words[i][270:0] != '0) fail_check($sformatf("%s.filter.hex line %0d: end marker with data", name, i));
      end else if (filter_words[i][270:267] != '0 || filter_words[i][263:261] != '0) begin
        fail_check($sformatf("%s.filter.hex line %0d: unused bits set", name, i));
      end
    end
    meta_count = -1;
    for (int i = 0; i < META_DEPTH && meta_count < 0; i++) begin
      if (meta_words[i] == 32'h8000_0000) begin
        meta_count = i;
      end
    end
    if (dma_count <= 0 || filter_count < 0 || meta_count < 25) begin
      $display("ERROR %s: case %s is missing, empty or has no end line (dma %0d, filter %0d, meta %0d)",
               test_name, base, dma_count, filter_count, meta_count);
      failures++;
      end_run();
    end
    // Check the line format
    check_format({base, ".dma.hex"}, 146, dma_count);
    check_format({base, ".filter.hex"}, 68, filter_count);
    check_format({base, ".meta.hex"}, 8, meta_count);

    if (meta_words[24] != ROW_LANES) begin
      fail_check($sformatf("case %s was written for %0d row lanes, the design has %0d", name, meta_words[24], ROW_LANES));
    end
    sort_by_link(name);
    count_page_words(name);
    $display("%s: case %s, %0d beats, %0d filter words", test_name, name, dma_count, filter_count);
  endtask

  // Sort the expected words by link
  task automatic sort_by_link(input string name);
    int link;
    for (int i = 0; i < DECODERS; i++) begin
      expect_count[i] = 0;
    end
    for (int i = 0; i < filter_count; i++) begin
      link = int'(filter_words[i][266:264]);
      if (expect_count[link] < LINK_WORDS_MAX) begin
        expect_word[link][expect_count[link]] = i;
        expect_count[link]++;
      end else begin
        fail_check($sformatf("case %s has over %0d words for link %0d", name, LINK_WORDS_MAX, link));
      end
    end
  endtask

  // Send the loaded case several times over as one stream
  // The page word counts of the first pass are kept, so a run that checks the busy bits must not repeat its case.
  task automatic repeat_case(input int times);
    if (dma_count * times > DMA_DEPTH || filter_count * times > FILTER_DEPTH) begin
      $display("ERROR %s: case %s sent %0d times needs %0d beats and %0d filter words, over the bench's %0d and %0d",
               test_name, case_name, times, dma_count * times, filter_count * times, DMA_DEPTH, FILTER_DEPTH);
      failures++;
      end_run();
      return;
    end
    for (int r = 1; r < times; r++) begin
      for (int i = 0; i < dma_count; i++) begin
        dma_words[r * dma_count + i] = dma_words[i];
      end
      for (int i = 0; i < filter_count; i++) begin
        filter_words[r * filter_count + i] = filter_words[i];
      end
    end
    dma_count *= times;
    filter_count *= times;
    for (int i = 0; i < 3 * DECODERS; i++) begin
      meta_words[i] *= times;
    end
    sort_by_link(case_name);
    $display("%s: case %s sent %0d times over, %0d beats, %0d filter words", test_name, case_name, times, dma_count, filter_count);
  endtask

  // Count the filter words each decoder owes once it has taken its first pages
  task automatic count_page_words(input string name);
    bit page_start [DECODERS];
    bit has_output [DECODERS];
    int owed [DECODERS];
    int dest;
    int slot;
    logic [127:0] header;
    longint bytes;
    for (int i = 0; i < DECODERS; i++) begin
      page_start[i] = 1'b1;
      has_output[i] = 1'b0;
      owed[i] = 0;
      page_total[i] = 0;
    end
    for (int i = 0; i < dma_count; i++) begin
      dest = int'(dma_words[i][579:577]);

      // Read the header from the first kept word of a page
      if (page_start[dest]) begin
        slot = 0;
        while (slot < 3 && dma_words[i][512 + 16 * slot +: 16] == '0) begin
          slot++;
        end
        header = dma_words[i][128 * slot +: 128];
        bytes = longint'(header[79:48]);
        has_output[dest] = !(header[7:0] == 8'd1 && header[15:8] != 8'd0 && header[15:8] <= 8'd64 && header[47:16] != 32'd0
                             && header[47:16] <= 32'd1024 && longint'(header[47:16]) * longint'(header[15:8]) <= 8 * bytes);
      end
      page_start[dest] = dma_words[i][576];

      // Advance to the page's last word, unless it is a sound DICTIONARY page
      if (dma_words[i][576]) begin
        if (has_output[dest]) begin
          while (owed[dest] < expect_count[dest] && !filter_words[expect_word[dest][owed[dest]]][260]) begin
            owed[dest]++;
          end
          owed[dest]++;
        end
        if (page_total[dest] < PAGES_MAX) begin
          page_words_due[dest][page_total[dest]] = owed[dest];
        end else begin
          fail_check($sformatf("case %s has over %0d pages for decoder %0d", name, PAGES_MAX, dest));
        end
        page_total[dest]++;
      end
    end
  endtask

  // Clear the bench's side of a stream, beats of the first mask first
  task automatic begin_stream(input logic [DECODERS-1:0] first_mask);
    int position;
    position = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < dma_count; i++) begin
        if (first_mask[dma_words[i][579:577]] == (pass == 0)) begin
          dma_order[position] = i;
          position++;
        end
      end
    end
    dma_position = 0;
    first_take_cycle = -1;
    last_take_cycle = -1;
    stream_counted = 1'b0;
    total_values = 0;
    first_word_cycle = -1;
    last_word_cycle = -1;
    links_started = 0;
    window_first_cycle = -1;
    window_base_values = 0;
    for (int i = 0; i < DECODERS; i++) begin
      link_index[i] = 0;
      link_values[i] = 0;
      link_first_cycle[i] = -1;
      link_last_cycle[i] = -1;
      beats_taken[i] = 0;
      pages_taken[i] = 0;
    end
    progress_cycle = cycle;
  endtask

  // Compare one filter word with the case
  task automatic check_filter_word(input int link);
    logic [260:0] expected;
    logic [260:0] got;
    int keep_count;
    got = {filter_last[link], filter_keep[4*link +: 4], filter_data[256*link +: 256]};
    if (link_index[link] >= expect_count[link]) begin
      fail_check($sformatf("extra word %0d on filter link %0d: last %0b keep %04b data %064h",
                           link_index[link], link, got[260], got[259:256], got[255:0]));
      link_index[link]++;
      return;
    end
    expected = filter_words[expect_word[link][link_index[link]]][260:0];
    if (got != expected) begin
      fail_check($sformatf("word %0d of filter link %0d (%s): expected last %0b keep %04b data %064h, got last %0b keep %04b data %064h",
                           link_index[link], link, case_name, expected[260], expected[259:256], expected[255:0],
                           got[260], got[259:256], got[255:0]));
    end
    keep_count = $countones(got[259:256]);
    link_values[link] += keep_count;
    total_values += keep_count;
    word_cycle[link][link_index[link]] = cycle;
    word_total[link][link_index[link]] = link_values[link];
    if (keep_count > 0 && link_first_cycle[link] < 0) begin
      link_first_cycle[link] = cycle;
    end
    if (keep_count > 0) begin
      link_last_cycle[link] = cycle;
    end
    if (first_word_cycle < 0) begin
      first_word_cycle = cycle;
    end
    if (link_index[link] == 0) begin
      links_started++;
      if (links_started == links_expected()) begin
        window_first_cycle = cycle;
        window_base_values = cycle_base_values;
      end
    end
    last_word_cycle = cycle;
    link_index[link]++;
  endtask

  // Links that carry words in the case
  function automatic int links_expected();
    int links;
    links = 0;
    for (int i = 0; i < DECODERS; i++) begin
      if (expect_count[i] > 0) links++;
    end
    return links;
  endfunction

  // Whether every beat is taken and every word seen
  function automatic bit stream_done();
    bit done;
    done = dma_position >= dma_count;
    for (int i = 0; i < DECODERS; i++) begin
      if (link_index[i] < expect_count[i]) done = 1'b0;
    end
    return done;
  endfunction

  // Words seen on the links of a mask
  function automatic int words_on(input logic [DECODERS-1:0] mask);
    int words;
    words = 0;
    for (int i = 0; i < DECODERS; i++) begin
      if (mask[i]) words += link_index[i];
    end
    return words;
  endfunction

  // Low pin sample within a span of past edges
  function automatic bit core_low_within(input int newest, input int oldest);
    bit low;
    low = 1'b0;
    for (int n = newest; n <= oldest; n++) begin
      if (!core_pin_history[n]) low = 1'b1;
    end
    return low;
  endfunction

  function automatic bit apb_low_within(input int newest, input int oldest);
    bit low;
    low = 1'b0;
    for (int n = newest; n <= oldest; n++) begin
      if (!apb_pin_history[n]) low = 1'b1;
    end
    return low;
  endfunction

  // Levels due at this edge, as the previous edge set them
  function automatic bit core_ports_held_low();
    return core_low_within(CORE_PORTS_LOW_AFTER, CORE_PORTS_HIGH_AFTER);
  endfunction

  function automatic bit core_in_reset();
    return core_low_within(CORE_ENTER_EDGE - 1, CORE_LEAVE_EDGE - 1);
  endfunction

  function automatic bit apb_ready_held_low();
    return apb_low_within(APB_READY_LOW_AFTER, APB_READY_HIGH_AFTER);
  endfunction

  function automatic bit apb_in_reset();
    return apb_low_within(APB_ENTER_EDGE - 1, APB_LEAVE_EDGE - 1);
  endfunction

  function automatic bit apb_was_in_reset();
    return apb_low_within(APB_ENTER_EDGE, APB_LEAVE_EDGE);
  endfunction

  // Last edge of each clock, and the last rise of irq
  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge apb_clk) apb_edge_time = $realtime;
  always @(posedge irq) irq_rise_time = $realtime;

  // Outputs move only on their own clock's edges
  always @(dma_tready or filter_valid or filter_last or filter_keep) begin
    if ($realtime > 0.0 && $realtime != core_edge_time) begin
      fail_check($sformatf("core_clk output changed %.3f ns after the last core_clk edge (dma_tready %0b, filter_valid %02h)",
                           $realtime - core_edge_time, dma_tready, filter_valid));
    end
  end

  always @(apb_pready or apb_pslverr or apb_prdata or irq) begin
    if ($realtime > 0.0 && $realtime != apb_edge_time) begin
      fail_check($sformatf("apb_clk output changed %.3f ns after the last apb_clk edge (apb_pready %0b, irq %0b)",
                           $realtime - apb_edge_time, apb_pready, irq));
    end
  end

  // APB side of the reset checks
  always @(posedge apb_clk) begin
    if (!finished) begin
      for (int n = PIN_HISTORY - 1; n > 0; n--) begin
        apb_pin_history[n] = apb_pin_history[n - 1];
      end
      apb_pin_history[0] = apb_rst_n;
      if (apb_samples < 1000) apb_samples++;
      apb_edges = apb_rst_n ? (apb_edges < 1000 ? apb_edges + 1 : apb_edges) : 0;
      if (apb_samples >= APB_ENTER_EDGE && apb_in_reset()) begin
        apb_reset_seen = 1'b1;
      end
      // Judge the port levels in functional mode only, because scan shift loads the port flops from the chains
      if (apb_reset_seen && !test_mode) begin
        if (apb_pready == apb_ready_held_low()) begin
          fail_check($sformatf("apb_pready %0b at APB edge %0d after the reset pin's last change, expected %0b",
                               apb_pready, apb_edges, !apb_ready_held_low()));
        end
        if (apb_in_reset() && apb_psel && apb_penable && apb_pready) begin
          fail_check("APB access completed while the register file is in reset");
        end
        if (apb_was_in_reset() && irq) fail_check("irq high after an edge on which the register file was in reset");
      end
    end
  end

  // Core clock loop
  always @(posedge core_clk) begin
    int beat;
    bit taken;
    bit gap_allowed;
    if (!finished) begin
      cycle++;

      // Sample the reset pin and count edges since it rose
      for (int n = PIN_HISTORY - 1; n > 0; n--) begin
        core_pin_history[n] = core_pin_history[n - 1];
      end
      core_pin_history[0] = core_rst_n;
      if (core_samples < 1000) core_samples++;
      if (!core_rst_n) begin
        core_edges = 0;
      end else if (core_edges < 1000) begin
        core_edges++;
      end
      if (core_samples >= CORE_ENTER_EDGE && core_in_reset()) begin
        core_reset_seen = 1'b1;
      end

      // Ports held low by a core reset
      if (core_reset_seen && core_ports_held_low()) begin
        if (dma_tready) fail_check($sformatf("dma_tready high while the core reset holds it low (edge %0d after the rise)", core_edges));
        if (filter_valid != '0) fail_check($sformatf("filter_valid %02h while the core reset holds it low (edge %0d after the rise)", filter_valid, core_edges));
        if (core_in_reset() && dma_tvalid && dma_tready) fail_check("DMA beat taken while the core domain is in reset");
      end

      // First beat after a core reset
      taken = dma_tvalid && dma_tready;
      if (core_rst_n && core_edges == FIRST_TAKE_EDGE && first_take_pending) begin
        first_take_pending = 1'b0;
        if (!dma_tvalid) begin
          fail_check("no beat offered for the first edge after the core reset");
        end else if (!taken) begin
          fail_check($sformatf("first beat after the core reset not taken on edge %0d after the rise", FIRST_TAKE_EDGE));
        end else begin
          first_takes++;
          $display("%s: cycle %0d, first beat after the core reset taken on edge %0d after the rise", test_name, cycle, core_edges);
        end
      end
      if (!core_reset_seen) taken = 1'b0;

      // Beats taken
      if (taken) begin
        if (dma_live) begin
          beats_taken[dma_tdest]++;
          if (dma_tlast) begin
            pages_taken[dma_tdest]++;
          end
          dma_position++;
          progress_cycle = cycle;
          if (first_take_cycle < 0) begin
            first_take_cycle = cycle;
            first_take_time = $realtime;
          end
          last_take_cycle = cycle;
          last_take_time = $realtime;
          if (dma_position % 250 == 0) begin
            $display("%s: cycle %0d, %0d of %0d beats, %0d values", test_name, cycle, dma_position, dma_count, total_values);
          end
        end else begin
          fail_check("beat taken while the bench offers none");
        end
      end

      // Filter words
      cycle_base_values = total_values;
      for (int i = 0; i < DECODERS; i++) begin
        if (core_reset_seen && filter_valid[i] && filter_ready[i]) begin
          check_filter_word(i);
          progress_cycle = cycle;
        end
      end

      // Offer the next beat once the last one is taken
      // No gap is drawn on the edge before the first take after a core reset. Six gaps in a row
      // from the rise would otherwise leave no beat on offer for that check, about once in 1,400 resets.
      gap_allowed = dma_gaps && !(first_take_pending && core_edges == FIRST_TAKE_EDGE - 1);
      if (!(dma_live && dma_tvalid && !taken)) begin
        if (dma_live && dma_position < dma_count && !(gap_allowed && $urandom_range(0, 99) < 30)) begin
          beat = dma_order[dma_position];
          dma_tvalid <= 1'b1;
          dma_tdata <= dma_words[beat][511:0];
          dma_tkeep <= dma_words[beat][575:512];
          dma_tlast <= dma_words[beat][576];
          dma_tdest <= dma_words[beat][579:577];
        end else begin
          dma_tvalid <= 1'b0;
          dma_tdata <= '0;
          dma_tkeep <= '0;
          dma_tlast <= 1'b0;
          dma_tdest <= '0;
        end
      end

      // Filter ready
      for (int i = 0; i < DECODERS; i++) begin
        if (ready_held_low[i]) begin
          filter_ready[i] <= 1'b0;
        end else if (ready_random) begin
          filter_ready[i] <= $urandom_range(0, 99) < 65;
        end else begin
          filter_ready[i] <= 1'b1;
        end
      end

      // Watchdogs
      if (cycle > CYCLE_LIMIT) begin
        fail_check($sformatf("watchdog: no verdict after %0d cycles", CYCLE_LIMIT));
        end_run();
      end
      if (dma_live && !stall_allowed && !stream_done() && cycle - progress_cycle > STALL_LIMIT) begin
        fail_check($sformatf("watchdog: no progress for %0d cycles (%0d of %0d beats, dma_tready %0b, filter_valid %02h)",
                             STALL_LIMIT, dma_position, dma_count, dma_tready, filter_valid));
        end_run();
      end
    end
  end

  // APB transfer whose setup phase starts now
  task automatic apb_access_here(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data, output bit error, output int waits);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge apb_clk);
    #(APB_DRIVE_SKEW_NS);
    apb_penable <= 1'b1;
    waits = 0;
    read_data = '0;
    error = 1'b0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail_check($sformatf("APB access to %03h not completed after %0d wait states", address, waits));
        break;
      end
    end
    #(APB_DRIVE_SKEW_NS);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output int waits);
    @(posedge apb_clk);
    #(APB_DRIVE_SKEW_NS);
    apb_access_here(write, address, write_data, read_data, error, waits);
  endtask

  // Register write that expects no wait state and no error
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #(APB_DRIVE_SKEW_NS);
    apb_write_here(address, data);
  endtask

  task automatic apb_write_here(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int waits;
    apb_access_here(1'b1, address, data, read_data, error, waits);
    if (waits != 0) fail_check($sformatf("write to %03h took %0d wait states", address, waits));
    if (error) fail_check($sformatf("write to %03h answered pslverr", address));
  endtask

  // Register read that expects no wait state and no error
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_access(1'b0, address, '0, data, error, waits);
    if (waits != 0) fail_check($sformatf("read of %03h took %0d wait states", address, waits));
    if (error) fail_check($sformatf("read of %03h answered pslverr", address));
  endtask

  // Read and compare the masked bits
  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail_check($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  // Wait until STATUS shows no transfer pending
  task automatic wait_transfers_idle(input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    apb_read(ADDR_STATUS, data);
    while (data[10:9] != 2'b00 && polls < POLL_LIMIT) begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end
    if (data[10:9] != 2'b00) fail_check($sformatf("%s: STATUS %03h still shows a transfer pending", what, data[10:0]));
  endtask

  // Take a snapshot and wait until it is readable
  task automatic snapshot(input string what, output int polls);
    logic [31:0] data;
    apb_write(ADDR_SNAPSHOT, 32'h1);
    polls = 0;
    apb_read(ADDR_SNAPSHOT, data);
    while (data[0] && polls < POLL_LIMIT) begin
      apb_read(ADDR_SNAPSHOT, data);
      polls++;
    end
    if (data[0]) fail_check($sformatf("%s: snapshot not taken after %0d polls", what, polls));
  endtask

  // Compare the snapshot with the meta counts of the streams since the core reset
  task automatic check_counters(input string what);
    logic [31:0] data;
    logic [31:0] codes;
    int polls;
    snapshot(what, polls);
    apb_read(ADDR_ERROR_CODE, codes);
    for (int i = 0; i < DECODERS; i++) begin
      apb_read(ADDR_COUNTERS + 12'(16 * i), data);
      if (data != 32'(due_pages[i])) fail_check($sformatf("%s: PAGES of decoder %0d reads %0d, expected %0d", what, i, data, due_pages[i]));
      apb_read(ADDR_COUNTERS + 12'(16 * i + 4), data);
      if (data != 32'(due_values[i])) fail_check($sformatf("%s: VALUES of decoder %0d reads %0d, expected %0d", what, i, data, due_values[i]));
      apb_read(ADDR_COUNTERS + 12'(16 * i + 8), data);
      if (data != 32'(due_errors[i])) fail_check($sformatf("%s: ERRORS of decoder %0d reads %0d, expected %0d", what, i, data, due_errors[i]));
      if (due_errors[i] == 0 && codes[4 * i +: 4] != 4'd0) begin
        fail_check($sformatf("%s: ERROR_CODE of decoder %0d is %0d with no malformed page", what, i, codes[4 * i +: 4]));
      end
      if (due_errors[i] != 0 && (codes[4 * i +: 4] < 4'd1 || codes[4 * i +: 4] > 4'd6)) begin
        fail_check($sformatf("%s: ERROR_CODE of decoder %0d is %0d after a malformed page", what, i, codes[4 * i +: 4]));
      end
    end
    $display("%s: cycle %0d, snapshot after %0d polls matches the meta counts of the streams since the core reset, ERROR_CODE %08h",
             what, cycle, polls, codes);
  endtask

  // Clear the counts owed since the core reset
  task automatic clear_due_counts();
    for (int i = 0; i < DECODERS; i++) begin
      due_pages[i] = 0;
      due_values[i] = 0;
      due_errors[i] = 0;
    end
  endtask

  // Snapshot that must read zero everywhere
  task automatic check_counters_zero(input string what, input int poll_limit);
    logic [31:0] data;
    int polls;
    snapshot(what, polls);
    if (polls > poll_limit) fail_check($sformatf("%s: snapshot took %0d polls", what, polls));
    apb_expect(ADDR_ERROR_CODE, 32'hFFFF_FFFF, 32'h0, what);
    for (int i = 0; i < DECODERS; i++) begin
      for (int k = 0; k < 3; k++) begin
        apb_expect(ADDR_COUNTERS + 12'(16 * i + 4 * k), 32'hFFFF_FFFF, 32'h0, what);
      end
    end
  endtask

  // Malformed decoders of the case
  function automatic logic [7:0] error_mask();
    logic [7:0] mask;
    for (int i = 0; i < DECODERS; i++) begin
      mask[i] = meta_words[3 * i + 2] != 0;
    end
    return mask;
  endfunction

  // Wait for the end of a stream and its trailing words
  task automatic wait_for_stream(input string what);
    wait_for_stream_tail(what, 200);
  endtask

  task automatic wait_for_stream_tail(input string what, input int tail);
    while (!stream_done()) begin
      @(posedge core_clk);
    end
    repeat (tail) @(posedge core_clk);
    if (filter_valid != '0) fail_check($sformatf("%s: filter_valid %02h after the last word", what, filter_valid));
    if (!stream_counted) begin
      for (int i = 0; i < DECODERS; i++) begin
        due_pages[i] += longint'(meta_words[3 * i]);
        due_values[i] += longint'(meta_words[3 * i + 1]);
        due_errors[i] += longint'(meta_words[3 * i + 2]);
      end
      stream_counted = 1'b1;
    end
    $display("%s: cycle %0d, stream %s complete, %0d beats, %0d values", what, cycle, case_name, dma_position, total_values);
  endtask

  // Check the busy bits while every filter link is held
  // A decoder counts as holding values when it owes more words than the staging FIFO and the filter port can take.
  task automatic check_busy_held(input string what);
    logic [31:0] data;
    logic [7:0] owing;
    int due;
    while (dma_position < dma_count && cycle - progress_cycle < 500) begin
      @(posedge core_clk);
    end
    repeat (100) @(posedge core_clk);
    owing = '0;
    for (int i = 0; i < DECODERS; i++) begin
      due = 0;
      if (pages_taken[i] > 0) begin
        due = page_words_due[i][(pages_taken[i] < PAGES_MAX ? pages_taken[i] : PAGES_MAX) - 1];
      end
      owing[i] = due > link_index[i] + STAGE_ENTRIES + 2;
    end
    apb_read(ADDR_STATUS, data);
    $display("%s: cycle %0d, filter links held, %0d of %0d beats taken, decoders owing words %02h, STATUS busy %02h",
             what, cycle, dma_position, dma_count, owing, data[7:0]);
    if (owing == '0) fail_check($sformatf("%s: no decoder owes words while the filter links are held", what));
    if ((data[7:0] & owing) != owing) fail_check($sformatf("%s: STATUS busy %02h with decoders %02h holding values", what, data[7:0], owing));
  endtask

  // Idle STATUS and IRQ_STATUS after a complete stream
  task automatic check_idle(input string what, input logic [7:0] irq_bits);
    wait_transfers_idle(what);
    apb_expect(ADDR_STATUS, 32'h0000_07FF, 32'h0, what);
    apb_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, {24'h0, irq_bits}, what);
  endtask

  // Wait until a quarter of the words have arrived while beats remain
  task automatic wait_mid_traffic();
    while (words_on('1) < expect_words_on('1) / 4) begin
      @(posedge core_clk);
    end
    if (dma_position >= dma_count) fail_check("every beat taken before the middle of the traffic");
  endtask

  // Move off any clock edge before a reset pin changes
  // A pin that changes in the same time step as an edge would race the synchronizer's first stage.
  task automatic clear_of_edges();
    real core_phase;
    real apb_phase;
    for (int tries = 0; tries < 4; tries++) begin
      core_phase = $realtime - period_ns / 2.0;
      core_phase = core_phase - period_ns * $floor(core_phase / period_ns);
      apb_phase = $realtime - (APB_OFFSET_NS + APB_PERIOD_NS / 2.0);
      apb_phase = apb_phase - APB_PERIOD_NS * $floor(apb_phase / APB_PERIOD_NS);
      if (core_phase > 0.02 && core_phase < period_ns - 0.02 && apb_phase > 0.02 && apb_phase < APB_PERIOD_NS - 0.02) break;
      #(0.05);
    end
  endtask

  // Core reset pulse whose fall and rise lie at fractions of a cycle after an edge
  task automatic core_reset_at(input int low_cycles, input bit resume, input real fall_phase, input real rise_phase);
    @(posedge core_clk);
    #(fall_phase * period_ns);
    clear_of_edges();
    core_rst_n = 1'b0;
    clear_due_counts();
    stream_counted = 1'b1;

    // Beats keep moving until dma_tready falls, and are lost with the rest of the state
    repeat (CORE_PORTS_LOW_AFTER) @(posedge core_clk);
    #(0.1 * period_ns);
    dma_live = 1'b0;

    // Hold the pin low for the whole length
    repeat (low_cycles - CORE_PORTS_LOW_AFTER + (rise_phase < fall_phase ? 1 : 0)) @(posedge core_clk);
    #(rise_phase * period_ns);
    clear_of_edges();
    if (resume) begin
      begin_stream('1);
      dma_live = 1'b1;
      first_take_pending = 1'b1;
    end
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int low_cycles, input bit resume);
    core_reset_at(low_cycles, resume, 0.3, 0.3);
  endtask

  // Minimum core reset, in whole core cycles
  function automatic int core_min_cycles();
    int cycles;
    cycles = CORE_MIN_CORE_CYCLES;
    while (real'(cycles) * period_ns < real'(CORE_MIN_APB_CYCLES) * APB_PERIOD_NS) begin
      cycles++;
    end
    return cycles;
  endfunction

  // Minimum APB reset, in nanoseconds
  function automatic real apb_min_ns();
    real length;
    length = real'(APB_MIN_APB_CYCLES) * APB_PERIOD_NS;
    if (real'(APB_MIN_CORE_CYCLES) * period_ns > length) begin
      length = real'(APB_MIN_CORE_CYCLES) * period_ns;
    end
    return length + 0.2;
  endfunction

  // APB reset pulse that falls some nanoseconds after an APB edge
  task automatic apb_reset_at(input real fall_ns, input real length_ns);
    realtime fall;
    logic irq_before;
    @(posedge apb_clk);
    #(fall_ns);
    clear_of_edges();
    irq_before = irq;
    apb_rst_n = 1'b0;
    fall = $realtime;

    // irq keeps its level until the register file enters reset
    for (int edge_number = 1; edge_number <= APB_ENTER_EDGE; edge_number++) begin
      @(posedge apb_clk);
      #(0.01);
      if (apb_reset_seen && edge_number < APB_ENTER_EDGE && irq != irq_before) begin
        fail_check($sformatf("irq changed to %0b after APB edge %0d of the reset", irq, edge_number));
      end
      if (edge_number == APB_ENTER_EDGE && irq) fail_check($sformatf("irq high after APB edge %0d of the reset", edge_number));
    end
    if ($realtime < fall + length_ns) #(fall + length_ns - $realtime);
    clear_of_edges();
    apb_rst_n = 1'b1;

    // Return after the edge on which the register file leaves reset
    repeat (APB_LEAVE_EDGE) @(posedge apb_clk);
  endtask

  task automatic apb_reset();
    apb_reset_at(3.0, apb_min_ns());
  endtask

  // Stream with some decoders disabled, then enabled
  task automatic check_enables(input logic [7:0] enabled, input string what);
    int words;
    logic [31:0] data;
    $display("%s: cycle %0d, decoders %02h enabled, sending their beats first", what, cycle, enabled);
    dma_live = 1'b0;
    @(posedge core_clk);
    begin_stream(enabled);
    dma_live = 1'b1;
    stall_allowed = 1'b1;

    // Wait for the enabled links and for the DMA to stall on the others
    while (!(words_on(enabled) >= expect_words_on(enabled) && (dma_position >= dma_count || cycle - progress_cycle > 400))) begin
      @(posedge core_clk);
      if (cycle - progress_cycle > STALL_LIMIT) begin
        fail_check($sformatf("%s: enabled links stopped at %0d of %0d words", what, words_on(enabled), expect_words_on(enabled)));
        end_run();
      end
    end
    repeat (200) @(posedge core_clk);
    words = words_on(~enabled);
    if (words != 0) fail_check($sformatf("%s: %0d words on the links of disabled decoders", what, words));
    apb_read(ADDR_STATUS, data);
    if (data[7:0] != ~enabled) fail_check($sformatf("%s: STATUS busy %02h with decoders %02h enabled", what, data[7:0], enabled));

    // Enable the rest
    apb_write(ADDR_CTRL, 32'hFF);
    stall_allowed = 1'b0;
    progress_cycle = cycle;
    wait_for_stream(what);
  endtask

  // Expected words on the links of a mask
  function automatic int expect_words_on(input logic [DECODERS-1:0] mask);
    int words;
    words = 0;
    for (int i = 0; i < DECODERS; i++) begin
      if (mask[i]) words += expect_count[i];
    end
    return words;
  endfunction

  // Read PAGES, VALUES and ERRORS of every decoder
  task automatic read_counters(output logic [31:0] counts [DECODERS][3]);
    for (int i = 0; i < DECODERS; i++) begin
      for (int k = 0; k < 3; k++) begin
        apb_read(ADDR_COUNTERS + 12'(16 * i + 4 * k), counts[i][k]);
      end
    end
  endtask

  // Check that a snapshot of VALUES was taken on one edge for every link
  // Each count must fall between two words of its link, and with every filter link ready the
  // staging path has one latency, so the cycles between those words must overlap across links.
  task automatic check_snapshot_edge(input logic [31:0] counts [DECODERS][3], input string what);
    int k;
    int counted_cycle;
    int next_cycle;
    int latest_counted;
    int earliest_next;
    int latest_link;
    int earliest_link;
    latest_counted = -1;
    earliest_next = CYCLE_LIMIT + 1;
    latest_link = 0;
    earliest_link = 0;
    for (int i = 0; i < DECODERS; i++) begin
      // Find the word that brings the link's count to the copy
      k = 0;
      while (k < link_index[i] && word_total[i][k] <= longint'(counts[i][1])) begin
        k++;
      end
      if (counts[i][1] != 0 && (k == 0 || word_total[i][k - 1] != longint'(counts[i][1]))) begin
        fail_check($sformatf("%s: VALUES of decoder %0d reads %0d, which no word boundary of its link reaches",
                             what, i, counts[i][1]));
        continue;
      end
      counted_cycle = (k > 0) ? word_cycle[i][k - 1] : -1;
      next_cycle = (k < link_index[i]) ? word_cycle[i][k] - 1 : CYCLE_LIMIT + 1;
      if (counted_cycle > latest_counted) begin
        latest_counted = counted_cycle;
        latest_link = i;
      end
      if (next_cycle < earliest_next) begin
        earliest_next = next_cycle;
        earliest_link = i;
      end
    end
    if (latest_counted > earliest_next + SNAPSHOT_SKEW) begin
      fail_check($sformatf("%s: VALUES of decoder %0d was copied %0d cycles after that of decoder %0d",
                           what, latest_link, latest_counted - earliest_next, earliest_link));
    end
  endtask

  // Snapshots in mid-traffic: one edge for all counters, copies held next_cycle the next snapshot
  task automatic watch_snapshots(input string what);
    logic [31:0] first [DECODERS][3];
    logic [31:0] again [DECODERS][3];
    logic [31:0] later [DECODERS][3];
    int polls;
    int rounds;
    rounds = 0;
    while (words_on('1) < expect_words_on('1) / 10) begin
      @(posedge core_clk);
    end
    snapshot(what, polls);
    read_counters(first);
    while (words_on('1) < expect_words_on('1) * 8 / 10) begin
      check_snapshot_edge(first, what);

      // Read again with traffic running and no new snapshot
      read_counters(again);
      for (int i = 0; i < DECODERS; i++) begin
        for (int k = 0; k < 3; k++) begin
          if (again[i][k] != first[i][k]) begin
            fail_check($sformatf("%s: counter %0d of decoder %0d changed from %0d to %0d without a snapshot",
                                 what, k, i, first[i][k], again[i][k]));
          end
        end
      end

      // A new snapshot shows more values on every link still sending
      snapshot(what, polls);
      read_counters(later);
      for (int i = 0; i < DECODERS; i++) begin
        if (link_index[i] < expect_count[i] && later[i][1] <= first[i][1]) begin
          fail_check($sformatf("%s: VALUES of decoder %0d stayed at %0d over a new snapshot in traffic",
                               what, i, later[i][1]));
        end
      end
      first = later;
      rounds++;
    end
    $display("%s: cycle %0d, %0d snapshots in traffic taken on one edge and held between snapshots", what, cycle, rounds + 1);
    if (rounds < 2) fail_check($sformatf("%s: only %0d snapshots compared in traffic", what, rounds + 1));
  endtask

  // Workload at full rate
  task automatic run_workload();
    real rate;
    real bound;
    real link_rate;
    watch_snapshots("workload");
    wait_for_stream("workload");

    // Measure from the cycle in which the last link delivers its first value
    rate = real'(total_values - window_base_values) / real'(last_word_cycle - window_first_cycle + 1);
    bound = RATE_SHARE * real'(links_expected() * ROW_LANES);
    $display("workload: %0d values from cycle %0d, when every link has started, to cycle %0d",
             total_values - window_base_values, window_first_cycle, last_word_cycle);
    $display("FIGURE values_per_cycle %.3f", rate);
    if (rate < bound) fail_check($sformatf("values_per_cycle %.3f is below %.3f", rate, bound));

    // Hold each link to its own share over the cycles it sends values
    bound = RATE_SHARE * real'(ROW_LANES);
    for (int i = 0; i < DECODERS; i++) begin
      if (link_first_cycle[i] >= 0) begin
        link_rate = real'(link_values[i]) / real'(link_last_cycle[i] - link_first_cycle[i] + 1);
        $display("workload: link %0d, %0d values from cycle %0d to %0d, %.3f values per cycle",
                 i, link_values[i], link_first_cycle[i], link_last_cycle[i], link_rate);
        if (link_rate < bound) fail_check($sformatf("link %0d delivers %.3f values per cycle, below %.3f", i, link_rate, bound));
      end
    end
    rate = real'(total_values) / real'(last_word_cycle - first_word_cycle + 1);
    $display("workload: %0d values from the first at cycle %0d", total_values, first_word_cycle);
    $display("FIGURE all_values_per_cycle %.3f", rate);
    $display("FIGURE cycles %0d", last_word_cycle - first_word_cycle + 1);
    check_idle("workload", error_mask());
    check_counters("workload");
    run_paced();
  endtask

  // Beats at the input bound, each decoder's seven and nine beats apart
  // A decoder's beat that comes seven beats after its previous one arrives as that beat's last word
  // leaves the buffer, so the buffer must take it in that cycle to keep the DMA link at one beat a cycle.
  task automatic run_paced();
    real rate;
    load_case("cluster_paced");
    begin_stream('1);
    dma_live = 1'b1;
    wait_for_stream("paced");
    rate = real'(dma_count) / real'(last_take_cycle - first_take_cycle + 1);
    $display("paced: %0d beats taken from cycle %0d to %0d", dma_count, first_take_cycle, last_take_cycle);
    $display("FIGURE paced_beats_per_cycle %.4f", rate);
    if (rate < PACED_SHARE) fail_check($sformatf("paced_beats_per_cycle %.4f is below %.2f", rate, PACED_SHARE));
    check_idle("paced", error_mask());
    check_counters("paced");
  endtask

  // Random traffic, then the scanner look-ahead case under the same gaps and ready pattern
  task automatic run_mixed();
    logic [7:0] bad;
    wait_for_stream("mixed");
    bad = error_mask();
    check_idle("mixed", bad);
    check_counters("mixed");
    load_case("cluster_lookahead");
    begin_stream('1);
    dma_live = 1'b1;
    wait_for_stream("lookahead");
    check_idle("lookahead", bad | error_mask());
    check_counters("lookahead");
  endtask

  // One link held not ready until the DMA stops
  task automatic run_held_link();
    int others_at_stall;
    int low_cycles;
    $display("held_link: filter link %0d held not ready", held);

    // Wait until dma_tready stays low
    low_cycles = 0;
    while (low_cycles < 500 && dma_position < dma_count) begin
      @(posedge core_clk);
      low_cycles = dma_tready ? 0 : low_cycles + 1;
    end
    if (dma_position >= dma_count) fail_check("every beat taken while a filter link was held");
    others_at_stall = words_on(~(8'h1 << held));
    $display("held_link: cycle %0d, dma_tready low, %0d beats taken (%0d for decoder %0d), %0d words on the other links",
             cycle, dma_position, beats_taken[held], held, others_at_stall);
    if (others_at_stall == 0) fail_check("the other links stopped before dma_tready fell");
    if (beats_taken[held] < BUFFER_WORDS / 4) fail_check($sformatf("dma_tready fell after %0d beats for the held decoder", beats_taken[held]));
    if (link_index[held] != 0) fail_check("words moved on the held link");
    if (!filter_valid[held]) fail_check("no word waiting on the held link");

    // Release and expect a word on the first edge
    @(posedge core_clk);
    ready_held_low[held] = 1'b0;
    repeat (3) @(posedge core_clk);
    if (link_index[held] == 0) fail_check("no word on the held link on the first edge after release");
    stall_allowed = 1'b0;
    progress_cycle = cycle;
    wait_for_stream("held_link");
    check_idle("held_link", error_mask());
    check_counters("held_link");
  endtask

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    // Long core reset with APB accesses inside
    wait_mid_traffic();
    $display("core_reset: cycle %0d, long core reset after %0d beats and %0d values", cycle, dma_position, total_values);
    fork
      core_reset(1500, 1'b0);
      begin
        repeat (6) @(posedge apb_clk);
        apb_expect(ADDR_STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS in core reset");
        check_counters_zero("snapshot in core reset", 1);
        apb_write(ADDR_CTRL, 32'h0F);
        apb_expect(ADDR_CTRL, 32'h0000_00FF, 32'h0F, "CTRL in core reset");
        apb_expect(ADDR_STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS in core reset");
      end
    join
    wait (core_edges > FIRST_TAKE_EDGE + 2);
    repeat (10) @(posedge apb_clk);
    apb_expect(ADDR_STATUS, 32'h0000_0100, 32'h0, "STATUS after core reset");

    // CTRL written in reset reaches the decoders once the core domain is out
    check_enables(8'h0F, "core_reset");
    check_idle("core_reset", error_mask());
    check_counters("core_reset");

    // Minimum core reset in mid-traffic, first beat on the stated edge
    begin_stream('1);
    dma_live = 1'b1;
    wait_mid_traffic();
    $display("core_reset: cycle %0d, minimum core reset of %0d cycles", cycle, core_min_cycles());
    first_takes = 0;
    core_reset(core_min_cycles(), 1'b1);
    wait (core_edges > FIRST_TAKE_EDGE);
    @(posedge core_clk);
    if (first_takes != 1) fail_check("first beat after the minimum core reset not seen");
    wait_for_stream("core_reset");
    check_idle("core_reset", error_mask());
    check_counters("core_reset");
  endtask

  // APB reset alone in mid-traffic
  task automatic run_apb_reset();
    logic [31:0] data;
    bit error;
    int waits;
    int words_before;
    int beats_before;
    realtime reset_start;
    apb_write(ADDR_IRQ_ENABLE, 32'hA5);
    apb_write(ADDR_CTRL, 32'hFF);
    wait_mid_traffic();
    words_before = words_on('1);
    beats_before = dma_position;
    $display("apb_reset: cycle %0d, APB reset of %.1f ns under a read", cycle, apb_min_ns());

    // Reset under an access in progress, which completes before the reset reaches the register file
    @(posedge apb_clk);
    #(APB_DRIVE_SKEW_NS);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= ADDR_CTRL;
    #(3.0);
    clear_of_edges();
    apb_rst_n = 1'b0;
    reset_start = $realtime;
    @(posedge apb_clk);
    #(APB_DRIVE_SKEW_NS);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    if (!apb_pready || apb_prdata[7:0] != 8'hFF) begin
      fail_check($sformatf("read on APB edge 2 of the reset: pready %0b, data %08h", apb_pready, apb_prdata));
    end

    // Offer another read, which must wait while the register file is in reset
    #(APB_DRIVE_SKEW_NS);
    apb_penable <= 1'b0;
    @(posedge apb_clk);
    #(APB_DRIVE_SKEW_NS);
    apb_penable <= 1'b1;
    waits = 0;
    while ($realtime < reset_start + apb_min_ns() - APB_PERIOD_NS) begin
      @(posedge apb_clk);
      if (apb_pready) fail_check($sformatf("read in the APB reset completed on APB edge %0d", waits + 4));
      waits++;
    end

    // Drop the access, release, and start another in the first cycle after
    #(APB_DRIVE_SKEW_NS);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    #(reset_start + apb_min_ns() - $realtime);
    clear_of_edges();
    apb_rst_n = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_IRQ_ENABLE;
    @(posedge apb_clk);
    #(APB_DRIVE_SKEW_NS);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready) break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail_check("access after the APB reset not completed");
        break;
      end
    end
    if (waits != APB_FIRST_DONE_EDGE - 2) begin
      fail_check($sformatf("access offered at the APB reset's release completed on APB edge %0d, expected %0d",
                           waits + 2, APB_FIRST_DONE_EDGE));
    end
    data = apb_prdata;
    error = apb_pslverr;
    #(APB_DRIVE_SKEW_NS);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    $display("apb_reset: cycle %0d, access after the reset completed with %0d wait states, data %08h", cycle, waits, data);
    if (error || data[7:0] != 8'h00) fail_check($sformatf("IRQ_ENABLE reads %08h (pslverr %0b) after the APB reset", data, error));
    if (words_on('1) <= words_before || dma_position <= beats_before) fail_check("decoding stopped during the APB reset");
    apb_expect(ADDR_CTRL, 32'h0000_00FF, 32'hFF, "CTRL after APB reset");
    apb_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, 32'h0, "IRQ_STATUS after APB reset");
    if (irq) fail_check("irq high after the APB reset");
    wait_for_stream("apb_reset");
    check_idle("apb_reset", error_mask());
    check_counters("apb_reset");
  endtask

  // Register map, counters and interrupt
  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] codes;
    logic [7:0] bad;
    bit error;
    int waits;
    logic [11:0] unmapped [9];

    // Reset values
    wait_transfers_idle("reset values");
    apb_expect(ADDR_CTRL, 32'h0000_00FF, 32'hFF, "CTRL reset value");
    apb_expect(ADDR_IRQ_ENABLE, 32'h0000_00FF, 32'h0, "IRQ_ENABLE reset value");
    apb_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, 32'h0, "IRQ_STATUS reset value");
    apb_expect(ADDR_STATUS, 32'h0000_07FF, 32'h0, "STATUS reset value");
    apb_expect(ADDR_SNAPSHOT, 32'h0000_0001, 32'h0, "SNAPSHOT reset value");
    apb_expect(ADDR_ERROR_CODE, 32'hFFFF_FFFF, 32'h0, "ERROR_CODE reset value");
    for (int i = 0; i < DECODERS; i++) begin
      for (int k = 0; k < 3; k++) begin
        apb_expect(ADDR_COUNTERS + 12'(16 * i + 4 * k), 32'hFFFF_FFFF, 32'h0, "counter reset value");
      end
    end
    if (irq) fail_check("irq high after reset");

    // Read and write registers
    apb_write(ADDR_CTRL, 32'h5A);
    apb_expect(ADDR_CTRL, 32'h0000_00FF, 32'h5A, "CTRL write");
    apb_write(ADDR_CTRL, 32'hFF);
    apb_expect(ADDR_CTRL, 32'h0000_00FF, 32'hFF, "CTRL write");
    apb_write(ADDR_IRQ_ENABLE, 32'h3C);
    apb_expect(ADDR_IRQ_ENABLE, 32'h0000_00FF, 32'h3C, "IRQ_ENABLE write");
    apb_write(ADDR_IRQ_ENABLE, 32'hC3);
    apb_expect(ADDR_IRQ_ENABLE, 32'h0000_00FF, 32'hC3, "IRQ_ENABLE write");
    apb_write(ADDR_IRQ_ENABLE, 32'h00);

    // Read-only registers ignore writes
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_ERROR_CODE, 32'hFFFF_FFFF);
    apb_write(ADDR_COUNTERS + 12'h014, 32'hFFFF_FFFF);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    wait_transfers_idle("read-only writes");
    apb_expect(ADDR_STATUS, 32'h0000_07FF, 32'h0, "STATUS after a write");
    apb_expect(ADDR_ERROR_CODE, 32'hFFFF_FFFF, 32'h0, "ERROR_CODE after a write");
    apb_expect(ADDR_COUNTERS + 12'h014, 32'hFFFF_FFFF, 32'h0, "VALUES after a write");
    apb_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, 32'h0, "IRQ_STATUS after a write");

    // Unmapped addresses answer pslverr, read 0 and change nothing
    unmapped = '{12'h018, 12'h01C, 12'h0FC, 12'h10C, 12'h17C, 12'h180, 12'h200, 12'hFFC, 12'h002};
    foreach (unmapped[n]) begin
      apb_access(1'b1, unmapped[n], 32'hFFFF_FFFF, data, error, waits);
      if (!error || waits != 0) fail_check($sformatf("write to unmapped %03h: pslverr %0b, %0d wait states", unmapped[n], error, waits));
      apb_access(1'b0, unmapped[n], 32'h0, data, error, waits);
      if (!error || waits != 0 || data != 32'h0) fail_check($sformatf("read of unmapped %03h: pslverr %0b, data %08h", unmapped[n], error, data));
    end
    apb_expect(ADDR_CTRL, 32'h0000_00FF, 32'hFF, "CTRL after unmapped writes");
    apb_expect(ADDR_IRQ_ENABLE, 32'h0000_00FF, 32'h0, "IRQ_ENABLE after unmapped writes");

    // Stream with a malformed page and the interrupt masked
    $display("apb: cycle %0d, registers checked, sending %s with IRQ_ENABLE 0", cycle, case_name);
    begin_stream('1);
    dma_live = 1'b1;
    while (!stream_done()) begin
      @(posedge apb_clk);
      if (irq) fail_check("irq high with IRQ_ENABLE 0");
    end
    wait_for_stream("apb");
    bad = error_mask();
    check_idle("apb", bad);
    check_counters("apb");
    if (bad == 8'h00) fail_check("the case holds no malformed page");

    // Interrupt follows IRQ_STATUS and IRQ_ENABLE
    apb_write(ADDR_IRQ_ENABLE, {24'h0, ~bad});
    repeat (3) @(posedge apb_clk);
    if (irq) fail_check("irq high with the malformed decoders masked");
    apb_write(ADDR_IRQ_ENABLE, 32'hFF);
    repeat (3) @(posedge apb_clk);
    if (!irq) fail_check("irq low with IRQ_ENABLE set");

    // Write one to clear
    apb_write(ADDR_IRQ_STATUS, {24'h0, ~bad});
    apb_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, {24'h0, bad}, "IRQ_STATUS after clearing other bits");
    if (!irq) fail_check("irq fell when other bits were cleared");
    apb_write(ADDR_IRQ_STATUS, {24'h0, bad});
    apb_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, 32'h0, "IRQ_STATUS after clearing");
    repeat (3) @(posedge apb_clk);
    if (irq) fail_check("irq high after IRQ_STATUS was cleared");

    // Same stream again with the interrupt enabled, counts doubled
    $display("apb: cycle %0d, sending %s again with IRQ_ENABLE ff", cycle, case_name);
    begin_stream('1);
    dma_live = 1'b1;
    wait_for_stream("apb");
    repeat (3) @(posedge apb_clk);
    if (!irq) fail_check("irq low after a malformed page with IRQ_ENABLE set");
    check_idle("apb", bad);
    check_counters("apb");

    // APB reset drops irq and forgets earlier errors
    apb_reset();
    repeat (4) @(posedge apb_clk);
    if (irq) fail_check("irq high after the APB reset");
    wait_transfers_idle("after APB reset");
    apb_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, 32'h0, "IRQ_STATUS after APB reset");
    apb_expect(ADDR_IRQ_ENABLE, 32'h0000_00FF, 32'h0, "IRQ_ENABLE after APB reset");
    apb_expect(ADDR_SNAPSHOT, 32'h0000_0001, 32'h0, "SNAPSHOT after APB reset");
    apb_write(ADDR_IRQ_ENABLE, 32'hFF);
    repeat (20) @(posedge apb_clk);
    if (irq) fail_check("an error from before the APB reset raised irq");
    check_counters("apb");
  endtask

  // Minimum resets from a random start and during clock crossings
  task automatic run_reset_min();
    logic [31:0] ctrl_value;
    int polls;
    int step;
    int span;
    realtime start;
    string reset_names [3];
    string transfer_names [2];
    reset_names = '{"core reset", "APB reset", "both resets"};
    transfer_names = '{"CTRL", "snapshot"};

    // Both resets together from the start, with every filter link held until the decoders hold values
    check_busy_held("reset_min");
    ready_held_low = '0;
    stall_allowed = 1'b0;
    progress_cycle = cycle;
    wait_for_stream("reset_min");
    check_idle("reset_min", error_mask());
    check_counters("reset_min");

    // Each reset alone, then both together, in mid-traffic
    for (int which = 0; which < 3; which++) begin
      begin_stream('1);
      dma_live = 1'b1;
      wait_mid_traffic();
      $display("reset_min: cycle %0d, %s at minimum length", cycle, reset_names[which]);
      fork
        if (which != 1) core_reset(core_min_cycles(), 1'b1);
        if (which != 0) apb_reset();
      join
      wait_for_stream("reset_min");
      check_idle("reset_min", error_mask());
      apb_expect(ADDR_CTRL, 32'h0000_00FF, 32'hFF, "CTRL after minimum reset");
      check_counters("reset_min");
    end

    // Reset falling in each cycle of a CTRL transfer and of a snapshot
    for (int reset_kind = 0; reset_kind < 2; reset_kind++) begin
      for (int transfer = 0; transfer < 2; transfer++) begin
        start = $realtime;
        if (transfer == 0) begin
          apb_write(ADDR_CTRL, 32'hFF);
        end else begin
          apb_write(ADDR_SNAPSHOT, 32'h1);
        end
        wait_transfers_idle("reset_min");
        span = int'(($realtime - start) / period_ns) + CORE_ENTER_EDGE;
        step = reset_kind == 0 ? 1 : int'($ceil(APB_PERIOD_NS / period_ns));
        ctrl_value = 32'hFF;
        for (int offset = 0; offset <= span; offset += step) begin
          if (transfer == 0) begin
            ctrl_value = (offset / step) % 2 ? 32'h3C : 32'hC3;
            apb_write(ADDR_CTRL, ctrl_value);
          end else begin
            apb_write(ADDR_SNAPSHOT, 32'h1);
          end
          repeat (offset) @(posedge core_clk);
          if (reset_kind == 0) begin
            core_reset(core_min_cycles(), 1'b0);
          end else begin
            apb_reset();
            ctrl_value = 32'hFF;
          end
          wait_transfers_idle($sformatf("%s %0d core cycles into a %s transfer", reset_names[reset_kind], offset, transfer_names[transfer]));
          apb_expect(ADDR_CTRL, 32'h0000_00FF, ctrl_value, "CTRL after a reset in a transfer");
          apb_expect(ADDR_SNAPSHOT, 32'h0000_0001, 32'h0, "SNAPSHOT after a reset in a transfer");
          snapshot("snapshot after a reset in a transfer", polls);
        end
        $display("reset_min: cycle %0d, %s falling in each of %0d cycles of a %s transfer", cycle, reset_names[reset_kind],
                 span / step + 1, transfer_names[transfer]);

        // Decoders follow the register after the last reset
        if (transfer == 0) begin
          check_enables(ctrl_value[7:0], "reset_min");
          check_idle("reset_min", error_mask());
          check_counters("reset_min");
        end
      end
    end
  endtask

  // Release the APB reset with an access offered at once, which completes on the stated edge
  task automatic apb_release_with_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                         output logic [31:0] read_data, input string what);
    bit error;
    int waits;
    clear_of_edges();
    apb_rst_n = 1'b1;
    apb_access_here(write, address, write_data, read_data, error, waits);
    if (error || waits != APB_FIRST_DONE_EDGE - 2) begin
      fail_check($sformatf("%s: %s of %03h offered at the release completed on APB edge %0d (pslverr %0b), expected edge %0d",
                           what, write ? "write" : "read", address, waits + 2, error, APB_FIRST_DONE_EDGE));
    end
  endtask

  // Levels of dma_tready and the waiting filter words over the edges after core_rst_n falls
  task automatic check_fall_levels(input logic [7:0] waiting, input string what);
    @(negedge core_rst_n);
    for (int edge_number = 1; edge_number <= CORE_PORTS_LOW_AFTER + 1; edge_number++) begin
      @(posedge core_clk);
      if (edge_number <= CORE_PORTS_LOW_AFTER) begin
        if (!dma_tready || filter_valid != waiting) begin
          fail_check($sformatf("%s: after edge %0d of the fall dma_tready %0b and filter_valid %02h, expected 1 and %02h",
                               what, edge_number - 1, dma_tready, filter_valid, waiting));
        end
      end else if (dma_tready || filter_valid != '0) begin
        fail_check($sformatf("%s: after edge %0d of the fall dma_tready %0b and filter_valid %02h, expected both low",
                             what, edge_number - 1, dma_tready, filter_valid));
      end
    end
  endtask

  // Resets at many phases of both clocks, with the ports checked on every edge around them
  task automatic run_reset_edges();
    real phases [10];
    real apb_offsets [10];
    logic [31:0] data;
    logic [7:0] waiting;
    int beats_before;
    for (int i = 0; i < 10; i++) begin
      phases[i] = 0.05 + 0.1 * i;
      apb_offsets[i] = 0.45 + 0.95 * i;
    end

    // Clear IRQ_STATUS unread after the first stream, because it ran across the APB reset, which forgets the errors before its end
    wait_for_stream("reset_edges");
    apb_write(ADDR_IRQ_STATUS, 32'hFF);
    check_idle("reset_edges", 8'h00);
    check_counters("reset_edges");

    // Idle DMA link and a word waiting on every filter link, then a core reset
    for (int i = 0; i < 10; i++) begin
      ready_held_low = '1;
      stall_allowed = 1'b1;
      begin_stream('1);
      dma_live = 1'b1;
      while (dma_position < dma_count) @(posedge core_clk);
      repeat (60) @(posedge core_clk);
      waiting = filter_valid;
      if (waiting != '1) fail_check($sformatf("reset_edges: filter_valid %02h with every link held", waiting));
      fork
        core_reset_at(core_min_cycles(), 1'b1, phases[i], phases[9 - i]);
        check_fall_levels(waiting, $sformatf("reset_edges fall at %.2f of a cycle", phases[i]));
      join
      ready_held_low = '0;
      stall_allowed = 1'b0;
      progress_cycle = cycle;
      wait_for_stream_tail("reset_edges", 20);
    end
    $display("reset_edges: cycle %0d, core resets falling and rising at 10 phases of core_clk, ports held to the fifth edge", cycle);

    // APB resets at ten offsets under traffic, each released with an access
    ready_random = 1'b1;
    dma_gaps = 1'b1;
    begin_stream('1);
    dma_live = 1'b1;
    for (int j = 0; j < 10; j++) begin
      beats_before = dma_position;
      @(posedge apb_clk);
      #(apb_offsets[j]);
      clear_of_edges();
      apb_rst_n = 1'b0;
      #(apb_min_ns() + 0.37 * j);
      if (j % 2 == 0) begin
        apb_release_with_access(1'b1, ADDR_IRQ_ENABLE, 32'(8'h11 * (j + 1)), data, "reset_edges");
        apb_expect(ADDR_IRQ_ENABLE, 32'h0000_00FF, 32'(8'h11 * (j + 1)), "IRQ_ENABLE written at an APB reset's release");
        apb_write(ADDR_IRQ_ENABLE, 32'h0);
      end else begin
        apb_release_with_access(1'b0, ADDR_CTRL, 32'h0, data, "reset_edges");
        if (data[7:0] != 8'hFF) fail_check($sformatf("reset_edges: CTRL reads %02h at an APB reset's release", data[7:0]));
      end
      if (dma_position == beats_before && dma_position < dma_count) fail_check("reset_edges: no beat taken across an APB reset");
      if (dma_position >= dma_count) begin
        wait_for_stream_tail("reset_edges", 20);
        begin_stream('1);
        dma_live = 1'b1;
      end
    end
    wait_for_stream_tail("reset_edges", 20);
    $display("reset_edges: cycle %0d, APB resets at 10 offsets released under an access", cycle);

    // Core resets in mid-traffic, with an APB read on the edge on which the core domain leaves reset
    for (int i = 0; i < 10; i++) begin
      begin_stream('1);
      dma_live = 1'b1;
      repeat (15 + 3 * i) @(posedge core_clk);
      core_reset_at(core_min_cycles(), 1'b1, phases[(i + 3) % 10], phases[i]);
      wait (core_edges == CORE_LEAVE_EDGE);
      apb_read(ADDR_STATUS, data);
      wait_for_stream_tail("reset_edges", 20);
    end
    ready_random = 1'b0;
    dma_gaps = 1'b0;
    wait_for_stream("reset_edges");
    check_idle("reset_edges", error_mask());
    check_counters("reset_edges");
  endtask

  // Core reset against the capture of the snapshot words
  // Every copy of one snapshot comes from one core edge, so with the counters at rest the copies read after a
  // reset near the capture must all hold the old counts or all read 0.
  task automatic run_reset_status();
    logic [31:0] old_codes;
    logic [31:0] data;
    logic [31:0] expected [4];
    logic [31:0] got [4];
    int polls;
    int span;
    int decoder;
    int old_reads;
    int zero_reads;
    realtime start;
    event snapshot_written;
    wait_for_stream("reset_status");
    check_idle("reset_status", error_mask());
    check_counters("reset_status");
    apb_read(ADDR_ERROR_CODE, old_codes);
    if (old_codes == '0) fail_check("reset_status: the case leaves ERROR_CODE at 0");

    // Length of a snapshot transfer in core cycles
    start = $realtime;
    snapshot("reset_status", polls);
    span = int'(($realtime - start) / period_ns);
    $display("reset_status: cycle %0d, snapshot transfer done within %0d core cycles, sweeping a core reset from %0d cycles before it",
             cycle, span, CORE_ENTER_EDGE + 4);

    old_reads = 0;
    zero_reads = 0;
    for (int offset = -(CORE_ENTER_EDGE + 4); offset <= span; offset++) begin
      decoder = (offset + 64) % DECODERS;
      begin_stream('1);
      dma_live = 1'b1;
      wait_for_stream_tail("reset_status", 20);
      expected[0] = 32'(due_pages[decoder]);
      expected[1] = 32'(due_values[decoder]);
      expected[2] = 32'(due_errors[decoder]);
      expected[3] = old_codes;
      fork
        begin
          if (offset >= 0) begin
            @(snapshot_written);
            repeat (offset) @(posedge core_clk);
          end
          core_reset_at(core_min_cycles(), 1'b0, 0.1 + 0.08 * ((offset + 64) % 10), 0.5);
        end
        begin
          if (offset < 0) repeat (-offset) @(posedge core_clk);
          apb_write(ADDR_SNAPSHOT, 32'h1);
          -> snapshot_written;
          polls = 0;
          apb_read(ADDR_SNAPSHOT, data);
          while (data[0] && polls < POLL_LIMIT) begin
            apb_read(ADDR_SNAPSHOT, data);
            polls++;
          end
          if (data[0]) fail_check($sformatf("reset_status: snapshot not taken with a core reset %0d cycles after it", offset));
          for (int k = 0; k < 3; k++) begin
            apb_read(ADDR_COUNTERS + 12'(16 * decoder + 4 * k), got[k]);
          end
          apb_read(ADDR_ERROR_CODE, got[3]);
        end
      join
      if (got[0] == expected[0] && got[1] == expected[1] && got[2] == expected[2] && got[3] == expected[3]) begin
        old_reads++;
      end else if (got[0] == '0 && got[1] == '0 && got[2] == '0 && got[3] == '0) begin
        zero_reads++;
      end else begin
        fail_check($sformatf("reset_status: core reset %0d cycles after the snapshot, decoder %0d reads PAGES %0d VALUES %0d ERRORS %0d ERROR_CODE %08h, expected %0d %0d %0d %08h or all 0",
                             offset, decoder, got[0], got[1], got[2], got[3], expected[0], expected[1], expected[2], expected[3]));
      end

      // Copy kept until the next snapshot
      wait (core_edges > CORE_LEAVE_EDGE);
      apb_expect(ADDR_COUNTERS + 12'(16 * decoder + 4), 32'hFFFF_FFFF, got[1], "reset_status: VALUES copy after the reset");
      wait_transfers_idle("reset_status");
    end
    $display("reset_status: cycle %0d, %0d snapshots read the old counts and %0d read 0", cycle, old_reads, zero_reads);
    if (old_reads == 0 || zero_reads == 0) fail_check("reset_status: the sweep did not reach both outcomes");
    check_counters_zero("reset_status", POLL_LIMIT);
    begin_stream('1);
    dma_live = 1'b1;
    wait_for_stream("reset_status");
    check_idle("reset_status", error_mask());
    check_counters("reset_status");
  endtask

  // Pages on decoder 0 alone, as many as set bit 15 of its page count
  task automatic run_page_count();
    if (meta_words[0] < PAGE_COUNT_PAGES) begin
      fail_check($sformatf("page_count: decoder 0 gets %0d pages, fewer than the %0d that set bit 15 of PAGES", meta_words[0], PAGE_COUNT_PAGES));
    end
    wait_for_stream("page_count");
    check_idle("page_count", error_mask());
    check_counters("page_count");
  endtask

  // Decoders follow CTRL within 10 APB cycles of the edge on which the reset's domain leaves reset
  task automatic run_reset_ctrl();
    logic [31:0] data;
    logic [7:0] enabled;
    int words;
    wait_for_stream("reset_ctrl");
    check_idle("reset_ctrl", error_mask());
    check_counters("reset_ctrl");

    // Core reset alone
    enabled = 8'h5A;
    apb_write(ADDR_CTRL, {24'h0, enabled});
    wait_transfers_idle("reset_ctrl");
    $display("reset_ctrl: cycle %0d, core reset with CTRL %02h", cycle, enabled);
    core_reset(core_min_cycles(), 1'b0);
    wait (core_edges == CORE_LEAVE_EDGE);
    repeat (10) @(posedge apb_clk);
    apb_expect(ADDR_CTRL, 32'h0000_00FF, {24'h0, enabled}, "reset_ctrl: CTRL after a core reset");
    check_enables(enabled, "reset_ctrl");
    check_idle("reset_ctrl", error_mask());
    check_counters("reset_ctrl");

    // APB reset alone, decoders keeping their enables
    enabled = 8'h0F;
    apb_write(ADDR_CTRL, {24'h0, enabled});
    wait_transfers_idle("reset_ctrl");
    $display("reset_ctrl: cycle %0d, APB reset with CTRL %02h and the other decoders holding pages", cycle, enabled);
    dma_live = 1'b0;
    @(posedge core_clk);
    begin_stream(enabled);
    dma_live = 1'b1;
    stall_allowed = 1'b1;
    while (!(words_on(enabled) >= expect_words_on(enabled) && (dma_position >= dma_count || cycle - progress_cycle > 400))) begin
      @(posedge core_clk);
    end
    repeat (100) @(posedge core_clk);
    apb_read(ADDR_STATUS, data);
    if (data[7:0] != ~enabled) fail_check($sformatf("reset_ctrl: STATUS busy %02h with decoders %02h enabled", data[7:0], enabled));
    fork
      apb_reset();
      begin
        wait (!apb_rst_n);
        wait (apb_rst_n);
        wait (apb_edges == APB_LEAVE_EDGE);
        words = words_on(~enabled);
        if (words != 0) fail_check($sformatf("reset_ctrl: %0d words on disabled links before the APB domain left reset", words));
      end
    join
    apb_expect(ADDR_CTRL, 32'h0000_00FF, 32'hFF, "reset_ctrl: CTRL after an APB reset");
    stall_allowed = 1'b0;
    progress_cycle = cycle;
    wait_for_stream("reset_ctrl");
    check_idle("reset_ctrl", error_mask() & ~enabled);
    check_counters("reset_ctrl");

    // Both resets at their minimum length with CTRL written just before
    apb_write(ADDR_CTRL, 32'h33);
    fork
      core_reset(core_min_cycles(), 1'b0);
      apb_reset();
    join
    wait (core_edges > CORE_LEAVE_EDGE);
    repeat (10) @(posedge apb_clk);
    apb_expect(ADDR_CTRL, 32'h0000_00FF, 32'hFF, "reset_ctrl: CTRL after both resets");
    begin_stream('1);
    dma_live = 1'b1;
    wait_for_stream("reset_ctrl");
    check_idle("reset_ctrl", error_mask());
    check_counters("reset_ctrl");
  endtask

  // Split a list of runs at its commas
  task automatic split_runs(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        run_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  // Hold apb_clk low from its next falling edge
  task automatic stop_apb_clock();
    apb_clock_hold = 1'b1;
    wait (apb_clock_stopped);
  endtask

  // Start apb_clk again with its rising edges a given phase after a core_clk edge
  // The first rising edge comes at least half a period after the release, so no cycle is short.
  task automatic start_apb_clock(input real phase_ns, output realtime release_time);
    real delay;
    @(posedge core_clk);
    release_time = $realtime;
    delay = phase_ns - APB_PERIOD_NS * $floor(phase_ns / APB_PERIOD_NS);
    if (delay < APB_PERIOD_NS / 2.0) delay += APB_PERIOD_NS;
    apb_restart_ns = delay;
    apb_clock_hold = 1'b0;
  endtask

  // Start apb_clk again on the edges it had from time 0
  task automatic resume_apb_clock();
    realtime release_time;
    real phase;
    if (!apb_clock_hold) stop_apb_clock();
    @(negedge core_clk);
    phase = APB_OFFSET_NS + APB_PERIOD_NS / 2.0 - ($realtime + period_ns / 2.0);
    start_apb_clock(phase, release_time);
  endtask

  // Wait up to some apb_clk edges for irq to reach a level, and give the edge on which it did, or 0
  task automatic wait_for_irq(input bit level, input int edges, output int reached);
    reached = 0;
    for (int n = 1; n <= edges && reached == 0; n++) begin
      @(posedge apb_clk);
      #(0.01);
      if (irq == level) reached = n;
    end
  endtask

  // Clear one IRQ_STATUS bit and check that it stays clear
  task automatic clear_irq_bit(input int decoder, input int settle_edges, input string what);
    apb_write(ADDR_IRQ_STATUS, 32'(1) << decoder);
    repeat (settle_edges) @(posedge apb_clk);
    apb_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, 32'h0, what);
    if (irq) fail_check($sformatf("%s: irq high with IRQ_STATUS clear", what));
  endtask

  // Begin a list of pages built in the bench
  task automatic clear_pages();
    case_name = "built pages";
    dma_count = 0;
    filter_count = 0;
    for (int i = 0; i < META_DEPTH; i++) begin
      meta_words[i] = '0;
    end
    meta_words[24] = ROW_LANES;
  endtask

  // Add a one-word page of kind 9 with no payload, reported as KIND with one error word
  task automatic add_error_page(input int decoder);
    logic [127:0] header;
    header = '0;
    header[7:0] = 8'd9;
    header[15:8] = 8'd1;
    header[47:16] = 32'd1;
    dma_words[dma_count] = {4'b0, 3'(decoder), 1'b1, 64'h0000_0000_0000_FFFF, 384'h0, header};
    filter_words[filter_count] = {5'b0, 3'(decoder), 3'b0, 1'b1, 4'b0000, 256'h0};
    dma_count++;
    filter_count++;
    meta_words[3 * decoder] += 1;
    meta_words[3 * decoder + 2] += 1;
  endtask

  // Add a PLAIN page of one 8-bit value, which leaves as one lane word with one slot
  task automatic add_value_page(input int decoder, input logic [7:0] value);
    logic [127:0] header;
    header = '0;
    header[7:0] = 8'd0;
    header[15:8] = 8'd8;
    header[47:16] = 32'd1;
    header[79:48] = 32'd1;
    dma_words[dma_count] = {4'b0, 3'(decoder), 1'b1, 64'h0000_0000_FFFF_FFFF, 376'h0, value, header};
    filter_words[filter_count] = {5'b0, 3'(decoder), 3'b0, 1'b1, 4'b0001, 248'h0, value};
    dma_count++;
    filter_count++;
    meta_words[3 * decoder] += 1;
    meta_words[3 * decoder + 1] += 1;
  endtask

  task automatic send_pages();
    sort_by_link(case_name);
    begin_stream('1);
    dma_live = 1'b1;
  endtask

  // Two reports of one decoder on consecutive beats, two reports while apb_clk is stopped, then report timing
  task automatic run_error_burst();
    logic [31:0] codes;
    realtime first_report_take;
    int reached;
    dma_gaps = 1'b0;
    ready_random = 1'b0;
    ready_held_low = '0;
    stall_allowed = 1'b0;
    wait_transfers_idle("error_burst");
    apb_write(ADDR_IRQ_ENABLE, 32'hFF);
    apb_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, 32'h0, "error_burst: IRQ_STATUS before the reports");
    if (irq) fail_check("error_burst: irq high before the reports");

    // Send two malformed pages to one decoder on consecutive beats
    clear_pages();
    add_error_page(BURST_DECODER);
    add_error_page(BURST_DECODER);
    send_pages();
    repeat (BURST_APB_CYCLES) @(posedge apb_clk);
    $display("error_burst: cycle %0d, beats taken on cycles %0d and %0d, %0d of 2 error words on filter link %0d",
             cycle, first_take_cycle, last_take_cycle, link_index[BURST_DECODER], BURST_DECODER);
    if (!stream_done()) fail_check($sformatf("error_burst: stream not complete %0d apb_clk cycles after the two pages", BURST_APB_CYCLES));
    wait_for_stream_tail("error_burst", 20);
    check_counters("error_burst");
    apb_read(ADDR_ERROR_CODE, codes);
    if (codes[4 * BURST_DECODER +: 4] != KIND_ERROR_CODE) begin
      fail_check($sformatf("error_burst: ERROR_CODE of decoder %0d is %0d after two pages of kind 9, expected %0d",
                           BURST_DECODER, codes[4 * BURST_DECODER +: 4], KIND_ERROR_CODE));
    end
    apb_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, 32'(1) << BURST_DECODER, "error_burst: IRQ_STATUS after two reports on consecutive beats");
    if (!irq) fail_check("error_burst: irq low after two reports with IRQ_ENABLE ff");
    clear_irq_bit(BURST_DECODER, CLEAR_SETTLE_EDGES, "error_burst: IRQ_STATUS cleared after the burst");

    // Report twice while apb_clk is held low
    stop_apb_clock();
    clear_pages();
    add_error_page(STOPPED_DECODER);
    send_pages();
    wait_for_stream_tail("error_burst", 20);
    first_report_take = first_take_time;
    while ($realtime < first_report_take + REPORT_SPACING_NS) @(posedge core_clk);
    clear_pages();
    add_error_page(STOPPED_DECODER);
    send_pages();
    wait_for_stream_tail("error_burst", 20);
    $display("error_burst: cycle %0d, decoder %0d reported twice, %.0f ns apart, with apb_clk stopped",
             cycle, STOPPED_DECODER, first_take_time - first_report_take);

    // Restart apb_clk and expect the bit within a few edges
    resume_apb_clock();
    wait_for_irq(1'b1, RESTART_IRQ_EDGES, reached);
    if (reached == 0) begin
      fail_check($sformatf("error_burst: irq still low %0d apb_clk edges after the restart", RESTART_IRQ_EDGES));
    end else begin
      $display("error_burst: cycle %0d, irq high after apb_clk edge %0d of the restart", cycle, reached);
    end
    apb_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, 32'(1) << STOPPED_DECODER, "error_burst: IRQ_STATUS after reports with apb_clk stopped");
    clear_irq_bit(STOPPED_DECODER, CLEAR_SETTLE_EDGES, "error_burst: IRQ_STATUS cleared after the restart");
    check_counters("error_burst");

    time_reports();
  endtask

  // One report, then two on consecutive beats with the first cleared as soon as it sets, over phases of apb_clk
  // The bench sees IRQ_STATUS only through APB, so it takes the edge on which the first report sets its bit
  // from the single report at the same phase, which is one apb_clk edge before irq rose there.
  task automatic time_reports();
    int reached;
    real phase;
    realtime release_time;
    realtime single_irq;
    realtime single_take;
    realtime clear_start;
    for (int step = 0; step < TIMED_PHASES; step++) begin
      phase = real'(step % 10) + (step < 10 ? 0.9 : 0.4);

      // Send one malformed page
      stop_apb_clock();
      start_apb_clock(phase, release_time);
      @(negedge core_clk);
      clear_pages();
      add_error_page(TIMED_DECODER);
      send_pages();
      wait_for_irq(1'b1, REPORT_IRQ_EDGES, reached);
      single_take = first_take_time - release_time;
      single_irq = irq_rise_time - release_time;
      if (reached == 0) fail_check($sformatf("error_burst: a single report left irq low for %0d apb_clk edges", REPORT_IRQ_EDGES));
      wait_for_stream_tail("error_burst", 20);
      apb_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, 32'(1) << TIMED_DECODER, "error_burst: IRQ_STATUS after a single report");
      clear_irq_bit(TIMED_DECODER, 0, "error_burst: IRQ_STATUS cleared after a single report");

      // Skip the pair at this phase when the single report gives no edge to clear on
      if (reached == 0) continue;

      // Send two at the same phase, and clear the bit on the edge after the first one sets it
      stop_apb_clock();
      start_apb_clock(phase, release_time);
      @(negedge core_clk);
      clear_pages();
      add_error_page(TIMED_DECODER);
      add_error_page(TIMED_DECODER);
      send_pages();
      clear_start = release_time + single_irq - 2.0 * APB_PERIOD_NS + APB_DRIVE_SKEW_NS;
      if (clear_start > $realtime) #(clear_start - $realtime);
      apb_write_here(ADDR_IRQ_STATUS, 32'(1) << TIMED_DECODER);
      if (!irq) fail_check("error_burst: the first of two reports left irq low on the edge of its clear");
      wait_for_irq(1'b0, 2, reached);
      if (reached == 0) fail_check("error_burst: irq still high two apb_clk edges after the first of two reports was cleared");
      wait_for_irq(1'b1, REPORT_IRQ_EDGES, reached);
      if (reached == 0) begin
        fail_check($sformatf("error_burst: the second of two reports left irq low for %0d apb_clk edges", REPORT_IRQ_EDGES));
      end else begin
        $display("error_burst: cycle %0d, apb_clk phase %.1f ns, beat taken to irq %.2f ns for one report and %.2f ns for the second of two",
                 cycle, phase, single_irq - single_take, irq_rise_time - last_take_time);
      end
      wait_for_stream_tail("error_burst", 20);
      apb_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, 32'(1) << TIMED_DECODER, "error_burst: IRQ_STATUS after the second of two reports");
      clear_irq_bit(TIMED_DECODER, 0, "error_burst: IRQ_STATUS cleared after two reports");
    end
    resume_apb_clock();
    check_counters("error_burst");
  endtask

  // Scan shift entered from functional operation, with the counters past the last snapshot
  task automatic run_scan_entry();
    realtime release_time;
    dma_gaps = 1'b0;
    ready_random = 1'b0;
    ready_held_low = '0;
    stall_allowed = 1'b0;
    check_counters("scan_entry");

    // Decode one page on each decoder and take no snapshot after
    clear_pages();
    for (int i = 0; i < DECODERS; i++) begin
      add_value_page(i, 8'(8'h11 * (i + 1)));
    end
    send_pages();
    wait_for_stream("scan_entry");
    check_idle("scan_entry", 8'h00);

    // Run both clocks at the shift period with the links idle
    dma_live = 1'b0;
    ready_held_low = '1;
    stop_apb_clock();
    period_ns = SHIFT_PERIOD_NS;
    repeat (2) @(posedge core_clk);
    start_apb_clock(SHIFT_APB_PHASE_NS, release_time);
    repeat (4) @(posedge core_clk);

    // Raise test_mode, then scan_en, away from both clocks' edges
    #(1.0);
    test_mode = 1'b1;
    $display("scan_entry: cycle %0d, both clocks at %.1f ns, test_mode high", cycle, SHIFT_PERIOD_NS);
    repeat (4) @(posedge core_clk);
    #(1.0);
    scan_en = 1'b1;
    $display("scan_entry: cycle %0d, scan_en high at %.1f ns", cycle, $realtime);
    repeat (SHIFT_EDGES) @(posedge core_clk);
    $display("scan_entry: cycle %0d, %0d core_clk edges with scan_en high and no assertion failed", cycle, SHIFT_EDGES);
  endtask

  // Runs
  initial begin
    clear_due_counts();
    for (int i = 0; i < DECODERS; i++) begin
      expect_count[i] = 0;
      link_index[i] = 0;
      link_values[i] = 0;
      beats_taken[i] = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", run_list)) begin
      run_list = "workload";
    end

    // Split the list of runs, which follow one another in one simulation, and set up for the first
    split_runs(run_list);
    test_name = run_names[0];
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    // Give the apb run cluster_short, which faults every decoder in about 3,300 cycles a stream,
    // against 88,000 for cluster_mixed
    case_name = "cluster_workload";
    if (test_name == "mixed") begin
      case_name = "cluster_mixed";
    end else if (test_name == "reset_min" || test_name == "apb") begin
      case_name = "cluster_short";
    end else if (test_name == "reset_edges" || test_name == "reset_status" || test_name == "reset_ctrl") begin
      case_name = "cluster_reset";
    end else if (test_name == "page_count") begin
      case_name = "cluster_page_count";
    end else if (test_name == "error_burst" || test_name == "scan_entry") begin
      case_name = "";
    end
    void'($value$plusargs("case=%s", case_name));
    load_timing();
    start_order = "both";
    if (test_name == "reset_edges") begin
      start_order = "core";
    end else if (test_name == "reset_status") begin
      start_order = "apb";
    end
    void'($value$plusargs("start=%s", start_order));
    for (int n = 0; n < PIN_HISTORY; n++) begin
      core_pin_history[n] = 1'b1;
      apb_pin_history[n] = 1'b1;
    end
    if (test_name == "mixed") begin
      dma_gaps = 1'b1;
      ready_random = 1'b1;
    end
    if (test_name == "reset_min") begin
      ready_held_low = '1;
      stall_allowed = 1'b1;
    end
    if (test_name == "held_link") begin
      if (!$value$plusargs("held=%d", held)) begin
        held = 3;
      end
      ready_held_low[held] = 1'b1;
      stall_allowed = 1'b1;
    end
    $display("%s: row lanes %0d, core_clk period %.3f ns, apb_clk period %.1f ns", test_name, DECODERS * ROW_LANES, period_ns, APB_PERIOD_NS);
    $display("FIGURE row_lanes %0d", DECODERS * ROW_LANES);
    if (case_name != "") load_case(case_name);
    if (test_name == "page_count") repeat_case(PAGE_COUNT_REPEATS);

    // Resets from the start, together or one after the other
    // The domain whose pin starts high runs from its random state until its own reset, so its outputs are not judged before then.
    begin_stream('1);
    if (start_order == "apb") core_rst_n = 1'b1;
    if (start_order == "core") apb_rst_n = 1'b1;
    dma_live = case_name != "" && test_name != "apb" && start_order != "apb";
    first_take_pending = dma_live;
    #(apb_min_ns());
    @(posedge core_clk);
    #(0.3 * period_ns);
    if (start_order == "apb") begin
      apb_release_with_access(1'b0, ADDR_CTRL, 32'h0, start_data, "APB reset from the start");
      if (start_data[7:0] != 8'hFF) fail_check($sformatf("CTRL reads %02h after the first APB reset", start_data[7:0]));
      $display("%s: cycle %0d, APB reset alone from the power-up state, then a core reset alone", test_name, cycle);
      core_reset(core_min_cycles(), 1'b1);
      wait (core_edges > FIRST_TAKE_EDGE);
    end else if (start_order == "core") begin
      core_rst_n = 1'b1;
      wait (core_edges > FIRST_TAKE_EDGE);
      $display("%s: cycle %0d, core reset alone from the power-up state, then an APB reset alone", test_name, cycle);
      apb_reset();
    end else begin
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      repeat (APB_LEAVE_EDGE) @(posedge apb_clk);
    end

    foreach (run_names[n]) begin
      test_name = run_names[n];
      if (test_name == "workload") begin
        run_workload();
      end else if (test_name == "mixed") begin
        run_mixed();
      end else if (test_name == "held_link") begin
        run_held_link();
      end else if (test_name == "core_reset") begin
        run_core_reset();
      end else if (test_name == "apb_reset") begin
        run_apb_reset();
      end else if (test_name == "reset_min") begin
        run_reset_min();
      end else if (test_name == "apb") begin
        run_apb();
      end else if (test_name == "reset_edges") begin
        run_reset_edges();
      end else if (test_name == "reset_status") begin
        run_reset_status();
      end else if (test_name == "reset_ctrl") begin
        run_reset_ctrl();
      end else if (test_name == "page_count") begin
        run_page_count();
      end else if (test_name == "error_burst") begin
        run_error_burst();
      end else if (test_name == "scan_entry") begin
        run_scan_entry();
      end else begin
        fail_check($sformatf("unknown test %s", test_name));
      end
    end
    end_run();
  end

endmodule
