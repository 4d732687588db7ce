// Reduction of the lane reports of each page to a format, a cost and a size class.
module selector #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [LANES-1:0]    report_valid,
  output logic [LANES-1:0]    report_ready,
  input  logic [LANES-1:0]    report_zero,
  input  logic [LANES-1:0]    report_same,
  input  logic [64*LANES-1:0] report_value,
  input  logic [11*LANES-1:0] report_bdi,
  input  logic [11*LANES-1:0] report_lz,

  output logic                result_valid,
  input  logic                result_ready,
  output logic [2:0]          result_format,
  output logic [1:0]          result_class,
  output logic [12:0]         result_cost,
  output logic [63:0]         result_value,

  output logic                busy
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  localparam logic [2:0] FORMAT_ZERO         = 3'd0;
  localparam logic [2:0] FORMAT_SAME         = 3'd1;
  localparam logic [2:0] FORMAT_BDI          = 3'd2;
  localparam logic [2:0] FORMAT_LZ           = 3'd3;
  localparam logic [2:0] FORMAT_UNCOMPRESSED = 3'd4;

  // LOCAL RESET

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // REPORT TAKE
  // Reports are taken in lane order. The last lane's report is taken only when the result register is
  // free, so the stages behind it never stall. Lane 0 waits while a final sum is in flight because it
  // overwrites the first value.

  logic [LANE_BITS-1:0] next_lane;
  logic                 take_allowed;
  logic                 take;
  logic                 final_in_flight;

  logic        report_taken;
  logic        report_first;
  logic        report_last;
  logic        report_zero_q;
  logic        report_same_q;
  logic [63:0] report_value_q;
  logic [10:0] report_bdi_q;
  logic [10:0] report_lz_q;

  logic        sum_final;
  logic        compare_valid;
  logic        result_valid_q;

  assign final_in_flight = (report_taken & report_last) | sum_final | compare_valid;

  always_comb begin
    if (next_lane == '0) begin
      take_allowed = ~final_in_flight;
    end else if (next_lane == LAST_LANE) begin
      take_allowed = ~final_in_flight & ~result_valid_q;
    end else begin
      take_allowed = 1'b1;
    end
  end

  assign take         = report_valid[next_lane] & take_allowed & ~rst_q;
  assign report_ready = (take_allowed & ~rst_q) ? (LANES'(1) << next_lane) : '0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      next_lane    <= '0;
      report_taken <= 1'b0;
    end else begin
      report_taken <= take;
      if (take) begin
        next_lane <= next_lane + 1'b1;
      end
    end
  end

  logic report_clk;

  clock_gate u_report_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_first   <= (next_lane == '0);
    report_last    <= (next_lane == LAST_LANE);
    report_zero_q  <= report_zero[next_lane];
    report_same_q  <= report_same[next_lane];
    report_value_q <= report_value[64*next_lane +: 64];
    report_bdi_q   <= report_bdi[11*next_lane +: 11];
    report_lz_q    <= report_lz[11*next_lane +: 11];
  end

  // SUMS
  // The BDI sum starts at 32 for the line codes.

  logic        zero_all;
  logic        same_all;
  logic [63:0] first_value;
  logic [12:0] bdi_sum;
  logic [12:0] lz_sum;
  logic        sum_clk;
  logic        first_clk;

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (report_taken),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (report_taken & report_first),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_value <= report_value_q;
  end

  always_ff @(posedge sum_clk) begin
    if (report_first) begin
      zero_all <= report_zero_q;
      same_all <= report_same_q;
      bdi_sum  <= 13'd32 + 13'(report_bdi_q);
      lz_sum   <= 13'(report_lz_q);
    end else begin
      zero_all <= zero_all & report_zero_q;
      same_all <= same_all & report_same_q & (report_value_q == first_value);
      bdi_sum  <= bdi_sum + 13'(report_bdi_q);
      lz_sum   <= lz_sum + 13'(report_lz_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sum_final <= 1'b0;
    end else begin
      sum_final <= report_taken & report_last;
    end
  end

  // COMPARE
  // BDI wins a tie.

  logic        compare_zero;
  logic        compare_same;
  logic        compare_bdi;
  logic [12:0] compare_cost;
  logic        compare_clk;

  clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (sum_final),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_zero <= zero_all;
    compare_same <= same_all;
    compare_bdi  <= (bdi_sum <= lz_sum);
    compare_cost <= (bdi_sum <= lz_sum) ? bdi_sum : lz_sum;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= sum_final;
    end
  end

  // FORMAT AND CLASS

  logic [2:0]  format_next;
  logic [1:0]  class_next;
  logic [12:0] cost_next;
  logic [63:0] value_next;

  always_comb begin
    class_next = 2'd0;
    value_next = '0;
    cost_next  = compare_cost;
    if (compare_zero) begin
      format_next = FORMAT_ZERO;
      cost_next   = 13'd0;
    end else if (compare_same) begin
      format_next = FORMAT_SAME;
      cost_next   = 13'd8;
      value_next  = first_value;
    end else if (compare_cost > 13'd3072) begin
      format_next = FORMAT_UNCOMPRESSED;
    end else begin
      format_next = compare_bdi ? FORMAT_BDI : FORMAT_LZ;
      if (compare_cost <= 13'd512) begin
        class_next = 2'd0;
      end else if (compare_cost <= 13'd1024) begin
        class_next = 2'd1;
      end else if (compare_cost <= 13'd2048) begin
        class_next = 2'd2;
      end else begin
        class_next = 2'd3;
      end
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (compare_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_format <= format_next;
    result_class  <= class_next;
    result_cost   <= cost_next;
    result_value  <= value_next;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= compare_valid | (result_valid_q & ~result_ready);
    end
  end

  assign result_valid = result_valid_q;

  assign busy = (next_lane != '0) | report_taken | sum_final | compare_valid | result_valid_q;

endmodule
