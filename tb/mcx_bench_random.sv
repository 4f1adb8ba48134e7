package mcx_bench_random_pkg;

  // xorshift64*, so every simulator draws the same sequence from one seed
  class bench_random;
    static logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed(int unsigned value);
      state = {32'h9E37_79B9, value} ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next64());
    endfunction

    static function logic [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    static function int unsigned next32();
      logic [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    // uniform in [low, high]
    static function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next32() % (high - low + 1));
    endfunction

    static function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

endpackage
