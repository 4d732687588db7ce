// Free-slot bitmap macro (256x64, single port) with its registers, BIST port and scan bypass.
// Functional read: request in cycle n, word on read_data from cycle n+3. BIST READ_LATENCY = 2: the word
// is on read_data two rising edges after the edge at which the input register samples bist_read_enable.
module bitmap_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        bist_mode,

  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        bist_write_enable,
  input  logic [7:0]  bist_write_address,
  input  logic [63:0] bist_write_data,
  input  logic        bist_read_enable,
  input  logic [7:0]  bist_read_address
);

  // PORT SELECT
  // The BIST select is copied into a local register, so the wide multiplexers
  // below load a register beside them and not the long net from bist_control.
  // bist_control starts the engines well after it raises the select.

  logic        bist_select;
  logic        select_access;
  logic        select_write;
  logic [7:0]  select_address;
  logic [63:0] select_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_select <= 1'b0;
    end else begin
      bist_select <= bist_mode;
    end
  end

  assign select_access  = bist_select ? (bist_write_enable | bist_read_enable) : access;
  assign select_write   = bist_select ? bist_write_enable : write;
  assign select_address = bist_select ? (bist_write_enable ? bist_write_address : bist_read_address) : address;
  assign select_data    = bist_select ? bist_write_data : write_data;

  // INPUT REGISTERS

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;
  logic        input_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= select_access;
      write_q  <= select_write;
    end
  end

  // In test_mode the data register also loads every capture cycle, because it feeds the bypass.
  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (select_access | test_mode),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    address_q <= select_address;
    data_q    <= select_data;
  end

  // MACRO
  // The macro has no write mask, so every write is a whole word.

  logic        macro_enable;
  logic        macro_write;
  logic        macro_clk;
  logic [63:0] macro_data;

  assign macro_enable = enable_q & ~test_mode;
  assign macro_write  = write_q & ~test_mode;

  clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (macro_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .rd_out  (macro_data),
    .we_in   (macro_write),
    .ce_in   (macro_enable),
    .addr_in (address_q),
    .wd_in   (data_q)
  );

  // READ DATA REGISTER

  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_enable & ~macro_write;
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending | test_mode),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= test_mode ? data_q : macro_data;
  end

endmodule
