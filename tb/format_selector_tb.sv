`timescale 1ns/1ps

module format_selector_tb;
  import format_selector_tb_pkg::*;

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
  logic         free_valid = 1'b0;
  logic         free_ready;
  logic [63:0]  free_data = '0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  format_selector dut (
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
    .free_valid    (free_valid),
    .free_ready    (free_ready),
    .free_data     (free_data),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_RUN = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1505_3001;
  localparam real TCK_HALF_NS = 10.0;

  string  test_name = "workload";
  string  phase = "start";
  real    period_ns = 0.666;
  longint cycle = 0;
  longint watchdog_cycles = 100000;
  int     lanes = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Both resets fall just after time zero, since a reset held from the start makes no edge for
  // the asynchronous TAP reset to act on.
  initial begin
    #(0.1);
    rst_n = 1'b0;
    trst_n = 1'b0;
  end

  function automatic void fail(string reason);
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, reason);
    $fatal(1, "BENCH FAIL");
  endfunction

  always @(posedge clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: no verdict after %0d cycles, during %s", watchdog_cycles, phase));

  // BENCH STATE
  typedef struct {
    logic [63:0] data;
    int          gap;
  } free_offer_t;

  scoreboard        board = new(0);
  request_assembler assembler = new(0);
  request_t         pending[$];          // requests whose output has not left, in order
  transfer_t        ingress_queue[$];
  transfer_t        offered;
  bit               offering = 1'b0;
  bit               ingress_hold = 1'b0;
  free_offer_t      free_queue[$];
  free_offer_t      free_offered;
  bit               free_offering = 1'b0;
  bit               free_hold = 1'b0;
  logic [127:0]     replies [int];
  longint           page_last_beat[$];
  longint           page_done[$];
  logic [127:0]     page_outputs[$];
  int               request_number = 1000000;
  int               return_depth = -1;   // slots kept before each is freed; below 0 no frees
  logic [63:0]      held_slots[$];
  int               outputs_checked = 0;
  int               frees_taken = 0;
  longint           free_taken_cycles[$];
  longint           beat_taken_cycles[$];
  page_t            page;

  // Descriptor port readiness
  int               stall_percent = 0;
  int               stall_longest = 1;
  longint           stall_until = 0;
  longint           longest_stall = 0;
  bit               held = 1'b0;
  logic [127:0]     held_data;

  // Reset and BIST watch
  bit               reset_low = 1'b0;
  bit               judged = 1'b0;       // outputs are judged once the first reset has acted
  bit               tap_judged = 1'b0;
  bit               flushed = 1'b0;
  longint           reset_seen = 0;
  longint           release_seen = 0;
  bit               ingress_up = 1'b0;
  bit               free_up = 1'b0;
  longint           ingress_up_cycle = 0;
  longint           free_up_cycle = 0;
  bit               ingress_first_cycle_taken = 1'b0;
  bit               free_first_cycle_taken = 1'b0;
  int               longest_fill = 0;
  bit               ports_held = 1'b0;   // after a BIST drain the ports stay closed until core reset
  bit               frees_held = 1'b0;   // free_ready stays low from a BIST request on
  longint           bist_request_cycle = 0;
  bit               sampled_ingress_ready = 1'b0;
  bit               sampled_free_ready = 1'b0;

  // PER-CYCLE WORK
  // Inputs change and outputs are read at the falling edge, so every handshake is decided half a
  // cycle ahead of the rising edge that makes it.
  always @(negedge clk) begin
    cycle++;
    watch_outputs();
    step_ingress();
    step_free();
    step_descriptor();
  end

  function automatic void watch_outputs();
    bit settled;

    sampled_ingress_ready = ingress_ready === 1'b1;
    sampled_free_ready = free_ready === 1'b1;
    if (rst_n === 1'b0) begin
      if (!reset_low) begin
        reset_low = 1;
        flushed = 0;
        reset_seen = cycle;
      end
      if (cycle >= reset_seen + 4) begin
        judged = 1;
        if (ingress_ready !== 1'b0 || free_ready !== 1'b0 || desc_valid !== 1'b0)
          fail($sformatf("4 cycles after rst_n fell: ingress_ready %b free_ready %b desc_valid %b, all must be 0",
                         ingress_ready, free_ready, desc_valid));
        if (!flushed)
          forget_in_flight();
      end
      return;
    end

    if (reset_low) begin
      reset_low = 0;
      release_seen = cycle;
      ingress_up = 0;
      free_up = 0;
      ingress_first_cycle_taken = 0;
      free_first_cycle_taken = 0;
      ports_held = 0;
      frees_held = 0;
      bist_request_cycle = 0;
    end

    settled = cycle >= reset_seen + 4;
    if (!settled)
      return;
    if ($isunknown({ingress_ready, free_ready, desc_valid}))
      fail($sformatf("unknown handshake output: ingress_ready %b free_ready %b desc_valid %b",
                     ingress_ready, free_ready, desc_valid));
    if (!ingress_up && ingress_ready === 1'b1) begin
      ingress_up = 1;
      ingress_up_cycle = cycle;
      check_fill("ingress_ready", cycle - release_seen);
    end
    if (!free_up && free_ready === 1'b1) begin
      free_up = 1;
      free_up_cycle = cycle;
      check_fill("free_ready", cycle - release_seen);
    end
    if (ports_held && (ingress_ready !== 1'b0 || free_ready !== 1'b0 || desc_valid !== 1'b0))
      fail($sformatf("during or after BIST: ingress_ready %b free_ready %b desc_valid %b, all must stay 0",
                     ingress_ready, free_ready, desc_valid));
    if (frees_held && free_ready !== 1'b0)
      fail("free_ready rose again after falling for the BIST request");
  endfunction

  function automatic void check_fill(string port, longint cycles);
    if (cycles < 200 || cycles > 400)
      fail($sformatf("%s rose %0d cycles after rst_n rose, outside 200 to 400 (synchronizer and bitmap fill)",
                     port, cycles));
    if (int'(cycles) > longest_fill)
      longest_fill = int'(cycles);
  endfunction

  // Requests and frees not finished when the reset acts are lost.
  function automatic void forget_in_flight();
    flushed = 1;
    pending = {};
    held = 0;
    held_slots = {};
    assembler = new(lanes);
    board.restart(lanes);
  endfunction

  // INGRESS SOURCE
  function automatic void step_ingress();
    request_t request;

    if (ingress_hold)
      offering = 0;
    else if (!offering && ingress_queue.size() > 0) begin
      if (ingress_queue[0].gap > 0)
        ingress_queue[0].gap = ingress_queue[0].gap - 1;
      else begin
        offered = ingress_queue.pop_front();
        offering = 1;
      end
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
    beat_taken_cycles.push_back(cycle);
    if (cycle == ingress_up_cycle)
      ingress_first_cycle_taken = 1;
    if (bist_request_cycle > 0 && cycle > bist_request_cycle + 20 && offered.kind == TYPE_PAGE && !assembler.page_open())
      fail($sformatf("the ingress took the first beat of a new page %0d cycles after the BIST request",
                     cycle - bist_request_cycle));
    if (assembler.take(offered, cycle, request))
      pending.push_back(request);
  endfunction

  // FREE SOURCE
  function automatic void step_free();
    if (free_hold)
      free_offering = 0;
    else if (!free_offering && free_queue.size() > 0) begin
      if (free_queue[0].gap > 0)
        free_queue[0].gap = free_queue[0].gap - 1;
      else begin
        free_offered = free_queue.pop_front();
        free_offering = 1;
      end
    end
    free_valid = free_offering;
    if (free_offering)
      free_data = free_offered.data;
    if (!free_offering || free_ready !== 1'b1)
      return;

    free_offering = 0;
    if (cycle == free_up_cycle)
      free_first_cycle_taken = 1;
    frees_taken++;
    free_taken_cycles.push_back(cycle);
    board.add_free(free_offered.data, cycle);
  endfunction

  // DESCRIPTOR SINK
  function automatic bit choose_ready();
    longint length;

    if (cycle < stall_until)
      return 0;
    if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      length = $urandom_range(stall_longest, 1);
      stall(length);
      return 0;
    end
    return 1;
  endfunction

  function automatic void stall(longint length);
    stall_until = cycle + length;
    if (length > longest_stall)
      longest_stall = length;
  endfunction

  function automatic void step_descriptor();
    if (!judged) begin
      desc_ready = 1'b0;
      return;
    end
    if (rst_n !== 1'b1)
      held = 0;
    if (held && (desc_valid !== 1'b1 || desc_data !== held_data))
      fail($sformatf("descriptor %s was withdrawn or changed before desc_ready took it", describe(held_data)));
    desc_ready = choose_ready();
    held = 0;
    if (desc_valid !== 1'b1)
      return;
    if ($isunknown(desc_data))
      fail($sformatf("desc_valid with unknown desc_data %h", desc_data));
    if (desc_ready)
      take_output(desc_data);
    else begin
      held = 1;
      held_data = desc_data;
    end
  endfunction

  function automatic void take_output(logic [127:0] observed);
    request_t request;
    logic [127:0] expected;

    while (pending.size() > 0 && pending[0].kind == TYPE_RESERVED)
      board.silent(pending.pop_front());
    if (pending.size() == 0)
      fail($sformatf("descriptor %s with no request outstanding", describe(observed)));
    request = pending.pop_front();
    if (lanes == 0)
      learn_lanes(request, observed);
    if (!board.check(request, observed, cycle, expected))
      fail($sformatf("%s: got %s, expected %s", name_of(request), describe(observed), describe(expected)));
    if (board.states.size() > 64)
      fail("the free order rules leave over 64 possible allocator states; the bench cannot follow this traffic");
    outputs_checked++;
    if (request.kind == TYPE_PAGE) begin
      page_last_beat.push_back(request.taken);
      page_done.push_back(cycle);
      page_outputs.push_back(observed);
      return_slot(observed);
    end else
      replies[request.number] = observed;
  endfunction

  // The first reply after start-up is the ID read, which gives the lane count.
  function automatic void learn_lanes(request_t request, logic [127:0] observed);
    if (request.kind != TYPE_READ || request.address != 0)
      fail("the first request after start-up must be the ID read");
    if (observed[39:32] != 8 && observed[39:32] != 4)
      fail($sformatf("ID gives %0d lanes; only 4 and 8 are legal", observed[39:32]));
    lanes = int'(observed[39:32]);
    board.lanes = lanes;
    assembler.lanes = lanes;
  endfunction

  function automatic string name_of(request_t request);
    string kind;

    if (request.kind == TYPE_PAGE)
      kind = "page";
    else if (request.kind == TYPE_READ)
      kind = $sformatf("read of address %0d", request.address);
    else
      kind = $sformatf("write of address %0d", request.address);
    if (request.number < 1000000 && request.kind == TYPE_PAGE)
      return $sformatf("%s from stimulus lines %0d to %0d, last beat taken in cycle %0d", kind, request.first_beat,
                       request.number, request.taken);
    if (request.number < 1000000)
      return $sformatf("%s on stimulus line %0d, taken in cycle %0d", kind, request.number, request.taken);
    return $sformatf("%s (bench request %0d), taken in cycle %0d", kind, request.number - 1000000, request.taken);
  endfunction

  function automatic void return_slot(logic [127:0] descriptor);
    logic [63:0] free;
    free_offer_t offer;

    if (return_depth < 0)
      return;
    if (descriptor[82:80] == FORMAT_BDI || descriptor[82:80] == FORMAT_LZ) begin
      free = '0;
      free[12:0] = descriptor[97:85];
      free[14:13] = descriptor[84:83];
      free[31:16] = descriptor[113:98];
      held_slots.push_back(free);
    end
    while (held_slots.size() > return_depth) begin
      offer.data = held_slots.pop_front();
      offer.gap = 0;
      free_queue.push_back(offer);
    end
  endfunction

  function automatic int outstanding();
    int count;

    count = 0;
    foreach (pending[index])
      if (pending[index].kind != TYPE_RESERVED)
        count++;
    return count;
  endfunction

  // PAGE CONTENT
  page_maker maker = new;

  // VECTORS
  logic [531:0] stimulus_memory [0:8191];
  logic [127:0] expected_memory [0:2047];
  int           stimulus_count = 0;
  int           expected_count = 0;
  int           vector_pages = 0;
  int           vector_disagreements = 0;
  string        vector_set = "";

  // TAP DRIVER
  // tck is driven from this module-level process and never from the test class: Verilator saw
  // a clock written inside a class method one edge late.
  typedef struct {
    bit tms;
    bit tdi;
    bit shifting;     // the TAP is in Shift-IR or Shift-DR before this edge
    bit reset_low;    // trst_n held low through this cycle
  } tap_step_t;

  tap_step_t tap_queue[$];
  bit        tap_sampled[$];

  initial begin
    tap_step_t step;

    forever begin
      while (tap_queue.size() == 0)
        @(posedge clk);
      while (tap_queue.size() > 0) begin
        step = tap_queue.pop_front();
        tms = step.tms;
        tdi = step.tdi;
        trst_n = !step.reset_low;
        #(TCK_HALF_NS);
        if (tap_judged && tdo !== 1'b0 && tdo !== 1'b1)
          fail($sformatf("tdo is %b during %s", tdo, phase));
        if (tap_judged && !step.shifting && tdo !== 1'b0)
          fail($sformatf("tdo is 1 outside Shift-IR and Shift-DR during %s", phase));
        tap_sampled.push_back(tdo === 1'b1);
        tck = 1'b1;
        #(TCK_HALF_NS);
        tck = 1'b0;
      end
    end
  end

  // TEST SEQUENCES
  // Kept in a class so that each task is compiled once instead of inlined at every call.
  class test_sequence;

    // REQUESTS
    function automatic logic [511:0] noise();
      return page_maker::noise();
    endfunction

    function automatic int queue_transfer(logic [1:0] kind, logic [15:0] tag, logic [511:0] data, int gap);
      transfer_t transfer;

      request_number++;
      transfer.kind = kind;
      transfer.tag = tag;
      transfer.data = data;
      transfer.gap = gap;
      transfer.number = request_number;
      ingress_queue.push_back(transfer);
      return request_number;
    endfunction

    function automatic int queue_read(logic [7:0] address);
      logic [511:0] data;

      data = noise();
      data[7:0] = address;
      return queue_transfer(TYPE_READ, 16'($urandom), data, 0);
    endfunction

    function automatic int queue_write(logic [7:0] address, logic [63:0] value);
      logic [511:0] data;

      data = noise();
      data[7:0] = address;
      data[127:64] = value;
      return queue_transfer(TYPE_WRITE, 16'($urandom), data, 0);
    endfunction

    function automatic void queue_reserved();
      void'(queue_transfer(TYPE_RESERVED, 16'($urandom), noise(), 0));
    endfunction

    // Beats first to last of the page in `page`; later beats carry tags that must be ignored.
    function automatic void queue_beats(logic [15:0] tag, int first, int last, int gap);
      for (int beat = first; beat <= last; beat++)
        void'(queue_transfer(TYPE_PAGE, beat == 0 ? tag : 16'($urandom), page[beat], beat == first ? gap : 0));
    endfunction

    function automatic void queue_page(int gap);
      queue_beats(16'($urandom), 0, 63, gap);
    endfunction

    function automatic void queue_free(int size_class, int slot, int region, int gap, bit junk);
      free_offer_t offer;

      offer.data = junk ? {$urandom, 32'h0} : 64'h0;
      if (junk)
        offer.data[15] = $urandom_range(1);
      offer.data[12:0] = 13'(slot);
      offer.data[14:13] = 2'(size_class);
      offer.data[31:16] = 16'(region);
      offer.gap = gap;
      free_queue.push_back(offer);
    endfunction

    function automatic void make_page(int kind, int amount);
      maker.make(kind, amount);
      page = maker.page;
    endfunction

    function automatic void make_class_page(int size_class);
      maker.lanes = lanes;
      if (!maker.make_class(size_class))
        fail($sformatf("could not make a page of class %0d", size_class));
      page = maker.page;
    endfunction

    function automatic void make_mixed_page(int choice);
      maker.lanes = lanes;
      if (!maker.make_mixed(choice))
        fail("could not make a mixed page");
      page = maker.page;
    endfunction

    function automatic transfer_t vector_transfer(int index);
      transfer_t transfer;

      transfer.kind = stimulus_memory[index][529:528];
      transfer.tag = stimulus_memory[index][527:512];
      transfer.data = stimulus_memory[index][511:0];
      transfer.gap = 0;
      transfer.number = index;
      return transfer;
    endfunction

    // Runs the stimulus through the bench's own reading of the specification, with no frees, and
    // holds the result against expected.hex. Disagreements fail the run at its end.
    function automatic void compare_vectors();
      request_assembler dry_assembler;
      block_state state;
      request_t request;
      logic [127:0] outcome;
      int line;

      dry_assembler = new(lanes);
      state = new(lanes);
      line = 0;
      vector_pages = 0;
      for (int index = 1; index <= stimulus_count; index++) begin
        if ($isunknown(stimulus_memory[index]) || stimulus_memory[index][531:530] != 0)
          fail($sformatf("stimulus line %0d of %s is unreadable", index, vector_set));
        if (!dry_assembler.take(vector_transfer(index), 0, request))
          continue;
        outcome = state.execute(request);
        if (request.kind == TYPE_RESERVED)
          continue;
        if (request.kind == TYPE_PAGE)
          vector_pages++;
        line++;
        if (line <= expected_count && outcome === expected_memory[line])
          continue;
        vector_disagreements++;
        if (vector_disagreements <= 8)
          $display("NOTE %s output %0d (%s): expected.hex gives %s, the bench's model gives %s", vector_set, line,
                   name_of(request), line <= expected_count ? describe(expected_memory[line]) : "nothing",
                   describe(outcome));
      end
      if (line != expected_count) begin
        vector_disagreements++;
        $display("NOTE %s: the stimulus makes %0d outputs, expected.hex lists %0d", vector_set, line, expected_count);
      end
    endfunction

    // Queues the stimulus from line first to line last; gap_percent of the transfers wait up to
    // gap_longest cycles.
    function automatic void queue_vectors(int first, int last, int gap_percent, int gap_longest);
      transfer_t transfer;

      for (int index = first; index <= last; index++) begin
        transfer = vector_transfer(index);
        if (gap_percent > 0 && $urandom_range(99) < gap_percent)
          transfer.gap = $urandom_range(gap_longest, 1);
        ingress_queue.push_back(transfer);
      end
    endfunction

    // The stimulus line of the last beat of the given page of the set, counted from 1.
    function automatic int vector_page_end(int count);
      int seen;
      int beats;

      seen = 0;
      beats = 0;
      for (int index = 1; index <= stimulus_count; index++)
        if (stimulus_memory[index][529:528] == TYPE_PAGE) begin
          beats++;
          if (beats % 64 == 0) begin
            seen++;
            if (seen == count)
              return index;
          end
        end
      return stimulus_count;
    endfunction

    // Maps +bist_stuck to the macro index of the fail bit that must be set.
    function automatic int stuck_index(string path);
      int lane;
      int open;

      if (path.len() == 0)
        return -1;
      lane = -1;
      for (int index = 0; index + 9 <= path.len(); index++)
        if (path.substr(index, index + 8) == "gen_lane[") begin
          open = index + 9;
          lane = 0;
          while (open < path.len() && path[open] >= "0" && path[open] <= "9") begin
            lane = lane * 10 + (path[open] - "0");
            open++;
          end
        end
      for (int index = 0; index + 10 <= path.len(); index++) begin
        if (lane >= 0 && path.substr(index, index + 9) == "u_buffer_0") return 3 * lane;
        if (lane >= 0 && path.substr(index, index + 9) == "u_buffer_1") return 3 * lane + 1;
        if (lane >= 0 && index + 12 <= path.len() && path.substr(index, index + 11) == "u_hash_table") return 3 * lane + 2;
        if (path.substr(index, index + 9) == "u_bitmap_0") return 3 * lanes;
        if (path.substr(index, index + 9) == "u_bitmap_1") return 3 * lanes + 1;
      end
      fail({"+bist_stuck names no macro: ", path});
      return -1;
    endfunction


    // TEST ACCESS PORT
    // Each operation is queued whole, so its tck cycles run back to back at 20 ns.
    task automatic tap_run(ref tap_step_t steps[$], output bit shifted[$]);
      int count;

      count = steps.size();
      foreach (steps[index])
        tap_queue.push_back(steps[index]);
      steps = {};
      while (tap_sampled.size() < count)
        @(posedge clk);
      shifted = {};
      repeat (count)
        shifted.push_back(tap_sampled.pop_front());
    endtask

    function automatic void tap_add(ref tap_step_t steps[$], input bit tms_value, input bit tdi_value = 0,
                                    input bit shifting = 0, input bit reset_low = 0);
      tap_step_t step;

      step.tms = tms_value;
      step.tdi = tdi_value;
      step.shifting = shifting;
      step.reset_low = reset_low;
      steps.push_back(step);
    endfunction

    // tck cycles with the given TMS values, first character first, outside the shift states.
    task automatic tap_walk(string pattern);
      tap_step_t steps[$];
      bit shifted[$];

      for (int index = 0; index < pattern.len(); index++)
        tap_add(steps, pattern[index] == "1");
      tap_run(steps, shifted);
    endtask

    task automatic tap_reset_by_tms();
      tap_walk("111110");
    endtask

    // CHECKED TAP SEQUENCES
    // Steps are queued against the model, which predicts every tdo sample.
    tap_model   model;
    tap_step_t  model_steps[$];
    bit         model_expected[$];
    tap_state_e model_states[$];

    function automatic void model_step(bit tms_value, bit tdi_value);
      model_expected.push_back(model.tdo());
      model_states.push_back(model.state);
      tap_add(model_steps, tms_value, tdi_value, model.shifting());
      model.edge_taken(tms_value, tdi_value);
    endfunction

    // tdi is 1 in Shift-IR, so a partial or full shift never forms BIST_RUN.
    function automatic void model_tms(string pattern);
      for (int index = 0; index < pattern.len(); index++)
        model_step(pattern[index] == "1", model.state == TAP_SHIFT_IR ? 1'b1 : 1'($urandom));
    endfunction

    // count shift edges, the last with tms 1
    function automatic void model_shift(logic [63:0] bits, int count);
      for (int index = 0; index < count; index++)
        model_step(index == count - 1, bits[index]);
    endfunction

    task automatic model_check(string what);
      bit shifted[$];

      tap_run(model_steps, shifted);
      foreach (shifted[index])
        if (shifted[index] !== model_expected[index])
          fail($sformatf("%s: tdo before edge %0d (in %s) is %b, expected %b", what, index,
                         model_states[index].name(), shifted[index], model_expected[index]));
      model_expected = {};
      model_states = {};
    endtask

    // From Run-Test/Idle back to Run-Test/Idle.
    task automatic tap_instruction(logic [3:0] code);
      tap_step_t steps[$];
      bit shifted[$];
      logic [3:0] captured;

      tap_add(steps, 1);
      tap_add(steps, 1);
      tap_add(steps, 0);
      tap_add(steps, 0);
      for (int bit_index = 0; bit_index < 4; bit_index++)
        tap_add(steps, bit_index == 3, code[bit_index], 1);
      tap_add(steps, 1);
      tap_add(steps, 0);
      tap_run(steps, shifted);
      for (int bit_index = 0; bit_index < 4; bit_index++)
        captured[bit_index] = shifted[4 + bit_index];
      if (captured !== 4'b0001)
        fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
    endtask

    task automatic tap_data(int length, logic [63:0] shift_in, output logic [63:0] shifted_out);
      tap_step_t steps[$];
      bit shifted[$];

      tap_add(steps, 1);
      tap_add(steps, 0);
      tap_add(steps, 0);
      for (int bit_index = 0; bit_index < length; bit_index++)
        tap_add(steps, bit_index == length - 1, shift_in[bit_index], 1);
      tap_add(steps, 1);
      tap_add(steps, 0);
      tap_run(steps, shifted);
      shifted_out = '0;
      for (int bit_index = 0; bit_index < length; bit_index++)
        shifted_out[bit_index] = shifted[3 + bit_index];
    endtask

    task automatic check_idcode();
      logic [63:0] shifted;

      tap_data(32, 64'h0, shifted);
      if (shifted[31:0] !== IDCODE)
        fail($sformatf("IDCODE read gives %h, expected %h", shifted[31:0], IDCODE));
    endtask

    task automatic check_bypass();
      logic [63:0] shifted;
      logic [7:0] pattern;

      pattern = 8'b1011_0010;
      tap_data(9, {56'b0, pattern}, shifted);
      if (shifted[8:0] !== {pattern, 1'b0})
        fail($sformatf("BYPASS scan of %b gives %b, expected a one-bit delay after a captured 0", pattern, shifted[8:0]));
    endtask

    task automatic read_bist_status(output bit done, output logic [31:0] fails);
      logic [63:0] shifted;
      int length;

      length = 3 * lanes + 3;
      tap_data(length, 64'h0, shifted);
      done = shifted[0];
      fails = 32'(shifted[63:1]) & ((32'd1 << (3 * lanes + 2)) - 1);
      if ((shifted >> length) != 0)
        fail("BIST_STATUS is longer than expected");
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_drained(int limit);
      longint start;

      start = cycle;
      while (ingress_queue.size() > 0 || offering || free_queue.size() > 0 || free_offering || outstanding() > 0) begin
        @(posedge clk);
        if (cycle - start > limit)
          fail($sformatf("%0d outputs still outstanding %0d cycles into %s (%0d beats unsent, %0d frees unsent)",
                         outstanding(), limit, phase, ingress_queue.size(), free_queue.size()));
      end
    endtask

    task automatic wait_reply(int number, output logic [127:0] reply);
      longint start;

      start = cycle;
      while (!replies.exists(number)) begin
        @(posedge clk);
        if (cycle - start > 5000)
          fail($sformatf("no reply to bench request %0d during %s", number - 1000000, phase));
      end
      reply = replies[number];
    endtask

    task automatic read_register(logic [7:0] address, output logic [63:0] value);
      logic [127:0] reply;

      wait_reply(queue_read(address), reply);
      value = reply[63:0];
    endtask

    task automatic wait_ready();
      longint start;

      start = cycle;
      while (!(ingress_up && free_up)) begin
        @(posedge clk);
        if (cycle - start > 2000)
          fail("ingress_ready and free_ready did not both rise within 2000 cycles of reset");
      end
    endtask

    task automatic wait_pages(int count, int limit);
      longint start;

      start = cycle;
      while (page_done.size() < count) begin
        @(posedge clk);
        if (cycle - start > limit)
          fail($sformatf("only %0d of %0d page descriptors after %0d cycles during %s", page_done.size(), count, limit,
                         phase));
      end
    endtask

    // Waits until the ingress has taken beats of a page up to the given beat.
    task automatic wait_mid_page(int beat, int limit);
      longint start;

      start = cycle;
      while (assembler.beat < beat) begin
        @(posedge clk);
        if (cycle - start > limit)
          fail($sformatf("no page reached beat %0d during %s", beat, phase));
      end
    endtask

    // Asserts rst_n a quarter cycle after a rising edge, and drops whatever the sources still hold.
    task automatic assert_core_reset();
      @(posedge clk);
      #(period_ns / 4.0);
      ingress_hold = 1;
      free_hold = 1;
      ingress_queue = {};
      free_queue = {};
      return_depth = -1;
      rst_n = 1'b0;
      while (!flushed)
        @(posedge clk);
    endtask

    task automatic release_core_reset();
      @(posedge clk);
      #(period_ns / 4.0);
      ingress_hold = 0;
      free_hold = 0;
      rst_n = 1'b1;
      wait_ready();
    endtask

    task automatic load_vectors(string set);
      string stimulus_path;
      string expected_path;
      int handle;

      vector_set = set;
      stimulus_path = {"tests/cases/", set, "/stimulus.hex"};
      expected_path = {"tests/cases/", set, "/expected.hex"};
      handle = $fopen(stimulus_path, "r");
      if (handle == 0)
        fail({"cannot open ", stimulus_path});
      $fclose(handle);
      handle = $fopen(expected_path, "r");
      if (handle == 0)
        fail({"cannot open ", expected_path});
      $fclose(handle);
      stimulus_memory[0] = '1;
      expected_memory[0] = '1;
      $readmemh(stimulus_path, stimulus_memory);
      $readmemh(expected_path, expected_memory);
      if ($isunknown(stimulus_memory[0]) || stimulus_memory[0] > 8191)
        fail({"no valid count on the first line of ", stimulus_path});
      if ($isunknown(expected_memory[0]) || expected_memory[0] > 2047)
        fail({"no valid count on the first line of ", expected_path});
      stimulus_count = int'(stimulus_memory[0]);
      expected_count = int'(expected_memory[0]);
      compare_vectors();
    endtask

    // START-UP
    // TAP brought to Run-Test/Idle, core out of reset, then the ID read that gives the lane count.
    // tdo is judged only after the TMS reset: from a random start, a TAP reset synchronizer that
    // already reads low sees no edge when trst_n falls.
    task automatic start_up();
      logic [63:0] id;

      phase = "start-up";
      wait_cycles(8);
      #(period_ns / 4.0);
      trst_n = 1'b1;
      tap_reset_by_tms();
      tap_judged = 1;
      release_core_reset();
      read_register(8'd0, id);
      if (id !== (ID_BASE | (64'(lanes) << 32)))
        fail($sformatf("ID reads %h", id));
      $display("start-up: %0d lanes, ready %0d cycles after reset", lanes, longest_fill);
    endtask

    // TESTS
    task automatic test_workload();
      real interval;
      longint latency;
      longint worst;
      int count;
      int worst_page;

      start_up();
      load_vectors("workload");
      if (vector_pages < 40)
        fail($sformatf("the workload set has %0d pages, at least 40 are needed", vector_pages));
      phase = "workload";
      return_depth = 3;
      queue_vectors(1, stimulus_count, 0, 0);
      wait_drained(vector_pages * 700 + 5000);

      count = page_done.size();
      interval = real'(page_done[count-1] - page_done[4]) / real'(count - 5);
      worst = 0;
      worst_page = 0;
      for (int index = 0; index < count; index++) begin
        latency = page_done[index] - page_last_beat[index];
        if (latency > worst) begin
          worst = latency;
          worst_page = index;
        end
      end
      $display("workload: %0d pages, %0d frees, worst latency on page %0d", count, frees_taken, worst_page);
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE page_interval_cycles %0.2f", interval);
      $display("FIGURE descriptor_latency_cycles %0d", worst);
      // Full load for power: from the fifth descriptor, when every lane is busy,
      // to the last page's last beat, while pages still stream in.
      $display("FIGURE workload_start_ns %0.1f", real'(page_done[4]) * period_ns);
      $display("FIGURE workload_end_ns %0.1f", real'(page_last_beat[count-1]) * period_ns);
      if (interval * lanes > 4096.0)
        fail($sformatf("page interval %0.2f cycles is above 4096/%0d", interval, lanes));
      if (worst > 4096 / lanes + 88)
        fail($sformatf("descriptor latency %0d cycles on page %0d is above %0d", worst, worst_page, 4096 / lanes + 88));
    endtask

    task automatic test_idle();
      real start_ns;
      logic [63:0] value;
      logic [7:0] addresses [5] = '{8'd1, 8'd2, 8'd8, 8'd4, 8'd11};

      start_up();
      phase = "idle";
      start_ns = $realtime;
      foreach (addresses[index]) begin
        wait_cycles(2500);
        read_register(addresses[index], value);
      end
      wait_cycles(2500);
      $display("FIGURE idle_start_ns %0.1f", start_ns);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
    endtask

    task automatic test_quarter();
      longint start;
      longint period;
      real start_ns;
      int line;
      int last;

      start_up();
      load_vectors("workload");
      phase = "quarter load";
      return_depth = 3;
      period = 4096 / lanes;
      @(posedge clk);
      start = cycle;
      start_ns = $realtime;
      line = 1;
      for (int count = 1; count <= 10; count++) begin
        while (cycle < start + (count - 1) * 4 * period)
          @(posedge clk);
        last = vector_page_end(count);
        queue_vectors(line, last, 0, 0);
        line = last + 1;
      end
      while (cycle < start + 40 * period)
        @(posedge clk);
      $display("FIGURE quarter_start_ns %0.1f", start_ns);
      $display("FIGURE quarter_end_ns %0.1f", $realtime);
      wait_drained(5000);
      if (page_done.size() != 10)
        fail($sformatf("%0d page descriptors, 10 expected", page_done.size()));
    endtask

    task automatic test_vectors(string set, int gap_percent, int stall_chance);
      start_up();
      load_vectors(set);
      phase = set;
      stall_percent = stall_chance;
      stall_longest = 40;
      queue_vectors(1, stimulus_count, gap_percent, 12);
      wait_drained(vector_pages * 1500 + 20000);
      stall_percent = 0;
      $display("%s: %0d pages, %0d outputs, longest desc_ready stall %0d cycles", set, page_done.size(),
               outputs_checked, longest_stall);
    endtask

    task automatic test_backpressure();
      start_up();
      load_vectors("workload");
      phase = "backpressure";
      return_depth = 3;
      stall_percent = 2;
      stall_longest = 60;
      queue_vectors(1, stimulus_count, 0, 0);
      wait_pages(8, 20000);
      stall(1500);
      wait_pages(20, 40000);
      stall(1100);
      wait_drained(vector_pages * 1500 + 20000);
      stall_percent = 0;

      // The DMA pauses after the first beat of every segment. The buffers still hold noise from
      // two pages back, so a probe that ran ahead of the segment's writes would miscount.
      phase = "ingress stalls inside segments";
      for (int index = 0; index < 4; index++) begin
        if (index < 2) begin
          make_page(PAGE_NOISE, 0);
          queue_page(0);
          continue;
        end
        make_page(PAGE_TEXT, 40);
        for (int lane = 0; lane < lanes; lane++) begin
          queue_beats(16'(index), lane * (64 / lanes), lane * (64 / lanes), 0);
          queue_beats(16'(index), lane * (64 / lanes) + 1, (lane + 1) * (64 / lanes) - 1, 150);
        end
      end
      wait_drained(4 * 2000 + 3000);
      for (int index = page_outputs.size() - 2; index < page_outputs.size(); index++)
        if (page_outputs[index][82:80] != FORMAT_LZ)
          fail($sformatf("a text page with stalled segments gave %s; it must be LZ", describe(page_outputs[index])));
      $display("backpressure: %0d pages, longest desc_ready stall %0d cycles", page_done.size(), longest_stall);
    endtask

    task automatic test_config();
      logic [63:0] value;
      int first;

      start_up();
      phase = "register reads";
      for (int address = 0; address < 16; address++)
        void'(queue_read(8'(address)));
      void'(queue_read(8'h80));
      void'(queue_read(8'hFF));
      wait_drained(5000);

      phase = "writes to read-only and absent registers";
      void'(queue_write(8'd0, 64'hFFFF_FFFF_FFFF_FFFF));
      void'(queue_write(8'd1, 64'h1234));
      void'(queue_write(8'd2, 64'h5));
      void'(queue_write(8'd3, 64'h77));
      void'(queue_write(8'd8, 64'h10));
      void'(queue_write(8'd11, 64'h0));
      void'(queue_write(8'd12, 64'h0));
      void'(queue_write(8'd200, 64'h1));
      for (int address = 0; address < 12; address++)
        void'(queue_read(8'(address)));
      wait_drained(5000);

      // Sizes of 0 and above 8192 both give 8192 slots; bits outside the fields read 0.
      phase = "region writes";
      void'(queue_write(8'd4, 64'hFFFF_FFFF_C064_1234));
      void'(queue_write(8'd5, 64'h0000_0000_0000_0042));
      void'(queue_write(8'd6, 64'h0000_0000_3FFF_0007));
      void'(queue_write(8'd7, 64'h0000_0000_2000_FFFF));
      for (int address = 4; address < 12; address++)
        void'(queue_read(8'(address)));
      wait_drained(5000);

      // Page A completes before a region write that arrives while page B streams in; the write
      // reaches B and not A, and both replies leave before B's descriptor.
      phase = "packets in mid-page";
      make_class_page(0);
      queue_page(0);
      make_class_page(0);
      queue_beats(16'hB0B0, 0, 19, 0);
      void'(queue_read(8'd1));
      queue_beats(16'hB0B0, 20, 39, 0);
      void'(queue_write(8'd4, 64'h0000_0000_0032_0777));
      queue_reserved();
      queue_beats(16'hB0B0, 40, 63, 0);
      void'(queue_read(8'd1));
      void'(queue_read(8'd2));
      void'(queue_read(8'd8));
      wait_drained(6000);
      if (page_outputs[0][113:98] != 16'h1234 || page_outputs[1][113:98] != 16'h0777)
        fail("the region write in mid-page did not apply to the later page alone");

      phase = "reserved beats";
      queue_reserved();
      queue_reserved();
      void'(queue_read(8'd2));
      queue_reserved();
      make_page(PAGE_TEXT, 20);
      queue_beats(16'h7E47, 0, 62, 0);
      queue_reserved();
      void'(queue_read(8'd2));
      queue_beats(16'h7E47, 63, 63, 0);
      void'(queue_read(8'd2));
      void'(queue_read(8'd1));
      wait_drained(6000);
      read_register(8'd2, value);
      if (value[47:32] != 5)
        fail($sformatf("ERRORS counts %0d reserved beats, 5 were sent", value[47:32]));

      phase = "back-to-back packets";
      for (int index = 0; index < 12; index++)
        if (index % 3 == 2)
          void'(queue_write(8'(4 + index % 4), {$urandom, $urandom}));
        else
          void'(queue_read(8'($urandom_range(13))));
      make_page(PAGE_DELTA, 100);
      queue_page(0);
      void'(queue_read(8'd1));
      wait_drained(6000);

      // With both line registers empty the ingress takes two page beats in a row.
      phase = "two beats of buffering";
      wait_cycles(100);
      first = beat_taken_cycles.size();
      make_page(PAGE_DELTA, 100);
      queue_page(0);
      wait_drained(3000);
      if (beat_taken_cycles[first + 1] - beat_taken_cycles[first] != 1)
        fail($sformatf("from idle the second beat of a page was taken %0d cycles after the first, expected 1",
                       beat_taken_cycles[first + 1] - beat_taken_cycles[first]));
    endtask

    task automatic test_allocator();
      logic [63:0] value;
      int first;
      int position;
      int holes[$];
      int classes_in_turn [7] = '{0, 0, 0, 1, 1, 2, 3};

      start_up();
      phase = "small regions";
      void'(queue_write(8'd4, 64'h0003_0005));
      void'(queue_write(8'd5, 64'h0002_0006));
      void'(queue_write(8'd6, 64'h0001_0007));
      void'(queue_write(8'd7, 64'h0001_0009));
      for (int address = 8; address < 12; address++)
        void'(queue_read(8'(address)));
      wait_drained(5000);

      // Three fit in class 0, then class 1 takes two, classes 2 and 3 one each, then none is left.
      phase = "class fallback";
      for (int index = 0; index < 8; index++) begin
        make_class_page(0);
        queue_page(0);
      end
      make_class_page(2);
      queue_page(0);
      make_class_page(3);
      queue_page(0);
      make_class_page(NO_CLASS);
      queue_page(0);
      for (int address = 8; address < 12; address++)
        void'(queue_read(8'(address)));
      wait_drained(20000);
      for (int index = 0; index < 7; index++)
        if (page_outputs[index][84:83] != classes_in_turn[index])
          fail($sformatf("class-0 page %0d was placed in class %0d", index, page_outputs[index][84:83]));
      if (page_outputs[7][82:80] != FORMAT_UNCOMPRESSED || page_outputs[8][82:80] != FORMAT_UNCOMPRESSED)
        fail("pages with every class full were not sent UNCOMPRESSED");

      phase = "frees";
      queue_free(0, 1, 5, 0, 1);
      queue_free(0, 1, 5, 20, 1);
      queue_free(0, 3, 5, 20, 0);
      queue_free(0, 0, 4, 20, 0);
      queue_free(1, 0, 6, 20, 1);
      queue_free(2, 8191, 7, 20, 0);
      wait_drained(2000);
      wait_cycles(100);
      read_register(8'd2, value);
      if (value[15:0] != 1 || value[31:16] != 3)
        fail($sformatf("ERRORS gives %0d stale and %0d invalid frees, expected 1 and 3", value[15:0], value[31:16]));
      read_register(8'd8, value);
      read_register(8'd9, value);

      phase = "allocation after frees";
      for (int index = 0; index < 3; index++) begin
        make_class_page(0);
        queue_page(0);
      end
      wait_drained(6000);

      // Six frees in a row overrun the four-entry queue; free_ready must hold them off, not drop them.
      phase = "free burst";
      queue_free(0, 0, 5, 0, 0);
      queue_free(0, 1, 5, 0, 0);
      queue_free(0, 2, 5, 0, 0);
      queue_free(1, 0, 6, 0, 0);
      queue_free(1, 1, 6, 0, 0);
      queue_free(3, 0, 9, 0, 0);
      wait_drained(2000);
      if (free_taken_cycles[frees_taken-3] - free_taken_cycles[frees_taken-6] != 3)
        fail("free_ready did not take four frees in a row into an empty free queue");
      wait_cycles(100);
      for (int address = 8; address < 12; address++)
        void'(queue_read(8'(address)));
      void'(queue_read(8'd2));
      wait_drained(3000);

      // A new region forgets the old one, so its frees become stale.
      phase = "region refill";
      void'(queue_write(8'd4, 64'h0000_000A));
      wait_drained(3000);
      wait_cycles(80);
      queue_free(0, 2, 5, 0, 0);
      wait_drained(2000);
      wait_cycles(100);
      make_class_page(0);
      queue_page(0);
      void'(queue_read(8'd2));
      void'(queue_read(8'd8));
      wait_drained(3000);

      // Frees that race pages: the scoreboard accepts either order where the specification allows it.
      phase = "frees racing pages";
      return_depth = 1;
      void'(queue_write(8'd5, 64'h0000_0004_0000_0006));
      for (int index = 0; index < 6; index++) begin
        make_class_page(1);
        queue_page($urandom_range(200));
      end
      wait_drained(12000);
      return_depth = -1;
      wait_cycles(100);
      for (int address = 8; address < 12; address++)
        void'(queue_read(8'(address)));
      void'(queue_read(8'd2));
      wait_drained(3000);

      // Sixty-six allocations in a row cross from word 0 into word 1 of the bitmap. The holes
      // freed next take every bit position of a word once, positions 0 and 1 in word 1, and
      // come back lowest first.
      phase = "consecutive allocations";
      void'(queue_write(8'd4, 64'h0000_0000_03E8_0155));
      wait_drained(3000);
      first = page_outputs.size();
      for (int index = 0; index < 66; index++) begin
        make_class_page(0);
        queue_page(0);
      end
      wait_drained(66 * 600 + 3000);
      for (int index = 0; index < 66; index++)
        check_slot(page_outputs[first + index], 0, 16'h0155, index, "consecutive allocation");

      phase = "holes";
      for (int round = 0; round < 8; round++) begin
        holes = {};
        for (int index = 0; index < 8; index++) begin
          position = (29 * (8 * round + index) + 7) % 64;
          holes.push_back(position < 2 ? 64 + position : position);
        end
        foreach (holes[index])
          queue_free(0, holes[index], 16'h0155, 0, 1);
        wait_drained(2000);
        holes.sort();
        if (round == 7)
          holes.push_back(66);
        first = page_outputs.size();
        foreach (holes[index]) begin
          make_class_page(0);
          queue_page(0);
        end
        wait_drained(holes.size() * 600 + 3000);
        foreach (holes[index])
          check_slot(page_outputs[first + index], 0, 16'h0155, holes[index], "allocation into a hole");
      end
      $display("allocator: %0d pages, %0d frees, at most %0d open orders", page_done.size(), frees_taken, board.widest);
    endtask

    // The summary of a class is searched in eight groups of 1024 slots. Only a full lowest group
    // makes the search pick another one, and since a free can return only an allocated slot,
    // nothing shorter than 1024 allocations of one class reaches it.
    task automatic test_long_allocation();
      logic [63:0] value;
      int allocated;
      int batch;
      int first;
      int freed [2] = '{1030, 1000};
      int after_frees [3] = '{1000, 1030, 1032};

      start_up();
      phase = "class-0 region";
      void'(queue_write(8'd4, 64'h0000_0000_0000_0A5A));
      wait_drained(3000);

      phase = "lowest group filled";
      allocated = 0;
      while (allocated < 1032) begin
        batch = allocated < 1024 ? 128 : 8;
        first = page_outputs.size();
        make_class_page(0);
        for (int index = 0; index < batch; index++)
          queue_page(0);
        wait_drained(batch * 600 + 3000);
        for (int index = 0; index < batch; index++)
          check_slot(page_outputs[first + index], 0, 16'h0A5A, allocated + index, "allocation in one class");
        allocated += batch;
      end
      read_register(8'd8, value);
      if (value != 64'(8192 - allocated))
        fail($sformatf("FREE0 reads %0d after %0d allocations", value, allocated));

      // A slot freed in the lowest group takes the search back there.
      phase = "frees in the first two groups";
      foreach (freed[index])
        queue_free(0, freed[index], 16'h0A5A, 0, 1);
      wait_drained(2000);
      wait_cycles(100);
      first = page_outputs.size();
      foreach (after_frees[index]) begin
        make_class_page(0);
        queue_page(0);
      end
      wait_drained(3 * 600 + 3000);
      foreach (after_frees[index])
        check_slot(page_outputs[first + index], 0, 16'h0A5A, after_frees[index], "allocation after frees");
      $display("long allocation: %0d pages, %0d frees", page_done.size(), frees_taken);
    endtask

    task automatic test_reset();
      logic [63:0] value;
      tap_step_t steps[$];
      bit shifted[$];

      start_up();
      phase = "TAP set to BYPASS";
      tap_instruction(IR_BYPASS);

      phase = "traffic before core reset";
      return_depth = 2;
      for (int index = 0; index < 8; index++) begin
        make_mixed_page(index + 2);
        queue_page(0);
      end
      wait_pages(3, 4000);
      wait_mid_page(20, 1000);

      phase = "core reset";
      assert_core_reset();
      wait_cycles(20);

      // A class-0 page and a free wait at the ports, to be taken in the first cycle of ready.
      make_class_page(0);
      queue_page(0);
      queue_free(0, 7, 0, 0, 0);
      release_core_reset();
      phase = "first accesses after core reset";
      wait_drained(2000);
      if (!ingress_first_cycle_taken || !free_first_cycle_taken)
        fail("a beat or free offered before ready rose was not taken in its first cycle");
      if (page_outputs[page_outputs.size()-1][84:83] != 0 || page_outputs[page_outputs.size()-1][97:85] != 0)
        fail("the first class-0 allocation after core reset did not get slot 0");
      wait_cycles(100);
      read_register(8'd2, value);
      if (value != 64'h0000_0000_0001_0000)
        fail($sformatf("ERRORS reads %h after core reset and one invalid free", value));
      check_bypass();

      phase = "TAP reset in traffic";
      return_depth = 2;
      for (int index = 0; index < 4; index++) begin
        make_mixed_page(index);
        queue_page(0);
      end
      wait_mid_page(10, 2000);
      tap_add(steps, 1);
      for (int step = 0; step < 4; step++)
        tap_add(steps, 0, 0, 0, 1);
      tap_add(steps, 1);
      tap_add(steps, 1);
      tap_add(steps, 0);
      tap_run(steps, shifted);
      check_idcode();
      wait_drained(6000);

      // TAP parked in Shift-DR of BYPASS holding a 1, then reset with tck stopped.
      phase = "TAP reset with tck stopped";
      tap_instruction(IR_BYPASS);
      tap_add(steps, 1);
      tap_add(steps, 0);
      tap_add(steps, 0);
      tap_add(steps, 0, 1, 1);
      tap_run(steps, shifted);
      #(TCK_HALF_NS);
      if (tdo !== 1'b1)
        fail("tdo does not show the bypass bit in Shift-DR");
      trst_n = 1'b0;
      #(TCK_HALF_NS);
      if (tdo !== 1'b0)
        fail("tdo is not 0 with trst_n low and tck stopped");
      #(5 * TCK_HALF_NS);
      trst_n = 1'b1;
      #(5 * TCK_HALF_NS);
      tap_walk("110");
      check_idcode();

      phase = "traffic after resets";
      make_class_page(0);
      queue_page(0);
      void'(queue_read(8'd1));
      wait_drained(3000);
      test_tap_states();
    endtask

    task automatic test_tap_states();
      logic [3:0] codes [3] = '{IR_IDCODE, IR_BYPASS, IR_BIST_STATUS};
      string paths [TAP_STATES] = '{"111", "", "1", "10", "100", "101", "1010", "10101", "1011", "11", "110",
                                    "1100", "1101", "11010", "110101", "11011"};
      int burst;
      bit tms_value;

      phase = "TAP state walk";
      model = new(lanes);
      model_tms("111110");
      model_check("reset by tms");

      // Update-IR and Update-DR each go straight on to Select-DR-Scan; the shifts run past the
      // register so that tdi shows up behind it.
      foreach (codes[index]) begin
        model_tms("1100");
        model_shift(64'(codes[index]), 4);
        model_tms("1100");
        model_shift({$urandom, $urandom}, model.data_length() + 8);
        model_tms("1100");
        model_shift({$urandom, $urandom}, model.data_length() + 8);
        model_tms("10");
      end
      model_check("Update-IR and Update-DR to Select-DR-Scan");

      // A shift broken by Pause and resumed through Exit2, for the instruction and the data.
      model_tms("1100");
      model_step(0, IR_BYPASS[0]);
      model_step(1, IR_BYPASS[1]);
      model_tms("0010");
      model_step(0, IR_BYPASS[2]);
      model_step(1, IR_BYPASS[3]);
      model_tms("01100");
      model_tms("100");
      model_shift({$urandom, $urandom}, 3);
      model_tms("0010");
      model_shift({$urandom, $urandom}, 4);
      model_tms("0110");
      model_check("Pause and Exit2 back to Shift");

      // Five tms 1 reach Test-Logic-Reset from every state; BYPASS is loaded first so that the
      // data read after it shows the instruction reset to IDCODE.
      for (int target = 0; target < TAP_STATES; target++) begin
        model_tms("1100");
        model_shift(64'(IR_BYPASS), 4);
        model_tms("10");
        model_tms(paths[target]);
        if (model.state != tap_state_e'(target))
          fail($sformatf("path %s leads the bench's TAP model to %s", paths[target], model.state.name()));
        model_tms("111110");
        model_tms("100");
        model_shift({$urandom, $urandom}, 4);
        model_tms("10");
      end
      model_check("reset by five tms 1 from every state");

      // Random walk, with bursts of five tms 1; an Update-IR of BIST_RUN is steered away.
      burst = 0;
      for (int step = 0; step < 400; step++) begin
        if (burst == 0 && $urandom_range(15) == 0)
          burst = 5;
        if (burst > 0) begin
          tms_value = 1;
          burst--;
        end else if (model.shifting())
          tms_value = $urandom_range(3) == 0;
        else
          tms_value = $urandom_range(1);
        if (model.loads_bist_run(tms_value))
          tms_value = 0;
        model_step(tms_value, 1'($urandom));
        if (model_steps.size() == 100)
          model_check("random TAP walk");
      end
      model_tms("111110");
      model_check("random TAP walk");
      if (model.transitions_missed() > 0)
        fail($sformatf("the TAP walk left %0d of the 32 state transitions untried", model.transitions_missed()));
      check_idcode();
    endtask

    task automatic check_slot(logic [127:0] descriptor, int size_class, logic [15:0] region, int slot, string what);
      if ((descriptor[82:80] != FORMAT_BDI && descriptor[82:80] != FORMAT_LZ) || descriptor[84:83] != size_class
          || descriptor[113:98] != region || descriptor[97:85] != slot)
        fail($sformatf("%s: got %s, expected class %0d slot %0d of region %0d", what, describe(descriptor), size_class,
                       slot, region));
    endtask

    task automatic test_formats();
      int costs[$];
      int cost;
      int first;
      request_t request;

      test_vectors("formats", 0, 0);

      // Every line's size hangs on its own first word, and neighbours differ in how it fits.
      phase = "base-delta edge lines";
      first = page_outputs.size();
      for (int shift = 0; shift < 6; shift++) begin
        cost = maker.make_edge_page(shift);
        if (cost < 0)
          fail("could not build a line of a base-delta edge page");
        request = '{default: 0};
        judge_page(maker.page, lanes, request);
        if (request.format != FORMAT_BDI || request.cost != cost)
          fail($sformatf("edge page %0d: BDI cost %0d must win, the model gives %s %0d", shift, cost,
                         format_name(request.format), request.cost));
        page = maker.page;
        queue_page(0);
        costs.push_back(cost);
      end
      wait_drained(6 * 700 + 3000);
      foreach (costs[index])
        if (page_outputs[first + index][82:80] != FORMAT_BDI || page_outputs[first + index][126:114] != costs[index])
          fail($sformatf("edge page %0d: got %s, expected BDI cost %0d", index, describe(page_outputs[first + index]),
                         costs[index]));
    endtask

    // Waits until the BIST request has closed the free port, the page in progress has entered and
    // every output has left. The ports then stay closed until a core reset.
    task automatic wait_bist_drain();
      phase = "BIST drain";
      while (sampled_free_ready) begin
        @(posedge clk);
        if (cycle - bist_request_cycle > 40)
          fail("free_ready still high 40 cycles after the BIST request");
      end
      frees_held = 1;
      while (assembler.page_open() || outstanding() > 0) begin
        @(posedge clk);
        if (cycle - bist_request_cycle > 8000)
          fail($sformatf("BIST drain not done after 8000 cycles: %0d outputs outstanding, page open %b",
                         outstanding(), assembler.page_open()));
      end
      wait_cycles(4);
      ports_held = 1;
      $display("BIST drain done %0d cycles after the request", cycle - bist_request_cycle);
    endtask

    // A TAP reset while the engines run must leave them running.
    task automatic check_bist(logic [31:0] expected);
      bit done;
      logic [31:0] fails;
      int polls;

      phase = "TAP reset during BIST";
      trst_n = 1'b0;
      #(4 * TCK_HALF_NS);
      trst_n = 1'b1;
      tap_walk("110");
      check_idcode();

      phase = "BIST status";
      tap_instruction(IR_BIST_STATUS);
      polls = 0;
      do begin
        read_bist_status(done, fails);
        if (!done && fails != 0)
          fail("BIST_STATUS shows fail bits before done");
        polls++;
        if (polls > 40)
          fail("BIST done did not rise within 40 status reads");
      end while (!done);
      if (fails !== expected)
        fail($sformatf("BIST fail bits %b, expected %b", fails, expected));
      $display("BIST done after %0d status reads, %0d cycles after the request, fail bits %b", polls,
               cycle - bist_request_cycle, fails);
      wait_cycles(300);
    endtask

    task automatic check_status_cleared();
      bit done;
      logic [31:0] fails;

      read_bist_status(done, fails);
      if (done || fails != 0)
        fail($sformatf("BIST_STATUS after core reset: done %b fails %b, both must be clear", done, fails));
    endtask

    task automatic test_bist();
      string stuck_path;
      int stuck;
      bit done;
      logic [31:0] fails;

      stuck_path = "";
      void'($value$plusargs("bist_stuck=%s", stuck_path));
      start_up();
      stuck = stuck_index(stuck_path);
      tap_instruction(IR_IDCODE);
      check_idcode();

      // A core reset stops a BIST and clears its status; BIST_RUN must be loaded again for a new run.
      if (stuck >= 0) begin
        phase = "BIST cut short";
        tap_instruction(IR_BIST_RUN);
        bist_request_cycle = cycle;
        wait_bist_drain();
        wait_cycles(300);
        tap_instruction(IR_BIST_STATUS);
        assert_core_reset();
        wait_cycles(10);
        release_core_reset();
        wait_cycles(300);
        check_status_cleared();
        tap_instruction(IR_IDCODE);
      end

      if (stuck < 0) begin
        phase = "traffic before BIST";
        return_depth = 2;
        for (int index = 0; index < 6; index++) begin
          make_mixed_page(index);
          queue_page(0);
        end
        wait_pages(1, 3000);
        wait_mid_page(8, 1000);
      end
      phase = "BIST request";
      tap_instruction(IR_BIST_RUN);
      bist_request_cycle = cycle;
      $display("BIST requested at beat %0d of a page", assembler.beat);
      wait_bist_drain();
      check_bist(stuck < 0 ? 32'h0 : (32'h1 << stuck));

      // The result outlives a TAP reset; a core reset clears it and reopens the ports.
      phase = "TAP reset after BIST";
      trst_n = 1'b0;
      #(4 * TCK_HALF_NS);
      trst_n = 1'b1;
      tap_walk("110");
      check_idcode();
      tap_instruction(IR_BIST_STATUS);
      read_bist_status(done, fails);
      if (!done)
        fail("BIST done was lost by a TAP reset");

      phase = "core reset after BIST";
      assert_core_reset();
      wait_cycles(10);
      release_core_reset();
      check_status_cleared();
      if (stuck < 0) begin
        phase = "traffic after BIST";
        for (int index = 0; index < 3; index++) begin
          make_mixed_page(index);
          queue_page(0);
        end
        void'(queue_read(8'd1));
        wait_drained(4000);
      end
      tap_instruction(IR_IDCODE);
      check_idcode();

      // In test mode the macros stay idle and a read returns the write data register. Every
      // engine then reads back the ones of its first (r0, w1) element where it expects zeros, so
      // all fail bits must be set.
      phase = "BIST in test mode";
      assert_core_reset();
      test_mode = 1'b1;
      wait_cycles(10);
      release_core_reset();
      tap_instruction(IR_BIST_RUN);
      bist_request_cycle = cycle;
      wait_bist_drain();
      check_bist((32'h1 << (3 * lanes + 2)) - 1);

      phase = "core reset after the test-mode BIST";
      assert_core_reset();
      test_mode = 1'b0;
      wait_cycles(10);
      release_core_reset();
      check_status_cleared();
      if (stuck < 0) begin
        phase = "traffic after the test-mode BIST";
        make_mixed_page(1);
        queue_page(0);
        void'(queue_read(8'd1));
        wait_drained(4000);
      end
      tap_instruction(IR_IDCODE);
      check_idcode();
    endtask
  endclass

  test_sequence tests = new;

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload", "backpressure": watchdog_cycles = 120000;
      "random", "formats", "allocator", "reset": watchdog_cycles = 150000;
      "long_allocation": watchdog_cycles = 700000;
      default: watchdog_cycles = 60000;
    endcase
    case (test_name)
      "workload": tests.test_workload();
      "idle": tests.test_idle();
      "quarter": tests.test_quarter();
      "random": tests.test_vectors("random", 25, 4);
      "formats": tests.test_formats();
      "backpressure": tests.test_backpressure();
      "config": tests.test_config();
      "allocator": tests.test_allocator();
      "long_allocation": tests.test_long_allocation();
      "reset": tests.test_reset();
      "bist", "bist_stuck": tests.test_bist();
      default: fail({"unknown test ", test_name});
    endcase
    while (pending.size() > 0 && pending[0].kind == TYPE_RESERVED)
      board.silent(pending.pop_front());
    if (pending.size() > 0)
      fail($sformatf("%0d requests still without output at the end", pending.size()));
    if (vector_disagreements > 0)
      fail($sformatf("%0d outputs of tests/cases/%s disagree with the bench's model of the specification",
                     vector_disagreements, vector_set));
    $display("%s: %0d outputs checked, %0d frees, at most %0d allocator states open", test_name, outputs_checked,
           frees_taken, board.widest);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
