// Simulation model of the 64x64 1R1W register-file macro.
module fakeregfile_64x64 (
  rclk,
  wclk,
  rdata_out,
  wen_in,
  ren_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         wclk;
  output [63:0] rdata_out;
  input         wen_in;
  input         ren_in;
  input  [5:0]  raddr_in;
  input  [5:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg    [63:0] rdata_out;
  reg    [63:0] memory [0:63];

  // STUCK-BIT INJECTION
  // With +bist_stuck=TEXT, bit 5 of every word read from an instance whose
  // hierarchical name contains TEXT reads 1.
  reg            stuck;
  reg [8*64-1:0] pattern;
  reg [8*256-1:0] path;
  integer        pattern_length;
  integer        path_length;
  integer        start;
  integer        offset;
  integer        same;

  initial begin
    stuck = 1'b0;
    pattern = 0;
    if ($value$plusargs("bist_stuck=%s", pattern)) begin
      $sformat(path, "%m");
      pattern_length = 0;
      path_length = 0;
      for (offset = 0; offset < 64; offset = offset + 1)
        if (pattern[8*offset +: 8] != 8'd0)
          pattern_length = offset + 1;
      for (offset = 0; offset < 256; offset = offset + 1)
        if (path[8*offset +: 8] != 8'd0)
          path_length = offset + 1;
      for (start = 0; start + pattern_length <= path_length; start = start + 1) begin
        same = 1;
        for (offset = 0; offset < pattern_length; offset = offset + 1)
          if (path[8*(start+offset) +: 8] != pattern[8*offset +: 8])
            same = 0;
        if (same == 1 && pattern_length > 0)
          stuck = 1'b1;
      end
    end
  end

  // READ PORT
  // Nonblocking writes keep a read of the address written at the same edge on
  // the old word.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in] | {58'd0, stuck, 5'd0};

  // WRITE PORT
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
