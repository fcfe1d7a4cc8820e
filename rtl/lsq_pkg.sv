// Sizes and index arithmetic shared by the load-store queue units.
package lsq_pkg;

  localparam int SQ_DEPTH = 48;
  localparam int ADDRESS_WIDTH = 37;

  // A was allocated before B. Both are live indices or a tail, at most one queue apart.
  function automatic logic older(input logic [6:0] a, input logic [6:0] b);
    logic result;
    if (a[6] == b[6])
      result = a[5:0] < b[5:0];
    else
      result = a[5:0] >= b[5:0];
    return result;
  endfunction

  // Index COUNT entries after INDEX in a queue of DEPTH entries
  function automatic logic [6:0] advance(input logic [6:0] index, input logic [2:0] count, input logic [6:0] depth);
    logic [6:0] sum;
    logic [6:0] result;
    sum = {1'b0, index[5:0]} + {4'b0, count};
    if (sum >= depth)
      result = {~index[6], sum[5:0] - depth[5:0]};
    else
      result = {index[6], sum[5:0]};
    return result;
  endfunction

  // Entries from HEAD up to TAIL
  function automatic logic [6:0] occupancy(input logic [6:0] head, input logic [6:0] tail, input logic [6:0] depth);
    logic [6:0] result;
    if (head[6] == tail[6])
      result = {1'b0, tail[5:0]} - {1'b0, head[5:0]};
    else
      result = depth - {1'b0, head[5:0]} + {1'b0, tail[5:0]};
    return result;
  endfunction

  // POSITION lies in the circular range from FROM up to TO
  function automatic logic in_range(input logic [5:0] position, input logic [6:0] from, input logic [6:0] to);
    logic at_or_after_from;
    logic before_to;
    logic result;
    at_or_after_from = position >= from[5:0];
    before_to = position < to[5:0];
    if (from[6] == to[6])
      result = at_or_after_from & before_to;
    else
      result = at_or_after_from | before_to;
    return result;
  endfunction

  // Bit i is the OR of bits i down to 0 (Sklansky prefix)
  function automatic logic [63:0] prefix_or(input logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (((i >> level) & 1) == 1)
          result[i] = result[i] | result[((i >> (level + 1)) << (level + 1)) + (1 << level) - 1];
      end
    end
    return result;
  endfunction

  // Lowest set bit, one-hot
  function automatic logic [63:0] first_set(input logic [63:0] value);
    logic [63:0] below;
    below = prefix_or(value) << 1;
    return value & ~below;
  endfunction

  // Highest set bit, one-hot
  function automatic logic [63:0] last_set(input logic [63:0] value);
    logic [63:0] above;
    logic [63:0] reversed;
    logic [63:0] reversed_prefix;
    for (int i = 0; i < 64; i++)
      reversed[i] = value[63 - i];
    reversed_prefix = prefix_or(reversed);
    above = '0;
    for (int i = 0; i < 63; i++)
      above[i] = reversed_prefix[62 - i];
    return value & ~above;
  endfunction

  // Position of a one-hot vector
  function automatic logic [5:0] encode(input logic [63:0] one_hot);
    logic [5:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      if (one_hot[i])
        result = result | 6'(i);
    end
    return result;
  endfunction

endpackage
