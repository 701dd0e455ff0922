// Seeded random numbers for the testbench (xorshift64*)

class cwb_random;
  local bit [63:0] state;

  function new(int unsigned seed);
    state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
    repeat (4) void'(next());
  endfunction

  function bit [63:0] next();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // Value from 0 to limit - 1
  function int unsigned below(int unsigned limit);
    if (limit <= 1)
      return 0;
    return int'(next() % 64'(limit));
  endfunction

  // Value from low to high, both included
  function int unsigned range(int unsigned low, int unsigned high);
    return low + below(high - low + 1);
  endfunction

  function bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  function bit [511:0] line();
    bit [511:0] value;
    for (int word = 0; word < 8; word++)
      value[64*word +: 64] = next();
    return value;
  endfunction

  // Byte mask with at least one byte set, full in about half of the draws
  function bit [7:0] mask();
    bit [7:0] value;
    if (chance(50))
      return 8'hFF;
    value = 8'(next());
    if (value == 0)
      value = 8'(1 << below(8));
    return value;
  endfunction
endclass
