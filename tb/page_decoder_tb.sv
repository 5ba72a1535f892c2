// Page decoder testbench

`timescale 1ns/1ps

module page_decoder_tb;

  import pdc_pkg::*;

  // Case storage and run limits
  localparam int LINK_DEPTH = 32768;
  localparam int LANE_DEPTH = 32768;
  localparam int META_DEPTH = 16;
  localparam int CYCLE_LIMIT = 400000;
  localparam int STALL_LIMIT = 20000;
  localparam int ERROR_LIMIT = 10;
  localparam int MIN_RESET_CYCLES = 8;
  localparam int ENABLE_GRACE = 4;
  localparam int DRAIN_CYCLES = 100;
  localparam int PACE_LIMIT = 2000;

  // Scan shift after the cases
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int SHIFT_EDGES = 100;
  localparam int CAPTURE_EDGES = 16;

  // Lane credit lags of the cases of a run
  localparam int LAG_NONE = 0;
  localparam int LAG_RANDOM = 1;
  localparam int LAG_FIXED = 2;
  localparam int SEEK_LAG = 30;

  // The input flop on core_rst_n delays the decoder's reset by one edge both ways
  localparam int RESET_INPUT_STAGES = 1;
  localparam int RESET_GRACE = RESET_INPUT_STAGES + 1;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [DECODER_SCAN_CHAINS-1:0] scan_in = '0;
  logic [DECODER_SCAN_CHAINS-1:0] scan_out;
  logic link_valid = 1'b0;
  logic [LINK_BITS-1:0] link_data = '0;
  logic link_last = 1'b0;
  logic link_credit;
  logic lane_valid;
  logic [LANE_BITS-1:0] lane_data;
  logic [LANE_SLOTS-1:0] lane_keep;
  logic lane_last;
  logic lane_credit = 1'b0;
  logic cfg_enable = 1'b0;
  logic stat_busy;
  logic stat_page_done;
  logic stat_error;
  logic [3:0] stat_error_code;

  page_decoder dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .link_valid      (link_valid),
    .link_data       (link_data),
    .link_last       (link_last),
    .link_credit     (link_credit),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .lane_keep       (lane_keep),
    .lane_last       (lane_last),
    .lane_credit     (lane_credit),
    .cfg_enable      (cfg_enable),
    .stat_busy       (stat_busy),
    .stat_page_done  (stat_page_done),
    .stat_error      (stat_error),
    .stat_error_code (stat_error_code)
  );

  // Core clock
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

  // Case contents
  logic [131:0] link_words [LINK_DEPTH];
  logic [263:0] lane_words [LANE_DEPTH];
  logic [31:0] meta_words [META_DEPTH];
  int link_count = 0;
  int lane_count = 0;
  int meta_count = 0;
  int case_pages = 0;
  int header_codes [8];
  bit page_output [LINK_DEPTH];
  string case_dir = "tests/cases";
  string case_name = "";
  string run_cases [$];
  int run_lags [$];
  string test_name = "";
  int seed = 1;

  // Run options
  bit link_gaps = 1'b0;
  bit credit_delays = 1'b0;
  int credit_lag_low = 0;
  int credit_lag_high = 12;
  bit enable_toggles = 1'b0;
  bit page_pacing = 1'b0;
  bit stream_live = 1'b0;
  bit scan_after = 1'b0;
  bit shifting = 1'b0;
  int shift_left = 0;

  // Reset control
  int reset_left = 0;
  int reset_edges = 0;
  int grace_words = 0;

  // Link sender
  int link_index = 0;
  int link_credits = LINK_CREDITS;
  bit link_sent_last = 1'b0;
  int pages_sent = 0;
  int page_end_cycles [$];
  int pages_arrived = 0;
  int pace_cycle = 0;
  bit pace_released = 1'b0;

  // Lane checker
  int lane_index = 0;
  int decoder_credits = STAGE_ENTRIES;
  int credit_due [$];
  int last_credit_due = 0;
  longint values_seen = 0;
  int page_ends_seen = 0;
  int page_ends_owed = 0;
  bit values_owed_before = 1'b0;
  longint window_values = 0;
  int window_first_cycle = -1;
  int window_last_cycle = -1;

  // Status pulses
  int pages_done = 0;
  int errors_seen = 0;
  int code_counts [8];
  bit code_pending = 1'b0;
  bit error_seen_last = 1'b0;
  logic [3:0] code_last = 4'd0;

  // Enable windows
  int enable_low_left = 0;
  int enable_fall_cycle = 0;
  int enable_windows = 0;
  int window_pages = 0;

  // Run state
  int cycle = 0;
  int release_cycle = 0;
  int progress_cycle = 0;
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
    finished = 1'b1;
    $display("%s: %0d link words sent, %0d of %0d lane words, %0d pages, %0d errors, cycle %0d",
             test_name, link_index, lane_index, lane_count, pages_done, errors_seen, cycle);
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

  // Read one case into the arrays
  task automatic load_case(input string name);
    string base;
    base = {case_dir, "/", name};
    case_name = name;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      link_words[i] = '0;
    end
    for (int i = 0; i < LANE_DEPTH; i++) begin
      lane_words[i] = '0;
    end
    for (int i = 0; i < META_DEPTH; i++) begin
      meta_words[i] = '0;
    end
    $readmemh({base, ".link.hex"}, link_words);
    $readmemh({base, ".lane.hex"}, lane_words);
    $readmemh({base, ".meta.hex"}, meta_words);

    // Find the end lines
    link_count = -1;
    for (int i = 0; i < LINK_DEPTH && link_count < 0; i++) begin
      if (link_words[i][131]) begin
        link_count = i;
        if (link_words[i][130:0] != '0) fail_check($sformatf("%s.link.hex line %0d: end marker with data", name, i));
      end else if (link_words[i][130:129] != '0) begin
        fail_check($sformatf("%s.link.hex line %0d: unused bits set", name, i));
      end
    end
    lane_count = -1;
    for (int i = 0; i < LANE_DEPTH && lane_count < 0; i++) begin
      if (lane_words[i][263]) begin
        lane_count = i;
        if (lane_words[i][262:0] != '0) fail_check($sformatf("%s.lane.hex line %0d: end marker with data", name, i));
      end else if (lane_words[i][262:261] != '0) begin
        fail_check($sformatf("%s.lane.hex line %0d: unused bits set", name, i));
      end
    end
    meta_count = -1;
    for (int i = 0; i < META_DEPTH && meta_count < 0; i++) begin
      if (meta_words[i] == 32'h8000_0000) begin
        meta_count = i;
      end
    end
    if (link_count <= 0 || lane_count < 0 || meta_count < 6) begin
      $display("ERROR %s: case %s is missing, empty or has no end line (link %0d, lane %0d, meta %0d)",
               test_name, base, link_count, lane_count, meta_count);
      failures++;
      end_run();
    end
    // Check the line format
    check_format({base, ".link.hex"}, 33, link_count);
    check_format({base, ".lane.hex"}, 66, lane_count);
    check_format({base, ".meta.hex"}, 8, meta_count);

    if (meta_words[4] != ROW_LANES) begin
      fail_check($sformatf("case %s was written for %0d row lanes, the design has %0d", name, meta_words[4], ROW_LANES));
    end
    scan_headers();
    $display("%s: case %s, %0d link words, %0d lane words, %0d pages, %0d values, %0d malformed",
             test_name, name, link_count, lane_count, meta_words[0], meta_words[1], meta_words[2]);
  endtask

  // Walk the page headers and sort the header faults by code
  task automatic scan_headers();
    int index;
    logic [127:0] header;
    logic [7:0] kind;
    logic [7:0] width;
    logic [31:0] count;
    longint bytes;
    int code;
    index = 0;
    case_pages = 0;
    for (int c = 0; c < 8; c++) begin
      header_codes[c] = 0;
    end
    while (index < link_count) begin
      header = link_words[index][127:0];
      kind = header[7:0];
      width = header[15:8];
      count = header[47:16];
      bytes = longint'(header[79:48]);
      code = 0;
      if (kind > 8'd4) begin
        code = 1;
      end else if (kind != 8'd4 && (width == 8'd0 || width > 8'd64 || (kind == 8'd3 && width > 8'd10))) begin
        code = 2;
      end else if (count == 0 || (kind == 8'd1 && count > 32'd1024)) begin
        code = 3;
      end
      header_codes[code]++;

      // Mark the pages that send lane words, every one but a sound DICTIONARY page
      page_output[case_pages] = !(code == 0 && kind == 8'd1 && longint'(count) * longint'(width) <= 8 * bytes);
      case_pages++;
      index += 1 + int'((bytes + 15) / 16);
      if (index <= link_count && !link_words[index - 1][128]) begin
        fail_check($sformatf("%s: page %0d does not end with link_last", case_name, case_pages - 1));
      end
    end
    if (index != link_count) begin
      fail_check($sformatf("%s: the last page runs past the last link word", case_name));
    end
    if (case_pages != int'(meta_words[0])) begin
      fail_check($sformatf("%s: %0d page headers, meta gives %0d pages", case_name, case_pages, meta_words[0]));
    end
  endtask

  // Clear the bench's side of a stream
  task automatic clear_stream();
    link_index = 0;
    link_credits = LINK_CREDITS;
    pages_sent = 0;
    page_end_cycles.delete();
    pages_arrived = 0;
    pace_cycle = 0;
    pace_released = 1'b0;
    lane_index = 0;
    decoder_credits = STAGE_ENTRIES;
    credit_due.delete();
    last_credit_due = 0;
    values_seen = 0;
    page_ends_seen = 0;
    page_ends_owed = 0;
    values_owed_before = 1'b0;
    window_values = 0;
    window_first_cycle = -1;
    window_last_cycle = -1;
    pages_done = 0;
    errors_seen = 0;
    for (int c = 0; c < 8; c++) begin
      code_counts[c] = 0;
    end
    code_pending = 1'b0;
    error_seen_last = 1'b0;
    code_last = 4'd0;
    enable_low_left = 0;
    window_pages = 0;
  endtask

  // Compare one lane word with the case
  task automatic check_lane_word();
    logic [260:0] expected;
    logic [260:0] got;
    int keep_count;
    got = {lane_last, lane_keep, lane_data};
    if (decoder_credits == 0) begin
      fail_check($sformatf("lane word %0d sent without a lane credit", lane_index));
    end else begin
      decoder_credits--;
    end
    if (lane_index >= lane_count) begin
      fail_check($sformatf("extra lane word %0d: last %0b keep %04b data %064h", lane_index, lane_last, lane_keep, lane_data));
      lane_index++;
      return;
    end
    expected = lane_words[lane_index][260:0];
    if (got != expected) begin
      fail_check($sformatf("lane word %0d of %s: expected last %0b keep %04b data %064h, got last %0b keep %04b data %064h",
                           lane_index, case_name, expected[260], expected[259:256], expected[255:0],
                           lane_last, lane_keep, lane_data));
    end
    keep_count = $countones(lane_keep);
    values_seen += keep_count;
    if (lane_last) begin
      page_ends_seen++;
    end
    if (lane_index == int'(meta_words[5])) begin
      window_first_cycle = cycle;
    end
    if (lane_index >= int'(meta_words[5])) begin
      window_values += keep_count;
      window_last_cycle = cycle;
    end
    lane_index++;
    if (lane_index % 1000 == 0) begin
      $display("%s: cycle %0d, %0d of %0d lane words, %0d pages done", test_name, cycle, lane_index, lane_count, pages_done);
    end
  endtask

  // Return the lane credit of one word
  task automatic schedule_credit();
    int due;
    due = cycle + 1;
    if (credit_delays) begin
      due += $urandom_range(credit_lag_low, credit_lag_high);
    end
    if (due <= last_credit_due) begin
      due = last_credit_due + 1;
    end
    last_credit_due = due;
    credit_due.push_back(due);
  endtask

  // Sample the outputs seen before this edge
  task automatic sample_outputs();
    // Quiet outputs once reset has acted
    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges <= RESET_GRACE) begin
        if (lane_valid) grace_words++;
        return;
      end
      if (lane_valid) fail_check("lane word during reset");
      if (link_credit) fail_check("link credit during reset");
      if (stat_page_done || stat_error) fail_check("status pulse during reset");
      if (stat_busy) fail_check("stat_busy high during reset");
      if (stat_error_code != 4'd0) fail_check($sformatf("stat_error_code %0d during reset", stat_error_code));
      return;
    end
    reset_edges = 0;
    if (!stream_live) begin
      return;
    end

    // Check the idle state from the reset until the first word
    if (link_index == 0 && stat_busy) begin
      fail_check("stat_busy high before any link word was sent");
    end

    // Require busy while decoded values are still owed
    if (values_owed_before && page_ends_seen < page_ends_owed && !stat_busy) begin
      fail_check($sformatf("stat_busy low with %0d of %0d finished pages still to reach the lane port",
                           page_ends_owed - page_ends_seen, page_ends_owed));
    end

    // Link credits
    if (link_credit) begin
      link_credits++;
      progress_cycle = cycle;
      if (link_credits > LINK_CREDITS) begin
        fail_check($sformatf("link credit returned beyond %0d", LINK_CREDITS));
        link_credits = LINK_CREDITS;
      end
    end

    // Lane words, then credits the decoder captures on this edge
    if (lane_valid) begin
      check_lane_word();
      schedule_credit();
      progress_cycle = cycle;
    end
    if (lane_credit) begin
      decoder_credits++;
    end

    // Error code follows stat_error
    if (code_pending) begin
      code_pending = 1'b0;
      if (stat_error_code < 4'd1 || stat_error_code > 4'd6) begin
        fail_check($sformatf("stat_error_code %0d after stat_error", stat_error_code));
      end else begin
        code_counts[stat_error_code]++;
        $display("%s: cycle %0d, malformed page %0d, code %0d", test_name, cycle, errors_seen, stat_error_code);
      end
    end
    if (stat_error_code != code_last && !stat_error && !error_seen_last) begin
      fail_check($sformatf("stat_error_code changed from %0d to %0d without stat_error", code_last, stat_error_code));
    end
    code_last = stat_error_code;
    error_seen_last = stat_error;
    if (stat_error) begin
      errors_seen++;
      progress_cycle = cycle;
      code_pending = 1'b1;
    end

    // Page completions
    if (stat_page_done) begin
      if (pages_done < LINK_DEPTH && page_output[pages_done]) begin
        page_ends_owed++;
      end
      pages_done++;
      progress_cycle = cycle;
      if (enable_low_left > 0 && cycle > enable_fall_cycle + ENABLE_GRACE) begin
        window_pages++;
        if (window_pages > 1) begin
          fail_check("a new page was started while cfg_enable was low");
        end
      end
    end
    check_busy();
    values_owed_before = page_ends_seen < page_ends_owed;
  endtask

  // A page is held whenever two sent pages are not yet done
  task automatic check_busy();
    while (page_end_cycles.size() > 0 && page_end_cycles[0] + 4 <= cycle) begin
      void'(page_end_cycles.pop_front());
      pages_arrived++;
    end
    if (pages_arrived > pages_done && !stat_busy) begin
      fail_check($sformatf("stat_busy low with %0d pages in the decoder and %0d done", pages_arrived, pages_done));
    end
  endtask

  // Drive the inputs for the next cycle
  task automatic drive_inputs();
    logic [131:0] word;
    // Reset and its flush
    if (reset_left > 0) begin
      reset_left--;
      core_rst_n <= 1'b0;
      link_valid <= 1'b0;
      link_data <= '0;
      link_last <= 1'b0;
      lane_credit <= 1'b0;
      cfg_enable <= 1'b1;
      clear_stream();
      link_sent_last = 1'b0;
      release_cycle = cycle + RESET_INPUT_STAGES;
      progress_cycle = cycle;
      return;
    end
    core_rst_n <= 1'b1;

    // Link words while credits last, never in two cycles in a row
    // Hold the next page until the last one is done, where the run asks for it
    // A page that is still not done is reported, and the stream goes on so that the rest of the case is checked.
    if (page_pacing && pages_sent > pages_done && !pace_released && cycle - pace_cycle > PACE_LIMIT) begin
      fail_check($sformatf("page %0d not done %0d cycles after its last word, with no word behind it", pages_sent - 1, PACE_LIMIT));
      pace_released = 1'b1;
    end

    if (stream_live && cycle > release_cycle && link_credits > 0 && link_index < link_count && !link_sent_last && !(link_gaps && $urandom_range(0, 99) < 30)
        && !(page_pacing && pages_sent > pages_done && !pace_released)) begin
      word = link_words[link_index];
      link_valid <= 1'b1;
      link_data <= word[127:0];
      link_last <= word[128];
      link_credits--;
      link_index++;
      if (word[128]) begin
        pages_sent++;
        page_end_cycles.push_back(cycle);
        pace_cycle = cycle;
        pace_released = 1'b0;
      end
      progress_cycle = cycle;
      link_sent_last = 1'b1;
    end else begin
      link_valid <= 1'b0;
      link_data <= '0;
      link_last <= 1'b0;
      link_sent_last = 1'b0;
    end

    // Lane credits
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      lane_credit <= 1'b1;
    end else begin
      lane_credit <= 1'b0;
    end

    // Decoder enable
    if (enable_low_left > 0) begin
      enable_low_left--;
      if (enable_low_left == 0) begin
        if (pages_sent > pages_done && !stat_busy) begin
          fail_check($sformatf("stat_busy low with %0d pages sent and %0d done", pages_sent, pages_done));
        end
        cfg_enable <= 1'b1;
      end
    end else if (enable_toggles && stat_page_done && stream_live && $urandom_range(0, 99) < 60) begin
      enable_low_left = $urandom_range(100, 1500);
      enable_fall_cycle = cycle;
      enable_windows++;
      window_pages = 0;
      cfg_enable <= 1'b0;
      $display("%s: cycle %0d, cfg_enable low for %0d cycles", test_name, cycle, enable_low_left);
    end else begin
      cfg_enable <= 1'b1;
    end
  endtask

  // Cycle loop
  always @(posedge core_clk) begin
    if (shifting) begin
      drive_shift();
    end else if (!finished) begin
      cycle++;
      sample_outputs();
      drive_inputs();
      if (cycle > CYCLE_LIMIT) begin
        fail_check($sformatf("watchdog: no verdict after %0d cycles", CYCLE_LIMIT));
        end_run();
      end
      if (cycle - progress_cycle > STALL_LIMIT) begin
        fail_check($sformatf("watchdog: no progress for %0d cycles (link %0d of %0d, credits %0d, lane %0d of %0d, pages %0d of %0d)",
                             STALL_LIMIT, link_index, link_count, link_credits, lane_index, lane_count, pages_done, meta_words[0]));
        end_run();
      end
    end
  end

  // Wait until the stream is complete
  task automatic wait_for_stream();
    while (!(lane_index >= lane_count && link_index >= link_count && link_credits == LINK_CREDITS
             && ((pages_done >= int'(meta_words[0]) && errors_seen >= int'(meta_words[2])) || cycle - progress_cycle > 1000))) begin
      @(posedge core_clk);
    end
    repeat (DRAIN_CYCLES) @(posedge core_clk);
  endtask

  // Final counts against the meta file
  task automatic check_totals();
    if (lane_index != lane_count) fail_check($sformatf("%0d lane words, expected %0d", lane_index, lane_count));
    if (pages_done != int'(meta_words[0])) fail_check($sformatf("%0d stat_page_done pulses, expected %0d", pages_done, meta_words[0]));
    if (values_seen != longint'(meta_words[1])) fail_check($sformatf("%0d values, expected %0d", values_seen, meta_words[1]));
    if (errors_seen != int'(meta_words[2])) fail_check($sformatf("%0d stat_error pulses, expected %0d", errors_seen, meta_words[2]));
    if (stat_error_code != meta_words[3][3:0]) fail_check($sformatf("stat_error_code %0d at the end, expected %0d", stat_error_code, meta_words[3]));
    if (link_credits != LINK_CREDITS) fail_check($sformatf("%0d of %0d link credits returned", link_credits, LINK_CREDITS));
    if (decoder_credits != STAGE_ENTRIES) fail_check($sformatf("decoder holds %0d of %0d lane credits", decoder_credits, STAGE_ENTRIES));
    if (stat_busy) fail_check("stat_busy high after the last page");
    for (int c = 1; c < 4; c++) begin
      if (code_counts[c] < header_codes[c]) begin
        fail_check($sformatf("%0d errors of code %0d, the headers hold %0d", code_counts[c], c, header_codes[c]));
      end
    end
    if (code_counts[1] != header_codes[1]) begin
      fail_check($sformatf("%0d errors of code 1, the headers hold %0d", code_counts[1], header_codes[1]));
    end
  endtask

  // Print the rate over the measured window
  task automatic print_rate(input string name);
    real rate;
    rate = 0.0;
    if (window_first_cycle >= 0 && window_last_cycle >= window_first_cycle) begin
      rate = real'(window_values) / real'(window_last_cycle - window_first_cycle + 1);
    end
    $display("FIGURE %s %.3f", name, rate);
  endtask

  // Start a stream with a reset of the given length
  task automatic start_stream(input string name, input int reset_cycles);
    stream_live = 1'b0;
    reset_left = reset_cycles;
    @(posedge core_clk);
    load_case(name);
    stream_live = 1'b1;
  endtask

  // Drive one edge of scan shift or capture with every input at random, then a reset with the inputs quiet
  task automatic drive_shift();
    if (shift_left > 0) begin
      shift_left--;
      scan_en <= (shift_left >= CAPTURE_EDGES);
      scan_in <= DECODER_SCAN_CHAINS'($urandom);
      link_valid <= 1'($urandom);
      link_data <= {$urandom, $urandom, $urandom, $urandom};
      link_last <= 1'($urandom);
      lane_credit <= 1'($urandom);
      cfg_enable <= 1'($urandom);
      return;
    end
    scan_en <= 1'b0;
    scan_in <= '0;
    core_rst_n <= 1'b0;
    link_valid <= 1'b0;
    link_data <= '0;
    link_last <= 1'b0;
    lane_credit <= 1'b0;
    cfg_enable <= 1'b1;
    shifting = 1'b0;
  endtask

  // Shift and capture, then reset and send pairs
  // The chains leave every register at an arbitrary value, so the assertions must hold off until the reset.
  task automatic scan_shift_run();
    real functional_period_ns;
    functional_period_ns = period_ns;
    period_ns = SHIFT_PERIOD_NS;
    $display("%s: cycle %0d, scan shift for %0d edges at %.1f ns, then %0d capture edges, inputs at random throughout",
             test_name, cycle, SHIFT_EDGES, period_ns, CAPTURE_EDGES);
    shift_left = SHIFT_EDGES + CAPTURE_EDGES;
    shifting = 1'b1;
    wait (!shifting);
    period_ns = functional_period_ns;
    $display("%s: cycle %0d, capture ended, core_rst_n low for %0d cycles", test_name, cycle, MIN_RESET_CYCLES);
    start_stream("pairs", MIN_RESET_CYCLES);
    wait (core_rst_n);
    wait_for_stream();
    check_totals();
    $display("%s: pairs after scan shift: %0d lane words and %0d values matched, %0d pages, %0d malformed",
             test_name, lane_index, values_seen, pages_done, errors_seen);
  endtask

  // Runs
  initial begin
    for (int c = 0; c < 8; c++) begin
      header_codes[c] = 0;
      code_counts[c] = 0;
    end
    credit_due.delete();
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    scan_after = $test$plusargs("scan_shift");
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    case_name = test_name;
    if (test_name == "backpressure") begin
      case_name = "workload";
      link_gaps = 1'b1;
      credit_delays = 1'b1;
      enable_toggles = 1'b1;
    end else if (test_name == "reset") begin
      case_name = "workload";
    end else if (test_name == "random_start") begin
      case_name = "pairs";
    end else if (test_name == "malformed") begin
      page_pacing = 1'b1;
    end
    // Send window_jump a second time with lane credits 20 to 40 cycles late.
    // The slow issue lets the scanner have the next header ready when a segment ends, so the window moves by two words at once rather than one and then one.
    // Send seek last with every lane credit exactly 30 cycles late, so that its seeks do not depend on the seed.
    if (test_name == "hazards") begin
      run_cases = '{"overtake", "window_jump", "window_jump", "seek"};
      run_lags = '{LAG_NONE, LAG_NONE, LAG_RANDOM, LAG_FIXED};
    end else begin
      run_cases = '{case_name};
      run_lags = '{LAG_NONE};
    end
    if ($value$plusargs("case=%s", case_name)) begin
      run_cases = '{case_name};
      run_lags = '{(case_name == "seek") ? LAG_FIXED : LAG_NONE};
    end
    $display("%s: row lanes %0d, core_clk period %.3f ns", test_name, ROW_LANES, period_ns);
    $display("FIGURE row_lanes %0d", ROW_LANES);

    foreach (run_cases[k]) begin
      if (run_lags[k] == LAG_RANDOM) begin
        credit_delays = 1'b1;
        credit_lag_low = 20;
        credit_lag_high = 40;
        $display("%s: lane credits returned %0d to %0d cycles late", test_name, credit_lag_low, credit_lag_high);
      end else if (run_lags[k] == LAG_FIXED) begin
        credit_delays = 1'b1;
        credit_lag_low = SEEK_LAG;
        credit_lag_high = SEEK_LAG;
        $display("%s: lane credits returned %0d cycles late", test_name, SEEK_LAG);
      end

      // Minimum reset from the first edge, and between the cases of a run
      start_stream(run_cases[k], (k == 0) ? MIN_RESET_CYCLES - 1 : MIN_RESET_CYCLES);

      // Reset in mid-traffic, then a fresh stream at once
      if (test_name == "reset") begin
        wait (lane_index >= lane_count / 4);
        @(posedge core_clk);
        $display("%s: cycle %0d, core_rst_n low for %0d cycles after %0d of %0d link words and %0d lane words",
                 test_name, cycle, MIN_RESET_CYCLES, link_index, link_count, lane_index);
        start_stream("pairs", MIN_RESET_CYCLES);
        wait (core_rst_n);
        $display("%s: cycle %0d, reset ended, %0d lane words seen at its start", test_name, cycle, grace_words);
      end

      wait_for_stream();
      check_totals();
      $display("%s: %s: %0d lane words and %0d values matched, %0d pages, %0d malformed, last code %0d, %0d enable windows",
               test_name, case_name, lane_index, values_seen, pages_done, errors_seen, stat_error_code, enable_windows);
    end

    if (scan_after) begin
      scan_shift_run();
    end

    // Figures
    if (test_name == "workload") begin
      print_rate("values_per_cycle");
      $display("FIGURE cycles %0d", window_last_cycle - release_cycle);
    end else if (test_name == "short_runs") begin
      print_rate("short_run_values_per_cycle");
    end else if (test_name == "rate16") begin
      print_rate("rate16_values_per_cycle");
    end else if (test_name == "conflicts") begin
      print_rate("conflicts_values_per_cycle");
    end
    end_run();
  end

endmodule
