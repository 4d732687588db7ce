package format_selector_tb_pkg;

  // FORMATS AND REQUEST KINDS
  localparam int FORMAT_ZERO = 0;
  localparam int FORMAT_SAME = 1;
  localparam int FORMAT_BDI = 2;
  localparam int FORMAT_LZ = 3;
  localparam int FORMAT_UNCOMPRESSED = 4;

  localparam logic [1:0] TYPE_PAGE = 2'd0;
  localparam logic [1:0] TYPE_READ = 2'd1;
  localparam logic [1:0] TYPE_WRITE = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  localparam int NO_CLASS = -1;
  localparam int SLOTS = 8192;
  localparam logic [63:0] ID_BASE = 64'h0000_0000_5043_5301;

  typedef logic [511:0] line_t;
  typedef line_t page_t [64];

  typedef struct {
    logic [1:0]   kind;
    logic [15:0]  tag;
    logic [511:0] data;
    int           gap;       // cycles with valid low before the beat is offered
    int           number;    // stimulus line, or bench request number
  } transfer_t;

  typedef struct {
    logic [1:0]  kind;
    logic [15:0] tag;
    int          format;
    int          cost;
    int          wanted_class;
    logic [63:0] value;
    logic [7:0]  address;
    logic [63:0] write_data;
    longint      taken;      // handshake of the completing beat
    longint      bound;      // frees taken before this cycle act ahead of the request
    int          number;
    int          first_beat;
  } request_t;

  typedef struct {
    logic [63:0] data;
    longint      taken;
  } free_t;

  // PAGE BYTES
  function automatic logic [7:0] page_byte(const ref page_t lines, input int position);
    return lines[position / 64][8 * (position % 64) +: 8];
  endfunction

  // BASE-DELTA
  function automatic bit deltas_fit(line_t line, int base_bytes, int delta_bytes);
    int width;
    longint limit;
    logic [63:0] mask;
    logic [63:0] base;
    logic [63:0] element;
    logic [63:0] difference;
    longint signed_difference;
    line_t shifted;

    width = 8 * base_bytes;
    limit = longint'(1) << (8 * delta_bytes - 1);
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    base = line[63:0] & mask;
    for (int index = 0; index < 64 / base_bytes; index++) begin
      shifted = line >> (width * index);
      element = shifted[63:0] & mask;
      difference = (element - base) & mask;
      if (width < 64 && difference[width-1])
        signed_difference = longint'(difference | ~mask);
      else
        signed_difference = longint'(difference);
      if (signed_difference < -limit || signed_difference > limit - 1)
        return 0;
    end
    return 1;
  endfunction

  function automatic int line_size(line_t line);
    bit repeated;

    if (line == '0)
      return 0;
    repeated = 1;
    for (int word = 1; word < 8; word++)
      if (line[64*word +: 64] != line[63:0])
        repeated = 0;
    if (repeated) return 8;
    if (deltas_fit(line, 8, 1)) return 16;
    if (deltas_fit(line, 4, 1)) return 20;
    if (deltas_fit(line, 8, 2)) return 24;
    if (deltas_fit(line, 2, 1)) return 34;
    if (deltas_fit(line, 4, 2)) return 36;
    if (deltas_fit(line, 8, 4)) return 40;
    return 64;
  endfunction

  function automatic int bdi_cost(const ref page_t lines);
    int total;

    total = 32;
    for (int line = 0; line < 64; line++)
      total += line_size(lines[line]);
    return total;
  endfunction

  // LZ ESTIMATE
  function automatic int lz_cost(const ref page_t lines, input int lanes);
    int segment;
    int total;
    logic [31:0] entry [64];
    bit          entry_valid [64];
    logic [31:0] string_value;
    logic [5:0]  hash;
    int count;
    int literals;
    int runs;
    bit hit;
    bit previous_match;

    segment = 4096 / lanes;
    total = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int index = 0; index < 64; index++)
        entry_valid[index] = 0;
      count = 0;
      literals = 0;
      runs = 0;
      previous_match = 0;
      for (int position = 0; position < segment; position++) begin
        hit = 0;
        if (position <= segment - 4) begin
          for (int offset = 0; offset < 4; offset++)
            string_value[8*offset +: 8] = page_byte(lines, lane * segment + position + offset);
          hash = string_value[5:0] ^ string_value[11:6] ^ string_value[17:12] ^ string_value[23:18]
               ^ string_value[29:24] ^ {4'b0, string_value[31:30]};
          hit = entry_valid[hash] && entry[hash] == string_value;
          entry[hash] = string_value;
          entry_valid[hash] = 1;
        end
        if (hit)
          count = 4;
        else if (count > 0)
          count = count - 1;
        if (count == 0)
          literals++;
        else if (!previous_match)
          runs++;
        previous_match = count > 0;
      end
      total += literals + 3 * runs;
    end
    return total;
  endfunction

  // FORMAT CHOICE
  function automatic int class_for_cost(int cost);
    if (cost <= 512) return 0;
    if (cost <= 1024) return 1;
    if (cost <= 2048) return 2;
    if (cost <= 3072) return 3;
    return NO_CLASS;
  endfunction

  function automatic void judge_page(const ref page_t lines, input int lanes, inout request_t request);
    bit zero;
    bit same;
    int bdi;
    int lz;

    zero = 1;
    same = 1;
    for (int line = 0; line < 64; line++) begin
      if (lines[line] != '0)
        zero = 0;
      for (int word = 0; word < 8; word++)
        if (lines[line][64*word +: 64] != lines[0][63:0])
          same = 0;
    end
    request.value = '0;
    request.wanted_class = NO_CLASS;
    if (zero) begin
      request.format = FORMAT_ZERO;
      request.cost = 0;
    end else if (same) begin
      request.format = FORMAT_SAME;
      request.cost = 8;
      request.value = lines[0][63:0];
    end else begin
      bdi = bdi_cost(lines);
      lz = lz_cost(lines, lanes);
      request.format = (bdi <= lz) ? FORMAT_BDI : FORMAT_LZ;
      request.cost = (bdi <= lz) ? bdi : lz;
      request.wanted_class = class_for_cost(request.cost);
      if (request.wanted_class == NO_CLASS)
        request.format = FORMAT_UNCOMPRESSED;
    end
  endfunction

  // DESCRIPTOR FIELDS
  function automatic logic [127:0] page_descriptor(logic [15:0] tag, int format, int size_class, int slot,
                                                    int region, int cost, logic [63:0] value);
    logic [127:0] descriptor;

    descriptor = '0;
    descriptor[63:0] = value;
    descriptor[79:64] = tag;
    descriptor[82:80] = 3'(format);
    descriptor[84:83] = 2'(size_class);
    descriptor[97:85] = 13'(slot);
    descriptor[113:98] = 16'(region);
    descriptor[126:114] = 13'(cost);
    return descriptor;
  endfunction

  function automatic logic [127:0] reply_descriptor(logic [15:0] tag, logic [7:0] address, bit write,
                                                     bit error, logic [63:0] data);
    logic [127:0] descriptor;

    descriptor = '0;
    descriptor[63:0] = data;
    descriptor[79:64] = tag;
    descriptor[87:80] = address;
    descriptor[88] = write;
    descriptor[89] = error;
    descriptor[127] = 1'b1;
    return descriptor;
  endfunction

  function automatic string format_name(int format);
    case (format)
      FORMAT_ZERO: return "ZERO";
      FORMAT_SAME: return "SAME";
      FORMAT_BDI: return "BDI";
      FORMAT_LZ: return "LZ";
      FORMAT_UNCOMPRESSED: return "UNCOMPRESSED";
      default: return $sformatf("format%0d", format);
    endcase
  endfunction

  function automatic string describe(logic [127:0] descriptor);
    if ($isunknown(descriptor))
      return $sformatf("%h (unknown bits)", descriptor);
    if (descriptor[127])
      return $sformatf("reply tag %h address %0d %s%s data %h", descriptor[79:64], descriptor[87:80],
                       descriptor[88] ? "write" : "read", descriptor[89] ? " error" : "", descriptor[63:0]);
    return $sformatf("page tag %h %s cost %0d class %0d slot %0d region %0d value %h", descriptor[79:64],
                     format_name(int'(descriptor[82:80])), descriptor[126:114], descriptor[84:83],
                     descriptor[97:85], descriptor[113:98], descriptor[63:0]);
  endfunction

  // REQUEST ASSEMBLY
  // Turns accepted ingress transfers into the requests that complete at the ingress, in order.
  class request_assembler;
    page_t lines;
    int beat;
    logic [15:0] tag;
    int first_beat;
    int lanes;

    function new(int lanes);
      this.lanes = lanes;
      beat = 0;
      tag = '0;
      first_beat = 0;
    endfunction

    function bit take(transfer_t transfer, longint cycle, output request_t request);
      request = '{default: 0};
      request.kind = transfer.kind;
      request.tag = transfer.tag;
      request.taken = cycle;
      request.number = transfer.number;
      request.first_beat = transfer.number;
      request.wanted_class = NO_CLASS;
      if (transfer.kind != TYPE_PAGE) begin
        request.address = transfer.data[7:0];
        request.write_data = transfer.data[127:64];
        request.bound = cycle - 64;
        return 1;
      end
      if (beat == 0) begin
        tag = transfer.tag;
        first_beat = transfer.number;
      end
      lines[beat] = transfer.data;
      if (beat < 63) begin
        beat++;
        return 0;
      end
      beat = 0;
      request.tag = tag;
      request.first_beat = first_beat;
      request.bound = cycle;
      judge_page(lines, lanes, request);
      return 1;
    endfunction

    function bit page_open();
      return beat != 0;
    endfunction
  endclass

  // PAGE CONTENT
  localparam int PAGE_ZERO = 0;
  localparam int PAGE_SAME = 1;
  localparam int PAGE_SCATTER = 2;   // a number of random lines among zero lines
  localparam int PAGE_TEXT = 3;      // a short repeating string with a few changed bytes
  localparam int PAGE_DELTA = 4;     // lines of words close to a base
  localparam int PAGE_NOISE = 5;

  localparam int EDGE_BASE4_DELTA1 = 0;
  localparam int EDGE_BASE4_DELTA2 = 1;
  localparam int EDGE_BASE2_DELTA1 = 2;

  class page_maker;
    page_t page;
    int lanes;

    function new();
      lanes = 8;
    endfunction

    static function logic [511:0] noise();
      logic [511:0] value;

      for (int word = 0; word < 16; word++)
        value[32*word +: 32] = $urandom;
      return value;
    endfunction

    function void make(int kind, int amount);
      logic [63:0] base;
      logic [7:0] text [32];
      int length;
      int position;

      for (int line = 0; line < 64; line++)
        page[line] = '0;
      case (kind)
        PAGE_SAME: begin
          base = {$urandom, $urandom | 32'h1};
          for (int line = 0; line < 64; line++)
            for (int word = 0; word < 8; word++)
              page[line][64*word +: 64] = base;
        end
        PAGE_SCATTER:
          for (int index = 0; index < amount; index++)
            page[(index * 64) / amount] = noise();
        PAGE_TEXT: begin
          length = $urandom_range(31, 9);
          for (int index = 0; index < length; index++)
            text[index] = 8'($urandom_range(122, 32));
          for (position = 0; position < 4096; position++)
            page[position / 64][8 * (position % 64) +: 8] = text[position % length];
          for (int index = 0; index < amount; index++) begin
            position = $urandom_range(4095);
            page[position / 64][8 * (position % 64) +: 8] = 8'($urandom);
          end
        end
        PAGE_DELTA:
          for (int line = 0; line < 64; line++) begin
            base = {$urandom, $urandom};
            for (int word = 0; word < 8; word++)
              page[line][64*word +: 64] = base + 64'(longint'($urandom_range(2 * amount, 0)) - longint'(amount));
          end
        PAGE_NOISE:
          for (int line = 0; line < 64; line++)
            page[line] = noise();
        default: ;
      endcase
    endfunction

    function int judged_class();
      request_t request;

      request = '{default: 0};
      judge_page(page, lanes, request);
      return request.wanted_class;
    endfunction

    // A page whose cheapest cost falls in the given class, or above 3072 for NO_CLASS.
    function bit make_class(int size_class);
      int lines_by_class [5] = '{4, 12, 24, 40, 56};

      for (int attempt = 0; attempt < 20; attempt++) begin
        make(PAGE_SCATTER, lines_by_class[size_class == NO_CLASS ? 4 : size_class]);
        if (judged_class() == size_class)
          return 1;
      end
      return 0;
    endfunction

    function bit make_mixed(int choice);
      case (choice % 7)
        0: make(PAGE_TEXT, 40);
        1: make(PAGE_DELTA, 60);
        2: return make_class(0);
        3: make(PAGE_SAME, 0);
        4: make(PAGE_NOISE, 0);
        5: make(PAGE_ZERO, 0);
        default: return make_class(2);
      endcase
      return 1;
    endfunction

    // BASE-DELTA EDGES
    static function longint offset_inside(longint limit);
      return longint'($urandom_range(2 * limit - 1, 0)) - limit;
    endfunction

    static function longint offset_outside(longint limit, longint largest);
      longint magnitude;

      magnitude = longint'($urandom_range(largest - 1, limit));
      return $urandom_range(1) ? magnitude : -magnitude - 1;
    endfunction

    // A line whose size hangs on the first word's own upper elements. Every other word fits the
    // kind, and w0 either fits it too or just misses it. Returns the size the line must get.
    static function int make_edge_line(int kind, bit first_fits, output line_t line);
      logic [31:0] base;
      logic [15:0] narrow_base;
      int expected;

      expected = -1;
      for (int attempt = 0; attempt < 100; attempt++) begin
        base = $urandom;
        narrow_base = 16'($urandom);
        case (kind)
          EDGE_BASE4_DELTA1: begin
            for (int element = 2; element < 16; element++)
              line[32*element +: 32] = base + 32'(offset_inside(128));
            line[31:0] = base;
            line[63:32] = base + 32'(first_fits ? offset_inside(128) : offset_outside(128, 32768));
            expected = first_fits ? 20 : 36;
          end
          EDGE_BASE4_DELTA2: begin
            for (int element = 2; element < 16; element++)
              line[32*element +: 32] = base + 32'(offset_inside(32768));
            line[31:0] = base;
            line[63:32] = base + 32'(first_fits ? offset_inside(32768) : offset_outside(32768, 1 << 30));
            expected = first_fits ? 36 : 64;
          end
          default: begin
            for (int element = 1; element < 32; element++)
              line[16*element +: 16] = narrow_base + 16'(offset_inside(128));
            line[15:0] = narrow_base;
            if (!first_fits)
              line[16*$urandom_range(3, 1) +: 16] = narrow_base + 16'(offset_outside(128, 32768));
            expected = first_fits ? 34 : 64;
          end
        endcase
        if (line_size(line) == expected)
          return expected;
      end
      return -1;
    endfunction

    // Lines cycle through the six edge cases, so neighbouring lines never share a first-word
    // verdict. Returns the BDI cost, or -1 if a line could not be built.
    function int make_edge_page(int shift);
      int kinds [3] = '{EDGE_BASE4_DELTA1, EDGE_BASE2_DELTA1, EDGE_BASE4_DELTA2};
      int choice;
      int size;
      int total;

      total = 32;
      for (int line = 0; line < 64; line++) begin
        choice = (line + shift) % 6;
        size = make_edge_line(kinds[choice / 2], choice % 2 == 0, page[line]);
        if (size < 0)
          return -1;
        total += size;
      end
      return total;
    endfunction
  endclass

  // ALLOCATOR AND REGISTER STATE
  // One state the block may be in. Frees whose order against a request is left open by the
  // specification make the scoreboard keep several of these.
  class block_state;
    logic [15:0] region [4];
    logic [13:0] size_field [4];
    int          size [4];
    bit          free_slot [4][SLOTS];
    int          free_count [4];
    int          stale;
    int          invalid;
    int          reserved;
    logic [31:0] pages;
    int          applied;    // frees taken so far that this state has applied
    int          lanes;

    function new(int lanes);
      this.lanes = lanes;
      for (int size_class = 0; size_class < 4; size_class++)
        refill(size_class, '0, '0);
      stale = 0;
      invalid = 0;
      reserved = 0;
      pages = '0;
      applied = 0;
    endfunction

    function block_state copy();
      block_state other;

      other = new(lanes);
      other.region = region;
      other.size_field = size_field;
      other.size = size;
      other.free_slot = free_slot;
      other.free_count = free_count;
      other.stale = stale;
      other.invalid = invalid;
      other.reserved = reserved;
      other.pages = pages;
      other.applied = applied;
      return other;
    endfunction

    function bit equals(block_state other);
      if (applied != other.applied || stale != other.stale || invalid != other.invalid
          || reserved != other.reserved || pages != other.pages)
        return 0;
      for (int size_class = 0; size_class < 4; size_class++)
        if (region[size_class] != other.region[size_class] || size_field[size_class] != other.size_field[size_class]
            || free_count[size_class] != other.free_count[size_class])
          return 0;
      for (int size_class = 0; size_class < 4; size_class++)
        for (int slot = 0; slot < size[size_class]; slot++)
          if (free_slot[size_class][slot] != other.free_slot[size_class][slot])
            return 0;
      return 1;
    endfunction

    function void refill(int size_class, logic [15:0] number, logic [13:0] field);
      region[size_class] = number;
      size_field[size_class] = field;
      size[size_class] = (field == 0 || field > SLOTS) ? SLOTS : int'(field);
      for (int slot = 0; slot < SLOTS; slot++)
        free_slot[size_class][slot] = slot < size[size_class];
      free_count[size_class] = size[size_class];
    endfunction

    function void apply_free(logic [63:0] data);
      int size_class;
      int slot;

      size_class = int'(data[14:13]);
      slot = int'(data[12:0]);
      applied++;
      if (data[31:16] != region[size_class]) begin
        if (stale < 16'hFFFF) stale++;
      end else if (slot >= size[size_class] || free_slot[size_class][slot]) begin
        if (invalid < 16'hFFFF) invalid++;
      end else begin
        free_slot[size_class][slot] = 1;
        free_count[size_class]++;
      end
    endfunction

    function logic [63:0] read_register(int address, output bit error);
      error = 0;
      case (address)
        0: return ID_BASE | (64'(lanes) << 32);
        1: return 64'(pages);
        2: return {16'b0, 16'(reserved), 16'(invalid), 16'(stale)};
        4, 5, 6, 7: return {34'b0, size_field[address-4], region[address-4]};
        8, 9, 10, 11: return {50'b0, 14'(free_count[address-8])};
        default: begin
          error = 1;
          return '0;
        end
      endcase
    endfunction

    // The descriptor or reply of a request; reserved beats give none and return 0.
    function logic [127:0] execute(request_t request);
      bit error;
      logic [63:0] data;
      int size_class;
      int slot;

      case (request.kind)
        TYPE_PAGE: begin
          pages++;
          if (request.wanted_class == NO_CLASS)
            return page_descriptor(request.tag, request.format, 0, 0, 0, request.cost, request.value);
          for (size_class = request.wanted_class; size_class < 4; size_class++)
            if (free_count[size_class] > 0) begin
              for (slot = 0; !free_slot[size_class][slot]; slot++) ;
              free_slot[size_class][slot] = 0;
              free_count[size_class]--;
              return page_descriptor(request.tag, request.format, size_class, slot, int'(region[size_class]),
                                     request.cost, '0);
            end
          return page_descriptor(request.tag, FORMAT_UNCOMPRESSED, 0, 0, 0, request.cost, '0);
        end
        TYPE_READ: begin
          data = read_register(int'(request.address), error);
          return reply_descriptor(request.tag, request.address, 0, error, data);
        end
        TYPE_WRITE: begin
          if (request.address >= 4 && request.address <= 7) begin
            refill(int'(request.address) - 4, request.write_data[15:0], request.write_data[29:16]);
            data = read_register(int'(request.address), error);
            return reply_descriptor(request.tag, request.address, 1, 0, data);
          end
          return reply_descriptor(request.tag, request.address, 1, 1, '0);
        end
        default: begin
          if (reserved < 16'hFFFF) reserved++;
          return '0;
        end
      endcase
    endfunction
  endclass

  // SCOREBOARD
  // Keeps every state that the order rules for frees allow, and drops those that an output rules out.
  class scoreboard;
    block_state states[$];
    free_t frees[$];
    int lanes;
    int widest;

    function new(int lanes);
      restart(lanes);
    endfunction

    function void restart(int lanes);
      block_state fresh;

      this.lanes = lanes;
      fresh = new(lanes);
      states = {};
      states.push_back(fresh);
      frees = {};
      widest = 1;
    endfunction

    function void add_free(logic [63:0] data, longint cycle);
      free_t free;

      free.data = data;
      free.taken = cycle;
      frees.push_back(free);
    endfunction

    function void silent(request_t request);
      logic [127:0] unused;

      foreach (states[index])
        unused = states[index].execute(request);
    endfunction

    // Checks one output against the request that owns it. expected gets the outcome with no open
    // free applied, for the failure message.
    function bit check(request_t request, logic [127:0] observed, longint cycle, output logic [127:0] expected);
      block_state kept[$];
      block_state state;
      block_state trial;
      logic [127:0] outcome;
      int last;
      bit known;
      bit first;

      expected = 'x;
      foreach (states[index]) begin
        state = states[index];
        state.lanes = lanes;
        while (state.applied < frees.size() && frees[state.applied].taken < request.bound)
          state.apply_free(frees[state.applied].data);
        first = 1;
        last = state.applied;
        while (last < frees.size() && frees[last].taken <= cycle)
          last++;
        forever begin
          trial = state.copy();
          outcome = trial.execute(request);
          if (index == 0 && first)
            expected = outcome;
          first = 0;
          if (outcome === observed) begin
            known = 0;
            foreach (kept[other])
              if (kept[other].equals(trial))
                known = 1;
            if (!known)
              kept.push_back(trial);
          end
          if (state.applied >= last)
            break;
          state.apply_free(frees[state.applied].data);
        end
      end
      if (kept.size() == 0)
        return 0;
      states = kept;
      if (states.size() > widest)
        widest = states.size();
      return 1;
    endfunction

    // Applies every free taken so far, for a read that follows a quiet stretch.
    function void settle();
      foreach (states[index])
        while (states[index].applied < frees.size())
          states[index].apply_free(frees[states[index].applied].data);
    endfunction
  endclass

  // TEST ACCESS PORT MODEL
  // IEEE 1149.1 states and the registers seen at tdo, for checking every sampled bit.
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_e;

  localparam int TAP_STATES = 16;

  class tap_model;
    tap_state_e  state;
    logic [3:0]  instruction_shift;
    logic [3:0]  instruction;
    logic [63:0] data_shift;
    int          lanes;
    bit          status_done;
    logic [31:0] status_fails;
    int          taken [TAP_STATES][2];   // edges taken from each state with tms 0 and 1

    function new(int lanes);
      this.lanes = lanes;
      state = TAP_RESET;
      instruction_shift = 4'b0001;
      instruction = 4'b0001;
      data_shift = '0;
      status_done = 0;
      status_fails = '0;
      foreach (taken[index])
        taken[index] = '{0, 0};
    endfunction

    static function tap_state_e next(tap_state_e state, bit tms);
      case (state)
        TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
        TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    endfunction

    function int data_length();
      case (instruction)
        4'b0001: return 32;
        4'b0101: return 3 * lanes + 3;
        default: return 1;
      endcase
    endfunction

    function bit shifting();
      return state == TAP_SHIFT_DR || state == TAP_SHIFT_IR;
    endfunction

    // The bit a master sampling on the rising edge sees before the next edge.
    function bit tdo();
      if (state == TAP_SHIFT_IR)
        return instruction_shift[0];
      if (state == TAP_SHIFT_DR)
        return data_shift[0];
      return 0;
    endfunction

    // An Update-IR of this instruction would start a BIST.
    function bit loads_bist_run(bit tms);
      return tms && (state == TAP_EXIT1_IR || state == TAP_EXIT2_IR) && instruction_shift == 4'b0100;
    endfunction

    function void edge_taken(bit tms, bit tdi);
      int length;

      taken[state][tms]++;
      length = data_length();
      case (state)
        TAP_RESET: instruction = 4'b0001;
        TAP_CAPTURE_IR: instruction_shift = 4'b0001;
        TAP_SHIFT_IR: instruction_shift = {tdi, instruction_shift[3:1]};
        TAP_UPDATE_IR: instruction = instruction_shift;
        TAP_CAPTURE_DR:
          case (instruction)
            4'b0001: data_shift = 64'h1505_3001;
            4'b0101: data_shift = status_done ? {status_fails, 1'b1} : 64'h0;
            default: data_shift = '0;
          endcase
        TAP_SHIFT_DR: begin
          data_shift = data_shift >> 1;
          data_shift[length-1] = tdi;
        end
        default: ;
      endcase
      state = next(state, tms);
    endfunction

    function int transitions_missed();
      int missed;

      missed = 0;
      foreach (taken[index])
        for (int tms = 0; tms < 2; tms++)
          if (taken[index][tms] == 0)
            missed++;
      return missed;
    endfunction
  endclass

endpackage
