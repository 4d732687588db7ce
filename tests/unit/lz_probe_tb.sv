`timescale 1ns / 1ps

module lz_probe_tb;

  parameter int LANES = 8;

  localparam int SEGMENT_BYTES = 4096 / LANES;
  localparam int SEGMENT_WORDS = SEGMENT_BYTES / 8;
  localparam int MAX_SEGMENTS = 64;

  typedef logic [7:0] segment_t [SEGMENT_BYTES];

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE
  logic [1:0]  segment_landed;
  logic [1:0]  head_written;
  logic        entry_free;
  logic        start;
  logic        start_buffer;
  logic [1:0]  buffer_read_enable;
  logic [6:0]  buffer_read_address;
  logic [63:0] buffer_read_data [2];
  logic        table_read_enable;
  logic [5:0]  table_read_address;
  logic        table_write_enable;
  logic [5:0]  table_write_address;
  logic [63:0] table_write_data;
  logic [63:0] table_read_data;
  logic        done;
  logic        done_buffer;
  logic [10:0] cost;
  logic        busy;

  logic [1:0]  write_enable = 2'b00;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic        write_first = 1'b0;
  logic        write_last = 1'b0;

  lz_probe #(
    .LANES(LANES)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .segment_landed     (segment_landed),
    .head_written       (head_written),
    .entry_free         (entry_free),
    .start              (start),
    .start_buffer       (start_buffer),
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
    .done               (done),
    .done_buffer        (done_buffer),
    .cost               (cost),
    .busy               (busy)
  );

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_buffer
    lane_buffer_ram u_buffer (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (1'b0),
      .test_mode         (1'b0),
      .bist_mode         (1'b0),
      .write_enable      (write_enable[buffer]),
      .write_address     (write_address),
      .write_data        (write_data),
      .read_enable       (buffer_read_enable[buffer]),
      .read_address      (buffer_read_address),
      .read_data         (buffer_read_data[buffer]),
      .bist_write_enable (1'b0),
      .bist_write_address(7'd0),
      .bist_write_data   (64'd0),
      .bist_read_enable  (1'b0),
      .bist_read_address (7'd0),
      .busy              ()
    );
  end

  hash_table_ram u_hash_table (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .bist_mode         (1'b0),
    .write_enable      (table_write_enable),
    .write_address     (table_write_address),
    .write_data        (table_write_data),
    .read_enable       (table_read_enable),
    .read_address      (table_read_address),
    .read_data         (table_read_data),
    .bist_write_enable (1'b0),
    .bist_write_address(6'd0),
    .bist_write_data   (64'd0),
    .bist_read_enable  (1'b0),
    .bist_read_address (6'd0),
    .busy              ()
  );

  `include "lane_reference.svh"

  function automatic int reference_cost(input segment_t segment);
    logic [7:0] bytes [1024];
    for (int index = 0; index < SEGMENT_BYTES; index++)
      bytes[index] = segment[index];
    return reference_lz_cost(bytes, SEGMENT_BYTES);
  endfunction

  // SEGMENTS
  segment_t segments [MAX_SEGMENTS];
  int       expected [MAX_SEGMENTS];
  string    names [MAX_SEGMENTS];
  int       planned [MAX_SEGMENTS];
  int       segment_count = 0;

  task automatic add_segment(input segment_t segment, input string name);
    segments[segment_count] = segment;
    expected[segment_count] = reference_cost(segment);
    names[segment_count] = name;
    segment_count++;
  endtask

  function automatic segment_t random_segment(input int alphabet);
    segment_t segment;
    for (int index = 0; index < SEGMENT_BYTES; index++)
      segment[index] = (alphabet == 256) ? 8'($urandom) : 8'($urandom_range(alphabet - 1));
    return segment;
  endfunction

  function automatic segment_t filled_segment(input logic [7:0] value);
    segment_t segment;
    for (int index = 0; index < SEGMENT_BYTES; index++)
      segment[index] = value;
    return segment;
  endfunction

  function automatic segment_t periodic_segment(input int period);
    segment_t segment;
    logic [7:0] pattern [16];
    for (int index = 0; index < 16; index++)
      pattern[index] = 8'($urandom);
    for (int index = 0; index < SEGMENT_BYTES; index++)
      segment[index] = pattern[index % period];
    return segment;
  endfunction

  // Strings x and x ^ 0x41 share a hash, so they evict each other.
  function automatic segment_t collision_segment();
    segment_t segment;
    logic [31:0] first;
    logic [31:0] second;
    first = $urandom;
    second = first ^ 32'h41;
    for (int group = 0; group < SEGMENT_BYTES / 4; group++) begin
      logic [31:0] value;
      value = (($urandom_range(3) == 0) ? 32'($urandom) : ((group % 3 == 0) ? second : first));
      for (int index = 0; index < 4; index++)
        segment[4*group+index] = value[8*index +: 8];
    end
    return segment;
  endfunction

  // Blocks holding a five-byte run whose two strings share a hash but differ,
  // so that position p+1 reads the entry written by position p. Repeating
  // the block then tests that the later string won.
  function automatic segment_t forward_segment();
    segment_t segment;
    logic [39:0] run;
    logic [7:0] block [12];
    int length;
    do
      run = {8'($urandom), 32'($urandom)};
    while (reference_hash(run[31:0]) != reference_hash(run[39:8]) || run[31:0] == run[39:8]);
    length = 5 + $urandom_range(7);
    for (int index = 0; index < 12; index++)
      block[index] = (index < 5) ? run[8*index +: 8] : 8'($urandom);
    for (int index = 0; index < SEGMENT_BYTES; index++)
      segment[index] = ($urandom_range(15) == 0) ? 8'($urandom) : block[index % length];
    return segment;
  endfunction

  // A string repeated eight bytes later, placed so that its hits land on the
  // last hashed positions or on the unhashed tail.
  function automatic segment_t tail_segment(input int shift);
    segment_t segment;
    segment = random_segment(256);
    for (int index = 0; index < 8; index++)
      segment[SEGMENT_BYTES - 8 - shift + index] = segment[SEGMENT_BYTES - 16 - shift + index];
    return segment;
  endfunction

  function automatic segment_t marked_segment(input segment_t base, input logic [31:0] mark, input int place);
    segment_t segment;
    segment = base;
    for (int index = 0; index < 4; index++)
      segment[place+index] = mark[8*index +: 8];
    return segment;
  endfunction

  // LANE MODEL
  // Buffer states as the lane keeps them.
  logic [1:0] landed = 2'b00;
  logic [1:0] occupied = 2'b00;
  int         reserved = 0;
  int         filled = 0;
  bit         consumer_ready = 1'b1;
  logic [1:0] write_landing;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_landing
    assign write_landing[buffer] = write_enable[buffer] & write_last;
  end

  assign segment_landed = landed | write_landing;
  assign entry_free = reserved != 2;

  always @(posedge clk) begin
    if (rst) begin
      landed <= 2'b00;
      head_written <= 2'b00;
      occupied <= 2'b00;
      reserved <= 0;
      filled <= 0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (start && start_buffer == buffer) begin
          landed[buffer] <= 1'b0;
          head_written[buffer] <= 1'b0;
        end else begin
          if (write_landing[buffer])
            landed[buffer] <= 1'b1;
          if (write_enable[buffer] && write_first)
            head_written[buffer] <= 1'b1;
        end
        if (write_enable[buffer] && write_first)
          occupied[buffer] <= 1'b1;
        else if (done && done_buffer == buffer)
          occupied[buffer] <= 1'b0;
      end
      reserved <= reserved + (start ? 1 : 0) - ((filled > 0 && consumer_ready) ? 1 : 0);
      filled <= filled + (done ? 1 : 0) - ((filled > 0 && consumer_ready) ? 1 : 0);
    end
  end

  // WRITER
  bit writer_done = 0;

  // Stimulus changes on the falling edge, so that no simulator can let a
  // register see it at the rising edge where it was set.
  task automatic write_segment(input int index);
    int buffer;
    buffer = index % 2;
    while (cycle < planned[index] || occupied[buffer])
      @(posedge clk);
    @(negedge clk);
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      write_enable[buffer] = 1'b1;
      write_address = 7'(word);
      for (int lane_byte = 0; lane_byte < 8; lane_byte++)
        write_data[8*lane_byte +: 8] = segments[index][8*word + lane_byte];
      write_first = word == 0;
      write_last = word == SEGMENT_WORDS - 1;
      @(negedge clk);
      write_enable = 2'b00;
      write_first = 1'b0;
      write_last = 1'b0;
      if (LANES == 4 && word % 8 == 7 && word != SEGMENT_WORDS - 1)
        repeat (8) @(negedge clk);
    end
  endtask

  // CHECKS
  int checked = 0;
  int failures = 0;
  int start_cycle [MAX_SEGMENTS];
  int landing_cycle [MAX_SEGMENTS];
  int starts = 0;
  int landings = 0;
  bit stall_consumer = 0;

  always @(posedge clk) begin
    if (!rst && start) begin
      start_cycle[starts] = cycle;
      starts++;
    end
    if (!rst && (|write_landing)) begin
      landing_cycle[landings] = cycle;
      landings++;
    end
    if (!rst && done) begin
      if (cost !== 11'(expected[checked])) begin
        $error("segment %0d (%s): cost %0d, expected %0d", checked, names[checked], cost, expected[checked]);
        failures++;
      end
      checked++;
    end
  end

  always @(posedge clk)
    consumer_ready <= stall_consumer ? ($urandom_range(15) == 0) : 1'b1;

  // SEQUENCE
  task automatic check_pace(input int first, input int last, input bit tight);
    for (int index = first + 1; index <= last; index++) begin
      if (start_cycle[index] - start_cycle[index - 1] != SEGMENT_BYTES) begin
        $error("segment %0d started %0d cycles after the previous one, expected %0d", index, start_cycle[index] - start_cycle[index - 1], SEGMENT_BYTES);
        failures++;
      end
      if (tight && start_cycle[index] != landing_cycle[index]) begin
        $error("segment %0d landed in cycle %0d but started in cycle %0d", index, landing_cycle[index], start_cycle[index]);
        failures++;
      end
    end
  endtask

  initial begin
    int tight_last;
    int ahead_last;
    int limit;

    // Full load: landing meets the last position of the previous segment.
    add_segment(random_segment(256), "random");
    add_segment(filled_segment(8'h00), "zero");
    add_segment(filled_segment(8'hab), "same byte");
    add_segment(periodic_segment(4), "period 4");
    add_segment(periodic_segment(5), "period 5");
    add_segment(periodic_segment(7), "period 7");
    add_segment(random_segment(4), "alphabet 4");
    add_segment(random_segment(2), "alphabet 2");
    add_segment(collision_segment(), "collisions");
    add_segment(forward_segment(), "adjacent collisions");
    add_segment(tail_segment(0), "repeat at last hashed position");
    add_segment(tail_segment(1), "repeat over unhashed tail");
    add_segment(tail_segment(3), "repeat starting unhashed");
    // The string's entry survives to the end of each page, so a later page
    // of either parity would hit it if its validity were stale.
    add_segment(marked_segment(filled_segment(8'h00), 32'h44434241, SEGMENT_BYTES - 12), "string near the end");
    add_segment(filled_segment(8'h00), "zero after string");
    add_segment(marked_segment(filled_segment(8'h00), 32'h44434241, 50), "string once, parity of the first");
    add_segment(marked_segment(filled_segment(8'h00), 32'h44434241, 60), "string once, other parity");
    add_segment(marked_segment(filled_segment(8'h00), 32'h44434241, 70), "string once again");
    // A string that continues into the next segment's first byte would hit at
    // position S-3 and extend the run of S-7.
    begin
      segment_t ending;
      segment_t following;
      ending = random_segment(256);
      following = random_segment(256);
      for (int index = 0; index < 4; index++)
        ending[SEGMENT_BYTES - 7 + index] = ending[SEGMENT_BYTES - 40 + index];
      for (int index = 0; index < 3; index++)
        ending[SEGMENT_BYTES - 30 + index] = ending[SEGMENT_BYTES - 3 + index];
      following[0] = ending[SEGMENT_BYTES - 27];
      add_segment(ending, "string into the next segment");
      add_segment(following, "next segment");
    end
    add_segment(random_segment(16), "alphabet 16");
    tight_last = segment_count - 1;

    // Written ahead: the probe alone sets the pace.
    for (int index = 0; index < 6; index++)
      add_segment(random_segment(index + 2), "written ahead");
    ahead_last = segment_count - 1;

    // Gaps and report stalls.
    for (int index = 0; index < 14; index++) begin
      case (index % 7)
        0: add_segment(random_segment(256), "random");
        1: add_segment(random_segment(3), "alphabet 3");
        2: add_segment(forward_segment(), "adjacent collisions");
        3: add_segment(collision_segment(), "collisions");
        4: add_segment(periodic_segment(6), "period 6");
        5: add_segment(filled_segment(8'($urandom)), "same byte");
        default: add_segment(tail_segment(2), "repeat near the end");
      endcase
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // Landing in the cycle of the previous segment's last position.
    for (int index = 0; index <= tight_last; index++) begin
      planned[index] = cycle + 10 + index * SEGMENT_BYTES;
    end
    for (int index = 0; index <= tight_last; index++)
      write_segment(index);
    while (checked <= tight_last)
      @(posedge clk);
    check_pace(1, tight_last, 1);

    for (int index = tight_last + 1; index <= ahead_last; index++) begin
      planned[index] = 0;
      write_segment(index);
    end
    while (checked <= ahead_last)
      @(posedge clk);
    check_pace(tight_last + 2, ahead_last, 0);

    stall_consumer = 1;
    for (int index = ahead_last + 1; index < segment_count; index++) begin
      planned[index] = cycle + $urandom_range(3 * SEGMENT_BYTES / 2);
      write_segment(index);
    end
    limit = cycle + 8 * SEGMENT_BYTES;
    while (checked < segment_count && cycle < limit)
      @(posedge clk);
    stall_consumer = 0;
    repeat (20) @(posedge clk);

    if (checked != segment_count) begin
      $error("%0d of %0d segments reported", checked, segment_count);
      failures++;
    end
    if (busy !== 1'b0) begin
      $error("probe still busy after the last segment");
      failures++;
    end
    $display("lz_probe_tb LANES=%0d: %0d segments, %0d landing on the last position, %0d written ahead", LANES, checked, tight_last + 1, ahead_last - tight_last);
    $display("lz_probe_tb: %0d passed, %0d failed", checked - failures, failures);
    if (failures != 0)
      $fatal(1, "lz_probe_tb failed");
    $finish;
  end

  initial begin
    #(200 * SEGMENT_BYTES);
    $fatal(1, "lz_probe_tb timed out");
  end

endmodule
