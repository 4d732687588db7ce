// Unit testbench of the ingress: word bus order and pacing, order queue, ready rules, hold and reset.
`timescale 1ns/1ps
module ingress_tb;

  parameter int LANES = 8;

  localparam int LANE_BITS         = $clog2(LANES);
  localparam int BEATS_PER_SEGMENT = 64 / LANES;
  localparam int BEAT_CYCLES       = 64 / LANES;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 ingress_valid = 1'b0;
  logic                 ingress_ready;
  logic [511:0]         ingress_data = '0;
  logic [15:0]          ingress_tag = '0;
  logic [1:0]           ingress_type = '0;
  logic                 word_valid;
  logic [LANE_BITS-1:0] word_lane;
  logic [6:0]           word_index;
  logic [63:0]          word_data;
  logic                 word_first;
  logic                 word_last;
  logic [LANES-1:0]     lane_free = '1;
  logic                 order_valid;
  logic                 order_ready = 1'b0;
  logic [1:0]           order_kind;
  logic [15:0]          order_tag;
  logic [7:0]           order_address;
  logic [63:0]          order_wdata;
  logic                 fill_done = 1'b0;
  logic                 bist_hold = 1'b0;
  logic                 page_open;
  logic                 busy;

  always #0.5 clk = ~clk;

  ingress #(.LANES(LANES)) dut (
    .clk, .rst, .scan_en(1'b0),
    .ingress_valid, .ingress_ready, .ingress_data, .ingress_tag, .ingress_type,
    .word_valid, .word_lane, .word_index, .word_data, .word_first, .word_last,
    .lane_free,
    .order_valid, .order_ready, .order_kind, .order_tag, .order_address, .order_wdata,
    .fill_done, .bist_hold, .page_open, .busy
  );

  // CHECK COUNTS

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // EXPECTATIONS

  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    logic [6:0]           index;
    logic [63:0]          data;
    logic                 first;
    logic                 last;
  } word_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] tag;
    logic [7:0]  address;
    logic [63:0] wdata;
  } order_t;

  word_t  expected_words [$];
  order_t expected_orders [$];
  int     beat_number = 0;
  logic [15:0] first_tag;

  // STIMULUS CONTROL

  int  valid_percent = 100;
  int  config_percent = 0;
  int  order_ready_percent = 100;
  int  probe_delay_max = 0;
  bit  pending = 1'b0;
  int  cycle = 0;
  int  accepted_beats = 0;
  int  page_start_cycle;
  int  page_cycles [$];

  always @(posedge clk) cycle <= cycle + 1;

  // Next beat: a page beat, or now and then a configuration or reserved beat.
  task automatic new_beat();
    ingress_tag = 16'($urandom);
    for (int w = 0; w < 16; w++) ingress_data[32*w +: 32] = $urandom;
    if ($urandom_range(99) < config_percent) begin
      ingress_type = 2'($urandom_range(3, 1));
    end else begin
      ingress_type = 2'd0;
    end
  endtask

  always @(negedge clk) begin
    if (rst) begin
      ingress_valid <= 1'b0;
      pending = 1'b0;
    end else begin
      if (!pending && $urandom_range(99) < valid_percent) begin
        new_beat();
        pending = 1'b1;
      end
      ingress_valid <= pending;
      order_ready <= ($urandom_range(99) < order_ready_percent);
    end
  end

  // ACCEPTED BEATS

  logic hold_seen;
  logic rst_seen;

  always @(posedge clk) begin
    hold_seen <= bist_hold;
    rst_seen  <= rst;
    if (!rst && ingress_valid && ingress_ready) begin
      check(fill_done, "beat taken before fill_done");
      check(!(hold_seen && !page_open && beat_number == 0), "beat taken under BIST hold with no page open");
      pending = 1'b0;
      accepted_beats++;
      if (ingress_type == 2'd0) begin
        if (beat_number == 0) begin
          first_tag = ingress_tag;
          page_start_cycle = cycle;
        end
        for (int w = 0; w < 8; w++) begin
          word_t word;
          word.lane  = LANE_BITS'(beat_number / BEATS_PER_SEGMENT);
          word.index = 7'((beat_number % BEATS_PER_SEGMENT) * 8 + w);
          word.data  = ingress_data[64*w +: 64];
          word.first = (beat_number % BEATS_PER_SEGMENT == 0) && (w == 0);
          word.last  = (beat_number % BEATS_PER_SEGMENT == BEATS_PER_SEGMENT - 1) && (w == 7);
          expected_words.push_back(word);
        end
        if (beat_number == 63) begin
          expected_orders.push_back({2'd0, first_tag, 8'h0, 64'h0});
          page_cycles.push_back(cycle - page_start_cycle);
        end
        beat_number = (beat_number + 1) % 64;
      end else begin
        expected_orders.push_back({ingress_type, ingress_tag, ingress_data[7:0], ingress_data[127:64]});
      end
    end
    if (rst_seen) begin
      check(!ingress_ready, "ready high in the cycle after reset");
    end
  end

  // WORD BUS AND LANES
  // Each lane model holds at most two segments and frees one a random time after it has landed.

  int lane_segments [LANES];
  int lane_release [LANES][$];
  int last_first_cycle = -1000;
  int previous_word_cycle = -1;
  int words_in_beat = 0;

  always @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < LANES; j++) begin
        lane_segments[j] = 0;
        lane_release[j].delete();
      end
    end else begin
      for (int j = 0; j < LANES; j++) begin
        if (lane_release[j].size() != 0 && lane_release[j][0] <= cycle) begin
          void'(lane_release[j].pop_front());
          lane_segments[j]--;
        end
      end
      if (word_valid) begin
        word_t expected;
        check(expected_words.size() != 0, "unexpected word");
        if (expected_words.size() != 0) begin
          expected = expected_words.pop_front();
          check({word_lane, word_index, word_data, word_first, word_last} == expected,
                $sformatf("word lane %0d index %0d: expected lane %0d index %0d", word_lane, word_index, expected.lane, expected.index));
        end
        if (word_index % 8 == 0) begin
          check(cycle - last_first_cycle >= BEAT_CYCLES, $sformatf("beats %0d cycles apart", cycle - last_first_cycle));
          last_first_cycle = cycle;
          words_in_beat = 1;
        end else begin
          check(previous_word_cycle == cycle - 1, "words of a beat not consecutive");
          words_in_beat++;
        end
        previous_word_cycle = cycle;
        if (word_first) begin
          lane_segments[word_lane]++;
          check(lane_segments[word_lane] <= 2, $sformatf("lane %0d given a third segment", word_lane));
        end
        if (word_last) begin
          lane_release[word_lane].push_back(
            (lane_release[word_lane].size() != 0 ? lane_release[word_lane][$] : cycle) + $urandom_range(probe_delay_max));
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int j = 0; j < LANES; j++) lane_free[j] <= (lane_segments[j] < 2);
  end

  // ORDER QUEUE

  always @(posedge clk) begin
    if (!rst && order_valid && order_ready) begin
      order_t expected;
      check(expected_orders.size() != 0, "unexpected order entry");
      if (expected_orders.size() != 0) begin
        expected = expected_orders.pop_front();
        check(order_kind == expected.kind && order_tag == expected.tag, $sformatf("order kind %0d tag %h, expected %0d %h", order_kind, order_tag, expected.kind, expected.tag));
        if (expected.kind != 2'd0) begin
          check(order_address == expected.address && order_wdata == expected.wdata, "order address or data");
        end
      end
    end
  end

  // SEQUENCE

  task automatic flush();
    expected_words.delete();
    expected_orders.delete();
    beat_number = 0;
    last_first_cycle = -1000;
  endtask

  task automatic wait_drained();
    int guard = 0;
    valid_percent = 0;
    while ((pending || busy || expected_orders.size() != 0) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 20000, "drain timed out");
  endtask

  initial begin
    int beats_before;
    repeat (4) @(posedge clk);
    @(negedge clk) rst = 1'b0;

    // No beat before the fill is done.
    repeat (30) @(posedge clk);
    check(accepted_beats == 0, "beat taken before fill_done");
    @(negedge clk) fill_done = 1'b1;

    // Full rate, pages only: one beat every 64/LANES cycles.
    repeat (64 * 4) begin
      @(posedge clk);
      while (!(ingress_valid && ingress_ready)) @(posedge clk);
    end
    wait_drained();
    valid_percent = 40;
    foreach (page_cycles[i]) if (i > 0) check(page_cycles[i] == 63 * BEAT_CYCLES, $sformatf("page took %0d cycles", page_cycles[i]));
    $display("full rate: page of 64 beats taken in %0d cycles", page_cycles[$]);

    // Random gaps, configuration beats, order backpressure and slow lanes.
    config_percent = 10;
    order_ready_percent = 30;
    probe_delay_max = 3000;
    repeat (1500) begin
      @(posedge clk);
      while (!(ingress_valid && ingress_ready)) @(posedge clk);
    end
    probe_delay_max = 0;
    order_ready_percent = 100;
    wait_drained();

    // BIST hold in mid-page: the page finishes entering, then nothing more is taken.
    valid_percent = 100;
    config_percent = 10;
    while (beat_number != 20) @(posedge clk);
    @(negedge clk) bist_hold = 1'b1;
    while (beat_number != 0) @(posedge clk);
    beats_before = accepted_beats;
    repeat (300) @(posedge clk);
    check(accepted_beats == beats_before, "beats taken under BIST hold after the page closed");
    check(!page_open, "page open under hold");
    @(negedge clk) bist_hold = 1'b0;

    // Reset in mid-traffic, then traffic again from the first ready cycle.
    config_percent = 20;
    valid_percent = 70;
    repeat (700) @(posedge clk);
    @(negedge clk) rst = 1'b1;
    repeat (3) @(posedge clk);
    flush();
    @(negedge clk) rst = 1'b0;
    repeat (2) @(posedge clk);
    check(!busy, "busy after reset");
    repeat (64 * 3) begin
      @(posedge clk);
      while (!(ingress_valid && ingress_ready)) @(posedge clk);
    end
    wait_drained();
    check(expected_words.size() == 0, "words left unsent");
    check(!busy, "busy when drained");

    $display("ingress_tb LANES=%0d: %0d beats taken", LANES, accepted_beats);
    $display("ingress_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ingress_tb failed");
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "ingress_tb timed out");
  end

endmodule
