// ============================================================================
// tb_base.sv - random source and error reporting of the testbench
// ============================================================================

package tb_base;

  int     errors = '0;
  bit     trace = '0;
  int     error_limit = 12;
  bit     stop_now = '0;
  longint nest_cycle = '0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", nest_cycle, message);
    if (errors >= error_limit)
      stop_now = 1;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // xorshift64*, so that both simulators draw the same stream
  class random_source;
    bit [63:0] state = '0;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    // 0 to n - 1
    function int below(int n);
      bit [63:0] value = '0;
      if (n <= 1)
        return 0;
      value = next();
      return int'(value[62:31] % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // The stimulus draws through these package functions, never through the
  // methods in a condition: Verilator 5.046 drops the first of two
  // consecutive 'if (object.method()) flag = 1' inside a loop.
  function automatic int below(random_source source, int n);
    return source.below(n);
  endfunction

  function automatic int between(random_source source, int low, int high);
    return source.range(low, high);
  endfunction

  function automatic bit chance(random_source source, int percent);
    return source.chance(percent);
  endfunction

  // Beat b of a line as the L2 holds it
  function automatic bit [255:0] line_data(longint line, int version, int b);
    bit [63:0] mix = '0;
    bit [255:0] data = '0;
    mix = 64'(line) * 64'h9e37_79b9_7f4a_7c15 ^ 64'(version) * 64'hc2b2_ae3d_27d4_eb4f ^ 64'(b);
    for (int i = 0; i < 4; i++) begin
      mix ^= mix >> 29;
      mix *= 64'hbf58_476d_1ce4_e5b9;
      mix ^= mix >> 32;
      data[64 * i +: 64] = mix;
    end
    return data;
  endfunction

endpackage
