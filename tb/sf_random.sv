package sf_random_pkg;

  // own generator, so that every simulator draws the same sequence from one seed
  class sf_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9e3779b9 + 32'h7f4a7c15;
      if (state == 0) state = 32'h1234567;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // value in [low, high]
    function int unsigned range(int unsigned low, int unsigned high);
      if (high <= low) return low;
      return low + next() % (high - low + 1);
    endfunction

    // true with the given percentage
    function bit chance(int unsigned percent);
      return (next() % 100) < percent;
    endfunction
  endclass

endpackage
