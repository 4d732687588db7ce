// Unit testbench of the BIST sequencer: request crossing, drain, run and status.
`timescale 1ns / 1ps

module bist_control_tb #(
  parameter int LANES = 8
);

  localparam int MACROS      = 3 * LANES + 2;
  localparam int PAGE_CYCLES = 64;      // page_open from beat 0 to beat 63
  localparam int PAGE_WORK   = 90;      // lanes, selector and allocator after beat 63
  localparam int BUSY_GAP    = 40;      // one idle cycle while work moves between units
  localparam int EGRESS_WAIT = 30;      // descriptor held by a stalled port
  localparam int FREE_WORK   = 4;
  localparam int START_DELAY = 2;       // start distribution registers at the top

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.333 clk = ~clk;

  logic              bist_request = 1'b0;
  logic              fill_done = 1'b0;
  logic              page_open = 1'b0;
  logic              datapath_busy = 1'b0;
  logic              egress_empty = 1'b1;
  logic              ingress_hold;
  logic              free_hold;
  logic              bist_mode;
  logic              bist_start;
  logic [MACROS-1:0] engine_done = '0;
  logic [MACROS-1:0] engine_fail = '0;
  logic              status_done;
  logic [MACROS-1:0] status_fail;

  bist_control #(
    .LANES (LANES)
  ) u_dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .bist_request  (bist_request),
    .fill_done     (fill_done),
    .page_open     (page_open),
    .datapath_busy (datapath_busy),
    .egress_empty  (egress_empty),
    .ingress_hold  (ingress_hold),
    .free_hold     (free_hold),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .engine_done   (engine_done),
    .engine_fail   (engine_fail),
    .status_done   (status_done),
    .status_fail   (status_fail)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // DATAPATH MODEL
  // Updated at the falling edge, half a cycle from the sampling edge. The
  // ingress and the allocator see the holds one register later.

  bit traffic = 1'b0;
  bit frees = 1'b0;
  bit ingress_hold_seen;
  bit free_ready_model;
  bit [1:0] free_hold_seen;
  int beat;
  int page_work;
  int egress_wait;
  int free_work;
  int pages_in;
  int pages_out;
  int frees_taken;

  always @(negedge clk) begin
    if (rst) begin
      page_open   = 1'b0;
      pages_in    = 0;
      pages_out   = 0;
      page_work   = 0;
      egress_wait = 0;
      free_work   = 0;
      beat        = 0;
    end else begin
      // ingress: finishes a page it has begun, starts none while held
      if (page_open) begin
        beat++;
        if (beat == PAGE_CYCLES) begin
          page_open = 1'b0;
          page_work = PAGE_WORK;
          pages_in++;
        end
      end else if (traffic && fill_done && !ingress_hold_seen && page_work == 0) begin
        page_open = 1'b1;
        beat = 0;
      end

      // lanes to allocator, then the egress queue
      if (page_work > 0) begin
        page_work--;
        if (page_work == 0) begin
          egress_wait = EGRESS_WAIT;
        end
      end
      if (egress_wait > 0) begin
        egress_wait--;
        if (egress_wait == 0) begin
          pages_out++;
        end
      end

      // free port
      if (free_work > 0) begin
        free_work--;
      end
      if (frees && free_ready_model && fill_done && ($urandom_range(2) == 0)) begin
        free_work = FREE_WORK;
        frees_taken++;
        check(!bist_mode, "free taken in BIST mode");
      end
    end

    ingress_hold_seen = ingress_hold;
    free_hold_seen    = {free_hold_seen[0], free_hold};
    free_ready_model  = !free_hold_seen[1] && !rst;
    datapath_busy     = (page_work > 0 && page_work != BUSY_GAP) || free_work > 0;
    egress_empty      = (egress_wait == 0);
  end

  // ENGINE MODEL
  // Each engine clears done a few cycles after bist_start, may fail midway
  // and finishes after its own run time.

  logic [MACROS-1:0]        fail_pattern = '0;
  logic [START_DELAY-1:0]   start_pipe = '0;
  int                       engine_timer [MACROS];
  int                       starts_seen = 0;

  function automatic int engine_time(input int index);
    return 300 + 17 * index;
  endfunction

  always @(negedge clk) begin
    start_pipe = {start_pipe[START_DELAY-2:0], bist_start};
    for (int i = 0; i < MACROS; i++) begin
      if (rst) begin
        engine_done[i]  = 1'b0;
        engine_fail[i]  = 1'b0;
        engine_timer[i] = 0;
      end else if (start_pipe[START_DELAY-1]) begin
        engine_done[i]  = 1'b0;
        engine_fail[i]  = 1'b0;
        engine_timer[i] = engine_time(i);
      end else if (engine_timer[i] > 0) begin
        engine_timer[i]--;
        if (engine_timer[i] == engine_time(i) / 2) begin
          engine_fail[i] = fail_pattern[i];
        end
        if (engine_timer[i] == 0) begin
          engine_done[i] = 1'b1;
        end
      end
    end
  end

  // SEQUENCE CHECKS

  logic              ingress_hold_q = 1'b0;
  logic              free_hold_q = 1'b0;
  logic              bist_mode_q = 1'b0;
  logic              status_done_q = 1'b0;
  logic [MACROS-1:0] status_fail_q = '0;
  logic              rst_q = 1'b1;

  always @(negedge clk) begin
    if (!rst && !rst_q) begin
      check(!$isunknown({ingress_hold, free_hold, bist_mode, bist_start, status_done, status_fail}), "unknown output");
      check(!(ingress_hold_q && !ingress_hold), "ingress_hold fell without a reset");
      check(!(free_hold_q && !free_hold), "free_hold fell without a reset");
      check(!(bist_mode_q && !bist_mode), "bist_mode fell without a reset");
      check(free_hold == ingress_hold, "free_hold and ingress_hold differ");
      check(!(bist_mode && !bist_mode_q) || free_hold_q, "bist_mode rose before free_hold");
      check(!bist_start || (bist_mode_q && free_hold && ingress_hold), "bist_start without the holds and bist_mode");
      if (bist_mode && !bist_mode_q) begin
        check(pages_in == pages_out && free_work == 0, "bist_mode rose with work in flight");
      end
      if (bist_mode) begin
        check(!page_open && !datapath_busy && egress_empty, "datapath active in BIST mode");
      end
      // status_fail may change only where done rises, so the TAP's
      // qualified capture never sees it move while done is high
      if (status_fail != status_fail_q) begin
        check(status_done && !status_done_q, "status_fail changed without done rising");
      end
      if (status_done && !status_done_q) begin
        check(&engine_done && status_fail == engine_fail, "status taken before every engine finished");
      end
    end
    if (bist_start) begin
      starts_seen++;
    end
    ingress_hold_q = ingress_hold;
    free_hold_q    = free_hold;
    bist_mode_q    = bist_mode;
    status_done_q  = status_done;
    status_fail_q  = status_fail;
    rst_q          = rst;
  end

  // REQUEST SIDE
  // The request comes from the TAP's clock, so its edges are placed off the
  // core clock's grid.

  task automatic raise_request();
    #3.17;
    bist_request = 1'b1;
  endtask

  task automatic drop_request();
    #5.41;
    bist_request = 1'b0;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst = 1'b1;
    fill_done = 1'b0;
    repeat (3) @(negedge clk);
    check(!ingress_hold && !free_hold && !bist_mode && !bist_start && !status_done && status_fail == '0,
          "outputs not cleared by the core reset");
    repeat (2) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_done(input int limit, output int cycles);
    cycles = 0;
    while (!status_done && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    check(status_done === 1'b1, "BIST did not finish");
  endtask

  int cycles;
  int start_count;
  int max_engine_time;

  initial begin
    max_engine_time = engine_time(MACROS - 1);

    // 1. request before the bitmap fill is done waits for it
    wait_cycles(6);
    rst = 1'b0;
    wait_cycles(3);
    check(!ingress_hold && !free_hold && !bist_mode && !bist_start && !status_done && status_fail == '0,
          "outputs not 0 after reset");
    raise_request();
    wait_cycles(100);
    check(!ingress_hold, "request acted before fill_done");
    drop_request();
    wait_cycles(20);
    fill_done = 1'b1;
    wait_cycles(3);
    check(ingress_hold, "request made before fill_done was lost");
    fail_pattern = '0;
    fail_pattern[0] = 1'b1;
    fail_pattern[MACROS-1] = 1'b1;
    start_count = starts_seen;
    wait_done(2000, cycles);
    check(status_fail == fail_pattern, $sformatf("status_fail %h, expected %h", status_fail, fail_pattern));
    check(starts_seen == start_count + 1, "not exactly one bist_start");
    $display("run 1 (idle datapath): done %0d cycles after fill_done, engines %0d cycles", cycles + 3, max_engine_time);

    // 2. core reset after a BIST, then traffic with a request in mid-page
    // that is withdrawn during the drain, as when a TAP master goes on to
    // load BIST_STATUS
    core_reset();
    traffic = 1'b1;
    frees = 1'b1;
    wait_cycles(50);
    fill_done = 1'b1;
    wait_cycles(200);
    check(page_open || page_work > 0, "no traffic before the request");
    fail_pattern = '0;
    for (int i = 1; i < MACROS; i += 4) begin
      fail_pattern[i] = 1'b1;
    end
    start_count = starts_seen;
    raise_request();
    wait_cycles(60);
    drop_request();
    wait_done(4000, cycles);
    check(status_fail == fail_pattern, $sformatf("status_fail %h, expected %h", status_fail, fail_pattern));
    check(starts_seen == start_count + 1, "not exactly one bist_start");
    check(pages_in == pages_out, $sformatf("%0d pages in, %0d out before BIST", pages_in, pages_out));
    $display("run 2 (mid-traffic): done %0d cycles after the request, %0d pages and %0d frees before it", cycles + 60, pages_in, frees_taken);

    // 3. a new rising edge after a finished BIST runs it again
    wait_cycles(50);
    check(ingress_hold && free_hold && bist_mode, "holds released after BIST");
    fail_pattern = '0;
    start_count = starts_seen;
    raise_request();
    wait_cycles(5);
    check(!status_done, "status_done not cleared by a new request");
    wait_done(2000, cycles);
    check(status_fail == '0, $sformatf("status_fail %h, expected 0", status_fail));
    check(starts_seen == start_count + 1, "not exactly one bist_start");

    // 4. a request still high across a core reset starts nothing
    core_reset();
    wait_cycles(20);
    fill_done = 1'b1;
    wait_cycles(300);
    check(!ingress_hold && !status_done, "a request held across a core reset started a run");
    drop_request();
    wait_cycles(10);

    // 5. core reset in mid-run, then a request in the first cycles after it
    start_count = starts_seen;
    raise_request();
    cycles = 0;
    while (!bist_mode && cycles < 1000) begin
      wait_cycles(1);
      cycles++;
    end
    wait_cycles(100);
    check(bist_mode && !status_done, "run 5 did not reach the engines");
    core_reset();
    check(starts_seen == start_count + 1, "not exactly one bist_start");
    drop_request();
    fill_done = 1'b1;
    fail_pattern = '1;
    raise_request();
    wait_done(2000, cycles);
    check(status_fail == fail_pattern, $sformatf("status_fail %h, expected %h", status_fail, fail_pattern));

    if (errors != 0) begin
      $fatal(1, "bist_control_tb FAILED with %0d errors", errors);
    end
    $display("bist_control_tb PASSED (LANES %0d)", LANES);
    $finish;
  end

endmodule
