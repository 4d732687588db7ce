// Unit testbench of the March C- engine against small memory models.
`timescale 1ns / 1ps

module ram_bist_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.333 clk = ~clk;

  // ENGINES UNDER TEST
  // Depth 16 covers every option quickly. Depths 64, 128 and 256 are those of
  // the hash table, page buffer and bitmap macros.

  localparam int CASES = 9;
  localparam int ADDR_WIDTHS [CASES]    = '{4, 4, 4, 4, 4, 4, 7, 6, 8};
  localparam int DUAL_PORTS [CASES]     = '{1, 1, 1, 0, 0, 0, 1, 1, 0};
  localparam int READ_LATENCIES [CASES] = '{1, 2, 3, 1, 2, 3, 2, 1, 2};

  logic [CASES-1:0] finished;
  int               errors [CASES];

  for (genvar i = 0; i < CASES; i++) begin : gen_case
    ram_bist_harness #(
      .ADDR_WIDTH   (ADDR_WIDTHS[i]),
      .DUAL_PORT    (DUAL_PORTS[i]),
      .READ_LATENCY (READ_LATENCIES[i])
    ) u_harness (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .finished (finished[i]),
      .errors   (errors[i])
    );
  end

  // RESET AND RESULT

  initial begin
    int total;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    fork
      wait (&finished);
      begin
        repeat (200000) @(posedge clk);
        $error("timeout");
      end
    join_any

    total = 0;
    for (int i = 0; i < CASES; i++) begin
      total += errors[i];
    end
    if (!(&finished) || total != 0) begin
      $fatal(1, "ram_bist_tb FAILED with %0d errors", total);
    end
    $display("ram_bist_tb PASSED");
    $finish;
  end

endmodule

// One engine with its memory model, operation checker and test sequence.
module ram_bist_harness #(
  parameter int ADDR_WIDTH   = 4,
  parameter int DUAL_PORT    = 1,
  parameter int READ_LATENCY = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic finished,
  output int   errors
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic                  start = 1'b0;
  logic                  local_rst = 1'b0;
  logic                  done;
  logic                  fail;
  logic                  write_enable;
  logic [ADDR_WIDTH-1:0] write_address;
  logic [63:0]           write_data;
  logic                  read_enable;
  logic [ADDR_WIDTH-1:0] read_address;
  logic [63:0]           read_data;

  ram_bist #(
    .ADDR_WIDTH   (ADDR_WIDTH),
    .DUAL_PORT    (DUAL_PORT),
    .READ_LATENCY (READ_LATENCY)
  ) u_dut (
    .clk                (clk),
    .rst                (rst | local_rst),
    .scan_en            (scan_en),
    .start              (start),
    .done               (done),
    .fail               (fail),
    .bist_write_enable  (write_enable),
    .bist_write_address (write_address),
    .bist_write_data    (write_data),
    .bist_read_enable   (read_enable),
    .bist_read_address  (read_address),
    .bist_read_data     (read_data)
  );

  // MEMORY MODEL
  // Input registers as in a RAM wrapper, then the macro read, then
  // READ_LATENCY-1 output registers. Faults are set by the sequence below.

  logic [63:0]           memory [DEPTH];
  logic                  read_enable_q;
  logic [ADDR_WIDTH-1:0] read_address_q;
  logic                  write_enable_q;
  logic [ADDR_WIDTH-1:0] write_address_q;
  logic [63:0]           write_data_q;
  logic [63:0]           read_stage [1:READ_LATENCY];

  int   stuck_bit     = -1;             // bit forced on every read
  logic stuck_value   = 1'b1;
  int   stuck_address = -1;             // -1 for every address
  int   alias_from    = -1;             // a write here also lands at alias_to
  int   alias_to      = -1;

  function automatic logic [63:0] faulty_read(input int address);
    logic [63:0] word;
    word = memory[address];
    if (stuck_bit >= 0 && (stuck_address < 0 || stuck_address == address)) begin
      word[stuck_bit] = stuck_value;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    read_enable_q   <= read_enable;
    read_address_q  <= read_address;
    write_enable_q  <= write_enable;
    write_address_q <= write_address;
    write_data_q    <= write_data;
    if (read_enable_q) begin
      read_stage[1] <= faulty_read(int'(read_address_q));
    end
    if (write_enable_q) begin
      memory[write_address_q] <= write_data_q;
      if (int'(write_address_q) == alias_from) begin
        memory[alias_to] <= write_data_q;
      end
    end
    for (int k = 2; k <= READ_LATENCY; k++) begin
      read_stage[k] <= read_stage[k-1];
    end
  end

  assign read_data = read_stage[READ_LATENCY];

  // OPERATION CHECK
  // Every operation issued is compared with the March C- order. In one
  // cycle a read comes before a write of the same address.

  int expected_ops [$];
  int issued_ops [$];
  int run_errors;

  function automatic int encode(input logic is_write, input logic value, input int address);
    return (int'(is_write) << 30) | (int'(value) << 29) | address;
  endfunction

  function automatic void build_march();
    bit down;
    bit reads;
    bit writes;
    bit write_value;
    int address;
    expected_ops.delete();
    for (int element = 0; element < 6; element++) begin
      down        = (element == 3) || (element == 4);
      reads       = (element != 0);
      writes      = (element != 5);
      write_value = (element == 1) || (element == 3);
      for (int step = 0; step < DEPTH; step++) begin
        address = down ? DEPTH - 1 - step : step;
        if (reads) begin
          expected_ops.push_back(encode(1'b0, 1'b0, address));
        end
        if (writes) begin
          expected_ops.push_back(encode(1'b1, write_value, address));
        end
      end
    end
  endfunction

  // Reads are recorded without a value, because the engine keeps the value
  // it expects to itself.
  always @(posedge clk) begin
    if (!rst) begin
      if (read_enable && write_enable && DUAL_PORT == 0) begin
        $error("%m: read and write in one cycle on a single-port macro");
        errors++;
      end
      if (read_enable && write_enable && read_address != write_address) begin
        $error("%m: read and write of different addresses in one cycle");
        errors++;
      end
      if (read_enable) begin
        issued_ops.push_back(encode(1'b0, 1'b0, int'(read_address)));
      end
      if (write_enable) begin
        if (write_data != {64{write_data[0]}}) begin
          $error("%m: write data %h is not a solid word", write_data);
          errors++;
        end
        issued_ops.push_back(encode(1'b1, write_data[0], int'(write_address)));
      end
    end
  end

  function automatic void compare_ops();
    int mismatches;
    mismatches = 0;
    if (issued_ops.size() != expected_ops.size()) begin
      $error("%m: %0d operations issued, %0d expected", issued_ops.size(), expected_ops.size());
      errors++;
    end
    for (int i = 0; i < issued_ops.size() && i < expected_ops.size(); i++) begin
      if (issued_ops[i] != expected_ops[i]) begin
        if (mismatches < 4) begin
          $error("%m: operation %0d is %h, expected %h", i, issued_ops[i], expected_ops[i]);
        end
        mismatches++;
      end
    end
    errors += mismatches;
  endfunction

  // TEST SEQUENCE

  int cycles;

  // Inputs change and outputs are sampled at the falling edge, half a cycle
  // away from the rising edge, because the engine's gated clock would race a
  // change made at the rising edge in some simulators.
  task automatic run_march(input bit expect_fail, input string label);
    issued_ops.delete();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20 * DEPTH + 50) begin
        $error("%m: %s: no done", label);
        errors++;
        return;
      end
    end
    if (fail !== expect_fail) begin
      $error("%m: %s: fail is %b, expected %b", label, fail, expect_fail);
      errors++;
    end
    compare_ops();
  endtask

  task automatic check_held(input bit expect_fail, input string label);
    int edges;
    edges = 0;
    fork
      begin
        forever begin
          @(posedge u_dut.gated_clk);
          edges++;
        end
      end
      repeat (20) @(posedge clk);
    join_any
    disable fork;
    if (done !== 1'b1 || fail !== expect_fail) begin
      $error("%m: %s: done %b fail %b not held", label, done, fail);
      errors++;
    end
    if (edges != 0) begin
      $error("%m: %s: engine clock ran %0d edges while idle", label, edges);
      errors++;
    end
  endtask

  initial begin
    int expected_cycles;

    finished = 1'b0;
    errors = 0;
    build_march();
    wait (!rst);
    repeat (3) @(negedge clk);

    if (done !== 1'b0 || fail !== 1'b0 || read_enable !== 1'b0 || write_enable !== 1'b0) begin
      $error("%m: outputs after reset: done %b fail %b read %b write %b", done, fail, read_enable, write_enable);
      errors++;
    end

    // good memory
    run_march(1'b0, "good");
    expected_cycles = (DUAL_PORT != 0 ? 6 : 10) * DEPTH + READ_LATENCY + 2;
    $display("%m: depth %0d dual %0d latency %0d: %0d operations, done %0d cycles after the start edge",
             DEPTH, DUAL_PORT, READ_LATENCY, issued_ops.size(), cycles);
    if (cycles != expected_cycles) begin
      $error("%m: took %0d cycles, expected %0d", cycles, expected_cycles);
      errors++;
    end
    check_held(1'b0, "good");

    // bit 5 stuck at 1 everywhere
    stuck_bit = 5;
    stuck_value = 1'b1;
    stuck_address = -1;
    run_march(1'b1, "stuck bit 5");
    check_held(1'b1, "stuck bit 5");

    // a new start clears a fail
    stuck_bit = -1;
    run_march(1'b0, "good after fail");

    // one bit stuck at 0 in one word
    stuck_bit = 63;
    stuck_value = 1'b0;
    stuck_address = DEPTH / 2 + 1;
    run_march(1'b1, "stuck bit 63");
    stuck_bit = -1;

    // address fault: a write also lands in another word
    alias_from = 3;
    alias_to = DEPTH - 5;
    run_march(1'b1, "alias");
    alias_from = -1;

    // reset in mid-run, then a full run
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (DEPTH + 3) @(negedge clk);
    local_rst = 1'b1;
    repeat (2) @(negedge clk);
    local_rst = 1'b0;
    repeat (3) @(negedge clk);
    if (done !== 1'b0 || fail !== 1'b0 || read_enable !== 1'b0 || write_enable !== 1'b0) begin
      $error("%m: outputs after reset in mid-run: done %b fail %b read %b write %b", done, fail, read_enable, write_enable);
      errors++;
    end
    run_march(1'b0, "good after reset");

    finished = 1'b1;
  end

endmodule
