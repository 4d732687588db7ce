// Testbench of core resets that hold rst_n low at one rising edge of clk in mid-page.
`timescale 1ns/1ps

module reset_pulse_tb;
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
  logic         tdo;
  logic [15:0]  scan_out;
  logic         trst_n = 1'b1;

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
    .tck           (1'b0),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // CLOCK
  localparam int SEGMENT_BEATS = 64 / LANES;
  localparam int BEAT_INTERVAL = 64 / LANES;      // cycles a beat at full load
  localparam int PAGE_PERIOD = 4096 / LANES;
  localparam int LATENCY_LIMIT = PAGE_PERIOD + 88;
  localparam int FILL_MOST = 270;            // cycles from rst_n rising to the ports' rise

  real    period_ns = 0.666;
  longint cycle = 0;                    // rising edges of clk so far
  longint watchdog_cycles = 3000000;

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
  // Counted at the rising edge: the first edge that samples rst_n low, and the first that samples it
  // high again. By three edges after the first low one a core reset has closed the ports. A pulse seen
  // at one edge may also be no reset at all, which the bench tells by free_ready: no free is ever
  // offered, so it stays high unless the block is in reset.
  bit     reset_low = 1'b0;
  longint low_edge = 0;
  longint rise_edge = 0;
  int     low_edges = 0;                // edges that sampled rst_n low in the last pulse
  bit     ports_down = 1'b1;            // the last pulse has been judged
  bit     reset_taken = 1'b1;           // and it was a core reset
  int     pulses_taken = 0;
  int     pulses_ignored = 0;
  bit     ingress_up = 1'b0;
  bit     free_up = 1'b0;
  longint ingress_up_cycle = 0;
  longint free_up_cycle = 0;
  bit     judging = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0 && !reset_low) begin
      reset_low = 1;
      low_edge = cycle;
      low_edges = 0;
      ports_down = 0;
      ingress_up = 0;
      free_up = 0;
    end
    if (rst_n === 1'b0)
      low_edges++;
    if (rst_n === 1'b1 && reset_low) begin
      reset_low = 0;
      rise_edge = cycle;
    end
    if (cycle > watchdog_cycles) begin
      $display("reset_pulse_tb: ABORT, no verdict after %0d cycles, in %s", watchdog_cycles, label);
      $fatal(1, "reset_pulse_tb watchdog");
    end
  end

  // INGRESS SOURCE
  typedef struct {
    logic [1:0]   kind;
    logic [15:0]  tag;
    logic [511:0] data;
    int           spacing;    // least cycles from the previous handshake to this offer
    int           completes;  // expected output that this beat completes, or -1
    int           serial;
  } beat_t;

  beat_t  send_queue[$];
  beat_t  offered;
  bit     offering = 1'b0;
  bit     write_since_idle = 1'b0;       // the latency limit does not hold after a region write
  int     serial = 0;
  int     taken_serial = 0;             // serial of the last beat taken
  longint taken_cycle = 0;              // its handshake edge
  longint taken_at [int];               // handshake edge of each serial
  int     taken_since_reset = 0;
  longint first_taken_cycle = 0;        // cycle whose rising edge takes the first beat after a reset, less one

  // EXPECTED OUTPUTS
  typedef struct {
    logic [127:0] data;
    string        name;
    bit           page;
    longint       last_beat;          // handshake edge of the completing beat
  } expected_t;

  expected_t expected[$];
  int        output_head = 0;
  block_state model = new(LANES);
  longint    worst_latency = 0;

  // PER-CYCLE WORK
  // Inputs change and outputs are read at the falling edge, so every handshake is decided half a
  // cycle ahead of the rising edge that makes it.
  always @(negedge clk) begin
    watch_ports();
    step_ingress();
    step_descriptor();
  end

  function automatic void watch_ports();
    if (!judging)
      return;
    if (!ports_down && cycle >= low_edge + 3) begin
      ports_down = 1;
      reset_taken = free_ready !== 1'b1 || low_edges >= 2;
      if (reset_taken) begin
        pulses_taken++;
        check(ingress_ready === 1'b0 && free_ready === 1'b0 && desc_valid === 1'b0,
              $sformatf("4 cycles into the reset: ingress_ready %b free_ready %b desc_valid %b, all must be 0",
                        ingress_ready, free_ready, desc_valid));
        forget_in_flight();
      end else begin
        pulses_ignored++;
        ingress_up = 1;
        free_up = 1;
      end
    end
    if (!ports_down)
      return;
    if ($isunknown({ingress_ready, free_ready, desc_valid}))
      check(0, $sformatf("unknown handshake output: ingress_ready %b free_ready %b desc_valid %b", ingress_ready,
                         free_ready, desc_valid));
    if (!ingress_up && ingress_ready === 1'b1) begin
      ingress_up = 1;
      ingress_up_cycle = cycle;
      check(!reset_low && cycle - rise_edge + 1 <= FILL_MOST,
            $sformatf("ingress_ready rose %0d cycles after rst_n rose, limit %0d", cycle - rise_edge + 1, FILL_MOST));
    end
    if (!free_up && free_ready === 1'b1) begin
      free_up = 1;
      free_up_cycle = cycle;
      check(!reset_low && cycle - rise_edge + 1 <= FILL_MOST,
            $sformatf("free_ready rose %0d cycles after rst_n rose, limit %0d", cycle - rise_edge + 1, FILL_MOST));
    end
  endfunction

  // Requests not finished when the reset acts are lost, and the registers are back at reset values.
  function automatic void forget_in_flight();
    expected = {};
    output_head = 0;
    model = new(LANES);
    send_queue = {};
    offering = 0;
    write_since_idle = 0;
    taken_since_reset = 0;
    first_taken_cycle = 0;
  endfunction

  function automatic void step_ingress();
    if (output_head >= expected.size() && !offering && send_queue.size() == 0)
      write_since_idle = 0;
    if (!offering && send_queue.size() > 0 && cycle >= taken_cycle + send_queue[0].spacing) begin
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
    taken_serial = offered.serial;
    taken_cycle = cycle + 1;
    taken_at[taken_serial] = taken_cycle;
    if (taken_since_reset == 0)
      first_taken_cycle = cycle;
    taken_since_reset++;
    if (offered.kind == TYPE_WRITE && offered.data[7:0] >= 4 && offered.data[7:0] <= 7)
      write_since_idle = 1;
    if (offered.completes >= 0)
      expected[offered.completes].last_beat = cycle + 1;
  endfunction

  function automatic void step_descriptor();
    expected_t entry;
    longint latency;

    desc_ready = 1'b1;
    if (!judging || desc_valid === 1'b0)
      return;
    if (desc_valid !== 1'b1) begin
      check(0, $sformatf("desc_valid is %b", desc_valid));
      return;
    end
    if (output_head >= expected.size()) begin
      check(0, $sformatf("descriptor %s with no request outstanding", describe(desc_data)));
      return;
    end
    entry = expected[output_head];
    output_head++;
    check(desc_data === entry.data, $sformatf("%s: got %s, expected %s", entry.name, describe(desc_data),
                                              describe(entry.data)));
    if (!entry.page || write_since_idle)
      return;
    latency = cycle + 1 - entry.last_beat;
    if (latency > worst_latency)
      worst_latency = latency;
    check(latency <= LATENCY_LIMIT, $sformatf("%s left %0d cycles after its last beat, limit %0d", entry.name,
                                              latency, LATENCY_LIMIT));
  endfunction

  // REQUESTS
  // The model executes each request as it is queued, which is the order in which requests complete.
  function automatic int add_expected(logic [127:0] data, string name, bit page);
    expected_t entry;

    entry.data = data;
    entry.name = name;
    entry.page = page;
    entry.last_beat = 0;
    expected.push_back(entry);
    return expected.size() - 1;
  endfunction

  function automatic void queue_beat(logic [1:0] kind, logic [15:0] tag, logic [511:0] data, int spacing,
                                     int output_index);
    beat_t beat;

    serial++;
    beat.kind = kind;
    beat.tag = tag;
    beat.data = data;
    beat.spacing = spacing;
    beat.completes = output_index;
    beat.serial = serial;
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
    queue_beat(TYPE_READ, request.tag, data, 0,
               add_expected(model.execute(request), $sformatf("read of address %0d", address), 0));
  endfunction

  function automatic void queue_write(logic [7:0] address, logic [63:0] value);
    request_t request;
    logic [511:0] data;

    request = '{default: 0};
    request.kind = TYPE_WRITE;
    request.tag = 16'($urandom);
    request.address = address;
    request.write_data = value;
    data = page_maker::noise();
    data[7:0] = address;
    data[127:64] = value;
    queue_beat(TYPE_WRITE, request.tag, data, 0,
               add_expected(model.execute(request), $sformatf("write of address %0d", address), 0));
  endfunction

  function automatic void queue_reserved();
    request_t request;

    request = '{default: 0};
    request.kind = TYPE_RESERVED;
    void'(model.execute(request));
    queue_beat(TYPE_RESERVED, 16'($urandom), page_maker::noise(), 0, -1);
  endfunction

  // Beats of the maker's page, spaced by the given number of cycles. With a class given, a region write
  // of that class and a reserved beat follow beat 0, so they complete ahead of the page. The serial of
  // each beat is kept in page_serials.
  page_maker maker = new;
  int        page_serials [64];

  function automatic void queue_page(string name, int spacing, int config_class = -1);
    request_t request;
    logic [15:0] tag;
    int output_index;

    tag = 16'($urandom);
    queue_beat(TYPE_PAGE, tag, maker.page[0], spacing, -1);
    page_serials[0] = serial;
    if (config_class >= 0) begin
      queue_write(8'(4 + config_class), {34'b0, 14'(100 + serial % 1000), 16'(16'h0100 + serial % 1000)});
      queue_reserved();
    end
    request = '{default: 0};
    request.kind = TYPE_PAGE;
    request.tag = tag;
    judge_page(maker.page, LANES, request);
    output_index = add_expected(model.execute(request), name, 1);
    for (int beat = 1; beat < 64; beat++) begin
      queue_beat(TYPE_PAGE, 16'($urandom), maker.page[beat], spacing, beat == 63 ? output_index : -1);
      page_serials[beat] = serial;
    end
  endfunction

  function automatic void make_page(int choice);
    maker.lanes = LANES;
    case (choice % 6)
      0: maker.make(PAGE_ZERO, 0);
      1: maker.make(PAGE_SAME, 0);
      2: maker.make(PAGE_DELTA, 60);
      3: void'(maker.make_class(0));
      4: maker.make(PAGE_TEXT, 40);
      default: void'(maker.make_class(2));
    endcase
  endfunction

  // WAITS
  task automatic wait_taken(int wanted, int limit, output bit done);
    longint start;

    start = cycle;
    while (taken_serial < wanted && cycle - start <= limit)
      @(negedge clk);
    done = taken_serial >= wanted;
  endtask

  task automatic wait_outputs(int limit, output bit done);
    longint start;

    start = cycle;
    while (output_head < expected.size() && cycle - start <= limit)
      @(negedge clk);
    done = output_head >= expected.size();
  endtask

  task automatic wait_ports_up(int limit, output bit done);
    longint start;

    start = cycle;
    while (!(ingress_up && free_up) && cycle - start <= limit)
      @(negedge clk);
    done = ingress_up && free_up;
  endtask

  // RESET PULSE
  // rst_n falls the given fraction of a period after rising edge `start_edge` and rises the given fraction
  // after the last edge that samples it low, so `edges` rising edges see it low. The source goes on
  // offering until the ports close, as a DMA would.
  task automatic pulse_reset(longint start_edge, int edges, real fall_fraction, real rise_fraction);
    do begin
      @(posedge clk);
      #(0.001);
    end while (cycle < start_edge);
    #(fall_fraction * period_ns - 0.001);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(rise_fraction * period_ns);
    rst_n = 1'b1;
    while (!ports_down)
      @(negedge clk);
  endtask

  // A reset of 20 edges, which brings the block back after a failed case.
  task automatic recover();
    bit done;

    pulse_reset(cycle + 1, 20, 0.25, 0.25);
    wait_ports_up(2000, done);
    if (!done) begin
      $display("reset_pulse_tb: ABORT, the ports did not come up after a 20-cycle reset, in %s", label);
      $fatal(1, "reset_pulse_tb cannot go on");
    end
  endtask

  // CASES
  // Each case streams page A and then page B, and pulses rst_n a number of cycles after the handshake
  // of page B's beat `position`. After a core reset two pages, whose first beat waits at the port
  // through the fill, and two register reads must give the outputs of a block fresh from reset. After
  // a pulse that was no reset, page B goes on and every output is that of the block without a pulse.
  real fall_fractions [5] = '{0.15, 0.5, 0.85, 0.85, 0.15};
  real rise_fractions [5] = '{0.15, 0.5, 0.85, 0.15, 0.85};
  int  cases_run = 0;
  int  cases_failed = 0;

  task automatic run_case(int number, int position, int offset, int phase, int edges);
    int config_class;
    int spacing;
    int failed_before;
    logic [7:0] second_read;
    bit done;

    failed_before = failed;
    label = $sformatf("case %0d (beat %0d of page B, pulse %0d cycles after its handshake, fall %0.2f and rise %0.2f of a period after an edge, %0d edge%s low)",
                      number, position, offset, fall_fractions[phase], rise_fractions[phase], edges,
                      edges == 1 ? "" : "s");
    spacing = (number % 2 == 0) ? 0 : BEAT_INTERVAL;
    config_class = (number % 2 == 1) ? number % 4 : -1;
    taken_at.delete();

    // TRAFFIC BEFORE THE PULSE
    make_page(number);
    queue_page($sformatf("page A of case %0d", number), spacing);
    maker.make(number % 3 == 0 ? PAGE_DELTA : PAGE_NOISE, 3000);
    queue_page($sformatf("page B of case %0d", number), spacing, config_class);
    wait_taken(page_serials[position], 3 * PAGE_PERIOD, done);
    check(done, $sformatf("page B's beat %0d was not taken", position));
    if (!done) begin
      cases_run++;
      cases_failed++;
      recover();
      return;
    end

    // PULSE
    pulse_reset(taken_at[page_serials[position]] + offset, edges, fall_fractions[phase], rise_fractions[phase]);

    // FIRST ACCESSES AFTER THE PULSE
    make_page(number + 3);
    queue_page($sformatf("first page after the pulse of case %0d", number), 0);
    maker.make(PAGE_DELTA, 60);
    queue_page($sformatf("second page after the pulse of case %0d", number), 0);
    queue_read(8'd1);
    case (number % 4)
      0: second_read = 8'd2;
      1: second_read = 8'(4 + number % 4);
      2: second_read = 8'(8 + (number + 1) % 4);
      default: second_read = 8'd0;
    endcase
    queue_read(second_read);
    wait_ports_up(FILL_MOST + 100, done);
    check(done, $sformatf("ingress_ready %b, free_ready %b %0d cycles after rst_n rose", ingress_up, free_up,
                          cycle - rise_edge));
    wait_outputs(FILL_MOST + 5 * PAGE_PERIOD + LATENCY_LIMIT, done);
    check(done, $sformatf("%0d of %0d outputs after the pulse, %0d beats taken since the reset, %0d unsent",
                          output_head, expected.size(), taken_since_reset, send_queue.size() + offering));
    if (done && reset_taken)
      check(first_taken_cycle == ingress_up_cycle,
            $sformatf("the first beat after the reset was offered from the fill's end in cycle %0d and taken in cycle %0d",
                      ingress_up_cycle, first_taken_cycle));
    cases_run++;
    if (failed != failed_before)
      cases_failed++;
    if (!done)
      recover();
  endtask

  // RUN
  int positions [8] = '{0, SEGMENT_BEATS / 2, SEGMENT_BEATS - 1, SEGMENT_BEATS, 32, 32 + SEGMENT_BEATS / 2 + 1,
                        64 - SEGMENT_BEATS, 63};
  int only_case = -1;

  initial begin
    bit done;
    logic [127:0] reply;
    int number;

    void'($value$plusargs("case=%d", only_case));

    // START-UP
    #(0.1);
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(posedge clk);
    trst_n = 1'b1;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    judging = 1;
    wait_ports_up(FILL_MOST + 100, done);
    if (!done) begin
      $display("reset_pulse_tb: ABORT, the ports did not come up after the first reset");
      $fatal(1, "reset_pulse_tb cannot start");
    end
    queue_read(8'd0);
    wait_outputs(200, done);
    check(done, "no reply to the ID read");
    $display("reset_pulse_tb: %0d lanes, clk period %0.3f ns", LANES, period_ns);

    // ONE-EDGE PULSES
    // At every beat position the pulse steps through two beat intervals after the beat's handshake, so
    // it meets each word of the serializer, and the phase of the pulse turns with the step.
    number = 0;
    foreach (positions[position_index])
      for (int offset = 0; offset <= 2 * BEAT_INTERVAL; offset++) begin
        if (only_case < 0 || only_case == number)
          run_case(number, positions[position_index], offset, (offset + position_index) % 5, 1);
        number++;
      end

    // TWO-EDGE PULSES
    for (int phase = 0; phase < 3; phase++) begin
      if (only_case < 0 || only_case == number)
        run_case(number, 32, 3 + phase, phase, 2);
      number++;
    end

    label = "end";
    if (send_queue.size() > 0 || output_head < expected.size())
      check(0, $sformatf("%0d beats unsent and %0d outputs missing at the end", send_queue.size(),
                         expected.size() - output_head));
    $display("reset_pulse_tb: %0d cases, %0d with missed checks, %0d pulses taken as a core reset, %0d as none, worst latency %0d cycles (limit %0d), %0d cycles",
             cases_run, cases_failed, pulses_taken, pulses_ignored, worst_latency, LATENCY_LIMIT, cycle);
    if (failed != 0) begin
      $display("reset_pulse_tb: FAIL, %0d of %0d checks missed", failed, passed + failed);
      $fatal(1, "reset_pulse_tb failed");
    end
    $display("reset_pulse_tb: PASS, %0d checks", passed);
    $finish;
  end

endmodule
