// Unit testbench of the test access port, driven by a TAP master.
`timescale 1ns / 1ps

module tap_controller_tb #(
  parameter int LANES = 8
);

  localparam int MACROS       = 3 * LANES + 2;
  localparam int STATUS_WIDTH = MACROS + 1;

  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] BIST_RUN    = 4'b0100;
  localparam logic [3:0] BIST_STATUS = 4'b0101;
  localparam logic [3:0] BYPASS      = 4'b1111;

  localparam logic [3:0] STATE_RESET = 4'hF;   // state codes of the design
  localparam logic [3:0] STATE_IDLE  = 4'hC;

  logic              tck = 1'b0;
  logic              trst_n;
  logic              tms = 1'b1;
  logic              tdi = 1'b0;
  logic              tdo;
  logic              tap_rst_n;
  logic              bist_request;
  logic              status_done = 1'b0;
  logic [MACROS-1:0] status_fail = '0;

  reset_sync u_trst_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .rst_n_out (tap_rst_n)
  );

  tap_controller #(
    .LANES (LANES)
  ) u_dut (
    .tck          (tck),
    .trst_n       (tap_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (bist_request),
    .status_done  (status_done),
    .status_fail  (status_fail)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // REFERENCE STATE
  // Tracks the standard state diagram from tms alone, to check that tdo is 0
  // outside the two shift states.

  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PA_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PA_IR, EX2_IR, UPD_IR
  } model_state_t;

  model_state_t model = TLR;

  function automatic model_state_t model_next(input model_state_t s, input logic m);
    case (s)
      TLR:     return m ? TLR : RTI;
      RTI:     return m ? SEL_DR : RTI;
      SEL_DR:  return m ? SEL_IR : CAP_DR;
      CAP_DR:  return m ? EX1_DR : SH_DR;
      SH_DR:   return m ? EX1_DR : SH_DR;
      EX1_DR:  return m ? UPD_DR : PA_DR;
      PA_DR:   return m ? EX2_DR : PA_DR;
      EX2_DR:  return m ? UPD_DR : SH_DR;
      UPD_DR:  return m ? SEL_DR : RTI;
      SEL_IR:  return m ? TLR : CAP_IR;
      CAP_IR:  return m ? EX1_IR : SH_IR;
      SH_IR:   return m ? EX1_IR : SH_IR;
      EX1_IR:  return m ? UPD_IR : PA_IR;
      PA_IR:   return m ? EX2_IR : PA_IR;
      EX2_IR:  return m ? UPD_IR : SH_IR;
      default: return m ? SEL_DR : RTI;
    endcase
  endfunction

  // TAP MASTER
  // Drives tms and tdi while tck is low and samples tdo just before the
  // rising edge, as a master that samples on the rising edge does.

  task automatic tick(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10;
    tdo_value = tdo;
    if ($isunknown(tdo)) begin
      check(1'b0, "tdo is unknown");
    end
    if (model != SH_DR && model != SH_IR) begin
      check(tdo === 1'b0, $sformatf("tdo is %b in state %s", tdo, model.name()));
    end
    tck = 1'b1;
    if (tap_rst_n) begin
      model = model_next(model, tms_value);
    end
    #10;
    tck = 1'b0;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    tick(tms_value, 1'b0, unused);
  endtask

  task automatic go_idle();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tick(i == 3, value[i], captured[i]);
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] value);
    logic [3:0] captured;
    shift_ir(value, captured);
    check(captured == 4'b0001, $sformatf("Capture-IR gave %b", captured));
  endtask

  // Shifts width bits, least significant first, with a pause after pause_at
  // bits when pause_at is above 0.
  task automatic shift_dr(input int width, input logic [63:0] value, input int pause_at, output logic [63:0] captured);
    captured = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < width; i++) begin
      tick(i == width - 1 || i == pause_at - 1, value[i], captured[i]);
      if (i == pause_at - 1 && i != width - 1) begin
        step(1'b0);
        step(1'b0);
        step(1'b1);
        step(1'b0);
      end
    end
    step(1'b1);
    step(1'b0);
  endtask

  // TESTS

  logic [63:0] data;
  logic [3:0]  captured_ir;
  logic [MACROS-1:0] fail_pattern;
  logic [3:0]        other_codes [3] = '{4'b0000, 4'b0110, 4'b1110};

  initial begin
    // reset with tck stopped
    // The TAP first runs out of reset, so that trst_n falling is an edge in
    // every simulator, and tck then stops before trst_n falls.
    trst_n = 1'b1;
    repeat (3) begin
      #10 tck = 1'b1;
      #10 tck = 1'b0;
    end
    #7;
    trst_n = 1'b0;
    #1;
    check(tap_rst_n === 1'b0 && tdo === 1'b0 && bist_request === 1'b0, "TAP not in reset with tck stopped");
    check(u_dut.state === STATE_RESET && u_dut.instruction === IDCODE, "state or instruction wrong in reset");
    #20;
    trst_n = 1'b1;
    #20;
    check(tap_rst_n === 1'b0, "TAP left reset without tck");

    // leaves reset on the second rising edge and then follows tms
    step(1'b0);
    step(1'b0);
    check(u_dut.state === STATE_RESET, "TAP left Test-Logic-Reset before its reset released");
    model = TLR;
    step(1'b0);
    check(u_dut.state === STATE_IDLE, "TAP did not follow tms after reset");

    // IDCODE after reset, once straight and once with a pause
    shift_dr(32, 64'h0, 0, data);
    check(data[31:0] == 32'h1505_3001, $sformatf("IDCODE read %h", data[31:0]));
    shift_dr(32, 64'hA5A5_5A5A, 13, data);
    check(data[31:0] == 32'h1505_3001, $sformatf("IDCODE with pause read %h", data[31:0]));

    // IR capture and BYPASS
    shift_ir(BYPASS, captured_ir);
    check(captured_ir == 4'b0001, $sformatf("Capture-IR gave %b", captured_ir));
    shift_dr(9, 64'h1B3, 0, data);
    check(data[8:0] == {8'hB3, 1'b0}, $sformatf("BYPASS returned %h", data[8:0]));

    // other codes select bypass
    foreach (other_codes[i]) begin
      load_instruction(other_codes[i]);
      shift_dr(6, 64'h2D, 0, data);
      check(data[5:0] == 6'h1A, $sformatf("code %b returned %h", other_codes[i], data[5:0]));
    end

    // BIST_RUN: request set at Update-IR, one-bit data register
    check(bist_request === 1'b0, "request before BIST_RUN");
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tick(i == 3, BIST_RUN[i], captured_ir[i]);
    end
    step(1'b1);
    check(bist_request === 1'b0, "request before Update-IR");
    step(1'b0);
    check(bist_request === 1'b1, "no request after Update-IR of BIST_RUN");
    shift_dr(3, 64'h6, 0, data);
    check(data[2:0] == 3'b100, $sformatf("BIST_RUN data register returned %b", data[2:0]));
    check(bist_request === 1'b1, "request dropped during a data scan");

    // another instruction withdraws it, BIST_RUN again raises it
    load_instruction(BIST_STATUS);
    check(bist_request === 1'b0, "request still high under BIST_STATUS");
    load_instruction(BIST_RUN);
    check(bist_request === 1'b1, "no request after a second BIST_RUN");

    // status while done is low: fail bits read as 0
    fail_pattern = '0;
    for (int i = 0; i < MACROS; i += 3) begin
      fail_pattern[i] = 1'b1;
    end
    fail_pattern[MACROS-1] = 1'b1;
    status_fail = fail_pattern;
    load_instruction(BIST_STATUS);
    shift_dr(STATUS_WIDTH, 64'h0, 0, data);
    check(data[STATUS_WIDTH-1:0] == '0, $sformatf("status with done low read %h", data[STATUS_WIDTH-1:0]));

    // done rises in the core: the capture takes done and the fail bits
    #7.3;
    status_done = 1'b1;
    repeat (2) step(1'b0);
    shift_dr(STATUS_WIDTH, 64'h0, 0, data);
    check(data[STATUS_WIDTH-1:0] == {fail_pattern, 1'b1}, $sformatf("status read %h, expected %h", data[STATUS_WIDTH-1:0], {fail_pattern, 1'b1}));

    // the status register shifts tdi through at its own length
    shift_dr(STATUS_WIDTH + 4, 64'h5, 0, data);
    check(data[STATUS_WIDTH+3:STATUS_WIDTH] == 4'h5, $sformatf("status register length wrong: %h", data[STATUS_WIDTH+3:STATUS_WIDTH]));

    // done falls: fail bits read as 0 again after the synchronizer
    status_done = 1'b0;
    repeat (2) step(1'b0);
    shift_dr(STATUS_WIDTH, 64'h0, 0, data);
    check(data[STATUS_WIDTH-1:0] == '0, $sformatf("status after done fell read %h", data[STATUS_WIDTH-1:0]));

    // Test-Logic-Reset by tms selects IDCODE and drops the request
    load_instruction(BIST_RUN);
    check(bist_request === 1'b1, "no request before the tms reset");
    go_idle();
    check(bist_request === 1'b0, "request still high after Test-Logic-Reset");
    shift_dr(32, 64'h0, 0, data);
    check(data[31:0] == 32'h1505_3001, $sformatf("IDCODE after tms reset read %h", data[31:0]));

    // trst_n in mid-shift with tck stopped
    load_instruction(BIST_RUN);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    tdi = 1'b1;
    step(1'b0);
    #3;
    trst_n = 1'b0;
    #1;
    check(tdo === 1'b0 && bist_request === 1'b0, "trst_n did not clear tdo and the request at once");
    check(u_dut.state === STATE_RESET && u_dut.instruction === IDCODE, "trst_n did not reset the TAP at once");
    #50;
    trst_n = 1'b1;
    model = TLR;
    repeat (2) step(1'b1);
    step(1'b0);
    shift_dr(32, 64'h0, 0, data);
    check(data[31:0] == 32'h1505_3001, $sformatf("IDCODE after trst_n read %h", data[31:0]));

    if (errors != 0) begin
      $fatal(1, "tap_controller_tb FAILED with %0d errors", errors);
    end
    $display("tap_controller_tb PASSED (LANES %0d)", LANES);
    $finish;
  end

endmodule
