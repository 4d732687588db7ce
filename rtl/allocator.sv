// Order sequencer, slot allocation, frees and region refills over the two bitmap macros.
module allocator #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         order_valid,
  output logic         order_ready,
  input  logic [1:0]   order_kind,
  input  logic [15:0]  order_tag,
  input  logic [7:0]   order_address,
  input  logic [63:0]  order_wdata,

  input  logic         result_valid,
  output logic         result_ready,
  input  logic [2:0]   result_format,
  input  logic [1:0]   result_class,
  input  logic [12:0]  result_cost,
  input  logic [63:0]  result_value,

  input  logic         free_valid,
  output logic         free_ready,
  input  logic [63:0]  free_data,
  input  logic         free_hold,

  output logic         push_valid,
  input  logic         push_ready,
  output logic [127:0] push_data,

  output logic         reg_access,
  output logic         reg_write,
  output logic [7:0]   reg_address,
  output logic [63:0]  reg_wdata,
  input  logic [63:0]  reg_rdata,
  input  logic         reg_error,

  input  logic [63:0]  region_number,
  input  logic [55:0]  region_size,
  output logic [55:0]  free_count,

  output logic         page_done,
  output logic         stale_free,
  output logic         invalid_free,
  output logic         reserved_beat,

  output logic         fill_done,
  output logic         busy,

  input  logic         bist_mode,
  input  logic         bist_start,
  output logic [1:0]   bist_done,
  output logic [1:0]   bist_fail
);

  localparam logic [2:0]  FORMAT_BDI          = 3'd2;
  localparam logic [2:0]  FORMAT_LZ           = 3'd3;
  localparam logic [2:0]  FORMAT_UNCOMPRESSED = 3'd4;
  localparam logic [13:0] REGION_SLOTS        = 14'd8192;

  typedef enum logic [1:0] {
    SEQ_ORDER,
    SEQ_RESULT,
    SEQ_ENGINE,
    SEQ_PUSH
  } sequence_state_t;

  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ALLOC_GROUP,
    ALLOC_WORD,
    ALLOC_WAIT_1,
    ALLOC_WAIT_2,
    ALLOC_BIT,
    ALLOC_WRITE,
    FREE_CHECK,
    FREE_WAIT_1,
    FREE_WAIT_2,
    FREE_MODIFY,
    FREE_WRITE,
    CONFIG_ACCESS,
    CONFIG_REPLY,
    REFILL_WRITE,
    REFILL_DONE
  } engine_state_t;

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    lowest_of_16 = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_16 = 4'(i);
      end
    end
  endfunction

  function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
    lowest_of_8 = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_8 = 3'(i);
      end
    end
  endfunction

  // A written size of 0 or above 8192 means 8192 slots.
  function automatic logic [13:0] effective_size(input logic [13:0] size);
    effective_size = (size == 14'd0 || size > REGION_SLOTS) ? REGION_SLOTS : size;
  endfunction

  // LOCAL RESET

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // RESET FILL
  // Reset does not reach the macros, so every word of both is written all-free before the ports open.

  logic       fill_active;
  logic [7:0] fill_address;
  logic       fill_done_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fill_active  <= 1'b1;
      fill_address <= '0;
      fill_done_q  <= 1'b0;
    end else if (fill_active) begin
      fill_address <= fill_address + 8'd1;
      if (fill_address == 8'd255) begin
        fill_active <= 1'b0;
        fill_done_q <= 1'b1;
      end
    end
  end

  assign fill_done = fill_done_q;

  // FREE QUEUE

  logic [30:0] free_entry [4];
  logic [2:0]  free_occupancy;
  logic [2:0]  free_occupancy_next;
  logic [1:0]  free_read_pointer;
  logic [1:0]  free_write_pointer;
  logic        free_ready_q;
  logic        free_push;
  logic        free_pop;

  assign free_push           = free_valid & free_ready_q;
  assign free_occupancy_next = free_occupancy + 3'(free_push) - 3'(free_pop);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      free_occupancy     <= '0;
      free_read_pointer  <= '0;
      free_write_pointer <= '0;
    end else begin
      free_occupancy <= free_occupancy_next;
      if (free_pop) begin
        free_read_pointer <= free_read_pointer + 2'd1;
      end
      if (free_push) begin
        free_write_pointer <= free_write_pointer + 2'd1;
      end
    end
  end

  // The port register also clears on the unregistered reset, so ready falls one cycle sooner.
  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      free_ready_q <= 1'b0;
    end else begin
      free_ready_q <= fill_done_q & ~free_hold & (free_occupancy_next != 3'd4);
    end
  end

  assign free_ready = free_ready_q;

  for (genvar entry = 0; entry < 4; entry++) begin : gen_free_entry
    logic        entry_clk;
    logic [30:0] fields;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (free_push & (free_write_pointer == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // Region, class and slot.
    always_ff @(posedge entry_clk) begin
      fields <= {free_data[31:16], free_data[14:13], free_data[12:0]};
    end

    assign free_entry[entry] = fields;
  end

  // STATE

  sequence_state_t sequence_state;
  engine_state_t   engine_state;

  logic        op_pending;                // allocation or configuration access waiting for the engine
  logic        op_config;
  logic        op_armed;
  logic [2:0]  frees_ahead;               // frees queued before the pending operation
  logic [1:0]  request_class;

  logic [1:0]  chosen_class;
  logic [7:0]  group_any;
  logic [3:0]  group_index [8];
  logic [6:0]  word_index;
  logic [7:0]  bit_any;
  logic [2:0]  bit_index [8];
  logic [63:0] new_word;

  logic [12:0] free_slot;
  logic [1:0]  free_class;
  logic [15:0] free_region;
  logic        free_stale;
  logic        free_outside;

  logic [1:0]  refill_class;
  logic [13:0] refill_size;
  logic [6:0]  refill_index;

  logic [127:0] summary [4];
  logic [13:0]  count [4];
  logic [13:0]  count_next;
  logic [3:0]   class_has_free;

  logic [63:0] out_low;                   // SAME value, or register data of a reply
  logic [15:0] out_tag;
  logic [2:0]  out_format;
  logic [1:0]  out_class;
  logic [12:0] out_slot;
  logic [15:0] out_region;
  logic [12:0] out_cost;
  logic        out_error;
  logic        out_reply;

  logic        reg_access_q;
  logic        reg_write_q;
  logic [7:0]  reg_address_q;
  logic        push_valid_q;
  logic        page_done_q;
  logic        stale_free_q;
  logic        invalid_free_q;
  logic        reserved_beat_q;

  logic [63:0] read_data [2];

  // ENGINE ARBITRATION
  // Frees that were queued when an operation became pending are applied first, so a free taken before
  // a page's last beat or a region write's beat reaches the bitmap before them. Later frees wait.

  logic engine_ready;
  logic free_waiting;
  logic start_free;
  logic start_op;
  logic order_pop;
  logic result_accept;

  assign engine_ready = (engine_state == ENGINE_IDLE) & fill_done_q;
  assign free_waiting = (free_occupancy != 3'd0);

  always_comb begin
    start_free = 1'b0;
    start_op   = 1'b0;
    if (engine_ready) begin
      if (op_pending) begin
        if (op_armed ? (frees_ahead != 3'd0) : free_waiting) begin
          start_free = 1'b1;
        end else begin
          start_op = 1'b1;
        end
      end else if (free_waiting) begin
        start_free = 1'b1;
      end
    end
  end

  assign free_pop = start_free;

  assign order_ready   = (sequence_state == SEQ_ORDER) & fill_done_q & ~rst_q;
  assign order_pop     = order_valid & order_ready;
  assign result_ready  = (sequence_state == SEQ_RESULT) & push_ready & ~rst_q;
  assign result_accept = result_valid & result_ready;

  // CLASS CHOICE
  // The requested class, or the next larger one with a free slot.

  logic [1:0] class_choice;
  logic       class_found;

  always_comb begin
    class_choice = 2'd0;
    class_found  = 1'b0;
    for (int c = 3; c >= 0; c--) begin
      if (2'(c) >= request_class && class_has_free[c]) begin
        class_choice = 2'(c);
        class_found  = 1'b1;
      end
    end
  end

  // FIND-FIRST STAGES

  logic [127:0] chosen_summary;
  logic [2:0]   first_group;
  logic [6:0]   first_word;
  logic [2:0]   first_bit_group;
  logic [5:0]   first_bit;
  logic         read_macro;
  logic [63:0]  read_word;

  assign chosen_summary  = summary[chosen_class];
  assign first_group     = lowest_of_8(group_any);
  assign first_word      = {first_group, group_index[first_group]};
  assign first_bit_group = lowest_of_8(bit_any);
  assign first_bit       = {first_bit_group, bit_index[first_bit_group]};

  assign read_word  = read_macro ? read_data[1] : read_data[0];

  // REFILL PATTERN
  // Slot s of the new region is free when s is below its size.

  logic [7:0]   full_words;
  logic [63:0]  partial_word;
  logic [63:0]  refill_word;
  logic [127:0] refill_summary;

  assign full_words   = refill_size[13:6];
  assign partial_word = (64'd1 << refill_size[5:0]) - 64'd1;

  always_comb begin
    if ({1'b0, refill_index} < full_words) begin
      refill_word = '1;
    end else if ({1'b0, refill_index} == full_words) begin
      refill_word = partial_word;
    end else begin
      refill_word = '0;
    end
  end

  for (genvar word = 0; word < 128; word++) begin : gen_refill_summary
    assign refill_summary[word] = (8'(word) < full_words) | ((8'(word) == full_words) & (refill_size[5:0] != 6'd0));
  end

  // SEQUENCER AND ENGINE

  logic finish;

  always_comb begin
    finish = 1'b0;
    case (engine_state)
      ENGINE_IDLE:  finish = start_op & ~op_config & ~class_found;
      ALLOC_WRITE:  finish = 1'b1;
      CONFIG_REPLY: finish = ~(reg_write_q & ~reg_error & (reg_address_q[7:2] == 6'd1));
      REFILL_DONE:  finish = 1'b1;
      default:      finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sequence_state  <= SEQ_ORDER;
      engine_state    <= ENGINE_IDLE;
      op_pending      <= 1'b0;
      op_config       <= 1'b0;
      op_armed        <= 1'b0;
      frees_ahead     <= '0;
      reg_access_q    <= 1'b0;
      push_valid_q    <= 1'b0;
      page_done_q     <= 1'b0;
      stale_free_q    <= 1'b0;
      invalid_free_q  <= 1'b0;
      reserved_beat_q <= 1'b0;
    end else begin
      page_done_q     <= 1'b0;
      stale_free_q    <= 1'b0;
      invalid_free_q  <= 1'b0;
      reserved_beat_q <= 1'b0;

      // Order sequence
      case (sequence_state)
        SEQ_ORDER: begin
          if (order_pop) begin
            case (order_kind)
              2'd0: begin
                sequence_state <= SEQ_RESULT;
              end
              2'd1, 2'd2: begin
                sequence_state <= SEQ_ENGINE;
                op_pending     <= 1'b1;
                op_config      <= 1'b1;
              end
              default: begin
                reserved_beat_q <= 1'b1;
              end
            endcase
          end
        end
        SEQ_RESULT: begin
          if (result_accept) begin
            if (result_format == FORMAT_BDI || result_format == FORMAT_LZ) begin
              sequence_state <= SEQ_ENGINE;
              op_pending     <= 1'b1;
              op_config      <= 1'b0;
            end else begin
              sequence_state <= SEQ_PUSH;
              push_valid_q   <= 1'b1;
            end
          end
        end
        SEQ_ENGINE: begin
          if (finish) begin
            sequence_state <= SEQ_PUSH;
            push_valid_q   <= 1'b1;
          end
        end
        default: begin
          if (push_ready) begin
            sequence_state <= SEQ_ORDER;
            push_valid_q   <= 1'b0;
            page_done_q    <= ~out_reply;
          end
        end
      endcase

      // Frees queued ahead of the pending operation
      if (start_free && op_pending) begin
        op_armed <= 1'b1;
        if (op_armed) begin
          frees_ahead <= frees_ahead - 3'd1;
        end else begin
          frees_ahead <= free_occupancy - 3'd1;
        end
      end
      if (start_op) begin
        op_pending <= 1'b0;
        op_armed   <= 1'b0;
      end

      // Engine
      case (engine_state)
        ENGINE_IDLE: begin
          if (start_free) begin
            engine_state <= FREE_CHECK;
          end else if (start_op) begin
            if (op_config) begin
              engine_state <= CONFIG_ACCESS;
              reg_access_q <= 1'b1;
            end else if (class_found) begin
              engine_state <= ALLOC_GROUP;
            end
          end
        end
        ALLOC_GROUP:  engine_state <= ALLOC_WORD;
        ALLOC_WORD:   engine_state <= ALLOC_WAIT_1;
        ALLOC_WAIT_1: engine_state <= ALLOC_WAIT_2;
        ALLOC_WAIT_2: engine_state <= ALLOC_BIT;
        ALLOC_BIT:    engine_state <= ALLOC_WRITE;
        ALLOC_WRITE:  engine_state <= ENGINE_IDLE;
        FREE_CHECK:   engine_state <= FREE_WAIT_1;
        FREE_WAIT_1:  engine_state <= FREE_WAIT_2;
        FREE_WAIT_2:  engine_state <= FREE_MODIFY;
        FREE_MODIFY: begin
          if (free_stale) begin
            stale_free_q <= 1'b1;
            engine_state <= ENGINE_IDLE;
          end else if (free_outside || read_word[free_slot[5:0]]) begin
            invalid_free_q <= 1'b1;
            engine_state   <= ENGINE_IDLE;
          end else begin
            engine_state <= FREE_WRITE;
          end
        end
        FREE_WRITE: engine_state <= ENGINE_IDLE;
        CONFIG_ACCESS: begin
          reg_access_q <= 1'b0;
          engine_state <= CONFIG_REPLY;
        end
        CONFIG_REPLY: engine_state <= finish ? ENGINE_IDLE : REFILL_WRITE;
        REFILL_WRITE: begin
          if (refill_index == 7'd127) begin
            engine_state <= REFILL_DONE;
          end
        end
        default: engine_state <= ENGINE_IDLE;
      endcase
    end
  end

  // ENGINE DATA

  always_ff @(posedge clk) begin
    if (start_free) begin
      {free_region, free_class, free_slot} <= free_entry[free_read_pointer];
    end
    if (engine_state == FREE_CHECK) begin
      free_stale   <= (free_region != region_number[16*free_class +: 16]);
      free_outside <= ({1'b0, free_slot} >= effective_size(region_size[14*free_class +: 14]));
    end
    if (result_accept) begin
      request_class <= result_class;
    end
    if (start_op) begin
      chosen_class <= class_choice;
    end
    // The macro that the engine reads is registered as the operation starts, so
    // the 64-bit word select does not wait for a state decode.
    if (engine_state == FREE_CHECK) begin
      read_macro <= free_class[1];
    end else if (engine_state == ALLOC_GROUP) begin
      read_macro <= chosen_class[1];
    end
    if (engine_state == ALLOC_GROUP) begin
      for (int group = 0; group < 8; group++) begin
        group_any[group]   <= |chosen_summary[16*group +: 16];
        group_index[group] <= lowest_of_16(chosen_summary[16*group +: 16]);
      end
    end
    if (engine_state == ALLOC_WORD) begin
      word_index <= first_word;
    end
    if (engine_state == ALLOC_BIT) begin
      for (int group = 0; group < 8; group++) begin
        bit_any[group]   <= |read_word[8*group +: 8];
        bit_index[group] <= lowest_of_8(read_word[8*group +: 8]);
      end
    end
    if (engine_state == CONFIG_REPLY) begin
      refill_class <= reg_address_q[1:0];
      refill_size  <= effective_size(reg_rdata[29:16]);
      refill_index <= '0;
    end else if (engine_state == REFILL_WRITE) begin
      refill_index <= refill_index + 7'd1;
    end
  end

  // The modified word: the lowest free bit cleared for an allocation, the freed bit set for a free.
  logic word_clk;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    ((engine_state == ALLOC_BIT) | (engine_state == FREE_MODIFY)),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (engine_state == FREE_MODIFY) begin
      new_word <= read_word | (64'd1 << free_slot[5:0]);
    end else begin
      new_word <= read_word & (read_word - 64'd1);
    end
  end

  // SUMMARIES AND FREE COUNTS

  for (genvar class_index = 0; class_index < 4; class_index++) begin : gen_summary
    logic         summary_clk;
    logic         update;
    logic [127:0] bits;

    assign update = ((engine_state == ALLOC_WRITE) & (chosen_class == 2'(class_index)))
                  | ((engine_state == FREE_WRITE) & (free_class == 2'(class_index)))
                  | ((engine_state == REFILL_DONE) & (refill_class == 2'(class_index)));

    clock_gate u_summary_gate (
      .clk       (clk),
      .enable    (update | rst_q),
      .scan_en   (scan_en),
      .gated_clk (summary_clk)
    );

    always_ff @(posedge summary_clk) begin
      if (rst_q) begin
        bits <= '1;
      end else if (engine_state == REFILL_DONE) begin
        bits <= refill_summary;
      end else if (engine_state == ALLOC_WRITE) begin
        bits[word_index] <= |new_word;
      end else begin
        bits[free_slot[12:6]] <= 1'b1;
      end
    end

    assign summary[class_index] = bits;
    assign free_count[14*class_index +: 14] = count[class_index];
  end

  // The new count is computed a cycle ahead of the write, together with its zero test, so the class
  // choice reads a flag and not a 14-bit compare.
  always_ff @(posedge clk) begin
    if (engine_state == ALLOC_BIT) begin
      count_next <= count[chosen_class] - 14'd1;
    end else if (engine_state == FREE_MODIFY) begin
      count_next <= count[free_class] + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst_q) begin
        count[c]          <= REGION_SLOTS;
        class_has_free[c] <= 1'b1;
      end else if ((engine_state == ALLOC_WRITE && chosen_class == 2'(c)) || (engine_state == FREE_WRITE && free_class == 2'(c))) begin
        count[c]          <= count_next;
        class_has_free[c] <= (count_next != 14'd0);
      end else if (engine_state == REFILL_DONE && refill_class == 2'(c)) begin
        count[c]          <= refill_size;
        class_has_free[c] <= 1'b1;
      end
    end
  end

  // MACRO ACCESS

  logic        engine_access;
  logic        engine_write;
  logic        engine_macro;
  logic [7:0]  engine_address;
  logic [63:0] engine_data;

  always_comb begin
    engine_access  = 1'b0;
    engine_write   = 1'b0;
    engine_macro   = 1'b0;
    engine_address = '0;
    engine_data    = new_word;
    case (engine_state)
      ALLOC_WORD: begin
        engine_access  = 1'b1;
        engine_macro   = chosen_class[1];
        engine_address = {chosen_class[0], first_word};
      end
      ALLOC_WRITE: begin
        engine_access  = 1'b1;
        engine_write   = 1'b1;
        engine_macro   = chosen_class[1];
        engine_address = {chosen_class[0], word_index};
      end
      FREE_CHECK: begin
        engine_access  = 1'b1;
        engine_macro   = free_class[1];
        engine_address = {free_class[0], free_slot[12:6]};
      end
      FREE_WRITE: begin
        engine_access  = 1'b1;
        engine_write   = 1'b1;
        engine_macro   = free_class[1];
        engine_address = {free_class[0], free_slot[12:6]};
      end
      REFILL_WRITE: begin
        engine_access  = 1'b1;
        engine_write   = 1'b1;
        engine_macro   = refill_class[1];
        engine_address = {refill_class[0], refill_index};
        engine_data    = refill_word;
      end
      default: ;
    endcase
  end

  logic [7:0]  ram_address;
  logic [63:0] ram_data;

  assign ram_address = fill_active ? fill_address : engine_address;
  assign ram_data    = fill_active ? '1 : engine_data;

  // BITMAP MACROS
  // Macro 0 holds classes 0 and 1, macro 1 classes 2 and 3, each class in 128 words.

  for (genvar macro = 0; macro < 2; macro++) begin : gen_bitmap
    logic                bist_write_enable;
    logic [7:0]          bist_write_address;
    logic [63:0]         bist_write_data;
    logic                bist_read_enable;
    logic [7:0]          bist_read_address;
    logic                access;

    assign access = fill_active | (engine_access & (engine_macro == 1'(macro)));

    if (macro == 0) begin : gen_macro_0
      bitmap_ram u_bitmap_0 (
        .clk                (clk),
        .rst                (rst_q),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .bist_mode          (bist_mode),
        .access             (access),
        .write              (fill_active | engine_write),
        .address            (ram_address),
        .write_data         (ram_data),
        .read_data          (read_data[macro]),
        .bist_write_enable  (bist_write_enable),
        .bist_write_address (bist_write_address),
        .bist_write_data    (bist_write_data),
        .bist_read_enable   (bist_read_enable),
        .bist_read_address  (bist_read_address)
      );

      ram_bist #(
        .ADDR_WIDTH   (8),
        .DUAL_PORT    (0),
        .READ_LATENCY (2)
      ) u_bist_bitmap_0 (
        .clk                (clk),
        .rst                (rst_q),
        .scan_en            (scan_en),
        .start              (bist_start),
        .done               (bist_done[macro]),
        .fail               (bist_fail[macro]),
        .bist_write_enable  (bist_write_enable),
        .bist_write_address (bist_write_address),
        .bist_write_data    (bist_write_data),
        .bist_read_enable   (bist_read_enable),
        .bist_read_address  (bist_read_address),
        .bist_read_data     (read_data[macro])
      );
    end else begin : gen_macro_1
      bitmap_ram u_bitmap_1 (
        .clk                (clk),
        .rst                (rst_q),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .bist_mode          (bist_mode),
        .access             (access),
        .write              (fill_active | engine_write),
        .address            (ram_address),
        .write_data         (ram_data),
        .read_data          (read_data[macro]),
        .bist_write_enable  (bist_write_enable),
        .bist_write_address (bist_write_address),
        .bist_write_data    (bist_write_data),
        .bist_read_enable   (bist_read_enable),
        .bist_read_address  (bist_read_address)
      );

      ram_bist #(
        .ADDR_WIDTH   (8),
        .DUAL_PORT    (0),
        .READ_LATENCY (2)
      ) u_bist_bitmap_1 (
        .clk                (clk),
        .rst                (rst_q),
        .scan_en            (scan_en),
        .start              (bist_start),
        .done               (bist_done[macro]),
        .fail               (bist_fail[macro]),
        .bist_write_enable  (bist_write_enable),
        .bist_write_address (bist_write_address),
        .bist_write_data    (bist_write_data),
        .bist_read_enable   (bist_read_enable),
        .bist_read_address  (bist_read_address),
        .bist_read_data     (read_data[macro])
      );
    end
  end

  // DESCRIPTOR AND REPLY

  logic low_clk;
  logic low_load;

  assign low_load = result_accept | (order_pop & (order_kind == 2'd1 || order_kind == 2'd2)) | (engine_state == CONFIG_REPLY);

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_load),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  // The low half carries a write's data to the registers, then the reply's data back.
  always_ff @(posedge low_clk) begin
    if (engine_state == CONFIG_REPLY) begin
      out_low <= reg_rdata;
    end else if (result_accept) begin
      out_low <= result_value;
    end else begin
      out_low <= order_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      out_tag   <= order_tag;
      out_reply <= (order_kind != 2'd0);
    end
    if (order_pop && (order_kind == 2'd1 || order_kind == 2'd2)) begin
      reg_write_q   <= (order_kind == 2'd2);
      reg_address_q <= order_address;
    end
    if (result_accept) begin
      out_format <= result_format;
      out_cost   <= result_cost;
      out_class  <= '0;
      out_slot   <= '0;
      out_region <= '0;
    end
    if (engine_state == ENGINE_IDLE && start_op && !op_config && !class_found) begin
      out_format <= FORMAT_UNCOMPRESSED;
    end
    if (engine_state == ALLOC_WRITE) begin
      out_class  <= chosen_class;
      out_slot   <= {word_index, first_bit};
      out_region <= region_number[16*chosen_class +: 16];
    end
    if (engine_state == CONFIG_REPLY) begin
      out_error <= reg_error;
    end
  end

  always_comb begin
    if (out_reply) begin
      push_data = {1'b1, 37'h0, out_error, reg_write_q, reg_address_q, out_tag, out_low};
    end else begin
      push_data = {1'b0, out_cost, out_region, out_slot, out_class, out_format, out_tag, out_low};
    end
  end

  // OUTPUTS

  assign push_valid    = push_valid_q;
  assign reg_access    = reg_access_q;
  assign reg_write     = reg_write_q;
  assign reg_address   = reg_address_q;
  assign reg_wdata     = out_low;
  assign page_done     = page_done_q;
  assign stale_free    = stale_free_q;
  assign invalid_free  = invalid_free_q;
  assign reserved_beat = reserved_beat_q;

  assign busy = (sequence_state != SEQ_ORDER) | (engine_state != ENGINE_IDLE) | free_waiting | push_valid_q;

endmodule
