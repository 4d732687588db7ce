// Scan shift check: a pattern shifted through every chain of the netlist comes out whole.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int SHIFT_CYCLES = 3000;

  logic        clk = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;
  logic [15:0] pattern [SHIFT_CYCLES];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  int          flops = 0;
  int          total = 0;
  int          errors = 0;

  format_selector dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ingress_valid (1'b0),
    .ingress_ready (),
    .ingress_data  ('0),
    .ingress_tag   ('0),
    .ingress_type  ('0),
    .desc_valid    (),
    .desc_ready    (1'b0),
    .desc_data     (),
    .free_valid    (1'b0),
    .free_ready    (),
    .free_data     ('0),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT CLOCK
  // 200 MHz, with inputs changed on the falling edge.
  always #2.5 clk = ~clk;

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $error("scan_shift: +flops=N (scan flip-flops in the netlist) is required");
      $finish;
    end
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      pattern[t] = 16'($urandom);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end

    // Every flop starts unknown and the inputs are unknown until the first
    // falling edge, so a chain's output is unknown until the first bit
    // shifted in reaches it. A chain of L flops shows bit t of the pattern
    // after rising edge t + L - 1.
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      @(negedge clk);
      scan_in = pattern[t];
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            length[chain] = t + 1;
            inverted[chain] = scan_out[chain] ^ pattern[0][chain];
          end
        end else if (scan_out[chain] !== (pattern[t - length[chain] + 1][chain] ^ inverted[chain])) begin
          if (errors < 10) begin
            $display("scan_shift: chain %0d, cycle %0d: out %b, expected %b", chain, t, scan_out[chain],
                     pattern[t - length[chain] + 1][chain] ^ inverted[chain]);
          end
          errors++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d flops, %s", chain, length[chain], inverted[chain] ? "inverting" : "not inverting");
      if (length[chain] < 0) begin
        $display("scan_shift: chain %0d never shifted a known bit out", chain);
        errors++;
      end else begin
        total += length[chain];
      end
    end
    $display("scan_shift: %0d flops on the chains, %0d in the netlist, %0d errors", total, flops, errors);
    if (total != flops || errors != 0) begin
      $error("scan_shift: FAIL");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
