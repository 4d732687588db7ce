// Four-state reset check: no control output of the selector is unknown once its reset has acted.
`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic         tck = 1'b0;
  logic         ingress_ready;
  logic         desc_valid;
  logic         free_ready;
  logic         tdo;
  logic [127:0] desc_data;
  logic [15:0]  scan_out;
  logic         skip_tap_reset;
  int           errors = 0;
  int           checks = 0;

  // Data inputs stay unknown throughout: a control output must not depend on them.
  format_selector dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_valid (1'b0),
    .ingress_ready (ingress_ready),
    .ingress_data  ('x),
    .ingress_tag   ('x),
    .ingress_type  ('x),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b1),
    .desc_data     (desc_data),
    .free_valid    (1'b0),
    .free_ready    (free_ready),
    .free_data     ('x),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'bx),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  always #0.333 clk = ~clk;

  task automatic check_known(string where);
    checks++;
    if ($isunknown({ingress_ready, desc_valid, free_ready, tdo})) begin
      errors++;
      $display("reset_x: %s: unknown control output: ingress_ready=%b desc_valid=%b free_ready=%b tdo=%b",
               where, ingress_ready, desc_valid, free_ready, tdo);
    end
  endtask

  // SEQUENCE
  // Both resets fall with tck stopped. The core reset is released after 20
  // cycles, the TAP reset later, and tck never runs.
  initial begin
    skip_tap_reset = $test$plusargs("skip_tap_reset");
    #0.1;
    rst_n = 1'b0;
    if (!skip_tap_reset) begin
      trst_n = 1'b0;
    end
    repeat (10) @(posedge clk);
    #0.1;
    check_known("core reset, 10 cycles");
    if ({ingress_ready, desc_valid, free_ready} !== 3'b000) begin
      errors++;
      $display("reset_x: a port is ready or valid in reset");
    end
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (400) begin
      @(posedge clk);
      #0.1;
      check_known("after the core reset");
    end
    trst_n = 1'b1;
    repeat (50) begin
      @(posedge clk);
      #0.1;
      check_known("after the TAP reset");
    end
    if (ingress_ready !== 1'b1 || free_ready !== 1'b1) begin
      errors++;
      $display("reset_x: ports not ready 450 cycles after reset");
    end
    $display("reset_x: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $error("reset_x: FAIL");
    end
    $finish;
  end

endmodule
