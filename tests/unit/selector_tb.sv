// Unit testbench of the selector: lane order, sums, format and class choice, thresholds and backpressure.
`timescale 1ns/1ps
module selector_tb;

  parameter int LANES = 8;
  parameter int PAGES = 400;

  localparam int SEGMENT_BYTES = 4096 / LANES;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic [LANES-1:0]    report_valid = '0;
  logic [LANES-1:0]    report_ready;
  logic [LANES-1:0]    report_zero = '0;
  logic [LANES-1:0]    report_same = '0;
  logic [64*LANES-1:0] report_value = '0;
  logic [11*LANES-1:0] report_bdi = '0;
  logic [11*LANES-1:0] report_lz = '0;
  logic                result_valid;
  logic                result_ready = 1'b0;
  logic [2:0]          result_format;
  logic [1:0]          result_class;
  logic [12:0]         result_cost;
  logic [63:0]         result_value;
  logic                busy;

  always #0.5 clk = ~clk;

  selector #(.LANES(LANES)) dut (
    .clk, .rst, .scan_en(1'b0),
    .report_valid, .report_ready, .report_zero, .report_same, .report_value, .report_bdi, .report_lz,
    .result_valid, .result_ready, .result_format, .result_class, .result_cost, .result_value,
    .busy
  );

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

  // PAGES
  // Each page gets a kind: random costs, all zero, all same, same but one value differs, a cost set on a
  // class boundary, or a tie.

  typedef struct {
    bit          zero [LANES];
    bit          same [LANES];
    logic [63:0] value [LANES];
    int          bdi [LANES];
    int          lz [LANES];
  } page_t;

  typedef struct packed {
    logic [2:0]  format;
    logic [1:0]  size_class;
    logic [12:0] cost;
    logic [63:0] value;
  } result_t;

  page_t   pages [PAGES];
  result_t expected [PAGES];

  // Spreads a total exactly over the lanes, each lane at most one segment of bytes.
  function automatic void spread(input int total, output int parts [LANES]);
    for (int j = 0; j < LANES; j++) begin
      parts[j] = total / LANES + ((j < total % LANES) ? 1 : 0);
    end
    repeat (4 * LANES) begin
      int from = $urandom_range(LANES - 1);
      int to = $urandom_range(LANES - 1);
      int room = SEGMENT_BYTES - parts[to];
      int amount = $urandom_range((parts[from] < room) ? parts[from] : room);
      parts[from] -= amount;
      parts[to] += amount;
    end
  endfunction

  function automatic result_t reference(input page_t page);
    result_t result;
    bit zero = 1;
    bit same = 1;
    int bdi = 32;
    int lz = 0;
    int cost;
    for (int j = 0; j < LANES; j++) begin
      zero &= page.zero[j];
      same &= page.same[j] && (page.value[j] == page.value[0]);
      bdi += page.bdi[j];
      lz += page.lz[j];
    end
    cost = (bdi <= lz) ? bdi : lz;
    result.value = '0;
    result.size_class = '0;
    if (zero) begin
      result.format = 3'd0;
      result.cost = 13'd0;
    end else if (same) begin
      result.format = 3'd1;
      result.cost = 13'd8;
      result.value = page.value[0];
    end else begin
      result.cost = 13'(cost);
      if (cost > 3072) begin
        result.format = 3'd4;
      end else begin
        result.format = (bdi <= lz) ? 3'd2 : 3'd3;
        result.size_class = (cost <= 512) ? 2'd0 : (cost <= 1024) ? 2'd1 : (cost <= 2048) ? 2'd2 : 2'd3;
      end
    end
    return result;
  endfunction

  int boundaries [10] = '{480, 481, 992, 993, 2016, 2017, 3040, 3041, 0, 4064};

  initial begin
    for (int n = 0; n < PAGES; n++) begin
      automatic int kind = $urandom_range(9);
      automatic logic [63:0] common = {$urandom, $urandom};
      for (int j = 0; j < LANES; j++) begin
        pages[n].zero[j]  = 0;
        pages[n].same[j]  = ($urandom_range(3) == 0);
        pages[n].value[j] = pages[n].same[j] ? common : {$urandom, $urandom};
        pages[n].bdi[j]   = $urandom_range(SEGMENT_BYTES);
        pages[n].lz[j]    = $urandom_range(SEGMENT_BYTES);
      end
      case (kind)
        0: for (int j = 0; j < LANES; j++) begin
             pages[n].zero[j] = 1;
             pages[n].same[j] = 1;
             pages[n].value[j] = '0;
           end
        1, 2: for (int j = 0; j < LANES; j++) begin
             pages[n].same[j] = 1;
             pages[n].value[j] = common;
           end
        3: begin
             for (int j = 0; j < LANES; j++) begin
               pages[n].same[j] = 1;
               pages[n].value[j] = common;
             end
             pages[n].value[$urandom_range(LANES - 1, 1)] = common ^ (64'd1 << $urandom_range(63));
           end
        4, 5: begin
             automatic int total = boundaries[$urandom_range(9)];
             automatic int parts [LANES];
             spread(total, parts);
             pages[n].bdi = parts;
             spread($urandom_range(4096, total + 32), parts);
             pages[n].lz = parts;
           end
        6: begin
             automatic int total = boundaries[$urandom_range(9)] + 32;
             automatic int parts [LANES];
             if (total > 4096) total = 4096;
             spread(total, parts);
             pages[n].lz = parts;
             spread($urandom_range(4064, total - 32 < 0 ? 0 : total - 32), parts);
             pages[n].bdi = parts;
           end
        7: begin
             automatic int total = $urandom_range(3000);
             automatic int parts [LANES];
             spread(total, parts);
             pages[n].bdi = parts;
             spread(total + 32, parts);
             pages[n].lz = parts;
           end
        default: ;
      endcase
      expected[n] = reference(pages[n]);
    end
  end

  // LANE MODELS
  // Lane j offers page n's report some time after page n starts, in page order, and holds it until taken.

  int cycle = 0;
  int lane_page [LANES];
  int available [LANES];
  int page_period = 64 * LANES;
  int last_take_cycle;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (!rst) begin
      for (int j = 0; j < LANES; j++) begin
        if (report_valid[j] && report_ready[j]) begin
          lane_page[j]++;
          available[j] = cycle + (($urandom_range(3) == 0) ? $urandom_range(2 * page_period) : $urandom_range(page_period / 4));
          if (j == LANES - 1) last_take_cycle = cycle;
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (!rst && lane_page[j] < PAGES && cycle >= available[j]) begin
        report_valid[j] <= 1'b1;
        report_zero[j]  <= pages[lane_page[j]].zero[j];
        report_same[j]  <= pages[lane_page[j]].same[j];
        report_value[64*j +: 64] <= pages[lane_page[j]].value[j];
        report_bdi[11*j +: 11] <= 11'(pages[lane_page[j]].bdi[j]);
        report_lz[11*j +: 11] <= 11'(pages[lane_page[j]].lz[j]);
      end else begin
        report_valid[j] <= 1'b0;
      end
    end
  end

  // RESULTS

  int results = 0;
  int ready_percent = 100;
  int latency_min = 1000;
  int latency_max = 0;
  logic result_waiting = 1'b0;

  always @(negedge clk) result_ready <= ($urandom_range(99) < ready_percent);

  always @(posedge clk) begin
    if (!rst && result_valid && !result_waiting) begin
      automatic int latency = cycle - last_take_cycle;
      latency_min = (latency < latency_min) ? latency : latency_min;
      latency_max = (latency > latency_max) ? latency : latency_max;
    end
    result_waiting <= result_valid && !result_ready;
    if (!rst && result_valid && result_ready) begin
      check(results < PAGES, "result beyond the last page");
      if (results < PAGES) begin
        check({result_format, result_class, result_cost, result_value} == expected[results],
              $sformatf("page %0d: format %0d class %0d cost %0d, expected format %0d class %0d cost %0d",
                        results, result_format, result_class, result_cost,
                        expected[results].format, expected[results].size_class, expected[results].cost));
      end
      results++;
    end
  end

  // Reports are taken in lane order only.
  always @(posedge clk) begin
    if (!rst) begin
      check($countones(report_ready) <= 1, "more than one lane ready");
    end
  end

  initial begin
    automatic int kinds [5] = '{0, 0, 0, 0, 0};
    for (int j = 0; j < LANES; j++) begin
      lane_page[j] = 0;
      available[j] = 10 + 64 * j;
    end
    repeat (4) @(posedge clk);
    @(negedge clk) rst = 1'b0;

    // First half with the result always taken, second half with backpressure.
    while (results < PAGES / 2) @(posedge clk);
    $display("selector latency, last report to result: %0d to %0d cycles", latency_min, latency_max);
    check(latency_min == 4 && latency_max == 4, "selector latency is not 4 cycles");
    ready_percent = 10;
    while (results < PAGES && cycle < 2000 * PAGES) @(posedge clk);
    check(results == PAGES, "not every page gave a result");
    repeat (10) @(posedge clk);
    check(!busy, "busy after the last result");
    for (int n = 0; n < PAGES; n++) kinds[expected[n].format]++;
    $display("selector_tb LANES=%0d: ZERO %0d, SAME %0d, BDI %0d, LZ %0d, UNCOMPRESSED %0d", LANES, kinds[0], kinds[1], kinds[2], kinds[3], kinds[4]);
    $display("selector_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "selector_tb failed");
    $finish;
  end

endmodule
