`timescale 1ns / 1ps

module line_analyzer_tb;

  typedef logic [63:0] line_t [8];

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE
  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic [2:0]  word_position = '0;
  logic        word_first = 1'b0;
  logic        word_bank = 1'b0;
  logic        report_bank = 1'b0;
  logic [10:0] segment_size;
  logic        segment_zero;
  logic        segment_same;
  logic [63:0] segment_value;
  logic        busy;

  line_analyzer dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_position(word_position),
    .word_first   (word_first),
    .word_bank    (word_bank),
    .report_bank  (report_bank),
    .segment_size (segment_size),
    .segment_zero (segment_zero),
    .segment_same (segment_same),
    .segment_value(segment_value),
    .busy         (busy)
  );

  `include "lane_reference.svh"

  // LINE GENERATION
  // Elements are the base plus a delta picked at or just beyond the edges of
  // the range under test, wrapped at the element width.
  function automatic longint edge_delta(input int delta_bytes);
    longint low;
    longint high;
    low = -(longint'(1) << (8 * delta_bytes - 1));
    high = (longint'(1) << (8 * delta_bytes - 1)) - 1;
    case ($urandom_range(7))
      0: return low;
      1: return high;
      2: return low - 1;
      3: return high + 1;
      4: return 0;
      5: return longint'($urandom_range(255)) - 128;
      6: return low + 1;
      default: return high - 1;
    endcase
  endfunction

  function automatic logic [63:0] random_base();
    case ($urandom_range(5))
      0: return 64'h7fff_ffff_ffff_ff80;
      1: return 64'hffff_ffff_ffff_ffff;
      2: return 64'h8000_0000_0000_0000;
      3: return 64'h0000_0000_0000_0000;
      4: return {16'h7fff, 16'h8000, 16'hffff, 16'h0000};
      default: return {$urandom, $urandom};
    endcase
  endfunction

  // One element in a line holds the edge value and the others stay well
  // inside, so the line sits right at the edge of the tested encoding.
  function automatic line_t edge_line(input int base_bytes, input int delta_bytes);
    line_t line;
    logic [63:0] base;
    logic [63:0] mask;
    logic [63:0] element;
    int          elements;
    int          edge_element;
    logic [7:0]  bytes [64];

    base = random_base();
    mask = (base_bytes == 8) ? '1 : ((64'd1 << (8 * base_bytes)) - 1);
    elements = 64 / base_bytes;
    edge_element = $urandom_range(elements - 1);
    for (int index = 0; index < elements; index++) begin
      if (index == 0)
        element = base & mask;
      else if (index == edge_element || $urandom_range(3) == 0)
        element = (base + 64'(edge_delta(delta_bytes))) & mask;
      else
        element = (base + 64'(longint'($urandom_range(31)) - 16)) & mask;
      for (int lane_byte = 0; lane_byte < base_bytes; lane_byte++)
        bytes[index * base_bytes + lane_byte] = element[8*lane_byte +: 8];
    end
    for (int word = 0; word < 8; word++)
      for (int lane_byte = 0; lane_byte < 8; lane_byte++)
        line[word][8*lane_byte +: 8] = bytes[8*word + lane_byte];
    return line;
  endfunction

  function automatic line_t filled_line(input logic [63:0] value);
    line_t line;
    for (int word = 0; word < 8; word++)
      line[word] = value;
    return line;
  endfunction

  function automatic line_t random_line();
    line_t line;
    for (int word = 0; word < 8; word++)
      line[word] = {$urandom, $urandom};
    return line;
  endfunction

  // STIMULUS
  // Words change on the falling edge.
  task automatic send_line(input line_t line, input bit first, input bit bank, input bit gaps);
    for (int word = 0; word < 8; word++) begin
      if (gaps)
        while ($urandom_range(3) == 0)
          @(negedge clk);
      word_valid = 1'b1;
      word_data = line[word];
      word_position = 3'(word);
      word_first = first && word == 0;
      word_bank = bank;
      @(negedge clk);
      word_valid = 1'b0;
    end
  endtask

  // CHECKS
  int checked = 0;
  int failures = 0;
  int sizes_seen [int];

  task automatic check_bank(input bit bank, input int size, input bit zero, input bit same, input logic [63:0] value, input string name);
    report_bank = bank;
    #0.1;
    if (segment_size !== 11'(size) || segment_zero !== zero || segment_same !== same || segment_value !== value) begin
      $error("%s: size %0d zero %b same %b value %h, expected %0d %b %b %h", name, segment_size, segment_zero, segment_same, segment_value, size, zero, same, value);
      failures++;
    end
    checked++;
  endtask

  // One line a segment, alternating banks, so every line size is checked.
  task automatic single_line(input line_t line, input bit bank, input string name);
    int  size;
    bit  zero;
    bit  same;
    size = reference_line_size(line);
    sizes_seen[size] = 1;
    zero = size == 0;
    same = 1;
    for (int word = 0; word < 8; word++)
      if (line[word] != line[0])
        same = 0;
    send_line(line, 1, bank, 0);
    repeat (3) @(negedge clk);
    check_bank(bank, size, zero, same, line[0], name);
  endtask

  task automatic segment_run(input int lines, input bit bank, input int kind, input bit gaps);
    line_t line;
    int    size;
    bit    zero;
    bit    same;
    logic [63:0] value;
    size = 0;
    zero = 1;
    same = 1;
    for (int index = 0; index < lines; index++) begin
      case (kind)
        0: line = filled_line(64'd0);
        1: line = filled_line(64'h0123_4567_89ab_cdef);
        2: line = edge_line(2 << $urandom_range(2), 1 << $urandom_range(2));
        default: line = random_line();
      endcase
      if (kind <= 1 && index == lines - 1 && $urandom_range(1) == 0)
        line[7][8*$urandom_range(7) +: 8] ^= 8'h01;
      if (index == 0)
        value = line[0];
      for (int word = 0; word < 8; word++) begin
        if (line[word] != 64'd0)
          zero = 0;
        if (line[word] != value)
          same = 0;
      end
      size += reference_line_size(line);
      send_line(line, index == 0, bank, gaps);
    end
    repeat (3) @(negedge clk);
    check_bank(bank, size, zero, same, value, $sformatf("segment of %0d lines, kind %0d", lines, kind));
  endtask

  // SEQUENCE
  initial begin
    bit bank;
    bank = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    single_line(filled_line(64'd0), bank, "zero line");
    bank = ~bank;
    single_line(filled_line(64'hdead_beef_0000_0001), bank, "repeat line");
    bank = ~bank;
    for (int base_bytes = 2; base_bytes <= 8; base_bytes *= 2) begin
      for (int delta_bytes = 1; delta_bytes < base_bytes && delta_bytes <= 4; delta_bytes *= 2) begin
        for (int trial = 0; trial < 150; trial++) begin
          single_line(edge_line(base_bytes, delta_bytes), bank, $sformatf("base %0d delta %0d edge line", base_bytes, delta_bytes));
          bank = ~bank;
        end
      end
    end
    for (int trial = 0; trial < 20; trial++) begin
      single_line(random_line(), bank, "random line");
      bank = ~bank;
    end

    // A finished bank holds its totals while the other bank fills.
    for (int trial = 0; trial < 24; trial++) begin
      segment_run((trial % 2 == 0) ? 8 : 16, bank, trial % 4, trial % 3 == 0);
      bank = ~bank;
    end

    begin
      line_t line;
      line = edge_line(8, 1);
      send_line(line, 1, 0, 0);
      send_line(filled_line(64'd0), 1, 1, 0);
      repeat (3) @(negedge clk);
      check_bank(0, reference_line_size(line), 0, 0, line[0], "bank 0 held");
      check_bank(1, 0, 1, 1, 64'd0, "bank 1 beside it");
    end

    foreach (sizes_seen[size])
      $display("line_analyzer_tb: line size %0d seen", size);
    if (sizes_seen.num() != 9) begin
      $error("only %0d of the 9 line sizes were produced", sizes_seen.num());
      failures++;
    end
    $display("line_analyzer_tb: %0d passed, %0d failed", checked - failures, failures);
    if (failures != 0)
      $fatal(1, "line_analyzer_tb failed");
    $finish;
  end

endmodule
