// LZ cost estimate of a lane's segment, one byte position a cycle.
module lz_probe #(
  parameter LANES = 8
) (
  input         clk,
  input         rst,
  input         scan_en,

  input  [1:0]  segment_landed,      // whole segment in the buffer, not yet probed
  input  [1:0]  head_written,        // word 0 of the buffer's segment is in the macro
  input         entry_free,          // a report entry is unreserved
  output        start,               // position 0 issues in the next cycle
  output        start_buffer,

  output [1:0]  buffer_read_enable,
  output [6:0]  buffer_read_address,
  input  [63:0] buffer_0_read_data,
  input  [63:0] buffer_1_read_data,

  output        table_read_enable,
  output [5:0]  table_read_address,
  output        table_write_enable,
  output [5:0]  table_write_address,
  output [63:0] table_write_data,
  input  [63:0] table_read_data,

  output        done,                // cost holds the finished segment's total
  output        done_buffer,
  output [10:0] cost,

  output        busy
);

  localparam int SEGMENT_BYTES = 4096 / LANES;
  localparam int POSITION_BITS = $clog2(SEGMENT_BYTES);
  localparam int WORD_BITS = POSITION_BITS - 3;
  localparam int LAST_HASHED = SEGMENT_BYTES - 4;

  // ISSUE STATE
  logic                     active;
  logic [POSITION_BITS-1:0] position;
  logic                     current_buffer;
  logic                     next_buffer;
  logic                     head_ready;      // next_word holds word 0 of next_buffer
  logic [63:0]              current_word;
  logic [63:0]              next_word;

  logic                     last_position;
  logic                     first_position;
  logic                     word_start;
  logic                     last_word;
  logic                     hashed;
  logic [2:0]               byte_offset;
  logic [WORD_BITS-1:0]     word;

  assign next_buffer = ~current_buffer;
  assign byte_offset = position[2:0];
  assign word = position[POSITION_BITS-1:3];
  assign last_position = active & (&position);
  assign first_position = active & (position == '0);
  assign word_start = active & (byte_offset == 3'd0);
  assign last_word = &word;
  assign hashed = active & (position <= POSITION_BITS'(LAST_HASHED));

  assign start = (~active | last_position) & head_ready & segment_landed[next_buffer] & entry_free;
  assign start_buffer = next_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      position <= '0;
      current_buffer <= 1'b1;
    end else begin
      active <= start | (active & ~last_position);
      if (active)
        position <= position + 1'b1;
      if (start)
        current_buffer <= next_buffer;
    end
  end

  // WORD FETCH
  // Word w+1 is read while word w is probed. During the last word the read
  // goes to word 0 of the other buffer instead, so that position 0 of the next
  // segment can follow the last position without a gap.
  logic       page_read;
  logic       head_read;
  logic       prologue_pending;
  logic [2:0] fetch_valid;         // read in flight, one bit per cycle of latency
  logic [2:0] fetch_head;
  logic [2:0] fetch_buffer;

  assign prologue_pending = ~active & ~head_ready & head_written[next_buffer];
  assign page_read = word_start & ~last_word;
  assign head_read = (word_start & last_word & head_written[next_buffer]) | (prologue_pending & ~(|fetch_valid));

  assign buffer_read_enable[0] = (page_read & ~current_buffer) | (head_read & ~next_buffer);
  assign buffer_read_enable[1] = (page_read & current_buffer) | (head_read & next_buffer);
  assign buffer_read_address = head_read ? 7'd0 : 7'(word + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= '0;
      head_ready <= 1'b0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], page_read | head_read};
      if (start)
        head_ready <= 1'b0;
      else if (fetch_valid[2] & fetch_head[2])
        head_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    fetch_head <= {fetch_head[1:0], head_read};
    fetch_buffer <= {fetch_buffer[1:0], head_read ? next_buffer : current_buffer};
  end

  // BYTE WINDOW
  logic        current_load;
  logic        current_clock;
  logic        next_clock;
  logic [127:0] window;

  assign current_load = active ? (byte_offset == 3'd7) : head_ready;

  clock_gate u_current_gate (
    .clk      (clk),
    .enable   (current_load),
    .scan_en  (scan_en),
    .gated_clk(current_clock)
  );

  always_ff @(posedge current_clock)
    current_word <= next_word;

  clock_gate u_next_gate (
    .clk      (clk),
    .enable   (fetch_valid[2]),
    .scan_en  (scan_en),
    .gated_clk(next_clock)
  );

  always_ff @(posedge next_clock)
    next_word <= fetch_buffer[2] ? buffer_1_read_data : buffer_0_read_data;

  // HASH
  logic [31:0] string_bytes;
  logic [5:0]  hash;

  assign window = {next_word, current_word};
  assign string_bytes = window[8*byte_offset +: 32];
  assign hash = string_bytes[5:0] ^ string_bytes[11:6] ^ string_bytes[17:12] ^ string_bytes[23:18] ^ string_bytes[29:24] ^ {4'b0, string_bytes[31:30]};

  assign table_read_enable = hashed;
  assign table_read_address = hash;

  // PIPELINE CONTROL
  // Stage A holds a position in the cycle after issue, while the hash table
  // macro takes its address. Stage B holds it while the macro returns the
  // entry, and stage C while the match count is updated.
  logic a_valid;
  logic a_hashed;
  logic a_first;
  logic a_last;
  logic a_parity;
  logic b_valid;
  logic b_hashed;
  logic b_first;
  logic b_last;
  logic c_valid;
  logic c_first;
  logic c_last;
  logic c_parity;
  logic b_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_hashed <= 1'b0;
      b_valid <= 1'b0;
      b_hashed <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      a_valid <= active;
      a_hashed <= hashed;
      b_valid <= a_valid;
      b_hashed <= a_hashed;
      c_valid <= b_valid;
    end
  end

  // PIPELINE DATA
  logic        pipeline_enable;
  logic        pipeline_clock;
  logic [31:0] a_string;
  logic [5:0]  a_hash;
  logic [31:0] b_string;
  logic [5:0]  b_hash;
  logic        a_entry_valid;
  logic        a_forward;
  logic        a_forward_hit;
  logic        b_entry_valid;
  logic        b_forward;
  logic        b_forward_hit;
  logic        c_hit;
  logic        hit;

  assign pipeline_enable = active | a_valid | b_valid;

  clock_gate u_pipeline_gate (
    .clk      (clk),
    .enable   (pipeline_enable),
    .scan_en  (scan_en),
    .gated_clk(pipeline_clock)
  );

  always_ff @(posedge pipeline_clock) begin
    a_string <= string_bytes;
    a_hash <= hash;
    a_first <= first_position;
    a_last <= last_position;
    a_parity <= current_buffer;
    b_string <= a_string;
    b_hash <= a_hash;
    b_first <= a_first;
    b_last <= a_last;
    b_parity <= a_parity;
    b_entry_valid <= a_entry_valid;
    b_forward <= a_forward;
    b_forward_hit <= a_forward_hit;
    c_hit <= hit;
    c_first <= b_first;
    c_last <= b_last;
    c_parity <= b_parity;
  end

  // TABLE WRITE AND FORWARDING
  // A position writes its entry one edge after it reads, which is the edge at
  // which the next position reads. When both use one entry the macro's word is
  // ignored and the previous string is compared instead. That compare and the
  // select are made in stage A, so only a one-bit multiplexer follows the
  // macro's compare in stage B.
  assign table_write_enable = a_hashed;
  assign table_write_address = a_hash;
  assign table_write_data = {32'd0, a_string};

  assign a_forward = a_hashed & b_hashed & (a_hash == b_hash);
  assign a_forward_hit = a_string == b_string;

  assign hit = b_hashed & (b_forward ? b_forward_hit : (b_entry_valid & (table_read_data[31:0] == b_string)));

  // ENTRY VALIDITY
  // One vector for each page parity. A segment clears its own vector as
  // position 0 issues, so entries left from an earlier page, a reset or BIST
  // never hit, and the previous segment's last writes land in the other one.
  logic [63:0] valid_vector_0;
  logic [63:0] valid_vector_1;
  logic [1:0]  vector_set;
  logic [1:0]  vector_clear;
  logic [1:0]  vector_clock;

  for (genvar parity = 0; parity < 2; parity++) begin : gen_vector
    assign vector_set[parity] = a_hashed & (a_parity == parity);
    assign vector_clear[parity] = rst | (first_position & (current_buffer == parity));

    clock_gate u_vector_gate (
      .clk      (clk),
      .enable   (vector_set[parity] | vector_clear[parity]),
      .scan_en  (scan_en),
      .gated_clk(vector_clock[parity])
    );
  end

  always_ff @(posedge vector_clock[0]) begin
    if (vector_clear[0])
      valid_vector_0 <= '0;
    if (vector_set[0])
      valid_vector_0[a_hash] <= 1'b1;
  end

  always_ff @(posedge vector_clock[1]) begin
    if (vector_clear[1])
      valid_vector_1 <= '0;
    if (vector_set[1])
      valid_vector_1[a_hash] <= 1'b1;
  end

  assign a_entry_valid = a_parity ? valid_vector_1[a_hash] : valid_vector_0[a_hash];

  // MATCH COUNT
  // The byte's cost (0, 1 or 3) is decided in stage C from the hit and the
  // 3-bit coverage count, and added in stage D, so the 11-bit sum does not
  // follow the table compare in one cycle.
  logic [2:0]  match_count;
  logic        match_byte;
  logic [2:0]  previous_count;
  logic        previous_match;
  logic [2:0]  count_next;
  logic        match_next;
  logic        run_start;
  logic [1:0]  step_next;
  logic        count_clock;
  logic        d_valid;
  logic        d_first;
  logic        d_last;
  logic        d_parity;
  logic [1:0]  d_step;
  logic [10:0] cost_total;
  logic        sum_clock;
  logic        done_q;
  logic        done_buffer_q;

  assign previous_count = c_first ? 3'd0 : match_count;
  assign previous_match = c_first ? 1'b0 : match_byte;
  assign count_next = c_hit ? 3'd4 : ((previous_count == 3'd0) ? 3'd0 : previous_count - 3'd1);
  assign match_next = count_next != 3'd0;
  assign run_start = match_next & ~previous_match;
  assign step_next = match_next ? (run_start ? 2'd3 : 2'd0) : 2'd1;

  clock_gate u_count_gate (
    .clk      (clk),
    .enable   (c_valid),
    .scan_en  (scan_en),
    .gated_clk(count_clock)
  );

  always_ff @(posedge count_clock) begin
    match_count <= count_next;
    match_byte <= match_next;
    d_step <= step_next;
    d_first <= c_first;
    d_last <= c_last;
    d_parity <= c_parity;
  end

  always_ff @(posedge clk) begin
    if (rst)
      d_valid <= 1'b0;
    else
      d_valid <= c_valid;
  end

  // COST SUM

  clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (d_valid),
    .scan_en  (scan_en),
    .gated_clk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    cost_total <= (d_first ? 11'd0 : cost_total) + {9'd0, d_step};
    done_buffer_q <= d_parity;
  end

  always_ff @(posedge clk) begin
    if (rst)
      done_q <= 1'b0;
    else
      done_q <= d_valid & d_last;
  end

  assign done = done_q;
  assign done_buffer = done_buffer_q;
  assign cost = cost_total;
  assign busy = active | a_valid | b_valid | c_valid | d_valid | done_q | (|fetch_valid) | prologue_pending;

endmodule
