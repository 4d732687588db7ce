// Unit testbench of the egress queue pointers: normal values, and value 3 reached by a forced state.
`timescale 1ns/1ps
module egress_pointer_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         push_valid = 1'b0;
  logic         push_ready;
  logic [127:0] push_data = '0;
  logic         desc_valid;
  logic         desc_ready = 1'b0;
  logic [127:0] desc_data;
  logic         empty;

  always #0.5 clk = ~clk;

  egress u_egress (
    .clk, .rst, .scan_en(1'b0),
    .push_valid, .push_ready, .push_data,
    .desc_valid, .desc_ready, .desc_data,
    .empty
  );

  // CHECK COUNTS

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // STIMULUS
  // Inputs change and results are checked at the falling edge.

  int serial = 0;

  function automatic logic [127:0] descriptor(input int number);
    return {32'hA500_0000 ^ 32'(number), 32'h5A00_0000 ^ 32'(number),
            32'h3C00_0000 ^ 32'(number), 32'hC300_0000 ^ 32'(number)};
  endfunction

  function automatic logic [127:0] next_descriptor();
    serial++;
    return descriptor(serial);
  endfunction

  task automatic step(input bit do_push, input logic [127:0] data, input bit do_take);
    push_valid = do_push;
    push_data  = data;
    desc_ready = do_take;
    @(negedge clk);
    push_valid = 1'b0;
    desc_ready = 1'b0;
  endtask

  task automatic push(input logic [127:0] data, input string label);
    check(push_ready === 1'b1, {label, ": push_ready low"});
    step(1'b1, data, 1'b0);
  endtask

  task automatic take();
    step(1'b0, '0, 1'b1);
  endtask

  task automatic reset_queue();
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    check(u_egress.read_pointer === 2'd0 && u_egress.write_pointer === 2'd0 && u_egress.buffer_count === 2'd0,
          "pointers or count not 0 after reset");
    check(desc_valid === 1'b0 && empty === 1'b1 && push_ready === 1'b1, "queue not empty and ready after reset");
  endtask

  // FORCED STATE
  // Force and release leave the register at the value until its next clocked update.

  logic [1:0] forced_read;
  logic [1:0] forced_write;
  logic [1:0] forced_count;
  logic       forced_head;

  task automatic deposit(input logic [1:0] read_value, input logic [1:0] write_value,
                         input logic [1:0] count_value, input logic head_value);
    forced_read  = read_value;
    forced_write = write_value;
    forced_count = count_value;
    forced_head  = head_value;
    force u_egress.read_pointer  = forced_read;
    force u_egress.write_pointer = forced_write;
    force u_egress.buffer_count  = forced_count;
    force u_egress.head_valid    = forced_head;
    release u_egress.read_pointer;
    release u_egress.write_pointer;
    release u_egress.buffer_count;
    release u_egress.head_valid;
    #0.1;
    check(u_egress.read_pointer === read_value && u_egress.write_pointer === write_value &&
          u_egress.buffer_count === count_value && u_egress.head_valid === head_value,
          "forced state not held after release");
  endtask

  task automatic expect_pointers(input logic [1:0] read_value, input logic [1:0] write_value,
                                 input logic [1:0] count_value, input string label);
    check(u_egress.read_pointer === read_value,
          $sformatf("%s: read pointer %b, expected %0d", label, u_egress.read_pointer, read_value));
    check(u_egress.write_pointer === write_value,
          $sformatf("%s: write pointer %b, expected %0d", label, u_egress.write_pointer, write_value));
    check(u_egress.buffer_count === count_value,
          $sformatf("%s: count %b, expected %0d", label, u_egress.buffer_count, count_value));
  endtask

  task automatic expect_head(input logic [127:0] data, input string label);
    check(desc_valid === 1'b1, $sformatf("%s: desc_valid %b", label, desc_valid));
    check(desc_data === data, $sformatf("%s: head %h, expected %h", label, desc_data, data));
  endtask

  // Pushes a head descriptor and one into each entry, then leaves the head waiting with a count of 3.
  logic [127:0] head_fill;
  logic [127:0] entry_fill [3];

  task automatic fill(input string label);
    reset_queue();
    head_fill = next_descriptor();
    push(head_fill, label);
    for (int entry = 0; entry < 3; entry++) begin
      entry_fill[entry] = next_descriptor();
      push(entry_fill[entry], label);
    end
    expect_head(head_fill, {label, " fill"});
    expect_pointers(2'd0, 2'd0, 2'd3, {label, " fill"});
  endtask

  // Takes descriptors until the queue is empty, each in the expected order.
  task automatic drain(input logic [127:0] expected [$], input logic [127:0] lost, input string label);
    int count = 0;
    while (desc_valid === 1'b1 && count < 8) begin
      if (count < expected.size()) begin
        check(desc_data === expected[count],
              $sformatf("%s: descriptor %0d is %h, expected %h", label, count, desc_data, expected[count]));
      end
      check(desc_data !== lost, $sformatf("%s: lost descriptor %h came out", label, lost));
      take();
      count++;
    end
    check(count == expected.size(), $sformatf("%s: %0d descriptors out, expected %0d", label, count, expected.size()));
    check(empty === 1'b1, {label, ": queue not empty after draining"});
  endtask

  // Random pushes and takes against a queue model, from an empty queue. Pointers stay within 0 to 2.
  task automatic traffic(input int cycles, input string label);
    logic [127:0] model [$];
    check(empty === 1'b1, {label, ": queue not empty at the start"});
    for (int n = 0; n < cycles; n++) begin
      bit           do_push = ($urandom_range(99) < 55);
      bit           do_take = ($urandom_range(99) < 50);
      logic [127:0] data = descriptor(serial + 1);
      bit           pushed = do_push && (push_ready === 1'b1);
      bit           taken = do_take && (desc_valid === 1'b1);
      logic [127:0] shown = desc_data;
      step(do_push, data, do_take);
      if (taken) begin
        check(model.size() != 0 && shown === model[0],
              $sformatf("%s: took %h, expected %h", label, shown, (model.size() != 0) ? model[0] : 'x));
        if (model.size() != 0) void'(model.pop_front());
      end
      if (pushed) begin
        model.push_back(data);
        serial++;
      end
      check(u_egress.read_pointer inside {2'd0, 2'd1, 2'd2} && u_egress.write_pointer inside {2'd0, 2'd1, 2'd2},
            $sformatf("%s: pointer out of range, read %b write %b", label,
                      u_egress.read_pointer, u_egress.write_pointer));
    end
    drain(model, 'x, {label, " drain"});
  endtask

  // WATCHDOG

  initial begin
    #100000;
    $fatal(1, "egress_pointer_tb: time-out");
  end

  // TESTS

  initial begin
    logic [127:0] expected [$];
    logic [127:0] lost;

    // Read and write values 0, 1 and 2
    reset_queue();
    head_fill = next_descriptor();
    push(head_fill, "normal head");
    expect_head(head_fill, "normal head");
    expect_pointers(2'd0, 2'd0, 2'd0, "normal head");
    for (int entry = 0; entry < 3; entry++) begin
      entry_fill[entry] = next_descriptor();
      push(entry_fill[entry], $sformatf("normal write %0d", entry));
      expect_pointers(2'd0, 2'((entry + 1) % 3), 2'(entry + 1), $sformatf("normal write %0d", entry));
    end
    for (int entry = 0; entry < 3; entry++) begin
      take();
      expect_head(entry_fill[entry], $sformatf("normal read %0d", entry));
      expect_pointers(2'((entry + 1) % 3), 2'd0, 2'(2 - entry), $sformatf("normal read %0d", entry));
    end
    take();
    check(desc_valid === 1'b0 && empty === 1'b1, "normal: queue not empty after the last take");

    // Random traffic from reset
    traffic(2000, "traffic after reset");

    // Read pointer 3 while the head is taken
    for (int count = 1; count <= 3; count++) begin
      automatic string label = $sformatf("read 3, head taken, count %0d", count);
      fill(label);
      deposit(2'd3, 2'd0, 2'(count), 1'b1);
      take();
      expect_head('0, label);
      expect_pointers(2'd0, 2'd0, 2'(count - 1), label);
      expected = '{'0};
      for (int entry = 0; entry < count - 1; entry++) expected.push_back(entry_fill[entry]);
      if (count > 1) begin
        take();
        expect_head(entry_fill[0], {label, ", next read"});
        expect_pointers(2'd1, 2'd0, 2'(count - 2), {label, ", next read"});
        void'(expected.pop_front());
      end
      drain(expected, head_fill, {label, ", drain"});
    end

    // Read pointer 3 while the head is empty
    for (int count = 1; count <= 3; count++) begin
      automatic string label = $sformatf("read 3, head empty, count %0d", count);
      fill(label);
      deposit(2'd3, 2'd0, 2'(count), 1'b0);
      @(negedge clk);
      expect_head('0, label);
      expect_pointers(2'd0, 2'd0, 2'(count - 1), label);
      expected = '{'0};
      for (int entry = 0; entry < count - 1; entry++) expected.push_back(entry_fill[entry]);
      drain(expected, head_fill, {label, ", drain"});
    end

    // Read pointer 3 unused at a count of 0
    begin
      automatic string label = "read 3, count 0";
      automatic logic [127:0] pushed;
      reset_queue();
      deposit(2'd3, 2'd0, 2'd0, 1'b0);
      pushed = next_descriptor();
      push(pushed, label);
      expect_head(pushed, label);
      expect_pointers(2'd3, 2'd0, 2'd0, label);
      take();
      check(desc_valid === 1'b0 && empty === 1'b1, {label, ": queue not empty after the take"});
    end

    // Write pointer 3 while the head waits
    begin
      automatic string label = "write 3, head waiting";
      fill(label);
      deposit(2'd0, 2'd3, 2'd0, 1'b1);
      lost = next_descriptor();
      push(lost, label);
      expect_head(head_fill, label);
      expect_pointers(2'd0, 2'd0, 2'd1, label);

      // A count of 3 brings every entry out, and each must still hold its fill.
      deposit(2'd0, 2'd0, 2'd3, 1'b1);
      expected = '{head_fill, entry_fill[0], entry_fill[1], entry_fill[2]};
      drain(expected, lost, {label, ", drain"});
    end

    // Write pointer 3 while the head is taken
    begin
      automatic string label = "write 3, head taken";
      fill(label);
      deposit(2'd1, 2'd3, 2'd2, 1'b1);
      lost = next_descriptor();
      check(push_ready === 1'b1, {label, ": push_ready low"});
      step(1'b1, lost, 1'b1);
      expect_head(entry_fill[1], label);
      expect_pointers(2'd2, 2'd0, 2'd2, label);
      deposit(2'd0, 2'd0, 2'd3, 1'b1);
      expected = '{entry_fill[1], entry_fill[0], entry_fill[1], entry_fill[2]};
      drain(expected, lost, {label, ", drain"});
    end

    // Write pointer 3 unused at a count of 0
    begin
      automatic string label = "write 3, count 0";
      automatic logic [127:0] pushed;
      reset_queue();
      deposit(2'd0, 2'd3, 2'd0, 1'b0);
      pushed = next_descriptor();
      push(pushed, label);
      expect_head(pushed, label);
      expect_pointers(2'd0, 2'd3, 2'd0, label);
      take();
      check(desc_valid === 1'b0 && empty === 1'b1, {label, ": queue not empty after the take"});
    end

    // Both pointers 3 while the head is taken and a push arrives
    begin
      automatic string label = "read 3 and write 3";
      fill(label);
      deposit(2'd3, 2'd3, 2'd2, 1'b1);
      lost = next_descriptor();
      check(push_ready === 1'b1, {label, ": push_ready low"});
      step(1'b1, lost, 1'b1);
      expect_head('0, label);
      expect_pointers(2'd0, 2'd0, 2'd2, label);
      expected = '{'0, entry_fill[0], entry_fill[1]};
      drain(expected, lost, {label, ", drain"});
    end

    // A reset from pointers at 3 restores normal operation
    deposit(2'd3, 2'd3, 2'd3, 1'b1);
    reset_queue();
    traffic(1000, "traffic after reset from value 3");

    if (failed != 0) begin
      $error("egress_pointer_tb: FAIL, %0d of %0d checks missed", failed, passed + failed);
      $fatal(1, "egress_pointer_tb failed");
    end
    $display("egress_pointer_tb: PASS, %0d checks", passed);
    $finish;
  end

endmodule
