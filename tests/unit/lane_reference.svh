// LZ cost and BDI line size exactly as the interface defines them.

function automatic logic [5:0] reference_hash(input logic [31:0] string_bytes);
  return string_bytes[5:0] ^ string_bytes[11:6] ^ string_bytes[17:12] ^ string_bytes[23:18] ^ string_bytes[29:24] ^ {4'b0, string_bytes[31:30]};
endfunction

function automatic int reference_lz_cost(input logic [7:0] bytes [1024], input int length);
  logic [31:0] entry [64];
  bit          entry_valid [64];
  logic [31:0] string_bytes;
  logic [5:0]  hash;
  bit          hit;
  bit          match;
  bit          previous_match;
  int          count;
  int          total;

  for (int index = 0; index < 64; index++)
    entry_valid[index] = 0;
  count = 0;
  total = 0;
  previous_match = 0;
  for (int position = 0; position < length; position++) begin
    hit = 0;
    if (position <= length - 4) begin
      string_bytes = {bytes[position+3], bytes[position+2], bytes[position+1], bytes[position]};
      hash = reference_hash(string_bytes);
      hit = entry_valid[hash] && (entry[hash] == string_bytes);
      entry[hash] = string_bytes;
      entry_valid[hash] = 1;
    end
    count = hit ? 4 : ((count > 0) ? count - 1 : 0);
    match = count > 0;
    if (!match)
      total = total + 1;
    else if (!previous_match)
      total = total + 3;
    previous_match = match;
  end
  return total;
endfunction

// Base B, delta D holds when every B-byte element minus element 0, wrapped at
// 8B bits and read as signed, lies in [-2^(8D-1), 2^(8D-1)-1].
function automatic bit reference_fits(input logic [63:0] line [8], input int base_bytes, input int delta_bytes);
  logic [63:0] element;
  logic [63:0] first;
  logic [63:0] difference;
  logic [63:0] mask;
  longint      value;
  longint      low;
  longint      high;

  mask = (base_bytes == 8) ? '1 : ((64'd1 << (8 * base_bytes)) - 1);
  low = -(longint'(1) << (8 * delta_bytes - 1));
  high = (longint'(1) << (8 * delta_bytes - 1)) - 1;
  first = '0;
  for (int index = 0; index < base_bytes; index++)
    first[8*index +: 8] = line[index / 8][8 * (index % 8) +: 8];
  for (int start = 0; start < 64; start += base_bytes) begin
    element = '0;
    for (int index = 0; index < base_bytes; index++)
      element[8*index +: 8] = line[(start + index) / 8][8 * ((start + index) % 8) +: 8];
    difference = (element - first) & mask;
    if (difference[8*base_bytes - 1] && base_bytes < 8)
      difference = difference | ~mask;
    value = longint'(difference);
    if (value < low || value > high)
      return 0;
  end
  return 1;
endfunction

function automatic int reference_line_size(input logic [63:0] line [8]);
  bit zero;
  bit repeat_word;
  zero = 1;
  repeat_word = 1;
  for (int word = 0; word < 8; word++) begin
    if (line[word] != 64'd0)
      zero = 0;
    if (line[word] != line[0])
      repeat_word = 0;
  end
  if (zero)
    return 0;
  if (repeat_word)
    return 8;
  if (reference_fits(line, 8, 1))
    return 16;
  if (reference_fits(line, 4, 1))
    return 20;
  if (reference_fits(line, 8, 2))
    return 24;
  if (reference_fits(line, 2, 1))
    return 34;
  if (reference_fits(line, 4, 2))
    return 36;
  if (reference_fits(line, 8, 4))
    return 40;
  return 64;
endfunction
