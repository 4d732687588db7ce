// Identification, counter, region and free-count registers reached by configuration packets.
module config_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [63:0] reg_wdata,
  output logic [63:0] reg_rdata,
  output logic        reg_error,

  output logic [63:0] region_number,
  output logic [55:0] region_size,

  input  logic [55:0] free_count,

  input  logic        page_done,
  input  logic        stale_free,
  input  logic        invalid_free,
  input  logic        reserved_beat
);

  localparam logic [63:0] IDENTIFICATION = {24'h0, 8'(LANES), 32'h5043_5301};

  // LOCAL RESET

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // COUNTERS

  logic [31:0] page_count;
  logic [15:0] stale_count;
  logic [15:0] invalid_count;
  logic [15:0] reserved_count;
  logic        page_clk;
  logic        error_clk;

  clock_gate u_page_gate (
    .clk       (clk),
    .enable    (page_done | rst_q),
    .scan_en   (scan_en),
    .gated_clk (page_clk)
  );

  always_ff @(posedge page_clk) begin
    if (rst_q) begin
      page_count <= '0;
    end else begin
      page_count <= page_count + 32'd1;
    end
  end

  clock_gate u_error_gate (
    .clk       (clk),
    .enable    (stale_free | invalid_free | reserved_beat | rst_q),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst_q) begin
      stale_count    <= '0;
      invalid_count  <= '0;
      reserved_count <= '0;
    end else begin
      if (stale_free && stale_count != 16'hFFFF) begin
        stale_count <= stale_count + 16'd1;
      end
      if (invalid_free && invalid_count != 16'hFFFF) begin
        invalid_count <= invalid_count + 16'd1;
      end
      if (reserved_beat && reserved_count != 16'hFFFF) begin
        reserved_count <= reserved_count + 16'd1;
      end
    end
  end

  // REGION REGISTERS

  logic [15:0] number [4];
  logic [13:0] size   [4];
  logic        region_write;

  assign region_write = reg_access & reg_write & (reg_address[7:2] == 6'd1);

  for (genvar class_index = 0; class_index < 4; class_index++) begin : gen_region
    logic region_clk;

    clock_gate u_region_gate (
      .clk       (clk),
      .enable    ((region_write & (reg_address[1:0] == 2'(class_index))) | rst_q),
      .scan_en   (scan_en),
      .gated_clk (region_clk)
    );

    logic [15:0] number_q;
    logic [13:0] size_q;

    always_ff @(posedge region_clk) begin
      if (rst_q) begin
        number_q <= '0;
        size_q   <= '0;
      end else begin
        number_q <= reg_wdata[15:0];
        size_q   <= reg_wdata[29:16];
      end
    end

    assign number[class_index] = number_q;
    assign size[class_index]   = size_q;

    assign region_number[16*class_index +: 16] = number[class_index];
    assign region_size[14*class_index +: 14]   = size[class_index];
  end

  // READ DECODE

  logic [63:0] read_value;
  logic        readable;
  logic        writable;
  logic        error;

  always_comb begin
    read_value = '0;
    readable   = 1'b1;
    case (reg_address)
      8'd0: read_value = IDENTIFICATION;
      8'd1: read_value = {32'h0, page_count};
      8'd2: read_value = {16'h0, reserved_count, invalid_count, stale_count};
      8'd4, 8'd5, 8'd6, 8'd7: read_value = {34'h0, size[reg_address[1:0]], number[reg_address[1:0]]};
      8'd8, 8'd9, 8'd10, 8'd11: read_value = {50'h0, free_count[14*reg_address[1:0] +: 14]};
      default: readable = 1'b0;
    endcase
  end

  assign writable = (reg_address[7:2] == 6'd1);
  assign error    = reg_write ? ~writable : ~readable;

  // REPLY
  // A write answers with the register as written, which is also its value after the write.

  logic        reply_clk;
  logic [63:0] reply_data;
  logic        reply_error;

  clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (reg_access),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_error <= error;
    if (error) begin
      reply_data <= '0;
    end else if (reg_write) begin
      reply_data <= {34'h0, reg_wdata[29:16], reg_wdata[15:0]};
    end else begin
      reply_data <= read_value;
    end
  end

  assign reg_rdata = reply_data;
  assign reg_error = reply_error;

endmodule
