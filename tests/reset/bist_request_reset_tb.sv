// Testbench of BIST requests that the TAP makes around a core reset.
`timescale 1ns/1ps

module bist_request_reset_tb;
  import format_selector_tb_pkg::*;

  parameter int LANES = 8;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ingress_valid = 1'b0;
  logic         ingress_ready;
  logic [511:0] ingress_data = '0;
  logic [15:0]  ingress_tag = '0;
  logic [1:0]   ingress_type = '0;
  logic         desc_valid;
  logic         desc_ready = 1'b0;
  logic [127:0] desc_data;
  logic         free_ready;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [15:0]  scan_out;

  format_selector #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_data  (ingress_data),
    .ingress_tag   (ingress_tag),
    .ingress_type  (ingress_type),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .free_valid    (1'b0),
    .free_ready    (free_ready),
    .free_data     (64'h0),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  localparam int PAGE_PERIOD = 4096 / LANES;
  localparam int LATENCY_LIMIT = PAGE_PERIOD + 88;
  localparam int FILL_MOST = 270;              // cycles from rst_n rising to the end of the fill
  localparam int STATUS_LENGTH = 3 * LANES + 3;
  localparam int RUN_LEAST = 2560;             // March C- over a 256-word bitmap macro, one access a cycle
  localparam int RUN_MOST = 2700;              // from the last output before the run to done
  localparam int REQUEST_MOST = 7;             // from Update-IR to free_ready low
  localparam int POLL_MOST = 8000;             // cycles after rst_n rising that the bench waits for done
  localparam real TCK_HALF_NS = 10.0;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_RUN = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h1505_3001;

  real    period_ns = 0.666;
  longint cycle = 0;                           // rising edges of clk so far
  longint watchdog_cycles = 400000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CHECK COUNTS
  int    passed = 0;
  int    failed = 0;
  string label = "start-up";

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
      return;
    end
    failed++;
    if (failed <= 20)
      $display("FAIL at %0.3f ns: cycle %0d, %s: %s", $realtime, cycle, label, message);
  endfunction

  // RESET WATCH
  bit     reset_low = 1'b0;
  longint low_edge = 0;
  longint rise_edge = 0;
  bit     ports_down = 1'b1;
  bit     judging = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0 && !reset_low) begin
      reset_low = 1;
      low_edge = cycle;
      ports_down = 0;
    end
    if (rst_n === 1'b1 && reset_low) begin
      reset_low = 0;
      rise_edge = cycle;
    end
    if (cycle > watchdog_cycles) begin
      $display("bist_request_reset_tb: ABORT, no verdict after %0d cycles, in %s", watchdog_cycles, label);
      $fatal(1, "bist_request_reset_tb watchdog");
    end
  end

  // PORT WATCH
  // Since the last reset: the cycles in which each port was high, when the readies first rose, and
  // the cycles in which free_ready was low after it rose.
  int     ingress_high = 0;
  int     free_high = 0;
  int     desc_high = 0;
  bit     ingress_up = 1'b0;
  bit     free_up = 1'b0;
  longint ingress_up_cycle = 0;
  longint free_up_cycle = 0;
  int     free_dropped = 0;
  int     beats_taken = 0;
  longint last_output_cycle = 0;

  function automatic void clear_watch();
    ingress_high = 0;
    free_high = 0;
    desc_high = 0;
    ingress_up = 0;
    free_up = 0;
    free_dropped = 0;
    beats_taken = 0;
  endfunction

  function automatic void watch_ports();
    if (!judging)
      return;
    if (!ports_down && cycle >= low_edge + 3) begin
      ports_down = 1;
      check(ingress_ready === 1'b0 && free_ready === 1'b0 && desc_valid === 1'b0,
            $sformatf("4 cycles into the reset: ingress_ready %b free_ready %b desc_valid %b, all must be 0",
                      ingress_ready, free_ready, desc_valid));
      clear_watch();
      forget_in_flight();
    end
    if (!ports_down)
      return;
    if ($isunknown({ingress_ready, free_ready, desc_valid}))
      check(0, $sformatf("unknown handshake output: ingress_ready %b free_ready %b desc_valid %b", ingress_ready,
                         free_ready, desc_valid));
    if (ingress_ready === 1'b1)
      ingress_high++;
    if (free_ready === 1'b1)
      free_high++;
    if (desc_valid === 1'b1)
      desc_high++;
    if (free_up && free_ready !== 1'b1)
      free_dropped++;
    if (!ingress_up && ingress_ready === 1'b1) begin
      ingress_up = 1;
      ingress_up_cycle = cycle;
    end
    if (!free_up && free_ready === 1'b1) begin
      free_up = 1;
      free_up_cycle = cycle;
    end
  endfunction

  // INGRESS SOURCE AND EXPECTED OUTPUTS
  typedef struct {
    logic [1:0]   kind;
    logic [15:0]  tag;
    logic [511:0] data;
    int           completes;  // expected output that this beat completes, or -1
  } beat_t;

  typedef struct {
    logic [127:0] data;
    string        name;
    bit           page;
    longint       last_beat;
  } expected_t;

  beat_t      send_queue[$];
  beat_t      offered;
  bit         offering = 1'b0;
  expected_t  expected[$];
  int         output_head = 0;
  block_state model = new(LANES);
  page_maker  maker = new;

  function automatic void forget_in_flight();
    expected = {};
    output_head = 0;
    send_queue = {};
    offering = 0;
    model = new(LANES);
  endfunction

  always @(negedge clk) begin
    watch_ports();
    step_ingress();
    step_descriptor();
  end

  function automatic void step_ingress();
    if (!offering && send_queue.size() > 0) begin
      offered = send_queue.pop_front();
      offering = 1;
    end
    ingress_valid = offering;
    if (offering) begin
      ingress_data = offered.data;
      ingress_tag = offered.tag;
      ingress_type = offered.kind;
    end
    if (!offering || ingress_ready !== 1'b1)
      return;
    offering = 0;
    beats_taken++;
    if (offered.completes >= 0)
      expected[offered.completes].last_beat = cycle + 1;
  endfunction

  function automatic void step_descriptor();
    expected_t entry;

    desc_ready = 1'b1;
    if (!judging || desc_valid !== 1'b1)
      return;
    if (output_head >= expected.size()) begin
      check(0, $sformatf("descriptor %s with no request outstanding", describe(desc_data)));
      return;
    end
    entry = expected[output_head];
    output_head++;
    last_output_cycle = cycle + 1;
    check(desc_data === entry.data, $sformatf("%s: got %s, expected %s", entry.name, describe(desc_data),
                                              describe(entry.data)));
    if (entry.page)
      check(cycle + 1 - entry.last_beat <= LATENCY_LIMIT,
            $sformatf("%s left %0d cycles after its last beat, limit %0d", entry.name, cycle + 1 - entry.last_beat,
                      LATENCY_LIMIT));
  endfunction

  function automatic int add_expected(logic [127:0] data, string name, bit page);
    expected_t entry;

    entry.data = data;
    entry.name = name;
    entry.page = page;
    entry.last_beat = 0;
    expected.push_back(entry);
    return expected.size() - 1;
  endfunction

  function automatic void queue_beat(logic [1:0] kind, logic [15:0] tag, logic [511:0] data, int completes);
    beat_t beat;

    beat.kind = kind;
    beat.tag = tag;
    beat.data = data;
    beat.completes = completes;
    send_queue.push_back(beat);
  endfunction

  function automatic void queue_read(logic [7:0] address);
    request_t request;
    logic [511:0] data;

    request = '{default: 0};
    request.kind = TYPE_READ;
    request.tag = 16'($urandom);
    request.address = address;
    data = page_maker::noise();
    data[7:0] = address;
    queue_beat(TYPE_READ, request.tag, data,
               add_expected(model.execute(request), $sformatf("read of address %0d", address), 0));
  endfunction

  // A page whose descriptor is expected, or with `taken` 0 one that the block must not take.
  function automatic void queue_page(string name, bit taken = 1);
    request_t request;
    logic [15:0] tag;
    int output_index;

    maker.lanes = LANES;
    void'(maker.make_class($urandom_range(3)));
    tag = 16'($urandom);
    request = '{default: 0};
    request.kind = TYPE_PAGE;
    request.tag = tag;
    judge_page(maker.page, LANES, request);
    output_index = taken ? add_expected(model.execute(request), name, 1) : -1;
    for (int beat = 0; beat < 64; beat++)
      queue_beat(TYPE_PAGE, beat == 0 ? tag : 16'($urandom), maker.page[beat], beat == 63 ? output_index : -1);
  endfunction

  task automatic wait_outputs(int limit, output bit done);
    longint start;

    start = cycle;
    while (output_head < expected.size() && cycle - start <= limit)
      @(negedge clk);
    done = output_head >= expected.size();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // TEST ACCESS PORT
  // tms and tdi change with tck low, and tdo is sampled just before each rising edge of tck.
  longint tck_rise_cycle = 0;                  // clk cycle of the last rising edge of tck
  longint update_enter_cycle = 0;              // of the edge into Update-IR
  longint update_leave_cycle = 0;              // and of the edge out of it
  longint capture_cycle = 0;                   // of the last Capture-DR edge
  event   update_left;

  task automatic tap_step(bit tms_value, bit tdi_value, output bit sampled);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    sampled = tdo;
    tck = 1'b1;
    tck_rise_cycle = cycle;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  // From Run-Test/Idle back to Run-Test/Idle in ten tck cycles. The edge into Update-IR is the ninth,
  // 170 ns after the start.
  task automatic tap_instruction(logic [3:0] code);
    bit sampled;
    logic [3:0] captured;

    tap_step(1, 0, sampled);
    tap_step(1, 0, sampled);
    tap_step(0, 0, sampled);
    tap_step(0, 0, sampled);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], sampled);
      captured[index] = sampled;
    end
    tap_step(1, 0, sampled);
    update_enter_cycle = tck_rise_cycle;
    tms = 1'b0;
    #(TCK_HALF_NS);
    tck = 1'b1;
    update_leave_cycle = cycle;
    -> update_left;
    #(TCK_HALF_NS);
    tck = 1'b0;
    check(captured === 4'b0001, $sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  task automatic tap_data(int length, output logic [63:0] shifted);
    bit sampled;

    tap_step(1, 0, sampled);
    tap_step(0, 0, sampled);
    tap_step(0, 0, sampled);
    capture_cycle = tck_rise_cycle;
    shifted = '0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, 1'b0, sampled);
      shifted[index] = sampled;
    end
    tap_step(1, 0, sampled);
    tap_step(0, 0, sampled);
  endtask

  task automatic check_idcode();
    logic [63:0] shifted;

    tap_instruction(IR_IDCODE);
    tap_data(32, shifted);
    check(shifted[31:0] === IDCODE, $sformatf("IDCODE reads %h, expected %h", shifted[31:0], IDCODE));
  endtask

  // Reads BIST_STATUS until done or until `limit` cycles after rst_n rose; gives the done bit, the fail
  // bits and the cycle of the first Capture-DR that saw done. A capture from cycle `deadline` on must see
  // done.
  task automatic poll_status(longint limit, longint deadline, output bit done, output logic [31:0] fails,
                             output longint seen);
    logic [63:0] shifted;
    bit late;

    tap_instruction(IR_BIST_STATUS);
    done = 0;
    fails = '0;
    seen = 0;
    late = 0;
    while (!done && cycle - rise_edge <= limit) begin
      tap_data(STATUS_LENGTH, shifted);
      done = shifted[0];
      fails = 32'(shifted[STATUS_LENGTH-1:1]);
      if (!done)
        check(fails === '0, $sformatf("BIST_STATUS shows fail bits %b with done 0", fails));
      if (!done && capture_cycle >= deadline && !late) begin
        late = 1;
        check(0, $sformatf("BIST_STATUS captured done 0 in cycle %0d, %0d cycles after the last output or the fill",
                           capture_cycle, capture_cycle - deadline + RUN_MOST + sync_cycles()));
      end
      if (done)
        seen = capture_cycle;
    end
  endtask

  // Two tck edges of the status synchronizer, in clk cycles, rounded up.
  function automatic int sync_cycles();
    return int'(4.0 * TCK_HALF_NS / period_ns) + 2;
  endfunction

  // CORE RESET
  task automatic fall_at_edge();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
  endtask

  // Returns after the first edge that samples rst_n high, which is rise_edge.
  task automatic rise_at_edge();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
  endtask

  // Traffic after a reset: a page and two reads, whose outputs must be those of a block fresh from
  // reset.
  task automatic check_traffic();
    bit done;

    queue_page("page after the reset");
    queue_read(8'd1);
    queue_read(8'd2);
    wait_outputs(FILL_MOST + 2 * PAGE_PERIOD + LATENCY_LIMIT, done);
    check(done, $sformatf("%0d of %0d outputs, ingress_ready %b, free_ready %b", output_head, expected.size(),
                          ingress_ready, free_ready));
  endtask

  // CASES
  // A run requested before the fill ends. ingress_ready and free_ready are high for one cycle as the
  // fill ends, and then stay low; a page begun in that cycle finishes entering and its descriptor
  // leaves, but no later page is begun. The run ends with done and no fail bits, at most RUN_MOST
  // cycles after the last output or the fill.
  task automatic expect_run(longint rise, bit page_waiting = 0);
    bit done;
    logic [31:0] fails;
    longint seen;
    longint start;

    while (cycle < rise + FILL_MOST + 200)
      @(negedge clk);
    if (page_waiting)
      while (output_head < expected.size() && cycle - rise < FILL_MOST + 4 * PAGE_PERIOD)
        @(negedge clk);
    start = (page_waiting && output_head > 0) ? last_output_cycle : (ingress_up ? ingress_up_cycle : rise + FILL_MOST);
    poll_status(POLL_MOST, start + RUN_MOST + sync_cycles(), done, fails, seen);
    check(done, $sformatf("BIST_STATUS done still 0 %0d cycles after rst_n rose", cycle - rise));
    if (done) begin
      check(fails === '0, $sformatf("BIST fail bits %b, expected none", fails));
      check(seen - rise >= RUN_LEAST, $sformatf("BIST done was seen %0d cycles after rst_n rose, too soon for a run",
                                                seen - rise));
    end
    wait_cycles(100);
    $display("%s: done %b %0d cycles after rst_n rose; ingress_ready high in %0d cycles, free_ready in %0d, %0d beats taken",
             label, done, done ? seen - rise : cycle - rise, ingress_high, free_high, beats_taken);
    check(ingress_up && ingress_up_cycle - rise + 1 <= FILL_MOST && free_up && free_up_cycle - rise + 1 <= FILL_MOST,
          $sformatf("ingress_ready up %b %0d cycles and free_ready up %b %0d cycles after rst_n rose; both must be high as the fill ends",
                    ingress_up, ingress_up_cycle - rise + 1, free_up, free_up_cycle - rise + 1));
    if (page_waiting) begin
      check(free_high == 1 && beats_taken == 64 && output_head == 1 && expected.size() == 1 && desc_high == 1,
            $sformatf("free_ready high in %0d cycles, %0d beats taken, %0d of %0d descriptors, desc_valid high in %0d cycles; expected 1, 64, 1 of 1 and 1",
                      free_high, beats_taken, output_head, expected.size(), desc_high));
      return;
    end
    check(ingress_high == 1 && free_high == 1 && desc_high == 0,
          $sformatf("after the reset ingress_ready was high in %0d cycles, free_ready in %0d, desc_valid in %0d; expected 1, 1 and 0",
                    ingress_high, free_high, desc_high));
  endtask

  // BIST_RUN loaded while rst_n is low, with rst_n rising `delay` cycles after the tck edge out of
  // Update-IR.
  task automatic case_loaded_in_reset(int delay);
    label = $sformatf("BIST_RUN loaded in reset, rst_n rising %0d cycles after Update-IR", delay);
    tap_instruction(IR_IDCODE);
    fall_at_edge();
    wait_cycles(10);
    fork
      tap_instruction(IR_BIST_RUN);
      begin
        @(update_left);
        repeat (delay) @(posedge clk);
        rise_at_edge();
      end
    join
    check(update_leave_cycle < rise_edge, $sformatf("Update-IR in cycle %0d, rst_n rose in cycle %0d",
                                                    update_leave_cycle, rise_edge));
    expect_run(rise_edge);
  endtask

  // As above with two pages waiting at the port from the rise of rst_n: the first is begun as the fill
  // ends and the second must not be.
  task automatic case_pages_waiting(int delay);
    label = $sformatf("BIST_RUN loaded in reset with pages waiting, rst_n rising %0d cycles after Update-IR", delay);
    tap_instruction(IR_IDCODE);
    fall_at_edge();
    wait_cycles(10);
    fork
      tap_instruction(IR_BIST_RUN);
      begin
        @(update_left);
        repeat (delay) @(posedge clk);
        rise_at_edge();
        queue_page("page begun as the fill ends");
        queue_page("page behind it", 0);
      end
    join
    expect_run(rise_edge, 1);
  endtask

  // BIST_RUN loaded during the fill: rst_n rises `ahead` cycles before the edge into Update-IR.
  task automatic case_loaded_in_fill(int ahead);
    longint enter;
    longint leave;

    label = $sformatf("BIST_RUN loaded %0d cycles into the fill", ahead);
    tap_instruction(IR_IDCODE);
    fall_at_edge();
    wait_cycles(10);
    fork
      tap_instruction(IR_BIST_RUN);
      begin
        #(17 * TCK_HALF_NS - ahead * period_ns);
        rise_at_edge();
      end
    join
    enter = update_enter_cycle;
    leave = update_leave_cycle;
    label = $sformatf("%s (Update-IR %0d to %0d cycles after rst_n rose)", label, enter - rise_edge, leave - rise_edge);
    expect_run(rise_edge);
    check(enter > rise_edge && (!ingress_up || ingress_up_cycle > leave),
          $sformatf("Update-IR in cycles %0d to %0d, rst_n rose in cycle %0d and the fill ended in cycle %0d, so the request was not made in the fill",
                    enter, leave, rise_edge, ingress_up_cycle));
  endtask

  // BIST_RUN loaded with the ports up and still the instruction across a core reset, which comes
  // `reset_after` cycles after Update-IR. After the reset no run starts: the ports come up and stay
  // up with traffic, and BIST_STATUS reads done 0.
  task automatic case_loaded_before(int reset_after);
    logic [63:0] shifted;
    longint rise;

    label = $sformatf("BIST_RUN loaded before the reset, reset %0d cycles later", reset_after);
    tap_instruction(IR_IDCODE);
    fall_at_edge();
    wait_cycles(10);
    rise_at_edge();
    while (!(ingress_up && free_up) && cycle - rise_edge <= FILL_MOST)
      @(negedge clk);
    check(ingress_up && free_up, "ports not up before the BIST request");
    tap_instruction(IR_BIST_RUN);
    while (free_ready === 1'b1 && cycle < update_leave_cycle + REQUEST_MOST)
      @(negedge clk);
    check(free_ready === 1'b0, $sformatf("free_ready still high %0d cycles after the Update-IR of BIST_RUN", REQUEST_MOST));
    while (cycle - update_leave_cycle < reset_after)
      @(negedge clk);

    fall_at_edge();
    wait_cycles(10);
    rise_at_edge();
    rise = rise_edge;
    while (!(ingress_up && free_up) && cycle - rise <= FILL_MOST)
      @(negedge clk);
    check(ingress_up && free_up && ingress_up_cycle - rise + 1 <= FILL_MOST && free_up_cycle - rise + 1 <= FILL_MOST,
          $sformatf("after the reset with BIST_RUN loaded: ingress_ready up %b, free_ready up %b by %0d cycles",
                    ingress_up, free_up, cycle - rise));
    check_traffic();
    while (cycle - rise < FILL_MOST + RUN_MOST + 1000)
      @(negedge clk);
    check(free_dropped == 0 && ingress_ready === 1'b1 && free_ready === 1'b1,
          $sformatf("%0d cycles after the reset: free_ready fell in %0d cycles, ingress_ready %b, free_ready %b",
                    cycle - rise, free_dropped, ingress_ready, free_ready));
    tap_instruction(IR_BIST_STATUS);
    tap_data(STATUS_LENGTH, shifted);
    $display("%s: ports up %0d cycles after rst_n rose, BIST_STATUS %b after %0d cycles", label,
             ingress_up_cycle - rise, shifted[STATUS_LENGTH-1:0], cycle - rise);
    check(shifted[STATUS_LENGTH-1:0] === '0,
          $sformatf("BIST_STATUS reads %b after the reset, expected done 0 and no fails", shifted[STATUS_LENGTH-1:0]));
    check_traffic();
  endtask

  // RUN
  int delays [10] = '{0, 1, 2, 3, 5, 8, 20, 60, 130, 200};
  int fill_points [3] = '{20, 80, 140};

  initial begin
    bit done;
    bit sampled;

    // START-UP
    #(0.1);
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(posedge clk);
    trst_n = 1'b1;
    for (int step = 0; step < 5; step++)
      tap_step(1, 0, sampled);
    tap_step(0, 0, sampled);
    check_idcode();
    rise_at_edge();
    judging = 1;
    while (!(ingress_up && free_up) && cycle - rise_edge <= FILL_MOST)
      @(negedge clk);
    if (!(ingress_up && free_up)) begin
      $display("bist_request_reset_tb: ABORT, the ports did not come up after the first reset");
      $fatal(1, "bist_request_reset_tb cannot start");
    end
    queue_read(8'd0);
    wait_outputs(200, done);
    check(done, "no reply to the ID read");
    $display("bist_request_reset_tb: %0d lanes, clk period %0.3f ns", LANES, period_ns);

    // BEFORE, IN AND AFTER THE RESET
    case_loaded_before(3500);
    case_loaded_before(1000);
    foreach (delays[index])
      case_loaded_in_reset(delays[index]);
    foreach (fill_points[index])
      case_loaded_in_fill(fill_points[index]);
    case_pages_waiting(0);
    case_pages_waiting(40);
    case_loaded_before(200);

    label = "end";
    $display("bist_request_reset_tb: %0d cycles", cycle);
    if (failed != 0) begin
      $display("bist_request_reset_tb: FAIL, %0d of %0d checks missed", failed, passed + failed);
      $fatal(1, "bist_request_reset_tb failed");
    end
    $display("bist_request_reset_tb: PASS, %0d checks", passed);
    $finish;
  end

endmodule
