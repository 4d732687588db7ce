// Beat intake, line registers, word serializer and order queue at the south edge.
module ingress #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     ingress_valid,
  output logic                     ingress_ready,
  input  logic [511:0]             ingress_data,
  input  logic [15:0]              ingress_tag,
  input  logic [1:0]               ingress_type,

  output logic                     word_valid,
  output logic [$clog2(LANES)-1:0] word_lane,
  output logic [6:0]               word_index,
  output logic [63:0]              word_data,
  output logic                     word_first,
  output logic                     word_last,
  input  logic [LANES-1:0]         lane_free,

  output logic                     order_valid,
  input  logic                     order_ready,
  output logic [1:0]               order_kind,
  output logic [15:0]              order_tag,
  output logic [7:0]               order_address,
  output logic [63:0]              order_wdata,

  input  logic                     fill_done,
  input  logic                     bist_hold,
  output logic                     page_open,
  output logic                     busy
);

  localparam int LANE_BITS         = $clog2(LANES);
  localparam int BEATS_PER_SEGMENT = 64 / LANES;
  localparam int SEGMENT_BITS      = $clog2(BEATS_PER_SEGMENT);
  // A beat slot is 64/LANES cycles: eight words, then idle cycles below 8 lanes.
  localparam int BEAT_CYCLES       = 64 / LANES;

  // LOCAL RESET

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // BEAT DECODE

  logic        ready_q;
  logic        accept;
  logic        page_beat;
  logic        order_push;
  logic        order_pop;
  logic [5:0]  beat_count;
  logic [5:0]  beat_count_plus;
  logic [15:0] page_tag;

  assign accept     = ingress_valid & ready_q;
  assign page_beat  = accept & (ingress_type == 2'd0);
  assign order_push = accept & ((ingress_type != 2'd0) | (beat_count == 6'd63));

  assign beat_count_plus = beat_count + 6'd1;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_count <= '0;
    end else begin
      beat_count <= page_beat ? beat_count_plus : beat_count;
    end
  end

  logic tag_clk;

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (page_beat & (beat_count == 6'd0)),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    page_tag <= ingress_tag;
  end

  assign page_open = (beat_count != 6'd0);

  // LINE REGISTERS
  // Each line register is gated in eight slices of 64 flip-flops. Slice g holds bits 8g to 8g+7 of
  // every word, which lie together along the south edge.

  logic [511:0] line_data [2];
  logic [5:0]   line_beat [2];
  logic [1:0]   line_full;
  logic         write_select;
  logic         read_select;

  for (genvar line = 0; line < 2; line++) begin : gen_line
    logic load;

    assign load = page_beat & (write_select == 1'(line));

    for (genvar slice = 0; slice < 8; slice++) begin : gen_slice
      logic       slice_clk;
      logic [7:0] slice_bits [8];

      clock_gate u_slice_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
      );

      for (genvar word = 0; word < 8; word++) begin : gen_word
        always_ff @(posedge slice_clk) begin
          slice_bits[word] <= ingress_data[64*word + 8*slice +: 8];
        end

        assign line_data[line][64*word + 8*slice +: 8] = slice_bits[word];
      end

      if (slice == 0) begin : gen_beat
        logic [5:0] beat;

        always_ff @(posedge slice_clk) begin
          beat <= beat_count;
        end

        assign line_beat[line] = beat;
      end
    end
  end

  // SERIALIZER

  logic       active;
  logic [3:0] phase;
  logic       start;
  logic       send;
  logic [2:0] word_select;
  logic       release_line;

  assign start        = ~active & line_full[read_select];
  assign send         = start | (active & (phase < 4'd8));
  assign word_select  = start ? 3'd0 : phase[2:0];
  assign release_line = send & (word_select == 3'd7);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      active      <= 1'b0;
      phase       <= '0;
      read_select <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        phase  <= 4'd1;
      end else if (active) begin
        active <= (phase != 4'(BEAT_CYCLES - 1));
        phase  <= phase + 4'd1;
      end
      if (release_line) begin
        read_select <= ~read_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      line_full    <= '0;
      write_select <= 1'b0;
    end else begin
      if (release_line) begin
        line_full[read_select] <= 1'b0;
      end
      if (page_beat) begin
        line_full[write_select] <= 1'b1;
      end
      if (page_beat) begin
        write_select <= ~write_select;
      end
    end
  end

  // WORD BUS SOURCE

  logic word_clk;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  logic [5:0]              send_beat;
  logic [SEGMENT_BITS-1:0] segment_beat;

  assign send_beat    = line_beat[read_select];
  assign segment_beat = send_beat[SEGMENT_BITS-1:0];

  always_ff @(posedge word_clk) begin
    word_data  <= line_data[read_select][64*word_select +: 64];
    word_lane  <= send_beat[5 -: LANE_BITS];
    word_index <= 7'({segment_beat, word_select});
    word_first <= (segment_beat == '0) & (word_select == 3'd0);
    word_last  <= (segment_beat == '1) & (word_select == 3'd7);
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= send;
    end
  end

  // ORDER QUEUE
  // A page entry is pushed with beat 63 and carries the tag of beat 0. Configuration and reserved
  // beats push their own entry.

  logic [1:0]  entry_kind    [4];
  logic [15:0] entry_tag     [4];
  logic [7:0]  entry_address [4];
  logic [63:0] entry_wdata   [4];
  logic [2:0]  order_count;
  logic [2:0]  order_count_kept;
  logic [1:0]  order_read_pointer;
  logic [1:0]  order_write_pointer;

  assign order_valid      = (order_count != 3'd0);
  assign order_pop        = order_valid & order_ready;
  assign order_count_kept = order_count - 3'(order_pop);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      order_count         <= '0;
      order_read_pointer  <= '0;
      order_write_pointer <= '0;
    end else begin
      order_count <= order_push ? order_count_kept + 3'd1 : order_count_kept;
      if (order_pop) begin
        order_read_pointer <= order_read_pointer + 2'd1;
      end
      if (order_push) begin
        order_write_pointer <= order_write_pointer + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : gen_order_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (order_push & (order_write_pointer == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [1:0]  kind;
    logic [15:0] tag;
    logic [7:0]  address;
    logic [63:0] wdata;

    always_ff @(posedge entry_clk) begin
      kind    <= ingress_type;
      tag     <= (ingress_type == 2'd0) ? page_tag : ingress_tag;
      address <= ingress_data[7:0];
      wdata   <= ingress_data[127:64];
    end

    assign entry_kind[entry]    = kind;
    assign entry_tag[entry]     = tag;
    assign entry_address[entry] = address;
    assign entry_wdata[entry]   = wdata;
  end

  assign order_kind    = entry_kind[order_read_pointer];
  assign order_tag     = entry_tag[order_read_pointer];
  assign order_address = entry_address[order_read_pointer];
  assign order_wdata   = entry_wdata[order_read_pointer];

  // READY
  // Ready is a register, so it is computed for the next cycle from this cycle's transfers. Each of the
  // three cases (no beat, a page beat, another beat) is evaluated from registers alone, and the beat
  // type only selects among them, to keep the path from the input ports short. A beat that would start
  // a segment needs its lane's buffer free, and a BIST hold closes the port once no page is open.

  logic [LANES-1:0] lane_free_q;
  logic [1:0]       line_full_kept;
  logic             line_room;
  logic             line_room_page;
  logic             order_room;
  logic             order_room_push;
  logic             lane_room;
  logic             lane_room_page;
  logic             ready_idle;
  logic             ready_page;
  logic             ready_other;
  logic             other_beat;

  always_ff @(posedge clk) begin
    lane_free_q <= lane_free;
  end

  always_comb begin
    line_full_kept = line_full;
    if (release_line) begin
      line_full_kept[read_select] = 1'b0;
    end
  end


  assign line_room       = ~(line_full_kept[0] & line_full_kept[1]);
  assign line_room_page  = ~((line_full_kept[0] | ~write_select) & (line_full_kept[1] | write_select));
  assign order_room      = (order_count_kept != 3'd4);
  assign order_room_push = (order_count_kept < 3'd3);
  assign lane_room       = (beat_count[SEGMENT_BITS-1:0] != '0) | lane_free_q[beat_count[5 -: LANE_BITS]];
  assign lane_room_page  = (beat_count_plus[SEGMENT_BITS-1:0] != '0) | lane_free_q[beat_count_plus[5 -: LANE_BITS]];

  assign ready_idle  = fill_done & line_room & order_room & lane_room & ~(bist_hold & ~page_open);
  assign ready_other = fill_done & line_room & order_room_push & lane_room & ~(bist_hold & ~page_open);
  assign ready_page  = fill_done & line_room_page & ((beat_count == 6'd63) ? order_room_push : order_room)
                     & lane_room_page & ~(bist_hold & (beat_count == 6'd63));
  assign other_beat  = accept & (ingress_type != 2'd0);

  // The port register also clears on the unregistered reset, so ready falls one cycle sooner.
  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      ready_q <= 1'b0;
    end else if (page_beat) begin
      ready_q <= ready_page;
    end else if (other_beat) begin
      ready_q <= ready_other;
    end else begin
      ready_q <= ready_idle;
    end
  end

  assign ingress_ready = ready_q;

  assign busy = (line_full != 2'b00) | active | word_valid | order_valid;

endmodule
