// Page compression format selector of one tiering engine.
module format_selector #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [511:0] ingress_data,
  input  logic [15:0]  ingress_tag,
  input  logic [1:0]   ingress_type,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,

  input  logic         free_valid,
  output logic         free_ready,
  input  logic [63:0]  free_data,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int MACROS = 3 * LANES + 2;
  localparam int WEST_LANES = LANES / 2;

  // RESETS

  logic rst_n_sync;
  logic core_rst;
  logic tap_rst_n;

  sync_2ff u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_rst <= ~rst_n_sync;
  end

  reset_sync u_trst_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .rst_n_out (tap_rst_n)
  );

  // INGRESS

  logic                 word_valid;
  logic [LANE_BITS-1:0] word_lane;
  logic [6:0]           word_index;
  logic [63:0]          word_data;
  logic                 word_first;
  logic                 word_last;
  logic [LANES-1:0]     lane_free;

  logic        order_valid;
  logic        order_ready;
  logic [1:0]  order_kind;
  logic [15:0] order_tag;
  logic [7:0]  order_address;
  logic [63:0] order_wdata;

  logic fill_done;
  logic ingress_hold;
  logic page_open;
  logic ingress_busy;

  ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_data  (ingress_data),
    .ingress_tag   (ingress_tag),
    .ingress_type  (ingress_type),
    .word_valid    (word_valid),
    .word_lane     (word_lane),
    .word_index    (word_index),
    .word_data     (word_data),
    .word_first    (word_first),
    .word_last     (word_last),
    .lane_free     (lane_free),
    .order_valid   (order_valid),
    .order_ready   (order_ready),
    .order_kind    (order_kind),
    .order_tag     (order_tag),
    .order_address (order_address),
    .order_wdata   (order_wdata),
    .fill_done     (fill_done),
    .bist_hold     (ingress_hold),
    .page_open     (page_open),
    .busy          (ingress_busy)
  );

  // WORD BUS MIDWAY STAGE
  // One copy serves the west lanes and one the east lanes, each placed
  // halfway along its half of the bus.

  for (genvar side = 0; side < 2; side++) begin : gen_bus_stage
    logic                 side_select;
    logic                 side_valid;
    logic                 stage_clk;
    logic                 half_valid;
    logic [LANE_BITS-1:0] half_lane;
    logic [6:0]           half_index;
    logic [63:0]          half_data;
    logic                 half_first;
    logic                 half_last;

    if (side == 0) begin : gen_west
      assign side_select = word_lane < LANE_BITS'(WEST_LANES);
    end else begin : gen_east
      assign side_select = word_lane >= LANE_BITS'(WEST_LANES);
    end

    assign side_valid = word_valid & side_select;

    clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (side_valid),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (core_rst) begin
        half_valid <= 1'b0;
      end else begin
        half_valid <= side_valid;
      end
    end

    always_ff @(posedge stage_clk) begin
      half_lane  <= word_lane;
      half_index <= word_index;
      half_data  <= word_data;
      half_first <= word_first;
      half_last  <= word_last;
    end
  end

  // LANES

  logic [LANES-1:0]      report_valid;
  logic [LANES-1:0]      report_ready;
  logic [LANES-1:0]      report_zero;
  logic [LANES-1:0]      report_same;
  logic [64*LANES-1:0]   report_value;
  logic [11*LANES-1:0]   report_bdi;
  logic [11*LANES-1:0]   report_lz;
  logic [LANES-1:0]      lane_busy;
  logic [MACROS-1:0]     engine_done;
  logic [MACROS-1:0]     engine_fail;

  logic bist_mode;
  logic bist_start;

  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    localparam int SIDE = (j < WEST_LANES) ? 0 : 1;

    lane #(
      .LANES      (LANES),
      .LANE_INDEX (j)
    ) u_lane (
      .clk          (clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .word_valid   (gen_bus_stage[SIDE].half_valid),
      .word_lane    (gen_bus_stage[SIDE].half_lane),
      .word_index   (gen_bus_stage[SIDE].half_index),
      .word_data    (gen_bus_stage[SIDE].half_data),
      .word_first   (gen_bus_stage[SIDE].half_first),
      .word_last    (gen_bus_stage[SIDE].half_last),
      .lane_free    (lane_free[j]),
      .report_valid (report_valid[j]),
      .report_ready (report_ready[j]),
      .report_zero  (report_zero[j]),
      .report_same  (report_same[j]),
      .report_value (report_value[64*j +: 64]),
      .report_bdi   (report_bdi[11*j +: 11]),
      .report_lz    (report_lz[11*j +: 11]),
      .busy         (lane_busy[j]),
      .bist_mode    (bist_mode),
      .bist_start   (bist_start),
      .bist_done    (engine_done[3*j +: 3]),
      .bist_fail    (engine_fail[3*j +: 3])
    );
  end

  // SELECTOR

  logic        result_valid;
  logic        result_ready;
  logic [2:0]  result_format;
  logic [1:0]  result_class;
  logic [12:0] result_cost;
  logic [63:0] result_value;
  logic        selector_busy;

  selector #(
    .LANES (LANES)
  ) u_selector (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .report_zero   (report_zero),
    .report_same   (report_same),
    .report_value  (report_value),
    .report_bdi    (report_bdi),
    .report_lz     (report_lz),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_format (result_format),
    .result_class  (result_class),
    .result_cost   (result_cost),
    .result_value  (result_value),
    .busy          (selector_busy)
  );

  // ALLOCATOR AND REGISTERS

  logic         push_valid;
  logic         push_ready;
  logic [127:0] push_data;

  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [63:0] reg_wdata;
  logic [63:0] reg_rdata;
  logic        reg_error;
  logic [63:0] region_number;
  logic [55:0] region_size;
  logic [55:0] free_count;

  logic page_done;
  logic stale_free;
  logic invalid_free;
  logic reserved_beat;
  logic allocator_busy;
  logic free_hold;

  allocator #(
    .LANES (LANES)
  ) u_allocator (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .order_valid   (order_valid),
    .order_ready   (order_ready),
    .order_kind    (order_kind),
    .order_tag     (order_tag),
    .order_address (order_address),
    .order_wdata   (order_wdata),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_format (result_format),
    .result_class  (result_class),
    .result_cost   (result_cost),
    .result_value  (result_value),
    .free_valid    (free_valid),
    .free_ready    (free_ready),
    .free_data     (free_data),
    .free_hold     (free_hold),
    .push_valid    (push_valid),
    .push_ready    (push_ready),
    .push_data     (push_data),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .region_number (region_number),
    .region_size   (region_size),
    .free_count    (free_count),
    .page_done     (page_done),
    .stale_free    (stale_free),
    .invalid_free  (invalid_free),
    .reserved_beat (reserved_beat),
    .fill_done     (fill_done),
    .busy          (allocator_busy),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (engine_done[3*LANES +: 2]),
    .bist_fail     (engine_fail[3*LANES +: 2])
  );

  config_regs #(
    .LANES (LANES)
  ) u_config_regs (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .region_number (region_number),
    .region_size   (region_size),
    .free_count    (free_count),
    .page_done     (page_done),
    .stale_free    (stale_free),
    .invalid_free  (invalid_free),
    .reserved_beat (reserved_beat)
  );

  // EGRESS

  logic egress_empty;

  egress u_egress (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_data  (push_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .empty      (egress_empty)
  );

  // TEST ACCESS AND BIST

  logic              bist_request;
  logic              status_done;
  logic [MACROS-1:0] status_fail;
  logic              datapath_busy;

  // The busy flags come from every lane along the block, so their sum is
  // registered once ahead of bist_control, which waits for 16 quiet cycles.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      datapath_busy <= 1'b1;
    end else begin
      datapath_busy <= ingress_busy | (|lane_busy) | selector_busy | allocator_busy;
    end
  end

  bist_control #(
    .LANES (LANES)
  ) u_bist_control (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .bist_request  (bist_request),
    .fill_done     (fill_done),
    .page_open     (page_open),
    .datapath_busy (datapath_busy),
    .egress_empty  (egress_empty),
    .ingress_hold  (ingress_hold),
    .free_hold     (free_hold),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .engine_done   (engine_done),
    .engine_fail   (engine_fail),
    .status_done   (status_done),
    .status_fail   (status_fail)
  );

  tap_controller #(
    .LANES (LANES)
  ) u_tap (
    .tck          (tck),
    .trst_n       (tap_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (bist_request),
    .status_done  (status_done),
    .status_fail  (status_fail)
  );

  // SCAN
  // Chains are stitched in the layout; until then the outputs are tied low.

  assign scan_out = 16'b0;

endmodule
