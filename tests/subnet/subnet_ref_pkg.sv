// Bit-exact arithmetic of the partition bench

package subnet_ref_pkg;

  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  // fused multiply-add with one rounding, evaluated on exact integers
  function automatic logic [31:0] fp_fma(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic sa, sb, sc, sp, sign;
    /* verilator no_inline_task */
    int ea, eb, ec, msb, shift, exponent, product_exponent, addend_exponent, distance, base;
    logic a_zero, b_zero, c_zero, a_inf, b_inf, c_inf;
    logic [191:0] product, addend, sum, remainder, halfway;
    logic [47:0] mantissa_product;
    logic [24:0] significand;
    sa = a[31];
    sb = b[31];
    sc = c[31];
    ea = int'(a[30:23]);
    eb = int'(b[30:23]);
    ec = int'(c[30:23]);
    if ((ea == 255 && a[22:0] != 0) || (eb == 255 && b[22:0] != 0) || (ec == 255 && c[22:0] != 0)) begin
      return QNAN;
    end
    a_zero = ea == 0;
    b_zero = eb == 0;
    c_zero = ec == 0;
    a_inf = ea == 255;
    b_inf = eb == 255;
    c_inf = ec == 255;
    sp = sa ^ sb;
    if ((a_inf || b_inf) && (a_zero || b_zero)) begin
      return QNAN;
    end
    if (a_inf || b_inf) begin
      if (c_inf && sc != sp) begin
        return QNAN;
      end
      return {sp, 8'hFF, 23'd0};
    end
    if (c_inf) begin
      return {sc, 8'hFF, 23'd0};
    end
    if ((a_zero || b_zero) && c_zero) begin
      return {sp & sc, 31'd0};
    end
    if (a_zero || b_zero) begin
      return c;
    end

    // align both terms exactly; a far smaller term only decides the rounding, as a sticky unit
    mantissa_product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
    product_exponent = ea + eb - 300;
    addend_exponent = ec - 150;
    if (c_zero) begin
      product = 192'(mantissa_product);
      addend = '0;
      base = product_exponent;
    end else if (product_exponent >= addend_exponent) begin
      distance = product_exponent - addend_exponent;
      if (distance > 100) begin
        product = 192'(mantissa_product) << 60;
        addend = 192'd1;
        base = product_exponent - 60;
      end else begin
        product = 192'(mantissa_product) << distance;
        addend = 192'({1'b1, c[22:0]});
        base = addend_exponent;
      end
    end else begin
      distance = addend_exponent - product_exponent;
      if (distance > 100) begin
        addend = 192'({1'b1, c[22:0]}) << 60;
        product = 192'd1;
        base = addend_exponent - 60;
      end else begin
        addend = 192'({1'b1, c[22:0]}) << distance;
        product = 192'(mantissa_product);
        base = product_exponent;
      end
    end
    if (sp == sc) begin
      sum = product + addend;
      sign = sp;
    end else if (product >= addend) begin
      sum = product - addend;
      sign = sp;
    end else begin
      sum = addend - product;
      sign = sc;
    end
    if (sum == 0) begin
      return 32'd0;
    end
    msb = 0;
    for (int i = 0; i < 192; i++) begin
      if (sum[i]) begin
        msb = i;
      end
    end

    // round to 24 bits, nearest even
    if (msb > 23) begin
      shift = msb - 23;
      significand = 25'(sum >> shift);
      remainder = sum & ((192'd1 << shift) - 1);
      halfway = 192'd1 << (shift - 1);
      if (remainder > halfway || (remainder == halfway && significand[0])) begin
        significand = significand + 1;
      end
      if (significand[24]) begin
        significand = significand >> 1;
        msb = msb + 1;
      end
    end else begin
      significand = 25'(sum << (23 - msb));
    end
    exponent = msb + base + 127;
    if (exponent < 1) begin
      return {sign, 31'd0};
    end
    if (exponent >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, 8'(exponent), significand[22:0]};
  endfunction

  // reciprocal by the seed table and two integer iterations
  function automatic logic [31:0] fp_recip(input logic [31:0] x);
    /* verilator no_inline_task */
    logic sign;
    int e, exponent;
    longint m, t, y, d0, y1, d1, y2;
    logic signed [127:0] wide;
    logic [23:0] significand;
    logic round, sticky;
    sign = x[31];
    e = int'(x[30:23]);
    if (e == 0) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (e == 255) begin
      return (x[22:0] != 0) ? QNAN : {sign, 31'd0};
    end
    if (x[22:0] == 0) begin
      exponent = 254 - e;
      if (exponent == 0) begin
        return {sign, 31'd0};
      end
      return {sign, 8'(exponent), 23'd0};
    end
    m = longint'(1) << 23 | longint'(x[22:0]);
    y = 257 + 2 * longint'(x[22:16]);
    t = ((longint'(1) << 25) + y) / (2 * y);
    wide = (128'sd1 <<< 39) - 128'(m) * 128'(t);
    d0 = longint'(wide >>> 12);
    wide = 128'(t) * 128'(d0);
    y1 = t * 1024 + longint'(wide >>> 17);
    wide = (128'sd1 <<< 49) - 128'(m) * 128'(y1);
    d1 = longint'(wide >>> 12);
    wide = 128'(y1) * 128'(d1);
    y2 = y1 * 16 + longint'(wide >>> 33);
    if (y2 >= (longint'(1) << 29)) begin
      significand = 24'(y2 >> 6);
      round = y2[5];
      sticky = y2[4:0] != 0;
      exponent = 253 - e;
    end else begin
      significand = 24'(y2 >> 5);
      round = y2[4];
      sticky = y2[3:0] != 0;
      exponent = 252 - e;
    end
    if (round && (sticky || significand[0])) begin
      if (significand == 24'hFF_FFFF) begin
        significand = 24'h80_0000;
        exponent = exponent + 1;
      end else begin
        significand = significand + 1;
      end
    end
    if (exponent <= 0) begin
      return {sign, 31'd0};
    end
    return {sign, 8'(exponent), significand[22:0]};
  endfunction

endpackage
