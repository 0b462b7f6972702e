`timescale 1ns/1ps

package cfu_tb_model;

  localparam bit [31:0] FP_QNAN = 32'h7FC0_0000;
  localparam bit [31:0] FP_ONE = 32'h3F80_0000;
  localparam bit [31:0] FP_HALF = 32'h3F00_0000;
  localparam bit [31:0] FP_ONE_AND_HALF = 32'h3FC0_0000;

  // FP32 ARITHMETIC
  // Static methods rather than package functions, so that the simulator
  // compiles each operation once instead of at every call.

  class cfu_fp;

    static function bit is_nan(bit [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] != 0;
    endfunction

    static function bit is_inf(bit [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] == 0;
    endfunction

    static function bit is_zero(bit [31:0] x);
      return x[30:0] == 0;
    endfunction

    static function bit [31:0] flush(bit [31:0] x);
      if (x[30:23] == 0)
        return {x[31], 31'b0};
      return x;
    endfunction

    // Positive and not NaN after the flush, +inf included
    static function bit pivot_passes(bit [31:0] x_in);
      bit [31:0] x;
      x = flush(x_in);
      return !x[31] && x[30:23] != 0 && !is_nan(x);
    endfunction

    // The value is magnitude * 2^scale, magnitude nonzero. The significand is
    // rounded to 24 bits first, and only then is the exponent range applied.
    static function bit [31:0] round(bit sign, bit [127:0] magnitude, int scale);
      int msb;
      int shift;
      int exponent;
      bit [127:0] kept;
      bit [127:0] rest;
      bit [127:0] half;

      msb = 127;
      while (!magnitude[msb])
        msb--;
      shift = msb - 23;
      if (shift > 0) begin
        kept = magnitude >> shift;
        rest = magnitude & ((128'd1 << shift) - 1);
        half = 128'd1 << (shift - 1);
        if (rest > half || (rest == half && kept[0]))
          kept = kept + 1;
        if (kept[24]) begin
          kept = kept >> 1;
          shift++;
        end
      end else begin
        kept = magnitude << (-shift);
      end

      exponent = scale + shift + 23;
      if (exponent < -126)
        return {sign, 31'b0};
      if (exponent > 127)
        return {sign, 8'hFF, 23'b0};
      return {sign, 8'(exponent + 127), kept[22:0]};
    endfunction

    static function bit [31:0] add(bit [31:0] a_in, bit [31:0] b_in);
      bit [31:0] a;
      bit [31:0] b;
      bit [31:0] swap;
      int distance;
      bit [127:0] larger;
      bit [127:0] smaller;

      a = flush(a_in);
      b = flush(b_in);
      if (is_nan(a) || is_nan(b))
        return FP_QNAN;
      if (is_inf(a) && is_inf(b))
        return (a[31] == b[31]) ? a : FP_QNAN;
      if (is_inf(a))
        return a;
      if (is_inf(b))
        return b;
      if (is_zero(a) && is_zero(b))
        return {a[31] & b[31], 31'b0};
      if (is_zero(a))
        return b;
      if (is_zero(b))
        return a;

      if (a[30:23] < b[30:23]) begin
        swap = a;
        a = b;
        b = swap;
      end
      distance = int'(a[30:23]) - int'(b[30:23]);

      // Far below a quarter ulp of the larger operand, so it cannot move the result
      if (distance > 60)
        return a;

      larger = 128'({1'b1, a[22:0]}) << distance;
      smaller = 128'({1'b1, b[22:0]});
      if (a[31] == b[31])
        return round(a[31], larger + smaller, int'(b[30:23]) - 150);
      if (larger > smaller)
        return round(a[31], larger - smaller, int'(b[30:23]) - 150);
      if (smaller > larger)
        return round(b[31], smaller - larger, int'(b[30:23]) - 150);
      return 32'h0000_0000;
    endfunction

    static function bit [31:0] sub(bit [31:0] a, bit [31:0] b);
      return add(a, {~b[31], b[30:0]});
    endfunction

    static function bit [31:0] mul(bit [31:0] a_in, bit [31:0] b_in);
      bit [31:0] a;
      bit [31:0] b;
      bit sign;
      bit [127:0] product;

      a = flush(a_in);
      b = flush(b_in);
      if (is_nan(a) || is_nan(b))
        return FP_QNAN;
      sign = a[31] ^ b[31];
      if (is_inf(a) || is_inf(b)) begin
        if (is_zero(a) || is_zero(b))
          return FP_QNAN;
        return {sign, 8'hFF, 23'b0};
      end
      if (is_zero(a) || is_zero(b))
        return {sign, 31'b0};

      product = 128'({1'b1, a[22:0]}) * 128'({1'b1, b[22:0]});
      return round(sign, product, int'(a[30:23]) + int'(b[30:23]) - 300);
    endfunction

    static function int rsqrt_seed(int parity, int index);
      longint limit;
      longint width;
      limit = (parity == 0) ? (64'd1 << 29) : (64'd1 << 28);
      for (int t = 1023; t >= 512; t--) begin
        width = 2 * longint'(t) - 1;
        if (width * width * (129 + 2 * index) <= limit)
          return t;
      end
      return 512;
    endfunction

    static function bit [31:0] rsqrt(bit [31:0] x_in, output bit pivot_error);
      bit [31:0] x;
      bit [31:0] y;
      bit [31:0] product;
      bit [31:0] square;
      bit [31:0] halved;
      bit [31:0] correction;
      int exponent;
      int parity;
      int half_exponent;
      int seed;

      x = flush(x_in);
      pivot_error = 0;
      if (is_nan(x) || is_zero(x) || x[31]) begin
        pivot_error = 1;
        return FP_QNAN;
      end
      if (is_inf(x))
        return 32'h0000_0000;

      exponent = int'(x[30:23]) - 127;
      parity = ((exponent % 2) + 2) % 2;
      half_exponent = (exponent - parity) / 2;
      seed = rsqrt_seed(parity, int'(x[22:17]));
      y = {1'b0, 8'(127 - half_exponent - 1), 23'((seed - 512) << 14)};

      repeat (2) begin
        product = mul(x, y);
        square = mul(product, y);
        halved = mul(square, FP_HALF);
        correction = sub(FP_ONE_AND_HALF, halved);
        y = mul(y, correction);
      end
      return y;
    endfunction

  endclass

  // FAILURE REPORT

  class cfu_report;
    static function void failure(string reason, string test, longint cycle, bit repeated);
      if (!repeated)
        $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test, cycle, $realtime);
      $error("%s", reason);
      $finish;
    endfunction
  endclass

  // RANDOM NUMBERS
  // Own generator, so that a seed gives the same tiles in every simulator

  class cfu_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    function int below(int limit);
      return int'(word() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real uniform();
      return real'(word()) / 4294967296.0;
    endfunction

    function bit [255:0] beat();
      bit [255:0] value;
      for (int v = 0; v < 8; v++)
        value[32*v +: 32] = word();
      return value;
    endfunction
  endclass

  // TILES

  class cfu_tile;
    string name;
    bit [31:0] a [64][64];
    bit [31:0] l [64][64];
    bit [255:0] expected [512];
    int error_column;
    bit [31:0] min_pivot;       // MIN_PIVOT after this tile's factorization
    int min_column;
    int number;
    longint loaded_cycle;       // cycle of the last input beat, -1 before
    longint first_out_cycle;    // cycle of the first result beat offered, -1 before
    int size;                   // a variable, so that loops over it are not unrolled

    function new(string tile_name);
      name = tile_name;
      size = 64;
      error_column = -1;
      min_pivot = FP_QNAN;
      min_column = 0;
      number = -1;
      loaded_cycle = -1;
      first_out_cycle = -1;
      for (int i = 0; i < size; i++)
        for (int j = 0; j < size; j++)
          a[i][j] = 0;
    endfunction

    function cfu_tile copy(string copy_name);
      cfu_tile tile;
      tile = new(copy_name);
      for (int i = 0; i < size; i++)
        for (int j = 0; j < size; j++) begin
          tile.a[i][j] = a[i][j];
          tile.l[i][j] = l[i][j];
        end
      for (int k = 0; k < 8 * size; k++)
        tile.expected[k] = expected[k];
      tile.error_column = error_column;
      tile.min_pivot = min_pivot;
      tile.min_column = min_column;
      return tile;
    endfunction

    function bit [255:0] input_beat(int k);
      bit [255:0] beat;
      for (int v = 0; v < 8; v++)
        beat[32*v +: 32] = a[k / 8][8 * (k % 8) + v];
      return beat;
    endfunction

    function void set_input_beat(int k, bit [255:0] beat);
      for (int v = 0; v < 8; v++)
        a[k / 8][8 * (k % 8) + v] = beat[32*v +: 32];
    endfunction

    function bit [255:0] output_beat(int k);
      bit [255:0] beat;
      int row;
      int column;
      row = k / 8;
      for (int v = 0; v < 8; v++) begin
        column = 8 * (k % 8) + v;
        beat[32*v +: 32] = (column > row) ? 32'h0 : l[row][column];
      end
      return beat;
    endfunction

    // Sum over the chunks of column j for rows i and j, in the engine's order
    function bit [31:0] reduction(int i, int j);
      bit [31:0] products [8];
      bit [31:0] tree;
      bit [31:0] sum;
      int k;
      sum = 0;
      for (int c = 0; c <= j / 8; c++) begin
        for (int v = 0; v < 8; v++) begin
          k = 8 * c + v;
          products[v] = (k < j) ? cfu_fp::mul(l[i][k], l[j][k]) : 32'h0;
        end
        tree = cfu_fp::add(cfu_fp::add(cfu_fp::add(products[0], products[1]), cfu_fp::add(products[2], products[3])),
                           cfu_fp::add(cfu_fp::add(products[4], products[5]), cfu_fp::add(products[6], products[7])));
        sum = cfu_fp::add(sum, tree);
      end
      return sum;
    endfunction

    function void factor();
      bit [31:0] pivot;
      bit [31:0] scale;
      bit pivot_error;
      bit passed;

      error_column = -1;
      min_pivot = FP_QNAN;
      min_column = 0;
      passed = 0;
      for (int i = 0; i < size; i++)
        for (int j = 0; j < size; j++)
          l[i][j] = 0;

      for (int j = 0; j < size; j++) begin
        pivot = cfu_fp::flush(cfu_fp::sub(a[j][j], reduction(j, j)));
        scale = cfu_fp::rsqrt(pivot, pivot_error);
        if (pivot_error && error_column < 0)
          error_column = j;

        // smallest passing pivot, lowest column on ties
        if (cfu_fp::pivot_passes(pivot) && (!passed || pivot < min_pivot)) begin
          min_pivot = pivot;
          min_column = j;
          passed = 1;
        end
        for (int i = j; i < size; i++)
          l[i][j] = cfu_fp::mul(cfu_fp::sub(a[i][j], reduction(i, j)), scale);
      end

      for (int beat = 0; beat < 8 * size; beat++)
        expected[beat] = output_beat(beat);
    endfunction

    // Entries above the diagonal are ignored by the unit
    function void fill_upper(cfu_random random);
      for (int i = 0; i < size; i++)
        for (int j = i + 1; j < size; j++)
          a[i][j] = random.word();
    endfunction

    function void mirror_upper();
      for (int i = 0; i < size; i++)
        for (int j = i + 1; j < size; j++)
          a[i][j] = a[j][i];
    endfunction
  endclass

  // GENERATORS

  class cfu_tile_maker;
    cfu_random random;

    function new(cfu_random source);
      random = source;
    endfunction

    // Truncates a double to FP32, which is all the generators need
    function bit [31:0] to_fp(real value);
      bit [63:0] bits;
      int exponent;
      bits = $realtobits(value);
      exponent = int'(bits[62:52]) - 1023;
      if (bits[62:0] == 0 || exponent < -126)
        return {bits[63], 31'b0};
      if (exponent > 127)
        return {bits[63], 8'hFF, 23'b0};
      return {bits[63], 8'(exponent + 127), bits[51:29]};
    endfunction

    // Gram matrix B*B'/64 plus a diagonal shift, scaled by a power of two
    function cfu_tile spd(string name, int scale_exponent, real shift);
      cfu_tile tile;
      real basis [64][64];
      real sum;
      real scale;
      int size;

      tile = new(name);
      size = tile.size;
      scale = 2.0 ** scale_exponent;
      for (int i = 0; i < size; i++)
        for (int k = 0; k < size; k++)
          basis[i][k] = 2.0 * random.uniform() - 1.0;
      for (int i = 0; i < size; i++)
        for (int j = 0; j <= i; j++) begin
          sum = (i == j) ? shift : 0.0;
          for (int k = 0; k < size; k++)
            sum += basis[i][k] * basis[j][k] / 64.0;
          tile.a[i][j] = to_fp(sum * scale);
        end
      tile.mirror_upper();
      return tile;
    endfunction

    // Diagonally dominant, with zeros of both signs and subnormals below the diagonal
    function cfu_tile sparse(string name);
      cfu_tile tile;
      int size;

      tile = new(name);
      size = tile.size;
      for (int i = 0; i < size; i++)
        for (int j = 0; j < i; j++)
          case (random.below(10))
            0: tile.a[i][j] = 32'h0000_0000;
            1: tile.a[i][j] = 32'h8000_0000;
            2: tile.a[i][j] = random.word() & 32'h807F_FFFF;
            3: tile.a[i][j] = to_fp((2.0 * random.uniform() - 1.0) * 1.0e-20);
            default: tile.a[i][j] = to_fp(2.0 * random.uniform() - 1.0);
          endcase
      for (int j = 0; j < size; j++)
        tile.a[j][j] = to_fp(64.0 + 64.0 * random.uniform());
      tile.mirror_upper();
      return tile;
    endfunction

    // Isolated columns whose pivot is exactly the given value
    function cfu_tile pivots(string name, int columns [$], bit [31:0] values [$]);
      cfu_tile tile;
      bit isolated [64];
      int size;

      tile = spd(name, 0, 1.0);
      size = tile.size;
      foreach (isolated[j])
        isolated[j] = 0;
      foreach (columns[n])
        isolated[columns[n]] = 1;
      for (int i = 0; i < size; i++)
        for (int j = 0; j < i; j++)
          if (isolated[i] || isolated[j])
            tile.a[i][j] = 32'h0;
      foreach (columns[n])
        tile.a[columns[n]][columns[n]] = values[n];
      tile.mirror_upper();
      tile.factor();
      return tile;
    endfunction

    function cfu_tile failing(string name, int column, bit [31:0] pivot);
      int columns [$];
      bit [31:0] values [$];
      columns.push_back(column);
      values.push_back(pivot);
      return pivots(name, columns, values);
    endfunction

    // Products of exactly (1 - 2^-24) * 2^-126, which flush to zero
    function cfu_tile flush_product(string name);
      cfu_tile tile;
      tile = new(name);
      for (int j = 0; j < tile.size; j++)
        tile.a[j][j] = FP_ONE;
      tile.a[1][0] = 32'h2000_0800;
      tile.a[2][0] = 32'h1FFF_F000;
      tile.a[3][0] = 32'h2000_0800;
      tile.a[3][2] = 32'h8000_0000;
      tile.a[4][0] = 32'h1FFF_F000;
      tile.a[4][1] = 32'h0080_0000;
      tile.mirror_upper();
      tile.factor();
      return tile;
    endfunction

    function cfu_tile mixed(string name);
      cfu_tile tile;
      case (random.below(4))
        0: tile = sparse(name);
        1: tile = spd(name, random.range(-60, 60), 0.25);
        2: tile = spd(name, random.range(-8, 8), 0.01);
        default: tile = spd(name, 0, 1.0);
      endcase
      tile.fill_upper(random);
      tile.factor();
      return tile;
    endfunction
  endclass

endpackage
