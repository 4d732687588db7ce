// Behavioural model of the single-port 256x64 SRAM macro used for the free-slot bitmaps.
module fakeram_256x64 (
  clk,
  rd_out,
  we_in,
  ce_in,
  addr_in,
  wd_in
);

  input             clk;
  output reg [63:0] rd_out;
  input             we_in;
  input             ce_in;
  input       [7:0] addr_in;
  input      [63:0] wd_in;

  reg [63:0] memory [0:255];

  // STUCK BIT INJECTION
  // +bist_stuck=TEXT makes bit 5 of every word read from this instance read 1 when TEXT occurs in its
  // hierarchical name.
  reg            stuck;
  reg [8*64-1:0]  pattern;
  reg [8*256-1:0] name;
  integer        pattern_length;
  integer        name_length;
  integer        offset;
  integer        position;
  reg            equal;

  initial begin
    stuck = 1'b0;
    pattern = 0;
    if ($value$plusargs("bist_stuck=%s", pattern)) begin
      $sformat(name, "%m");
      pattern_length = 0;
      while (pattern_length < 64 && pattern[8*pattern_length +: 8] != 8'h00)
        pattern_length = pattern_length + 1;
      name_length = 0;
      while (name_length < 256 && name[8*name_length +: 8] != 8'h00)
        name_length = name_length + 1;
      for (offset = 0; offset + pattern_length <= name_length; offset = offset + 1) begin
        equal = (pattern_length > 0);
        for (position = 0; position < pattern_length; position = position + 1)
          if (name[8*(offset+position) +: 8] != pattern[8*position +: 8])
            equal = 1'b0;
        if (equal)
          stuck = 1'b1;
      end
      if (stuck)
        $display("%m: bit 5 stuck at 1");
    end
  end

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in] | {58'b0, stuck, 5'b0};
    end
  end

endmodule
