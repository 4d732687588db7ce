// March C- self-test engine for one RAM macro.
module ram_bist #(
  parameter int ADDR_WIDTH   = 7,
  parameter int DUAL_PORT    = 1,
  parameter int READ_LATENCY = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  output logic                  done,
  output logic                  fail,
  output logic                  bist_write_enable,
  output logic [ADDR_WIDTH-1:0] bist_write_address,
  output logic [63:0]           bist_write_data,
  output logic                  bist_read_enable,
  output logic [ADDR_WIDTH-1:0] bist_read_address,
  input  logic [63:0]           bist_read_data
);

  // March elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // LOCAL RESET

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // CLOCK GATE

  logic active;                         // from start until the last compare
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | active | rst_q),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // SEQUENCER

  logic                  running;       // operations still to issue
  logic [2:0]            element;
  logic [ADDR_WIDTH-1:0] address;

  logic element_down;
  logic element_reads;
  logic element_writes;
  logic write_value;
  logic read_value;
  logic address_last;
  logic read_now;
  logic write_now;
  logic advance;
  logic issue_last;

  assign element_down   = (element == 3'd3) | (element == 3'd4);
  assign element_reads  = (element != 3'd0);
  assign element_writes = (element != LAST_ELEMENT);
  assign write_value    = (element == 3'd1) | (element == 3'd3);
  assign read_value     = (element == 3'd2) | (element == 3'd4);
  assign address_last   = element_down ? (address == '0) : (&address);

  // On a 1R1W macro the read and the write of one address go out in the same
  // cycle, because the macro then reads the old word.
  if (DUAL_PORT != 0) begin : gen_dual_port
    assign read_now  = running & element_reads;
    assign write_now = running & element_writes;
    assign advance   = running;
  end else begin : gen_single_port
    logic phase;                        // 0 read, 1 write of a read-write pair
    logic paired;

    assign paired    = element_reads & element_writes;
    assign read_now  = running & element_reads & ~phase;
    assign write_now = running & element_writes & (phase | ~paired);
    assign advance   = running & (phase | ~paired);

    always_ff @(posedge gated_clk) begin
      if (rst_q || start) begin
        phase <= 1'b0;
      end else if (running) begin
        phase <= paired & ~phase;
      end
    end
  end

  assign issue_last = advance & address_last & (element == LAST_ELEMENT);

  // Elements 2 and 4 end on the address where the next element begins.
  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
    end else if (running) begin
      if (advance) begin
        if (issue_last) begin
          running <= 1'b0;
        end
        if (address_last) begin
          element <= element + 3'd1;
        end
        if (!(address_last && (element == 3'd2 || element == 3'd4))) begin
          address <= element_down ? address - 1'b1 : address + 1'b1;
        end
      end
    end
  end

  assign bist_read_enable   = read_now;
  assign bist_read_address  = address;
  assign bist_write_enable  = write_now;
  assign bist_write_address = address;
  assign bist_write_data    = {64{write_value}};

  // COMPARE PIPELINE
  // Stage 0 samples a read together with the wrapper, stage READ_LATENCY
  // lines up with its data, and the byte compare is registered before the
  // final OR.

  logic [READ_LATENCY:0] check_valid;
  logic [READ_LATENCY:0] check_value;
  logic [READ_LATENCY:0] check_last;
  logic [7:0]            mismatch;
  logic                  compare_last;

  always_ff @(posedge gated_clk) begin
    check_value <= {check_value[READ_LATENCY-1:0], read_value};
  end

  always_ff @(posedge gated_clk) begin
    if (rst_q || start) begin
      check_valid  <= '0;
      check_last   <= '0;
      mismatch     <= '0;
      compare_last <= 1'b0;
    end else begin
      check_valid  <= {check_valid[READ_LATENCY-1:0], read_now};
      check_last   <= {check_last[READ_LATENCY-1:0], issue_last};
      for (int b = 0; b < 8; b++) begin
        mismatch[b] <= check_valid[READ_LATENCY] & (|(bist_read_data[8*b +: 8] ^ {8{check_value[READ_LATENCY]}}));
      end
      compare_last <= check_last[READ_LATENCY];
    end
  end

  // RESULT

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      active <= 1'b0;
      done   <= 1'b0;
      fail   <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      done   <= 1'b0;
      fail   <= 1'b0;
    end else begin
      fail <= fail | (|mismatch);
      if (compare_last) begin
        active <= 1'b0;
        done   <= 1'b1;
      end
    end
  end

endmodule
