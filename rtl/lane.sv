// Segment lane: page buffers, line analyzer, LZ probe and report queue.
module lane #(
  parameter LANES = 8,
  parameter LANE_INDEX = 0
) (
  input                       clk,
  input                       rst,
  input                       scan_en,
  input                       test_mode,

  input                       word_valid,
  input  [$clog2(LANES)-1:0]  word_lane,
  input  [6:0]                word_index,
  input  [63:0]               word_data,
  input                       word_first,
  input                       word_last,

  output                      lane_free,

  output                      report_valid,
  input                       report_ready,
  output                      report_zero,
  output                      report_same,
  output [63:0]               report_value,
  output [10:0]               report_bdi,
  output [10:0]               report_lz,

  output                      busy,

  input                       bist_mode,
  input                       bist_start,
  output [2:0]                bist_done,
  output [2:0]                bist_fail
);

  localparam int LANE_BITS = $clog2(LANES);

  // RESET
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // WORD INPUT
  logic        word_mine;
  logic        mine_q;              // word registers hold a word of this lane
  logic        input_clock;
  logic [63:0] word_data_q;
  logic [6:0]  word_index_q;
  logic        word_first_q;
  logic        word_last_q;

  assign word_mine = word_valid & (word_lane == LANE_BITS'(LANE_INDEX));

  always_ff @(posedge clk) begin
    if (rst_q)
      mine_q <= 1'b0;
    else
      mine_q <= word_mine;
  end

  clock_gate u_input_gate (
    .clk      (clk),
    .enable   (word_mine),
    .scan_en  (scan_en),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    word_data_q <= word_data;
    word_index_q <= word_index;
    word_first_q <= word_first;
    word_last_q <= word_last;
  end

  // LANE CLOCK
  // The lane gate drives the pipeline gates below it, so its enable is a
  // register set one cycle ahead from every source of work. The word bus
  // input counts because a word registered here needs the lane clock on the
  // following edge.
  logic lane_enable_q;
  logic lane_enable_next;
  logic lane_clock;
  logic probe_busy;
  logic analyzer_busy;
  logic [2:0] ram_busy;
  logic [1:0] landed;

  assign lane_enable_next = word_mine | mine_q | (|landed) | probe_busy | analyzer_busy | (|ram_busy) | bist_mode;

  always_ff @(posedge clk) begin
    if (rst_q)
      lane_enable_q <= 1'b1;
    else
      lane_enable_q <= lane_enable_next;
  end

  clock_gate u_lane_gate (
    .clk      (clk),
    .enable   (lane_enable_q | rst_q),
    .scan_en  (scan_en),
    .gated_clk(lane_clock)
  );

  // SEGMENT STATE
  // Segments alternate between the two buffers. A buffer is occupied from its
  // first word until its report is filled, landed from its last word until its
  // probe starts.
  logic       write_buffer;
  logic [1:0] occupied;
  logic [1:0] head_written;
  logic [1:0] segment_landed;
  logic       probe_start;
  logic       probe_start_buffer;
  logic       probe_done;
  logic       probe_done_buffer;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_segment
    assign segment_landed[buffer] = landed[buffer] | (mine_q & word_last_q & (write_buffer == buffer));

    always_ff @(posedge lane_clock) begin
      if (rst_q) begin
        occupied[buffer] <= 1'b0;
        landed[buffer] <= 1'b0;
        head_written[buffer] <= 1'b0;
      end else begin
        if (mine_q & word_first_q & (write_buffer == buffer))
          occupied[buffer] <= 1'b1;
        else if (probe_done & (probe_done_buffer == buffer))
          occupied[buffer] <= 1'b0;
        if (probe_start & (probe_start_buffer == buffer))
          landed[buffer] <= 1'b0;
        else if (mine_q & word_last_q & (write_buffer == buffer))
          landed[buffer] <= 1'b1;
        if (probe_start & (probe_start_buffer == buffer))
          head_written[buffer] <= 1'b0;
        else if (mine_q & word_first_q & (write_buffer == buffer))
          head_written[buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge lane_clock) begin
    if (rst_q)
      write_buffer <= 1'b0;
    else if (mine_q & word_last_q)
      write_buffer <= ~write_buffer;
  end

  // PAGE BUFFERS
  logic [1:0]  buffer_read_enable;
  logic [6:0]  buffer_read_address;
  logic [63:0] buffer_read_data [2];
  logic [1:0]  bist_write_enable;
  logic [6:0]  bist_write_address [2];
  logic [63:0] bist_write_data [2];
  logic [1:0]  bist_read_enable;
  logic [6:0]  bist_read_address [2];

  lane_buffer_ram u_buffer_0 (
    .clk               (lane_clock),
    .rst               (rst_q),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .bist_mode         (bist_mode),
    .write_enable      (mine_q & ~write_buffer),
    .write_address     (word_index_q),
    .write_data        (word_data_q),
    .read_enable       (buffer_read_enable[0]),
    .read_address      (buffer_read_address),
    .read_data         (buffer_read_data[0]),
    .bist_write_enable (bist_write_enable[0]),
    .bist_write_address(bist_write_address[0]),
    .bist_write_data   (bist_write_data[0]),
    .bist_read_enable  (bist_read_enable[0]),
    .bist_read_address (bist_read_address[0]),
    .busy              (ram_busy[0])
  );

  lane_buffer_ram u_buffer_1 (
    .clk               (lane_clock),
    .rst               (rst_q),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .bist_mode         (bist_mode),
    .write_enable      (mine_q & write_buffer),
    .write_address     (word_index_q),
    .write_data        (word_data_q),
    .read_enable       (buffer_read_enable[1]),
    .read_address      (buffer_read_address),
    .read_data         (buffer_read_data[1]),
    .bist_write_enable (bist_write_enable[1]),
    .bist_write_address(bist_write_address[1]),
    .bist_write_data   (bist_write_data[1]),
    .bist_read_enable  (bist_read_enable[1]),
    .bist_read_address (bist_read_address[1]),
    .busy              (ram_busy[1])
  );

  // HASH TABLE
  logic        table_read_enable;
  logic [5:0]  table_read_address;
  logic [63:0] table_read_data;
  logic        table_write_enable;
  logic [5:0]  table_write_address;
  logic [63:0] table_write_data;
  logic        bist_table_write_enable;
  logic [5:0]  bist_table_write_address;
  logic [63:0] bist_table_write_data;
  logic        bist_table_read_enable;
  logic [5:0]  bist_table_read_address;

  hash_table_ram u_hash_table (
    .clk               (lane_clock),
    .rst               (rst_q),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .bist_mode         (bist_mode),
    .write_enable      (table_write_enable),
    .write_address     (table_write_address),
    .write_data        (table_write_data),
    .read_enable       (table_read_enable),
    .read_address      (table_read_address),
    .read_data         (table_read_data),
    .bist_write_enable (bist_table_write_enable),
    .bist_write_address(bist_table_write_address),
    .bist_write_data   (bist_table_write_data),
    .bist_read_enable  (bist_table_read_enable),
    .bist_read_address (bist_table_read_address),
    .busy              (ram_busy[2])
  );

  // LINE ANALYZER
  logic [10:0] segment_size;
  logic        segment_zero;
  logic        segment_same;
  logic [63:0] segment_value;

  line_analyzer u_line_analyzer (
    .clk          (lane_clock),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .word_valid   (mine_q),
    .word_data    (word_data_q),
    .word_position(word_index_q[2:0]),
    .word_first   (word_first_q),
    .word_bank    (write_buffer),
    .report_bank  (probe_done_buffer),
    .segment_size (segment_size),
    .segment_zero (segment_zero),
    .segment_same (segment_same),
    .segment_value(segment_value),
    .busy         (analyzer_busy)
  );

  // LZ PROBE
  logic        entry_free;
  logic [10:0] probe_cost;

  lz_probe #(
    .LANES(LANES)
  ) u_lz_probe (
    .clk                (lane_clock),
    .rst                (rst_q),
    .scan_en            (scan_en),
    .segment_landed     (segment_landed),
    .head_written       (head_written),
    .entry_free         (entry_free),
    .start              (probe_start),
    .start_buffer       (probe_start_buffer),
    .buffer_read_enable (buffer_read_enable),
    .buffer_read_address(buffer_read_address),
    .buffer_0_read_data (buffer_read_data[0]),
    .buffer_1_read_data (buffer_read_data[1]),
    .table_read_enable  (table_read_enable),
    .table_read_address (table_read_address),
    .table_write_enable (table_write_enable),
    .table_write_address(table_write_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .done               (probe_done),
    .done_buffer        (probe_done_buffer),
    .cost               (probe_cost),
    .busy               (probe_busy)
  );

  // REPORT QUEUE
  // A probe reserves an entry when it starts and fills it when its pipeline
  // drains. The head entry drives the report outputs.
  localparam int REPORT_BITS = 1 + 1 + 64 + 11 + 11;

  logic                   head_valid;
  logic                   tail_valid;
  logic [1:0]             reserved;
  logic                   report_pop;
  logic                   fill_head;
  logic                   fill_tail;
  logic                   head_load;
  logic                   head_clock;
  logic                   tail_clock;
  logic [REPORT_BITS-1:0] fill_entry;
  logic [REPORT_BITS-1:0] head_entry;
  logic [REPORT_BITS-1:0] tail_entry;

  assign report_pop = head_valid & report_ready;
  assign fill_head = probe_done & (~head_valid | (report_pop & ~tail_valid));
  assign fill_tail = probe_done & ~fill_head;
  assign head_load = fill_head | (report_pop & tail_valid);
  assign entry_free = reserved != 2'd2;
  assign fill_entry = {segment_zero, segment_same, segment_value, segment_size, probe_cost};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      reserved <= 2'd0;
    end else begin
      head_valid <= head_load | (head_valid & ~report_pop);
      tail_valid <= fill_tail | (tail_valid & ~report_pop);
      reserved <= reserved + 2'(probe_start) - 2'(report_pop);
    end
  end

  clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock)
    head_entry <= fill_head ? fill_entry : tail_entry;

  clock_gate u_tail_gate (
    .clk      (clk),
    .enable   (fill_tail),
    .scan_en  (scan_en),
    .gated_clk(tail_clock)
  );

  always_ff @(posedge tail_clock)
    tail_entry <= fill_entry;

  assign report_valid = head_valid;
  assign report_zero = head_entry[REPORT_BITS-1];
  assign report_same = head_entry[REPORT_BITS-2];
  assign report_value = head_entry[85:22];
  assign report_bdi = head_entry[21:11];
  assign report_lz = head_entry[10:0];

  // BIST ENGINES
  ram_bist #(
    .ADDR_WIDTH  (7),
    .DUAL_PORT   (1),
    .READ_LATENCY(2)
  ) u_bist_buffer_0 (
    .clk               (clk),
    .rst               (rst_q),
    .scan_en           (scan_en),
    .start             (bist_start),
    .done              (bist_done[0]),
    .fail              (bist_fail[0]),
    .bist_write_enable (bist_write_enable[0]),
    .bist_write_address(bist_write_address[0]),
    .bist_write_data   (bist_write_data[0]),
    .bist_read_enable  (bist_read_enable[0]),
    .bist_read_address (bist_read_address[0]),
    .bist_read_data    (buffer_read_data[0])
  );

  ram_bist #(
    .ADDR_WIDTH  (7),
    .DUAL_PORT   (1),
    .READ_LATENCY(2)
  ) u_bist_buffer_1 (
    .clk               (clk),
    .rst               (rst_q),
    .scan_en           (scan_en),
    .start             (bist_start),
    .done              (bist_done[1]),
    .fail              (bist_fail[1]),
    .bist_write_enable (bist_write_enable[1]),
    .bist_write_address(bist_write_address[1]),
    .bist_write_data   (bist_write_data[1]),
    .bist_read_enable  (bist_read_enable[1]),
    .bist_read_address (bist_read_address[1]),
    .bist_read_data    (buffer_read_data[1])
  );

  ram_bist #(
    .ADDR_WIDTH  (6),
    .DUAL_PORT   (1),
    .READ_LATENCY(1)
  ) u_bist_hash_table (
    .clk               (clk),
    .rst               (rst_q),
    .scan_en           (scan_en),
    .start             (bist_start),
    .done              (bist_done[2]),
    .fail              (bist_fail[2]),
    .bist_write_enable (bist_table_write_enable),
    .bist_write_address(bist_table_write_address),
    .bist_write_data   (bist_table_write_data),
    .bist_read_enable  (bist_table_read_enable),
    .bist_read_address (bist_table_read_address),
    .bist_read_data    (table_read_data)
  );

  // STATUS
  logic lane_free_q;
  logic busy_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      lane_free_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      lane_free_q <= ~occupied[write_buffer];
      busy_q <= mine_q | (|occupied) | probe_busy | head_valid | tail_valid | (reserved != 2'd0);
    end
  end

  assign lane_free = lane_free_q;
  assign busy = busy_q;

endmodule
