// IEEE 1149.1 test access port with the BIST instructions.
module tap_controller #(
  parameter  int LANES  = 8,
  localparam int MACROS = 3 * LANES + 2
) (
  input  logic                tck,
  input  logic                trst_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  output logic                bist_request,
  input  logic                status_done,
  input  logic [MACROS-1:0]   status_fail
);

  localparam int STATUS_WIDTH = MACROS + 1;
  localparam int ID_WIDTH     = 32;
  localparam int DR_WIDTH     = (STATUS_WIDTH > ID_WIDTH) ? STATUS_WIDTH : ID_WIDTH;

  localparam logic [31:0] ID_CODE = 32'h1505_3001;

  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] BIST_RUN    = 4'b0100;
  localparam logic [3:0] BIST_STATUS = 4'b0101;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  // STATE MACHINE

  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER

  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;
  logic [3:0] instruction;

  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift     <= IDCODE;
      instruction  <= IDCODE;
      bist_request <= 1'b0;
    end else begin
      ir_shift <= ir_shift_next;
      if (state == TEST_LOGIC_RESET) begin
        instruction  <= IDCODE;
        bist_request <= 1'b0;
      end else if (state == UPDATE_IR) begin
        instruction  <= ir_shift;
        bist_request <= (ir_shift == BIST_RUN);
      end
    end
  end

  // STATUS CROSSING
  // The fail bits are held in the core while done is high. They are sampled
  // directly, and only while the synchronized done bit is 1.

  logic              done_sync;
  logic [MACROS-1:0] fail_qualified;

  sync_2ff #(
    .WIDTH (1)
  ) u_done_sync (
    .clk (tck),
    .d   (status_done),
    .q   (done_sync)
  );

  assign fail_qualified = done_sync ? status_fail : '0;

  // DATA REGISTERS
  // One shift register serves IDCODE, BIST_STATUS and bypass. Data enters at
  // the top bit of the selected register's length.

  logic [DR_WIDTH-1:0] data_shift;
  logic [DR_WIDTH-1:0] data_shift_next;

  always_comb begin
    data_shift_next = data_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      data_shift_next = DR_WIDTH'(ID_CODE);
        BIST_STATUS: data_shift_next = DR_WIDTH'({fail_qualified, done_sync});
        default:     data_shift_next = '0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift_next = data_shift >> 1;
      case (instruction)
        IDCODE:      data_shift_next[ID_WIDTH-1] = tdi;
        BIST_STATUS: data_shift_next[STATUS_WIDTH-1] = tdi;
        default:     data_shift_next[0] = tdi;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else begin
      data_shift <= data_shift_next;
    end
  end

  // TEST DATA OUTPUT
  // The register takes the bit that the standard drives at the next falling
  // edge, so a master sampling on the rising edge sees the standard sequence.

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (next_state == SHIFT_IR) begin
      tdo <= ir_shift_next[0];
    end else if (next_state == SHIFT_DR) begin
      tdo <= data_shift_next[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
