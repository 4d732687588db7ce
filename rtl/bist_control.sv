// BIST sequencer that drains the datapath, starts the RAM engines and holds their result.
module bist_control #(
  parameter  int LANES  = 8,
  localparam int MACROS = 3 * LANES + 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              bist_request,
  input  logic              fill_done,
  input  logic              page_open,
  input  logic              datapath_busy,
  input  logic              egress_empty,
  output logic              ingress_hold,
  output logic              free_hold,
  output logic              bist_mode,
  output logic              bist_start,
  input  logic [MACROS-1:0] engine_done,
  input  logic [MACROS-1:0] engine_fail,
  output logic              status_done,
  output logic [MACROS-1:0] status_fail
);

  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    DRAIN      = 3'd1,                  // ports held, waiting for the datapath to empty
    SWITCH     = 3'd2,                  // wrappers switched to the engines
    RUN        = 3'd3,
    FINISHED   = 3'd4
  } bist_state_t;

  // LOCAL RESET

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // REQUEST
  // The edge register resets to 1 to keep a request that is still high from
  // before a core reset from starting another run.

  logic request_sync;
  logic request_q;
  logic request_rise;
  logic request_pending;
  logic accept;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (request_sync)
  );

  assign request_rise = request_sync & ~request_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      request_q       <= 1'b1;
      request_pending <= 1'b0;
    end else begin
      request_q       <= request_sync;
      request_pending <= request_rise | (request_pending & ~accept);
    end
  end

  // DRAIN CONDITION
  // The quiet condition must hold for a full count of the wait counter, so
  // that a one-cycle gap while work passes between units is not taken as empty.

  bist_state_t state;
  logic        quiet_q;
  logic [3:0]  wait_count;
  logic        wait_full;

  always_ff @(posedge clk) begin
    quiet_q <= ~page_open & ~datapath_busy & egress_empty;
  end

  assign wait_full = &wait_count;
  assign accept    = request_pending & fill_done & ((state == IDLE) | (state == FINISHED));

  // SEQUENCE

  logic all_done_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      state        <= IDLE;
      wait_count   <= '0;
      ingress_hold <= 1'b0;
      free_hold    <= 1'b0;
      bist_mode    <= 1'b0;
      bist_start   <= 1'b0;
      status_done  <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        // The free port is held from the start, because a steady stream of
        // frees would keep the allocator busy and the drain would never end.
        IDLE, FINISHED: begin
          if (accept) begin
            state        <= DRAIN;
            wait_count   <= '0;
            ingress_hold <= 1'b1;
            free_hold    <= 1'b1;
            status_done  <= 1'b0;
          end
        end
        DRAIN: begin
          wait_count <= quiet_q ? wait_count + 4'd1 : '0;
          if (quiet_q && wait_full) begin
            state     <= SWITCH;
            bist_mode <= 1'b1;
          end
        end
        SWITCH: begin
          wait_count <= wait_count + 4'd1;
          if (wait_full) begin
            state      <= RUN;
            bist_start <= 1'b1;
          end
        end
        RUN: begin
          // Done bits of the previous run are ignored until the counter is
          // full, because the engines clear them a few cycles after the start.
          if (!wait_full) begin
            wait_count <= wait_count + 4'd1;
          end else if (all_done_q) begin
            state       <= FINISHED;
            status_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ENGINE RESULTS
  // These registers only run while the engines do.

  logic              result_clk;
  logic [MACROS-1:0] engine_done_q;
  logic [MACROS-1:0] engine_fail_q;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    ((state == RUN) | rst_q),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    engine_done_q <= engine_done;
    engine_fail_q <= engine_fail;
  end

  // The fail bits change only in the cycle where done rises. The TAP takes
  // them whenever its synchronized copy of done is high.
  always_ff @(posedge result_clk) begin
    if (rst_q) begin
      all_done_q  <= 1'b0;
      status_fail <= '0;
    end else begin
      all_done_q <= &engine_done_q;
      if (state == RUN && wait_full && all_done_q) begin
        status_fail <= engine_fail_q;
      end
    end
  end

endmodule
