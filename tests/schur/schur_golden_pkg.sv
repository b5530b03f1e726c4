// Golden model of the link system

package schur_golden_pkg;

  typedef logic [31:0] f32_t;

  localparam f32_t QNAN = 32'h7FC0_0000;

  // exact a*b + c on a 600-bit grid of weight 2^-300, rounded once
  function automatic f32_t fma(f32_t a, f32_t b, f32_t c);
    /* verilator no_inline_task */
    logic sign_a;
    logic sign_b;
    logic sign_c;
    logic sign_p;
    logic [7:0] exp_a;
    logic [7:0] exp_b;
    logic [7:0] exp_c;
    logic nan_a;
    logic nan_b;
    logic nan_c;
    logic inf_a;
    logic inf_b;
    logic inf_c;
    logic zero_a;
    logic zero_b;
    logic zero_c;
    logic [599:0] product;
    logic [599:0] addend;
    logic [599:0] magnitude;
    logic sign_r;
    int top;
    int shift;
    logic [599:0] kept;
    logic [599:0] rest;
    logic [599:0] half;
    logic [24:0] significand;
    int biased;
    sign_a = a[31];
    sign_b = b[31];
    sign_c = c[31];
    exp_a = a[30:23];
    exp_b = b[30:23];
    exp_c = c[30:23];
    nan_a = exp_a == 8'hFF && a[22:0] != 0;
    nan_b = exp_b == 8'hFF && b[22:0] != 0;
    nan_c = exp_c == 8'hFF && c[22:0] != 0;
    inf_a = exp_a == 8'hFF && a[22:0] == 0;
    inf_b = exp_b == 8'hFF && b[22:0] == 0;
    inf_c = exp_c == 8'hFF && c[22:0] == 0;
    zero_a = exp_a == 0;
    zero_b = exp_b == 0;
    zero_c = exp_c == 0;
    sign_p = sign_a ^ sign_b;
    if (nan_a || nan_b || nan_c) return QNAN;
    if ((inf_a && zero_b) || (inf_b && zero_a)) return QNAN;
    if (inf_a || inf_b) begin
      if (inf_c && sign_c != sign_p) return QNAN;
      return {sign_p, 8'hFF, 23'd0};
    end
    if (inf_c) return {sign_c, 8'hFF, 23'd0};
    product = '0;
    addend = '0;
    if (!zero_a && !zero_b) begin
      product = 600'({1'b1, a[22:0]}) * 600'({1'b1, b[22:0]});
      product = product << (int'(exp_a) + int'(exp_b));
    end
    if (!zero_c) begin
      addend = 600'({1'b1, c[22:0]}) << (int'(exp_c) + 150);
    end
    // exact zeros
    if (product == 0 && addend == 0) begin
      return {sign_p && sign_c, 31'd0};
    end
    if (sign_p == sign_c) begin
      magnitude = product + addend;
      sign_r = sign_p;
    end else if (product >= addend) begin
      magnitude = product - addend;
      sign_r = sign_p;
    end else begin
      magnitude = addend - product;
      sign_r = sign_c;
    end
    if (magnitude == 0) return 32'd0;
    top = 599;
    while (!magnitude[top]) top--;
    // round to 24 significant bits
    shift = top - 23;
    if (shift > 0) begin
      kept = magnitude >> shift;
      rest = magnitude - (kept << shift);
      half = 600'd1 << (shift - 1);
      significand = 25'(kept);
      if (rest > half || (rest == half && significand[0])) significand = significand + 1;
    end else begin
      significand = 25'(magnitude << (-shift));
    end
    if (significand[24]) begin
      significand = significand >> 1;
      top = top + 1;
    end
    // value is significand * 2^(top - 23 - 300), biased exponent top - 300 + 127
    biased = top - 173;
    if (biased < 1) return {sign_r, 31'd0};
    if (biased > 254) return {sign_r, 8'hFF, 23'd0};
    return {sign_r, 8'(biased), significand[22:0]};
  endfunction

  function automatic f32_t mul(f32_t a, f32_t b);
    return fma(a, b, 32'h8000_0000);
  endfunction

  function automatic f32_t add(f32_t a, f32_t b);
    return fma(a, 32'h3F80_0000, b);
  endfunction

  function automatic f32_t negate(f32_t a);
    return {~a[31], a[30:0]};
  endfunction

  // reciprocal by the seed table and two integer iterations
  function automatic f32_t recip(f32_t x);
    /* verilator no_inline_task */
    logic sign;
    int e;
    longint f;
    longint m;
    longint i;
    longint t;
    longint d0;
    longint y1;
    longint d1;
    longint y2;
    longint significand;
    longint round_bit;
    longint sticky;
    int biased;
    sign = x[31];
    e = int'(x[30:23]);
    f = longint'(x[22:0]);
    if (e == 255 && f != 0) return QNAN;
    if (e == 255) return {sign, 31'd0};
    if (e == 0) return {sign, 8'hFF, 23'd0};
    if (f == 0) begin
      biased = 254 - e;
      if (biased <= 0) return {sign, 31'd0};
      return {sign, 8'(biased), 23'd0};
    end
    m = (longint'(1) << 23) + f;
    i = f >> 16;
    t = ((longint'(1) << 25) / (257 + 2 * i) + 1) >> 1;
    d0 = ((longint'(1) << 39) - m * t) >>> 12;
    y1 = t * 1024 + ((t * d0) >>> 17);
    d1 = ((longint'(1) << 49) - m * y1) >>> 12;
    y2 = y1 * 16 + ((y1 * d1) >>> 33);
    biased = 253 - e;
    if (y2 >= (longint'(1) << 29)) begin
      significand = y2 >> 6;
      round_bit = (y2 >> 5) & 1;
      sticky = y2 & 31;
    end else begin
      significand = y2 >> 5;
      round_bit = (y2 >> 4) & 1;
      sticky = y2 & 15;
      biased = biased - 1;
    end
    if (round_bit == 1 && (sticky != 0 || (significand & 1) == 1)) significand = significand + 1;
    if (significand >= (longint'(1) << 24)) begin
      significand = significand >> 1;
      biased = biased + 1;
    end
    if (biased <= 0) return {sign, 31'd0};
    return {sign, 8'(biased), 23'(significand)};
  endfunction

  // link system from the summed entries: factor, substitute, return the currents
  typedef f32_t matrix_t [8][8];
  typedef f32_t vector_t [8];

  function automatic void solve_links(input matrix_t a_in, input vector_t b_in, output vector_t current,
                                output logic pivot_flag, output logic non_finite_flag);
    /* verilator no_inline_task */
    matrix_t a;
    matrix_t l;
    vector_t r;
    vector_t y;
    vector_t x;
    a = a_in;
    pivot_flag = 1'b0;
    non_finite_flag = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (a[k][k][31] || a[k][k][30:23] == 0 || (a[k][k][30:23] == 8'hFF && a[k][k][22:0] != 0)) pivot_flag = 1'b1;
      r[k] = recip(a[k][k]);
      for (int i = k + 1; i < 8; i++) l[i][k] = mul(a[k][i], r[k]);
      for (int i = k + 1; i < 8; i++) a[i][i] = fma(negate(mul(a[k][i], a[k][i])), r[k], a[i][i]);
      for (int i = k + 1; i < 7; i++) a[i][i+1] = fma(negate(mul(a[k][i], a[k][i+1])), r[k], a[i][i+1]);
      for (int i = k + 1; i < 8; i++) begin
        for (int j = i + 2; j < 8; j++) a[i][j] = fma(negate(l[i][k]), a[k][j], a[i][j]);
      end
    end
    y = b_in;
    for (int k = 0; k < 8; k++) begin
      for (int i = k + 1; i < 8; i++) y[i] = fma(negate(l[i][k]), y[k], y[i]);
    end
    for (int k = 0; k < 8; k++) x[k] = mul(y[k], r[k]);
    for (int k = 7; k >= 0; k--) begin
      current[k] = x[k];
      if (x[k][30:23] == 8'hFF) non_finite_flag = 1'b1;
      for (int i = 0; i < k; i++) x[i] = fma(negate(l[k][i]), x[k], x[i]);
    end
  endfunction

endpackage
