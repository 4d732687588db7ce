// LZ hash table of a lane: one 64x64 register file with its port registers.
module hash_table_ram (
  input         clk,
  input         rst,
  input         scan_en,
  input         test_mode,
  input         bist_mode,

  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,

  input         bist_write_enable,
  input  [5:0]  bist_write_address,
  input  [63:0] bist_write_data,
  input         bist_read_enable,
  input  [5:0]  bist_read_address,

  output        busy
);

  // BIST SELECT
  // A local copy of the select drives the multiplexers, so the long net from
  // bist_control loads one register. The engines start well after the select.
  logic        bist_select;
  logic        write_request;
  logic [5:0]  write_request_address;
  logic [63:0] write_request_data;
  logic        read_request;
  logic [5:0]  read_request_address;

  always_ff @(posedge clk) begin
    if (rst)
      bist_select <= 1'b0;
    else
      bist_select <= bist_mode;
  end

  assign write_request = bist_select ? bist_write_enable : write_enable;
  assign write_request_address = bist_select ? bist_write_address : write_address;
  assign write_request_data = bist_select ? bist_write_data : write_data;
  assign read_request = bist_select ? bist_read_enable : read_enable;
  assign read_request_address = bist_select ? bist_read_address : read_address;

  // INPUT REGISTERS
  logic        write_enable_q;
  logic        read_enable_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [5:0]  read_address_q;
  logic        write_clock;
  logic        read_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_request;
      read_enable_q <= read_request;
    end
  end

  clock_gate u_write_register_gate (
    .clk      (clk),
    .enable   (write_request),
    .scan_en  (scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address_q <= write_request_address;
    write_data_q <= write_request_data;
  end

  clock_gate u_read_register_gate (
    .clk      (clk),
    .enable   (read_request),
    .scan_en  (scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock)
    read_address_q <= read_request_address;

  // MACRO
  // In test mode the macro stays idle and its read data is replaced by the
  // write data register, so scan reaches the compare behind it.
  logic        macro_write;
  logic        macro_read;
  logic        macro_write_clock;
  logic        macro_read_clock;
  logic [63:0] macro_read_data;

  assign macro_write = write_enable_q & ~test_mode;
  assign macro_read = read_enable_q & ~test_mode;

  clock_gate u_macro_write_gate (
    .clk      (clk),
    .enable   (macro_write),
    .scan_en  (scan_en),
    .gated_clk(macro_write_clock)
  );

  clock_gate u_macro_read_gate (
    .clk      (clk),
    .enable   (macro_read),
    .scan_en  (scan_en),
    .gated_clk(macro_read_clock)
  );

  fakeregfile_64x64 u_macro (
    .rclk     (macro_read_clock),
    .wclk     (macro_write_clock),
    .rdata_out(macro_read_data),
    .wen_in   (macro_write),
    .ren_in   (macro_read),
    .raddr_in (read_address_q),
    .waddr_in (write_address_q),
    .wdata_in (write_data_q),
    .wmask_in ({64{1'b1}})
  );

  // READ DATA
  // No output register: a read requested in cycle c is at read_data from
  // cycle c+2, one edge after the input register takes it (ram_bist
  // READ_LATENCY 1), and the compare behind it is registered in the probe.
  assign read_data = test_mode ? write_data_q : macro_read_data;
  assign busy = write_enable_q | read_enable_q;

endmodule
