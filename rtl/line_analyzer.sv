// Base-delta, zero and same-value judgement of the lines of a lane's segment.
module line_analyzer (
  input         clk,
  input         rst,
  input         scan_en,

  input         word_valid,
  input  [63:0] word_data,
  input  [2:0]  word_position,     // word within its line
  input         word_first,        // first word of a segment
  input         word_bank,         // buffer the segment is written to

  input         report_bank,
  output [10:0] segment_size,      // sum of the segment's line sizes
  output        segment_zero,
  output        segment_same,
  output [63:0] segment_value,     // first word of the segment

  output        busy
);

  // LINE BASE AND SEGMENT VALUE
  logic        base_clock;
  logic [63:0] line_base;
  logic [1:0]  value_enable;
  logic [1:0]  value_clock;
  logic [63:0] first_value_0;
  logic [63:0] first_value_1;

  clock_gate u_base_gate (
    .clk      (clk),
    .enable   (word_valid & (word_position == 3'd0)),
    .scan_en  (scan_en),
    .gated_clk(base_clock)
  );

  always_ff @(posedge base_clock)
    line_base <= word_data;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_value
    assign value_enable[bank] = word_valid & word_first & (word_bank == bank);

    clock_gate u_value_gate (
      .clk      (clk),
      .enable   (value_enable[bank]),
      .scan_en  (scan_en),
      .gated_clk(value_clock[bank])
    );
  end

  always_ff @(posedge value_clock[0])
    first_value_0 <= word_data;

  always_ff @(posedge value_clock[1])
    first_value_1 <= word_data;

  // DIFFERENCES
  // Each element minus the line's first element of the same width, wrapped at
  // that width. Only the bits that decide the fit are kept.
  logic [63:0] difference_wide;
  logic [31:0] difference_high;
  logic [15:0] difference_narrow [1:3];

  assign difference_wide = word_data - line_base;
  assign difference_high = word_data[63:32] - line_base[31:0];
  for (genvar element = 1; element < 4; element++) begin : gen_narrow
    assign difference_narrow[element] = word_data[16*element +: 16] - line_base[15:0];
  end

  // STAGE 1
  logic        s1_valid;
  logic        s1_clock;
  logic [63:7] s1_wide;
  logic [31:7] s1_high;
  logic [15:7] s1_narrow [1:3];
  logic        s1_line_start;
  logic        s1_line_end;
  logic        s1_first;
  logic        s1_bank;
  logic        s1_zero;
  logic        s1_repeat;
  logic        s1_same;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= word_valid;
  end

  clock_gate u_s1_gate (
    .clk      (clk),
    .enable   (word_valid),
    .scan_en  (scan_en),
    .gated_clk(s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_wide <= difference_wide[63:7];
    s1_high <= difference_high[31:7];
    for (int element = 1; element < 4; element++)
      s1_narrow[element] <= difference_narrow[element][15:7];
    s1_line_start <= word_position == 3'd0;
    s1_line_end <= word_position == 3'd7;
    s1_first <= word_first;
    s1_bank <= word_bank;
    s1_zero <= word_data == 64'd0;
    s1_repeat <= word_data == line_base;
    s1_same <= word_first | (word_data == (word_bank ? first_value_1 : first_value_0));
  end

  // FIT OF THE FIRST WORD
  // The first word is compared with itself in the cycle after it becomes the
  // base, which keeps a multiplexer off the subtractors above. Its upper
  // elements must fit the 4-byte and 2-byte bases as well.
  logic [31:0] self_high;
  logic [15:0] self_narrow [1:3];
  logic        self_pending;
  logic [2:0]  self_fit;           // base 4 delta 1, base 4 delta 2, base 2 delta 1

  assign self_high = line_base[63:32] - line_base[31:0];
  for (genvar element = 1; element < 4; element++) begin : gen_self
    assign self_narrow[element] = line_base[16*element +: 16] - line_base[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      self_pending <= 1'b0;
    else
      self_pending <= word_valid & (word_position == 3'd0);
  end

  always_ff @(posedge clk) begin
    if (self_pending) begin
      self_fit[0] <= (&self_high[31:7]) | ~(|self_high[31:7]);
      self_fit[1] <= (&self_high[31:15]) | ~(|self_high[31:15]);
      self_fit[2] <= ((&self_narrow[1][15:7]) | ~(|self_narrow[1][15:7])) & ((&self_narrow[2][15:7]) | ~(|self_narrow[2][15:7])) & ((&self_narrow[3][15:7]) | ~(|self_narrow[3][15:7]));
    end
  end

  // FIT OF ONE WORD
  // A difference fits a signed range of 2^(k+1) values when its bits from k up
  // are all equal. The first word fits its own base everywhere but in the
  // checks above.
  localparam int ZERO = 0;
  localparam int REPEAT = 1;
  localparam int BASE8_DELTA1 = 2;
  localparam int BASE4_DELTA1 = 3;
  localparam int BASE8_DELTA2 = 4;
  localparam int BASE2_DELTA1 = 5;
  localparam int BASE4_DELTA2 = 6;
  localparam int BASE8_DELTA4 = 7;

  logic [7:0] word_fit;
  logic [3:0] narrow_fit;
  logic [7:0] line_fit;
  logic [7:0] line_fit_next;
  logic       line_first;          // the line opens its segment

  assign narrow_fit[0] = (&s1_wide[15:7]) | ~(|s1_wide[15:7]);
  for (genvar element = 1; element < 4; element++) begin : gen_narrow_fit
    assign narrow_fit[element] = (&s1_narrow[element]) | ~(|s1_narrow[element]);
  end

  assign word_fit[ZERO] = s1_zero;
  assign word_fit[REPEAT] = s1_line_start | s1_repeat;
  assign word_fit[BASE8_DELTA1] = s1_line_start | (&s1_wide[63:7]) | ~(|s1_wide[63:7]);
  assign word_fit[BASE8_DELTA2] = s1_line_start | (&s1_wide[63:15]) | ~(|s1_wide[63:15]);
  assign word_fit[BASE8_DELTA4] = s1_line_start | (&s1_wide[63:31]) | ~(|s1_wide[63:31]);
  assign word_fit[BASE4_DELTA1] = s1_line_start | (((&s1_wide[31:7]) | ~(|s1_wide[31:7])) & ((&s1_high[31:7]) | ~(|s1_high[31:7])));
  assign word_fit[BASE4_DELTA2] = s1_line_start | (((&s1_wide[31:15]) | ~(|s1_wide[31:15])) & ((&s1_high[31:15]) | ~(|s1_high[31:15])));
  assign word_fit[BASE2_DELTA1] = s1_line_start | &narrow_fit;

  assign line_fit_next = s1_line_start ? word_fit : (line_fit & word_fit);

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      line_fit <= line_fit_next;
      if (s1_line_start)
        line_first <= s1_first;
    end
  end

  // LINE SIZE
  logic [6:0] line_size;
  logic [7:0] line_fit_final;

  assign line_fit_final = line_fit_next & {1'b1, self_fit[1], self_fit[2], 1'b1, self_fit[0], 3'b111};

  always_comb begin
    if (line_fit_final[ZERO])
      line_size = 7'd0;
    else if (line_fit_final[REPEAT])
      line_size = 7'd8;
    else if (line_fit_final[BASE8_DELTA1])
      line_size = 7'd16;
    else if (line_fit_final[BASE4_DELTA1])
      line_size = 7'd20;
    else if (line_fit_final[BASE8_DELTA2])
      line_size = 7'd24;
    else if (line_fit_final[BASE2_DELTA1])
      line_size = 7'd34;
    else if (line_fit_final[BASE4_DELTA2])
      line_size = 7'd36;
    else if (line_fit_final[BASE8_DELTA4])
      line_size = 7'd40;
    else
      line_size = 7'd64;
  end

  // STAGE 2
  logic       s2_valid;
  logic [6:0] s2_size;
  logic       s2_first;
  logic       s2_bank;

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid & s1_line_end;
  end

  always_ff @(posedge clk) begin
    if (s1_valid & s1_line_end) begin
      s2_size <= line_size;
      s2_first <= line_first;
      s2_bank <= s1_bank;
    end
  end

  // SEGMENT TOTALS
  logic [10:0] size_total [2];
  logic [1:0]  zero_total;
  logic [1:0]  same_total;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_total
    always_ff @(posedge clk) begin
      if (s2_valid & (s2_bank == bank))
        size_total[bank] <= (s2_first ? 11'd0 : size_total[bank]) + 11'(s2_size);
      if (s1_valid & (s1_bank == bank)) begin
        zero_total[bank] <= (s1_first | zero_total[bank]) & s1_zero;
        same_total[bank] <= (s1_first | same_total[bank]) & s1_same;
      end
    end
  end

  assign segment_size = size_total[report_bank];
  assign segment_zero = zero_total[report_bank];
  assign segment_same = same_total[report_bank];
  assign segment_value = report_bank ? first_value_1 : first_value_0;
  assign busy = s1_valid | s2_valid;

endmodule
