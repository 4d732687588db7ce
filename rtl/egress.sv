// Four-entry queue of descriptors and replies in front of the descriptor port.
module egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push_valid,
  output logic         push_ready,
  input  logic [127:0] push_data,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,

  output logic         empty
);

  // LOCAL RESET

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // QUEUE CONTROL
  // The head register drives the port, and three buffer entries queue behind it.

  logic         head_valid;
  logic [127:0] head_data;
  logic [127:0] buffer_data [3];
  logic [1:0]   buffer_count;
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;

  logic take;
  logic push;
  logic head_free;
  logic buffer_empty;
  logic head_load;
  logic buffer_write;
  logic buffer_read;

  assign take         = head_valid & desc_ready;
  assign push         = push_valid & push_ready;
  assign head_free    = ~head_valid | take;
  assign buffer_empty = (buffer_count == 2'd0);
  assign head_load    = head_free & (~buffer_empty | push);
  assign buffer_read  = head_free & ~buffer_empty;
  assign buffer_write = push & ~(head_free & buffer_empty);

  // Ready ignores a take in the same cycle, so the path from desc_ready stays short.
  assign push_ready = ~(head_valid & (buffer_count == 2'd3));

  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~take) | head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      buffer_count  <= 2'd0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      buffer_count <= buffer_count + 2'(buffer_write) - 2'(buffer_read);
      if (buffer_read) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      if (buffer_write) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
    end
  end

  // ENTRIES

  logic head_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= buffer_empty ? push_data : buffer_data[read_pointer];
  end

  for (genvar entry = 0; entry < 3; entry++) begin : gen_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (buffer_write & (write_pointer == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign buffer_data[entry] = data;
  end

  // OUTPUTS

  assign desc_valid = head_valid;
  assign desc_data  = head_data;
  assign empty      = ~head_valid & buffer_empty;

endmodule
