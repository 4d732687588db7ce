`timescale 1ns / 1ps

module lane_tb;

  parameter int LANES = 8;
  parameter int LANE_INDEX = 5;

  localparam int LANE_BITS = $clog2(LANES);
  localparam int SEGMENT_BYTES = 4096 / LANES;
  localparam int SEGMENT_WORDS = SEGMENT_BYTES / 8;
  localparam int PAGE_CYCLES = SEGMENT_BYTES;

  `include "lane_reference.svh"

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE
  logic                 test_mode = 1'b0;
  logic                 word_valid = 1'b0;
  logic [LANE_BITS-1:0] word_lane = '0;
  logic [6:0]           word_index = '0;
  logic [63:0]          word_data = '0;
  logic                 word_first = 1'b0;
  logic                 word_last = 1'b0;
  logic                 lane_free;
  logic                 report_valid;
  logic                 report_ready = 1'b0;
  logic                 report_zero;
  logic                 report_same;
  logic [63:0]          report_value;
  logic [10:0]          report_bdi;
  logic [10:0]          report_lz;
  logic                 busy;
  logic                 bist_mode = 1'b0;
  logic                 bist_start = 1'b0;
  logic [2:0]           bist_done;
  logic [2:0]           bist_fail;

  lane #(
    .LANES     (LANES),
    .LANE_INDEX(LANE_INDEX)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .word_valid  (word_valid),
    .word_lane   (word_lane),
    .word_index  (word_index),
    .word_data   (word_data),
    .word_first  (word_first),
    .word_last   (word_last),
    .lane_free   (lane_free),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_zero (report_zero),
    .report_same (report_same),
    .report_value(report_value),
    .report_bdi  (report_bdi),
    .report_lz   (report_lz),
    .busy        (busy),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // EXPECTED REPORTS
  typedef struct {
    bit          zero;
    bit          same;
    logic [63:0] value;
    int          bdi;
    int          lz;
    int          last_word_cycle;
  } report_t;

  typedef logic [63:0] segment_t [SEGMENT_WORDS];

  report_t expected [$];

  function automatic report_t reference_report(input segment_t segment);
    report_t     report;
    logic [7:0]  bytes [1024];
    logic [63:0] line [8];
    report.zero = 1;
    report.same = 1;
    report.value = segment[0];
    report.bdi = 0;
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      if (segment[word] != 64'd0)
        report.zero = 0;
      if (segment[word] != segment[0])
        report.same = 0;
      for (int lane_byte = 0; lane_byte < 8; lane_byte++)
        bytes[8*word + lane_byte] = segment[word][8*lane_byte +: 8];
      line[word % 8] = segment[word];
      if (word % 8 == 7)
        report.bdi += reference_line_size(line);
    end
    report.lz = reference_lz_cost(bytes, SEGMENT_BYTES);
    return report;
  endfunction

  function automatic segment_t make_segment(input int kind);
    segment_t segment;
    logic [63:0] value;
    value = {$urandom, $urandom};
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      case (kind)
        0: segment[word] = 64'd0;
        1: segment[word] = value;
        2: segment[word] = value + 64'($urandom_range(200)) - 64'd100;
        3: segment[word] = {$urandom, $urandom} & 64'h0303_0303_0303_0303;
        4: segment[word] = {value[63:32], 16'(word), 16'($urandom_range(3))};
        default: segment[word] = {$urandom, $urandom};
      endcase
    end
    if (kind <= 1 && $urandom_range(1) == 0)
      segment[$urandom_range(SEGMENT_WORDS - 1)][8*$urandom_range(7) +: 8] ^= 8'h10;
    return segment;
  endfunction

  // WORD BUS
  // The bus changes on the falling edge. Words of other lanes fill the gaps.
  int words_sent = 0;
  bit noise = 1;

  task automatic idle_word();
    if (noise && $urandom_range(1) == 0) begin
      word_valid = 1'b1;
      word_lane = LANE_BITS'((LANE_INDEX + 1 + $urandom_range(LANES - 2)) % LANES);
      word_index = 7'($urandom);
      word_data = {$urandom, $urandom};
      word_first = 1'($urandom);
      word_last = 1'($urandom);
    end else begin
      word_valid = 1'b0;
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      idle_word();
      @(negedge clk);
    end
    word_valid = 1'b0;
  endtask

  // The ingress takes the first beat of a segment only while lane_free is high.
  task automatic send_segment(input segment_t segment, input int lead = 3);
    report_t report;
    while (!lane_free)
      wait_cycles(1);
    wait_cycles(lead);
    report = reference_report(segment);
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      word_valid = 1'b1;
      word_lane = LANE_BITS'(LANE_INDEX);
      word_index = 7'(word);
      word_data = segment[word];
      word_first = word == 0;
      word_last = word == SEGMENT_WORDS - 1;
      @(negedge clk);
      if (LANES == 4 && word % 8 == 7 && word != SEGMENT_WORDS - 1)
        wait_cycles(8);
    end
    report.last_word_cycle = cycle;
    expected.push_back(report);
    words_sent += SEGMENT_WORDS;
    word_valid = 1'b0;
  endtask

  // SELECTOR
  int checked = 0;
  int failures = 0;
  int ready_mode = 0;          // 0 always, 1 random, 2 long stalls, 3 only as a probe ends, 4 never
  int latency_first = -1;
  int latency_other = 0;
  int stall_left = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: report_ready = 1'b1;
      1: report_ready = $urandom_range(3) == 0;
      3: report_ready = dut.probe_done;
      4: report_ready = 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          report_ready = 1'b0;
        end else begin
          report_ready = 1'b1;
          if ($urandom_range(50) == 0)
            stall_left = $urandom_range(3 * PAGE_CYCLES);
        end
      end
    endcase
  end

  logic report_valid_q = 1'b0;

  always @(posedge clk) begin
    report_valid_q <= report_valid;
    if (!rst && report_valid && !report_valid_q && expected.size() > 0 && ready_mode == 0) begin
      if (latency_first < 0)
        latency_first = cycle - expected[0].last_word_cycle;
      else if (cycle - expected[0].last_word_cycle != latency_first)
        latency_other++;
    end
    if (!rst && report_valid && report_ready) begin
      if (expected.size() == 0) begin
        $error("report with none expected");
        failures++;
      end else begin
        report_t report;
        report = expected.pop_front();
        if (report_zero !== report.zero || report_same !== report.same || report_value !== report.value || report_bdi !== 11'(report.bdi) || report_lz !== 11'(report.lz)) begin
          $error("report %0d: zero %b same %b value %h bdi %0d lz %0d, expected %b %b %h %0d %0d", checked, report_zero, report_same, report_value, report_bdi, report_lz, report.zero, report.same, report.value, report.bdi, report.lz);
          failures++;
        end
        checked++;
      end
    end
  end

  // LANE CLOCK AND PACE
  int probe_starts [$];

  always @(posedge clk) begin
    if (!rst && dut.probe_start) begin
      probe_starts.push_back(cycle);
      if (!(dut.lane_enable_q | dut.rst_q)) begin
        $error("probe started while the lane clock is off for the next edge");
        failures++;
      end
    end
  end

  // SEQUENCE
  task automatic drain(input int limit);
    int stop;
    stop = cycle + limit;
    while ((expected.size() > 0 || busy) && cycle < stop)
      wait_cycles(1);
    wait_cycles(10);
    if (expected.size() != 0 || busy) begin
      $error("%0d reports missing, busy %b", expected.size(), busy);
      failures++;
    end
  endtask

  task automatic reset_lane(input int cycles);
    rst = 1'b1;
    wait_cycles(cycles);
    rst = 1'b0;
    expected.delete();
  endtask

  task automatic traffic();
    int pages;
    int first_start;
    int page_base;
    logic [63:0] previous_word;

    // Full load, one segment every page period.
    pages = 12;
    first_start = probe_starts.size();
    page_base = cycle;
    for (int page = 0; page < pages; page++) begin
      while (cycle < page_base + page * PAGE_CYCLES)
        wait_cycles(1);
      send_segment(make_segment(page % 6));
    end
    drain(4 * PAGE_CYCLES);
    for (int index = first_start + 1; index < first_start + pages; index++) begin
      if (probe_starts[index] - probe_starts[index - 1] != PAGE_CYCLES) begin
        $error("probe %0d started %0d cycles after the previous one", index, probe_starts[index] - probe_starts[index - 1]);
        failures++;
      end
    end
    if (latency_other != 0) begin
      $error("%0d reports left at another latency than %0d cycles", latency_other, latency_first);
      failures++;
    end
    if (dut.lane_enable_q !== 1'b0 || lane_free !== 1'b1) begin
      $error("idle lane: lane clock enable %b, lane_free %b", dut.lane_enable_q, lane_free);
      failures++;
    end

    // Report stalls longer than a page: the lane holds its buffers.
    ready_mode = 2;
    for (int page = 0; page < 10; page++)
      send_segment(make_segment($urandom_range(5)));
    ready_mode = 1;
    drain(20 * PAGE_CYCLES);
    ready_mode = 0;

    // Both entries full: the third segment waits for an entry and the fourth
    // for a buffer, and lane_free falls.
    ready_mode = 4;
    for (int page = 0; page < 4; page++)
      send_segment(make_segment(5));
    wait_cycles(2 * PAGE_CYCLES);
    if (lane_free !== 1'b0 || dut.tail_valid !== 1'b1) begin
      $error("two reports waiting: lane_free %b tail_valid %b", lane_free, dut.tail_valid);
      failures++;
    end
    ready_mode = 0;
    drain(6 * PAGE_CYCLES);

    // A report taken in the cycle in which the next one is filled.
    ready_mode = 4;
    send_segment(make_segment(3));
    wait_cycles(PAGE_CYCLES);
    ready_mode = 3;
    for (int page = 0; page < 3; page++)
      send_segment(make_segment(4));
    wait_cycles(2 * PAGE_CYCLES);
    ready_mode = 0;
    drain(4 * PAGE_CYCLES);

    // Reset with a probe running and a report waiting, then a segment in the
    // first cycle that lane_free allows.
    ready_mode = 2;
    stall_left = 10 * PAGE_CYCLES;
    send_segment(make_segment(5));
    send_segment(make_segment(3));
    wait_cycles(PAGE_CYCLES / 2);
    reset_lane(2);
    ready_mode = 0;
    if (report_valid !== 1'b0 || busy !== 1'b0) begin
      $error("after reset: report_valid %b busy %b", report_valid, busy);
      failures++;
    end
    send_segment(make_segment(2), 0);
    send_segment(make_segment(4));
    drain(4 * PAGE_CYCLES);

    // Test mode: the buffer macros stay idle and the read register takes the
    // write register.
    reset_lane(2);
    while (!lane_free)
      wait_cycles(1);
    previous_word = dut.u_buffer_0.u_macro.memory[3];
    test_mode = 1'b1;
    word_valid = 1'b1;
    word_lane = LANE_BITS'(LANE_INDEX);
    word_index = 7'd3;
    word_data = ~previous_word;
    word_first = 1'b0;
    word_last = 1'b0;
    @(negedge clk);
    word_valid = 1'b0;
    wait_cycles(4);
    if (dut.u_buffer_0.u_macro.memory[3] !== previous_word || dut.u_buffer_0.read_data !== ~previous_word) begin
      $error("test mode: macro word %h (was %h), read register %h", dut.u_buffer_0.u_macro.memory[3], previous_word, dut.u_buffer_0.read_data);
      failures++;
    end
    test_mode = 1'b0;
    reset_lane(2);
  endtask

  initial begin
    string stuck;
    bit [2:0] expected_fail;
    logic [2:0] bist_result;

    @(negedge clk);
    reset_lane(3);
    wait_cycles(3);
    stuck = "";
    void'($value$plusargs("bist_stuck=%s", stuck));

    // A stuck bit corrupts traffic too, so that run tests BIST alone.
    if (stuck == "")
      traffic();

    // BIST of the three macros, then a reset and traffic again.
    expected_fail = 3'b000;
    if (stuck == "u_buffer_0")
      expected_fail = 3'b001;
    else if (stuck == "u_buffer_1")
      expected_fail = 3'b010;
    else if (stuck == "u_hash_table")
      expected_fail = 3'b100;
    bist_mode = 1'b1;
    wait_cycles(2);
    bist_start = 1'b1;
    wait_cycles(1);
    bist_start = 1'b0;
    begin
      int stop;
      stop = cycle + 20000;
      while (bist_done !== 3'b111 && cycle < stop)
        wait_cycles(1);
    end
    bist_result = bist_fail;
    if (bist_done !== 3'b111 || bist_fail !== expected_fail) begin
      $error("BIST done %b fail %b, expected fail %b", bist_done, bist_fail, expected_fail);
      failures++;
    end
    checked++;
    bist_mode = 1'b0;
    reset_lane(3);
    if (stuck == "") begin
      for (int page = 0; page < 3; page++)
        send_segment(make_segment(page + 3));
      drain(4 * PAGE_CYCLES);
    end

    $display("lane_tb LANES=%0d lane %0d: %0d reports, %0d words, report %0d cycles after the last word, BIST fail %b", LANES, LANE_INDEX, checked, words_sent, latency_first, bist_result);
    $display("lane_tb: %0d passed, %0d failed", checked - failures, failures);
    if (failures != 0)
      $fatal(1, "lane_tb failed");
    $finish;
  end

  initial begin
    #(400 * PAGE_CYCLES);
    $fatal(1, "lane_tb timed out");
  end

endmodule
