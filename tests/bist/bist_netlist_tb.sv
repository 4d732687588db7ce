`timescale 1ns/1ps

// The run is zero-delay, because static timing at sign-off already checks the BIST paths at the slow
// corner in the bist mode. What this run adds is the netlist's function through the TAP, the crossings
// and every engine, wrapper and macro.
module bist_netlist_tb;

  localparam int LANES = 8;
  localparam int MACROS = 3 * LANES + 2;
  localparam int STATUS_BITS = MACROS + 1;
  localparam real CLK_HALF_NS = 0.333;
  localparam real TCK_HALF_NS = 10.0;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_RUN = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h1505_3001;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         ingress_ready;
  logic         desc_valid;
  logic         free_ready;
  logic [127:0] desc_data;
  logic [15:0]  scan_out;

  format_selector dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_valid (1'b0),
    .ingress_ready (ingress_ready),
    .ingress_data  ('0),
    .ingress_tag   ('0),
    .ingress_type  ('0),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b1),
    .desc_data     (desc_data),
    .free_valid    (1'b0),
    .free_ready    (free_ready),
    .free_data     ('0),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  // MACRO NAMES
  // Fail bit 1 + i of BIST_STATUS belongs to macro i.
  function automatic string macro_name(int index);
    string units[3] = '{"u_buffer_0", "u_buffer_1", "u_hash_table"};

    if (index < 3 * LANES)
      return $sformatf("gen_lane[%0d].u_lane.%s.u_macro", index / 3, units[index % 3]);
    return $sformatf("u_allocator.gen_bitmap[%0d].gen_macro_%0d.u_bitmap_%0d.u_macro",
                     index - 3 * LANES, index - 3 * LANES, index - 3 * LANES);
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // TAP
  // tdo changes on the rising edge of tck, so it is sampled just before the next one.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic sampled);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    sampled = tdo;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic load_instruction(logic [3:0] code);
    logic [3:0] captured;
    logic       sampled;

    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], sampled);
      captured[index] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    if (captured !== 4'b0001)
      $error("bist_netlist: Capture-IR shifted out %b, expected 0001", captured);
  endtask

  task automatic scan_data(int length, output logic [63:0] shifted);
    logic sampled;

    shifted = '0;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, 1'b0, sampled);
      shifted[index] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  // SEQUENCE
  // +bist_stuck=TEXT gives the macro whose name contains TEXT a stuck bit, and exactly that macro must
  // fail. +done_limit_ns=N bounds the wait for done.
  string       stuck_text = "";
  int          stuck_matches = 0;
  longint      done_limit_ns = 20000;
  realtime     run_loaded;
  logic [63:0] shifted;
  logic [63:0] status;
  logic        sampled;
  int          reads = 0;
  int          passes = 0;
  int          fails = 0;
  int          unexpected = 0;
  bit          expect_fail;

  initial begin
    void'($value$plusargs("bist_stuck=%s", stuck_text));
    void'($value$plusargs("done_limit_ns=%d", done_limit_ns));
    if (stuck_text.len() > 0) begin
      for (int index = 0; index < MACROS; index++)
        stuck_matches += contains(macro_name(index), stuck_text);
      if (stuck_matches != 1) begin
        $error("bist_netlist: +bist_stuck=%s names %0d macros, not one", stuck_text, stuck_matches);
        $finish;
      end
      $display("bist_netlist: stuck bit in the macro named by %s", stuck_text);
    end

    // Both resets fall together. The core reset is released first, and the bitmap fill that follows
    // delays the BIST request until it ends.
    #0.1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    #(2 * TCK_HALF_NS);
    trst_n = 1'b1;
    repeat (5)
      tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);

    // IDCODE is selected from the TAP reset.
    scan_data(32, shifted);
    $display("bist_netlist: IDCODE %h", shifted[31:0]);
    if (shifted[31:0] !== IDCODE) begin
      $error("bist_netlist: IDCODE reads %h, expected %h", shifted[31:0], IDCODE);
      $finish;
    end

    load_instruction(IR_BIST_RUN);
    run_loaded = $realtime;
    $display("bist_netlist: BIST_RUN loaded at %0.1f ns", run_loaded);
    load_instruction(IR_BIST_STATUS);

    // STATUS POLL
    do begin
      scan_data(STATUS_BITS, status);
      reads++;
      if ($isunknown(status[STATUS_BITS-1:0])) begin
        $error("bist_netlist: BIST_STATUS read %0d is unknown: %b", reads, status[STATUS_BITS-1:0]);
        $finish;
      end
      if ($realtime - run_loaded > done_limit_ns) begin
        $error("bist_netlist: time-out, done not seen within %0d ns of BIST_RUN", done_limit_ns);
        $finish;
      end
    end while (status[0] !== 1'b1);
    $display("bist_netlist: done at %0.1f ns, %0.1f ns after BIST_RUN, status read %0d",
             $realtime, $realtime - run_loaded, reads);

    // The status must hold once done is seen.
    scan_data(STATUS_BITS, shifted);
    if (shifted[STATUS_BITS-1:0] !== status[STATUS_BITS-1:0]) begin
      $error("bist_netlist: BIST_STATUS changed after done, %b then %b", status[STATUS_BITS-1:0],
             shifted[STATUS_BITS-1:0]);
      unexpected++;
    end

    // RESULTS
    for (int index = 0; index < MACROS; index++) begin
      expect_fail = stuck_text.len() > 0 && contains(macro_name(index), stuck_text);
      $display("bist_netlist: macro %0d %s %s", index, macro_name(index), status[1 + index] ? "fail" : "pass");
      if (status[1 + index])
        fails++;
      else
        passes++;
      if (status[1 + index] != expect_fail) begin
        $error("bist_netlist: macro %0d %s reports %s, expected %s", index, macro_name(index),
               status[1 + index] ? "fail" : "pass", expect_fail ? "fail" : "pass");
        unexpected++;
      end
    end
    $display("bist_netlist: %0d macros, %0d pass, %0d fail, %0d not as expected", MACROS, passes, fails, unexpected);
    $finish;
  end

endmodule
