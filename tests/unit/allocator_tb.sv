// Unit testbench of the allocator with the configuration registers and the egress queue.
`timescale 1ns/1ps
module allocator_tb;

  parameter int LANES = 8;
  parameter int ORDERS = 1500;

  localparam logic [13:0] REGION_SLOTS = 14'd8192;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         order_valid = 1'b0;
  logic         order_ready;
  logic [1:0]   order_kind = '0;
  logic [15:0]  order_tag = '0;
  logic [7:0]   order_address = '0;
  logic [63:0]  order_wdata = '0;
  logic         result_valid = 1'b0;
  logic         result_ready;
  logic [2:0]   result_format = '0;
  logic [1:0]   result_class = '0;
  logic [12:0]  result_cost = '0;
  logic [63:0]  result_value = '0;
  logic         free_valid = 1'b0;
  logic         free_ready;
  logic [63:0]  free_data = '0;
  logic         free_hold = 1'b0;
  logic         push_valid;
  logic         push_ready;
  logic [127:0] push_data;
  logic         reg_access;
  logic         reg_write;
  logic [7:0]   reg_address;
  logic [63:0]  reg_wdata;
  logic [63:0]  reg_rdata;
  logic         reg_error;
  logic [63:0]  region_number;
  logic [55:0]  region_size;
  logic [55:0]  free_count;
  logic         page_done;
  logic         stale_free;
  logic         invalid_free;
  logic         reserved_beat;
  logic         fill_done;
  logic         busy;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   bist_done;
  logic [1:0]   bist_fail;
  logic         desc_valid;
  logic         desc_ready = 1'b0;
  logic [127:0] desc_data;
  logic         egress_empty;

  always #0.5 clk = ~clk;

  allocator #(.LANES(LANES)) dut (
    .clk, .rst, .scan_en(1'b0), .test_mode,
    .order_valid, .order_ready, .order_kind, .order_tag, .order_address, .order_wdata,
    .result_valid, .result_ready, .result_format, .result_class, .result_cost, .result_value,
    .free_valid, .free_ready, .free_data, .free_hold,
    .push_valid, .push_ready, .push_data,
    .reg_access, .reg_write, .reg_address, .reg_wdata, .reg_rdata, .reg_error,
    .region_number, .region_size, .free_count,
    .page_done, .stale_free, .invalid_free, .reserved_beat,
    .fill_done, .busy,
    .bist_mode, .bist_start, .bist_done, .bist_fail
  );

  config_regs #(.LANES(LANES)) u_config_regs (
    .clk, .rst, .scan_en(1'b0),
    .reg_access, .reg_write, .reg_address, .reg_wdata, .reg_rdata, .reg_error,
    .region_number, .region_size, .free_count,
    .page_done, .stale_free, .invalid_free, .reserved_beat
  );

  egress u_egress (
    .clk, .rst, .scan_en(1'b0),
    .push_valid, .push_ready, .push_data,
    .desc_valid, .desc_ready, .desc_data, .empty(egress_empty)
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

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // REFERENCE MODEL
  // The model applies frees, allocations and register accesses in the order the engine starts them,
  // and the checks below hold that order to the rules of the free port.

  bit          slot_free [4][8192];
  int          slots_free [4];
  logic [15:0] model_number [4];
  logic [13:0] model_size [4];
  logic [31:0] model_pages;
  int          model_stale;
  int          model_invalid;
  int          model_reserved;

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] tag;
    logic [7:0]  address;
    logic [63:0] wdata;
  } order_t;

  typedef struct packed {
    logic [2:0]  format;
    logic [1:0]  size_class;
    logic [12:0] cost;
    logic [63:0] value;
  } result_t;

  typedef struct packed {
    logic [1:0]  size_class;
    logic [15:0] region;
    logic [12:0] slot;
  } slot_t;

  order_t       orders [$];
  result_t      results [$];
  logic [63:0]  frees [$];
  int           free_taken [$];
  logic [127:0] expected [$];
  slot_t        allocated [$];

  function automatic logic [13:0] effective(input logic [13:0] size);
    return (size == 0 || size > REGION_SLOTS) ? REGION_SLOTS : size;
  endfunction

  function automatic void model_reset();
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 8192; s++) slot_free[c][s] = 1;
      slots_free[c] = 8192;
      model_number[c] = '0;
      model_size[c] = '0;
    end
    model_pages = 0;
    model_stale = 0;
    model_invalid = 0;
    model_reserved = 0;
    allocated.delete();
  endfunction

  function automatic void model_free(input logic [63:0] data);
    logic [1:0]  c = data[14:13];
    logic [12:0] s = data[12:0];
    if (data[31:16] != model_number[c]) begin
      model_stale = (model_stale < 65535) ? model_stale + 1 : model_stale;
    end else if ({1'b0, s} >= effective(model_size[c]) || slot_free[c][s]) begin
      model_invalid = (model_invalid < 65535) ? model_invalid + 1 : model_invalid;
    end else begin
      slot_free[c][s] = 1;
      slots_free[c]++;
    end
  endfunction

  function automatic logic [127:0] model_page(input logic [15:0] tag, input result_t result);
    logic [2:0]  format = result.format;
    logic [1:0]  chosen = '0;
    logic [12:0] slot = '0;
    logic [15:0] region = '0;
    if (format == 3'd2 || format == 3'd3) begin
      bit found = 0;
      for (int c = int'(result.size_class); c < 4 && !found; c++) begin
        if (slots_free[c] != 0) begin
          for (int s = 0; s < 8192 && !found; s++) begin
            if (slot_free[c][s]) begin
              found = 1;
              slot_free[c][s] = 0;
              slots_free[c]--;
              chosen = 2'(c);
              slot = 13'(s);
              region = model_number[c];
              allocated.push_back({chosen, region, slot});
            end
          end
        end
      end
      if (!found) format = 3'd4;
    end
    model_pages++;
    return {1'b0, result.cost, region, slot, chosen, format, tag, result.value};
  endfunction

  function automatic logic [127:0] model_config(input order_t order);
    logic        write = (order.kind == 2'd2);
    logic [7:0]  a = order.address;
    logic        error = 0;
    logic [63:0] data = '0;
    if (write) begin
      if (a >= 4 && a <= 7) begin
        logic [1:0] c = a[1:0];
        model_number[c] = order.wdata[15:0];
        model_size[c] = order.wdata[29:16];
        for (int s = 0; s < 8192; s++) slot_free[c][s] = (s < effective(model_size[c]));
        slots_free[c] = int'(effective(model_size[c]));
        data = {34'h0, model_size[c], model_number[c]};
      end else begin
        error = 1;
      end
    end else begin
      case (a)
        0: data = {24'h0, 8'(LANES), 32'h5043_5301};
        1: data = {32'h0, model_pages};
        2: data = {16'h0, 16'(model_reserved), 16'(model_invalid), 16'(model_stale)};
        4, 5, 6, 7: data = {34'h0, model_size[a[1:0]], model_number[a[1:0]]};
        8, 9, 10, 11: data = 64'(slots_free[a[1:0]]);
        default: error = 1;
      endcase
    end
    return {1'b1, 37'h0, error, write, a, order.tag, data};
  endfunction

  // STIMULUS

  int order_percent = 30;
  int free_percent = 20;
  int desc_ready_percent = 80;
  int region_write_percent = 3;
  int small_region_percent = 60;
  int orders_issued = 0;
  int result_delay = 0;
  bit stimulus_on = 1;

  function automatic order_t new_order();
    order_t order;
    int pick = $urandom_range(99);
    order.tag = 16'($urandom);
    order.wdata = {$urandom, $urandom};
    order.address = 8'($urandom_range(15));
    if (pick < region_write_percent) begin
      int sizes [10] = '{1, 2, 5, 63, 64, 65, 130, 0, 8192, 9000};
      int size = ($urandom_range(99) < small_region_percent) ? sizes[$urandom_range(6)] : sizes[$urandom_range(9)];
      order.kind = 2'd2;
      order.address = 8'($urandom_range(7, 4));
      order.wdata[15:0] = 16'($urandom_range(3));
      order.wdata[29:16] = 14'(size);
    end else if (pick < 8) begin
      order.kind = 2'd2;
      order.address = ($urandom_range(1) == 0) ? 8'($urandom_range(11)) : 8'($urandom);
    end else if (pick < 20) begin
      order.kind = 2'd1;
      if ($urandom_range(9) == 0) order.address = 8'($urandom);
    end else if (pick < 25) begin
      order.kind = 2'd3;
    end else begin
      result_t result;
      int kind = $urandom_range(9);
      order.kind = 2'd0;
      result.value = '0;
      result.size_class = '0;
      case (kind)
        0: begin
          result.format = 3'd0;
          result.cost = 13'd0;
        end
        1: begin
          result.format = 3'd1;
          result.cost = 13'd8;
          result.value = {$urandom, $urandom};
        end
        2: begin
          result.format = 3'd4;
          result.cost = 13'($urandom_range(4128, 3073));
        end
        default: begin
          result.format = ($urandom_range(1) == 0) ? 3'd2 : 3'd3;
          result.size_class = 2'($urandom_range(3));
          result.cost = 13'($urandom_range(512 * (int'(result.size_class) + 1), 1));
        end
      endcase
      results.push_back(result);
    end
    return order;
  endfunction

  function automatic logic [63:0] new_free();
    logic [63:0] data = {$urandom, $urandom};
    int pick = $urandom_range(9);
    if (pick < 7 && allocated.size() != 0) begin
      int index = $urandom_range(allocated.size() - 1);
      slot_t slot = allocated[index];
      allocated.delete(index);
      data[12:0] = slot.slot;
      data[14:13] = slot.size_class;
      data[31:16] = slot.region;
    end else if (pick < 8) begin
      data[31:16] = 16'($urandom_range(3));
    end else begin
      data[14:13] = 2'($urandom_range(3));
      data[31:16] = model_number[data[14:13]];
    end
    return data;
  endfunction

  always @(negedge clk) begin
    if (rst) begin
      order_valid <= 1'b0;
      result_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (stimulus_on && orders.size() < 4 && orders_issued < ORDERS && $urandom_range(99) < order_percent) begin
        orders.push_back(new_order());
        orders_issued++;
      end
      order_valid <= (orders.size() != 0);
      if (orders.size() != 0) begin
        {order_kind, order_tag, order_address, order_wdata} <= orders[0];
      end
      if (result_delay > 0) result_delay--;
      result_valid <= (results.size() != 0 && result_delay == 0);
      if (results.size() != 0) begin
        {result_format, result_class, result_cost, result_value} <= results[0];
      end
      if (stimulus_on && frees.size() == 0 && $urandom_range(99) < free_percent) begin
        frees.push_back(new_free());
      end
      free_valid <= (frees.size() != 0);
      if (frees.size() != 0) free_data <= frees[0];
      desc_ready <= ($urandom_range(99) < desc_ready_percent);
    end
  end

  // EVENTS

  order_t      popped [$];
  int          popped_cycle [$];
  int          accept_cycle;
  logic [15:0] page_tag;
  result_t     page_result;
  logic [63:0] applying [$];
  int          latency_min = 1000;
  int          latency_max = 0;
  int          accept_for_latency = -1;
  int          refills = 0;
  int          fallbacks = 0;
  int          uncompressed = 0;
  logic        hold_seen;

  always @(posedge clk) begin
    hold_seen <= free_hold;
    if (!rst) begin
      // Order entry taken
      if (order_valid && order_ready) begin
        automatic order_t order = orders.pop_front();
        if (order.kind == 2'd3) begin
          model_reserved = (model_reserved < 65535) ? model_reserved + 1 : model_reserved;
        end else begin
          popped.push_back(order);
          popped_cycle.push_back(cycle);
        end
      end

      // Page result taken
      if (result_valid && result_ready) begin
        automatic result_t result = results.pop_front();
        automatic order_t order = popped.pop_front();
        void'(popped_cycle.pop_front());
        check(order.kind == 2'd0, "result taken for a configuration entry");
        result_delay = $urandom_range(3) == 0 ? $urandom_range(40) : 0;
        accept_cycle = cycle;
        if (result.format == 3'd2 || result.format == 3'd3) begin
          page_tag = order.tag;
          page_result = result;
          if (dut.engine_state == dut.ENGINE_IDLE && dut.free_occupancy == 0 && !(free_valid && free_ready)) accept_for_latency = cycle;
        end else begin
          expected.push_back(model_page(order.tag, result));
        end
      end

      // Free taken at the port
      if (free_valid && free_ready) begin
        check(!hold_seen, "free taken under free_hold");
        applying.push_back(frees.pop_front());
        free_taken.push_back(cycle);
      end

      // Engine starts a free
      if (dut.free_pop) begin
        model_free(applying.pop_front());
        void'(free_taken.pop_front());
      end

      // Engine starts an allocation or a register access
      if (dut.start_op) begin
        if (dut.op_config) begin
          check(free_taken.size() == 0 || free_taken[0] >= popped_cycle[0], "a free taken before a configuration entry was not applied first");
          if (popped[0].kind == 2'd2 && popped[0].address >= 4 && popped[0].address <= 7) refills++;
          expected.push_back(model_config(popped.pop_front()));
          void'(popped_cycle.pop_front());
        end else begin
          logic [127:0] descriptor;
          check(free_taken.size() == 0 || free_taken[0] >= accept_cycle, "a free taken before the result was not applied first");
          descriptor = model_page(page_tag, page_result);
          if (descriptor[82:80] == 3'd4) uncompressed++;
          else if (descriptor[84:83] != page_result.size_class) fallbacks++;
          expected.push_back(descriptor);
        end
      end

      if (dut.start_op && !dut.op_config && !dut.class_found) accept_for_latency = -1;
      if (push_valid && accept_for_latency >= 0) begin
        automatic int latency = cycle - accept_for_latency;
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        accept_for_latency = -1;
      end

      // Descriptor port
      if (desc_valid && desc_ready) begin
        check(expected.size() != 0, "unexpected descriptor");
        if (expected.size() != 0) begin
          automatic logic [127:0] want = expected.pop_front();
          check(desc_data == want, $sformatf("descriptor %h, expected %h", desc_data, want));
        end
      end
    end
  end

  // SEQUENCE

  task automatic wait_idle();
    automatic int guard = 0;
    stimulus_on = 0;
    while ((orders.size() != 0 || results.size() != 0 || frees.size() != 0 || busy || !egress_empty) && guard < 50000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 50000, "drain timed out");
    stimulus_on = 1;
  endtask

  task automatic reset_and_fill();
    int fill_cycles = 0;
    @(negedge clk) rst = 1'b1;
    repeat (2) @(posedge clk);
    check(!free_ready && !desc_valid && !order_ready, "ports open during reset");
    repeat (3) @(posedge clk);
    orders.delete();
    results.delete();
    frees.delete();
    applying.delete();
    free_taken.delete();
    popped.delete();
    popped_cycle.delete();
    expected.delete();
    model_reset();
    @(negedge clk) rst = 1'b0;
    while (!free_ready) begin
      @(posedge clk);
      fill_cycles++;
      check(!order_ready || fill_done, "order taken before the fill");
    end
    $display("reset release to free_ready: %0d cycles", fill_cycles);
    check(fill_cycles > 256 && fill_cycles < 270, "fill time");
  endtask

  bit expect_stuck;

  initial begin
    expect_stuck = $test$plusargs("bist_stuck=u_bitmap_1");
    model_reset();
    repeat (3) @(posedge clk);
    reset_and_fill();

    // Random traffic, with the descriptor port slow now and then so the egress queue fills
    while (orders_issued < ORDERS / 2) begin
      desc_ready_percent = ((cycle / 700) % 3 == 0) ? 5 : 80;
      @(posedge clk);
    end
    desc_ready_percent = 80;

    // Reset in mid-traffic
    reset_and_fill();
    orders_issued = ORDERS / 2;

    // Free hold
    repeat (200) @(posedge clk);
    @(negedge clk) free_hold = 1'b1;
    repeat (100) @(posedge clk);
    @(negedge clk) free_hold = 1'b0;

    // Every class down to a slot or two, then class 0 pages until every class is full
    wait_idle();
    stimulus_on = 0;
    for (int c = 0; c < 4; c++) begin
      order_t order;
      order.kind = 2'd2;
      order.tag = 16'(c);
      order.address = 8'(4 + c);
      order.wdata = {34'h0, 14'(c == 0 ? 2 : 1), 16'(7 + c)};
      while (orders.size() >= 4) @(posedge clk);
      orders.push_back(order);
    end
    for (int n = 0; n < 12; n++) begin
      order_t order;
      result_t result;
      order.kind = 2'd0;
      order.tag = 16'(100 + n);
      order.address = '0;
      order.wdata = '0;
      result.format = 3'd2;
      result.size_class = 2'd0;
      result.cost = 13'd100;
      result.value = '0;
      while (orders.size() >= 4) @(posedge clk);
      orders.push_back(order);
      results.push_back(result);
    end
    wait_idle();

    // Tight regions and heavy frees
    region_write_percent = 10;
    small_region_percent = 100;
    free_percent = 60;
    while (orders_issued < ORDERS) @(posedge clk);
    wait_idle();
    check(expected.size() == 0, "descriptors missing");

    // Reserved beats until their count saturates, then ERRORS is read
    stimulus_on = 0;
    for (int n = 0; n < 65540; n++) begin
      order_t order;
      order.kind = 2'd3;
      order.tag = 16'(n);
      order.address = '0;
      order.wdata = '0;
      while (orders.size() >= 4) @(posedge clk);
      orders.push_back(order);
      if (n % 4 == 3) @(posedge clk);
    end
    begin
      order_t order;
      order.kind = 2'd1;
      order.tag = 16'hE220;
      order.address = 8'd2;
      order.wdata = '0;
      while (orders.size() >= 4) @(posedge clk);
      orders.push_back(order);
    end
    wait_idle();
    check(model_reserved == 65535, "reserved count in the model");

    $display("allocator latency, result taken to push: %0d to %0d cycles", latency_min, latency_max);
    check(latency_max <= 10, "allocator latency above 10 cycles");
    $display("allocator_tb: %0d refills, %0d fallbacks, %0d pages uncompressed for lack of a slot", refills, fallbacks, uncompressed);
    check(refills > 10 && fallbacks >= 3 && uncompressed >= 5, "coverage of refills, fallbacks and exhaustion");

    // BIST of both bitmap macros
    @(negedge clk) bist_mode = 1'b1;
    @(negedge clk) bist_start = 1'b1;
    @(negedge clk) bist_start = 1'b0;
    begin
      automatic int guard = 0;
      while (bist_done != 2'b11 && guard < 10000) begin
        @(posedge clk);
        guard++;
      end
      $display("bitmap BIST: %0d cycles, fail %b", guard, bist_fail);
      check(bist_done == 2'b11, "BIST not done");
      check(bist_fail == (expect_stuck ? 2'b10 : 2'b00), "BIST fail bits");
    end

    // Scan bypass: in test_mode the macros see no enable and the read data register takes the write
    // data register, here driven by a second BIST run.
    @(negedge clk) test_mode = 1'b1;
    @(negedge clk) bist_start = 1'b1;
    @(negedge clk) bist_start = 1'b0;
    begin
      logic [63:0] previous;
      logic [63:0] data_seen;
      automatic int changes = 0;
      for (int n = 0; n < 1000; n++) begin
        @(posedge clk);
        check(!dut.gen_bitmap[0].gen_macro_0.u_bitmap_0.u_macro.ce_in && !dut.gen_bitmap[1].gen_macro_1.u_bitmap_1.u_macro.ce_in, "macro enabled in test_mode");
        #0.1;
        if (n > 0) check(dut.read_data[0] == previous, "bypass of bitmap 0");
        if (n > 0 && data_seen != dut.read_data[0]) changes++;
        data_seen = dut.read_data[0];
        previous = dut.gen_bitmap[0].gen_macro_0.u_bitmap_0.data_q;
      end
      check(changes >= 2, "bypass data never changed");
    end
    @(negedge clk) test_mode = 1'b0;

    $display("allocator_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "allocator_tb failed");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "allocator_tb timed out");
  end

endmodule
