// Engine reference for the testbench

`timescale 1ns / 1ps

package hme_reference_pkg;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] TWO = 32'h4000_0000;
  localparam int WIDE = 640;

  // Host-loaded contents
  logic [31:0] exp_table [256];
  logic [15:0] recip_table [256];
  logic [31:0] params [32][12];
  logic [31:0] coupling [32][8];

  // Ping-pong banks with a known flag per bank
  logic [31:0] limb_state [2][32][4];
  logic [31:0] winding_state [2][64][2];
  logic [31:0] norton [2][64][2];
  bit limb_known [2][32];
  bit winding_known [2][64];
  bit norton_known [2][64];

  // Table entries that the arithmetic has read
  bit exp_used [256];
  bit recip_used [256];

  // Results of the last modelled step
  logic [31:0] step_g [32];
  logic [31:0] step_j [32];
  logic [31:0] step_norton [64][2];

  function automatic logic [31:0] negate(logic [31:0] value);
    return {~value[31], value[30:0]};
  endfunction

  function automatic logic [31:0] magnitude(logic [31:0] value);
    return {1'b0, value[30:0]};
  endfunction

  // Multiply-add with one rounding
  function automatic logic [31:0] fma(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic a_nan, b_nan, c_nan, a_inf, b_inf, c_inf, a_zero, b_zero, c_zero;
    logic product_sign, sum_sign;
    logic [WIDE-1:0] product_aligned, addend_aligned, sum, remainder, half;
    logic [47:0] product;
    logic [24:0] kept;
    int product_lsb, addend_lsb, lowest, top, shift, exponent;

    a_nan = a[30:23] == 8'hFF && a[22:0] != 0;
    b_nan = b[30:23] == 8'hFF && b[22:0] != 0;
    c_nan = c[30:23] == 8'hFF && c[22:0] != 0;
    a_inf = a[30:23] == 8'hFF && a[22:0] == 0;
    b_inf = b[30:23] == 8'hFF && b[22:0] == 0;
    c_inf = c[30:23] == 8'hFF && c[22:0] == 0;
    a_zero = a[30:23] == 0;
    b_zero = b[30:23] == 0;
    c_zero = c[30:23] == 0;
    product_sign = a[31] ^ b[31];

    // Special operands
    if (a_nan || b_nan || c_nan)
      return QUIET_NAN;
    if (a_inf || b_inf) begin
      if (a_zero || b_zero)
        return QUIET_NAN;
      if (c_inf && c[31] != product_sign)
        return QUIET_NAN;
      return {product_sign, 8'hFF, 23'd0};
    end
    if (c_inf)
      return {c[31], 8'hFF, 23'd0};
    if (a_zero || b_zero) begin
      if (c_zero)
        return {product_sign & c[31], 31'd0};
      return c;
    end

    // Align the exact product and addend
    product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
    product_lsb = int'(a[30:23]) + int'(b[30:23]) - 300;
    addend_lsb = int'(c[30:23]) - 150;
    lowest = (c_zero || product_lsb < addend_lsb) ? product_lsb : addend_lsb;
    product_aligned = WIDE'(product) << (product_lsb - lowest);
    addend_aligned = c_zero ? '0 : WIDE'({1'b1, c[22:0]}) << (addend_lsb - lowest);

    // Add signed magnitudes
    if (c_zero || product_sign == c[31]) begin
      sum = product_aligned + addend_aligned;
      sum_sign = product_sign;
    end else if (product_aligned >= addend_aligned) begin
      sum = product_aligned - addend_aligned;
      sum_sign = product_sign;
    end else begin
      sum = addend_aligned - product_aligned;
      sum_sign = c[31];
    end
    if (sum == 0)
      return 32'd0;

    // Round to 24 bits, ties to even
    top = 0;
    for (int bit_index = WIDE - 1; bit_index >= 0; bit_index--)
      if (sum[bit_index]) begin
        top = bit_index;
        break;
      end
    if (top > 23) begin
      shift = top - 23;
      kept = 25'(sum >> shift);
      remainder = sum & ((WIDE'(1) << shift) - 1);
      half = WIDE'(1) << (shift - 1);
      if (remainder > half || (remainder == half && kept[0]))
        kept = kept + 1;
    end else begin
      kept = 25'(sum << (23 - top));
    end
    if (kept[24]) begin
      kept = kept >> 1;
      top = top + 1;
    end

    // Flush and overflow
    exponent = top + lowest + 127;
    if (exponent >= 255)
      return {sum_sign, 8'hFF, 23'd0};
    if (exponent <= 0)
      return {sum_sign, 31'd0};
    return {sum_sign, 8'(exponent), kept[22:0]};
  endfunction

  // Table exponential
  function automatic logic [31:0] exponential(logic [31:0] x);
    longint fixed, scaled, power, index, fraction, u, poly, mantissa, entry, significand;
    int exponent;

    if (x[30:23] == 8'hFF)
      return x[22:0] != 0 ? QUIET_NAN : (x[31] ? 32'd0 : 32'h7F80_0000);
    if (x[30:23] >= 134)
      return x[31] ? 32'd0 : 32'h7F80_0000;

    // Reduce to base 2 in fixed point
    if (x[30:23] == 0)
      fixed = 0;
    else if (x[30:23] >= 126)
      fixed = longint'({1'b1, x[22:0]}) << (x[30:23] - 126);
    else
      fixed = longint'({1'b1, x[22:0]}) >> (126 - x[30:23]);
    if (x[31])
      fixed = -fixed;
    scaled = (fixed * 64'sd1549082005) >>> 30;
    power = scaled >>> 24;
    index = (scaled >> 16) & 255;
    fraction = scaled & 65535;

    // Table entry and remainder polynomial
    u = (fraction * 45426) >> 16;
    poly = u + ((u * u) >> 25);
    entry = longint'(exp_table[index]);
    exp_used[index] = 1;
    mantissa = entry + ((entry * poly) >> 24);

    // Round the significand
    significand = mantissa >> 8;
    if ((mantissa & 255) > 128 || ((mantissa & 255) == 128 && (significand & 1) == 1))
      significand = significand + 1;
    if (significand >= (64'd1 << 24)) begin
      significand = 64'd1 << 23;
      power = power + 1;
    end
    exponent = int'(power) + 127;
    if (exponent > 254)
      return 32'h7F80_0000;
    if (exponent < 1)
      return 32'd0;
    return {1'b0, 8'(exponent), significand[22:0]};
  endfunction

  // Seeded divide
  function automatic logic [31:0] divide(logic [31:0] n, logic [31:0] d);
    logic sign, n_nan, d_nan, n_inf, d_inf, n_zero, d_zero;
    longint numerator, denominator, seed, error, first, square, correction, quotient, significand;
    int exponent, round_bits;

    sign = n[31] ^ d[31];
    n_nan = n[30:23] == 8'hFF && n[22:0] != 0;
    d_nan = d[30:23] == 8'hFF && d[22:0] != 0;
    n_inf = n[30:23] == 8'hFF && n[22:0] == 0;
    d_inf = d[30:23] == 8'hFF && d[22:0] == 0;
    n_zero = n[30:23] == 0;
    d_zero = d[30:23] == 0;

    // Special operands
    if (n_nan || d_nan || (n_zero && d_zero) || (n_inf && d_inf))
      return QUIET_NAN;
    if (n_inf || d_zero)
      return {sign, 8'hFF, 23'd0};
    if (n_zero || d_inf)
      return {sign, 31'd0};

    // Seed and second-order correction
    numerator = longint'({1'b1, n[22:0]});
    denominator = longint'({1'b1, d[22:0]});
    seed = longint'(recip_table[d[22:15]]);
    recip_used[d[22:15]] = 1;
    error = ((64'sd1 << 39) - denominator * seed) >>> 15;
    first = (numerator * seed) >>> 14;
    square = (error * error) >>> 24;
    correction = error + square;
    quotient = first + ((first * correction) >>> 24);

    // Normalize and round on the dropped bits
    if (quotient >= (64'sd1 << 25)) begin
      significand = quotient >>> 2;
      round_bits = int'(quotient & 3);
      exponent = int'(n[30:23]) - int'(d[30:23]) + 127;
      if (round_bits > 2 || (round_bits == 2 && (significand & 1) == 1))
        significand = significand + 1;
    end else begin
      significand = quotient >>> 1;
      round_bits = int'(quotient & 1);
      exponent = int'(n[30:23]) - int'(d[30:23]) + 126;
      if (round_bits == 1 && (significand & 1) == 1)
        significand = significand + 1;
    end
    if (significand >= (64'sd1 << 24)) begin
      significand = significand >>> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    if (exponent <= 0)
      return {sign, 31'd0};
    return {sign, 8'(exponent), significand[22:0]};
  endfunction

  // Newton solve of one limb
  function automatic void solve_limb(int limb, logic [31:0] state [4], logic [31:0] flux,
                                     output logic [31:0] next_state [4], output logic [31:0] g,
                                     output logic [31:0] j);
    logic [31:0] h, h0, mirr, phi, q, k, x, t, r;
    logic [31:0] p [12];

    p = params[limb];
    h = state[0];
    h0 = state[0];
    q = state[1];
    mirr = state[2];
    phi = flux;

    // Constant part of f
    k = fma(mirr, p[5], negate(p[2]));
    k = fma(phi, negate(p[6]), k);
    q = fma(q, negate(p[1]), 32'd0);

    // Three Newton iterations
    for (int iteration = 0; iteration < 3; iteration++) begin
      x = exponential(fma(h, negate(p[0]), q));
      x = divide(TWO, fma(x, ONE, ONE));
      t = fma(x, negate(p[4]), p[3]);
      r = fma(h, ONE, k);
      r = fma(x, p[2], r);
      t = divide(r, fma(x, t, ONE));
      h = fma(t, negate(ONE), h);
    end

    // Conductance and state update
    x = exponential(fma(h, negate(p[0]), q));
    x = divide(TWO, fma(x, ONE, ONE));
    t = fma(x, negate(p[4]), p[3]);
    t = divide(p[7], fma(x, t, ONE));
    r = fma(x, p[8], negate(p[8]));
    q = fma(mirr, negate(ONE), r);
    k = fma(h0, negate(ONE), h);
    k = fma(magnitude(k), p[9], 32'd0);
    mirr = fma(q, k, mirr);
    r = fma(r, p[10], 32'd0);
    r = fma(mirr, p[5], r);
    k = fma(t, negate(phi), h);

    next_state[0] = h;
    next_state[1] = r;
    next_state[2] = mirr;
    next_state[3] = phi;
    g = t;
    j = k;
  endfunction

  // One full step from bank state_bank into the other bank
  function automatic void run_step(int cores, logic [31:0] half_dt, logic [31:0] volt [64],
                                   int state_bank, int norton_bank);
    logic [31:0] lambda [64];
    logic [31:0] flux;
    logic [31:0] next_state [4];
    logic [31:0] sum_g, sum_j;
    int other;

    other = 1 - state_bank;

    // Intake
    for (int w = 0; w < 8 * cores; w++) begin
      lambda[w] = fma(half_dt, volt[w], winding_state[state_bank][w][1]);
      winding_state[other][w][0] = lambda[w];
      winding_state[other][w][1] = fma(half_dt, volt[w], lambda[w]);
      winding_known[other][w] = winding_known[state_bank][w];
    end

    // Flux and solve
    for (int l = 0; l < 4 * cores; l++) begin
      flux = 32'd0;
      for (int position = 0; position < 8; position++)
        flux = fma(coupling[l][position], lambda[8 * (l / 4) + position], flux);
      solve_limb(l, limb_state[state_bank][l], flux, next_state, step_g[l], step_j[l]);
      limb_state[other][l] = next_state;
      limb_known[other][l] = limb_known[state_bank][l];
    end

    // Norton sums in limb order
    for (int w = 0; w < 8 * cores; w++) begin
      sum_g = 32'd0;
      sum_j = 32'd0;
      for (int l = 4 * (w / 8); l < 4 * (w / 8) + 4; l++) begin
        sum_g = fma(coupling[l][w % 8], step_g[l], sum_g);
        sum_j = fma(coupling[l][w % 8], step_j[l], sum_j);
      end
      step_norton[w][0] = sum_g;
      step_norton[w][1] = sum_j;
      norton[norton_bank][w][0] = sum_g;
      norton[norton_bank][w][1] = sum_j;
      norton_known[norton_bank][w] = 1;
    end
  endfunction

endpackage
