// Fiord-SLV reference model

package fiord_model_pkg;

  import fiord_pkg::*;

  typedef logic [31:0] f32_t;
  typedef logic [FRAME_WORDS-1:0][63:0] frame_t;

  typedef struct packed {
    logic [127:0][31:0] voltage;
    logic [LINKS-1:0][31:0] current;
    logic [SUBNETS-1:0] singular;
    logic [SUBNETS-1:0] cancellation;
    logic [SUBNETS-1:0] drift;
    logic [SUBNETS-1:0] reload;
    logic pivot;
    logic non_finite;
    // non_finite counted over enabled links and voltages only
    logic non_finite_enabled;
  } step_result_t;

  // Field tests on binary32 patterns

  function automatic logic is_nan(f32_t x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic logic is_inf(f32_t x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic logic is_zero(f32_t x);
    return x[30:0] == 0;
  endfunction

  function automatic logic is_finite(f32_t x);
    return x[30:23] != 8'hFF;
  endfunction

  function automatic f32_t flush(f32_t x);
    if (x[30:23] == 0) begin
      return {x[31], 31'h0};
    end
    return x;
  endfunction

  function automatic f32_t negate(f32_t x);
    return {~x[31], x[30:0]};
  endfunction

  // Fused multiply-add, rounded once

  // The no_inline_task pragmas keep the arithmetic out of line. Verilator
  // otherwise inlines every call and the build runs out of memory.

  // The exact sum is formed on a common grid of 2^lsb. The product's lowest bit can
  // lie at 2^-298 and the addend's highest at 2^127, so 512 bits hold every case.
  function automatic f32_t fma(f32_t a, f32_t b, f32_t c);
    /*verilator no_inline_task*/
    logic product_sign;
    logic sign;
    logic [47:0] product;
    logic [511:0] product_wide;
    logic [511:0] addend_wide;
    logic [511:0] sum;
    logic [24:0] significand;
    logic round_bit;
    logic sticky;
    int lsb_product;
    int lsb_addend;
    int lsb;
    int msb;
    int shift;
    int exponent;

    a = flush(a);
    b = flush(b);
    c = flush(c);

    // handle NaN and infinite operands
    if (is_nan(a) || is_nan(b) || is_nan(c)) begin
      return FP_QNAN;
    end
    product_sign = a[31] ^ b[31];
    if (is_inf(a) || is_inf(b)) begin
      if (is_zero(a) || is_zero(b)) begin
        return FP_QNAN;
      end
      if (is_inf(c) && c[31] != product_sign) begin
        return FP_QNAN;
      end
      return {product_sign, 8'hFF, 23'h0};
    end
    if (is_inf(c)) begin
      return c;
    end

    // handle a zero product
    if (is_zero(a) || is_zero(b)) begin
      if (is_zero(c)) begin
        return {product_sign & c[31], 31'h0};
      end
      return c;
    end

    // align product and addend
    product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
    lsb_product = int'(a[30:23]) + int'(b[30:23]) - 300;
    lsb_addend = is_zero(c) ? lsb_product : int'(c[30:23]) - 150;
    lsb = lsb_product < lsb_addend ? lsb_product : lsb_addend;
    product_wide = 512'(product) << (lsb_product - lsb);
    addend_wide = is_zero(c) ? 512'(0) : 512'({1'b1, c[22:0]}) << (lsb_addend - lsb);

    // add signed magnitudes
    if (is_zero(c) || c[31] == product_sign) begin
      sum = product_wide + addend_wide;
      sign = product_sign;
    end else if (product_wide >= addend_wide) begin
      sum = product_wide - addend_wide;
      sign = product_sign;
    end else begin
      sum = addend_wide - product_wide;
      sign = c[31];
    end
    if (sum == 0) begin
      return FP_POS_ZERO;
    end

    // round to 24 bits, nearest even
    msb = $clog2(sum + 512'(1)) - 1;
    if (msb > 23) begin
      shift = msb - 23;
      significand = 25'(sum >> shift);
      round_bit = sum[shift-1];
      sticky = (sum & ((512'(1) << (shift - 1)) - 512'(1))) != 0;
      if (round_bit && (sticky || significand[0])) begin
        significand = significand + 25'd1;
      end
      if (significand[24]) begin
        significand = significand >> 1;
        msb = msb + 1;
      end
    end else begin
      significand = 25'(sum << (23 - msb));
    end

    // flush or saturate the exponent
    exponent = msb + lsb;
    if (exponent < -126) begin
      return {sign, 31'h0};
    end
    if (exponent > 127) begin
      return {sign, 8'hFF, 23'h0};
    end
    return {sign, 8'(exponent + 127), significand[22:0]};
  endfunction

  function automatic f32_t mul(f32_t a, f32_t b);
    return fma(a, b, FP_NEG_ZERO);
  endfunction

  function automatic f32_t add(f32_t a, f32_t b);
    return fma(a, FP_ONE, b);
  endfunction

  // Reciprocal by seed table and two integer iterations

  function automatic longint recip_seed(int index);
    longint divisor;
    divisor = 257 + 2 * index;
    return ((longint'(1) << 25) + divisor) / (2 * divisor);
  endfunction

  function automatic longint recip_iterate(f32_t x);
    /*verilator no_inline_task*/
    longint m;
    longint t;
    longint d0;
    longint y1;
    longint d1;
    m = (longint'(1) << 23) + longint'(x[22:0]);
    t = recip_seed(int'(x[22:16]));
    d0 = ((longint'(1) << 39) - m * t) >>> 12;
    y1 = (t << 10) + ((t * d0) >>> 17);
    d1 = ((longint'(1) << 49) - m * y1) >>> 12;
    return (y1 << 4) + ((y1 * d1) >>> 33);
  endfunction

  function automatic f32_t recip(f32_t x);
    /*verilator no_inline_task*/
    logic [63:0] y2;
    logic [24:0] significand;
    logic round_bit;
    logic sticky;
    int exponent;

    x = flush(x);

    // handle special inputs
    if (is_nan(x)) begin
      return FP_QNAN;
    end
    if (is_zero(x)) begin
      return {x[31], 8'hFF, 23'h0};
    end
    if (is_inf(x)) begin
      return {x[31], 31'h0};
    end

    // return exact powers of two
    if (x[22:0] == 0) begin
      exponent = 254 - int'(x[30:23]);
      if (exponent == 0) begin
        return {x[31], 31'h0};
      end
      return {x[31], 8'(exponent), 23'h0};
    end

    // round the iterate
    y2 = 64'(recip_iterate(x));
    if (y2 >= 64'(1) << 29) begin
      significand = {1'b0, y2[29:6]};
      round_bit = y2[5];
      sticky = y2[4:0] != 0;
      exponent = 253 - int'(x[30:23]);
    end else begin
      significand = {1'b0, y2[28:5]};
      round_bit = y2[4];
      sticky = y2[3:0] != 0;
      exponent = 252 - int'(x[30:23]);
    end
    if (round_bit && (sticky || significand[0])) begin
      significand = significand + 25'd1;
    end
    if (significand[24]) begin
      significand = significand >> 1;
      exponent = exponent + 1;
    end
    if (exponent <= 0) begin
      return {x[31], 31'h0};
    end
    return {x[31], 8'(exponent), significand[22:0]};
  endfunction

  // Solver state seen by the model

  class fiord_model_state;
    f32_t inverse [SUBNETS][NODES_PER_SUBNET][NODES_PER_SUBNET];
    logic [31:0] link_nodes [LINKS];
    f32_t link_r [LINKS];
    logic [7:0] loss_limit;
    logic [31:0] drift_limit;
    logic [31:0] drift [SUBNETS];
    logic [SUBNETS-1:0] reload;

    function new();
      /*verilator no_inline_task*/
      foreach (inverse[s, i, j]) begin
        inverse[s][i][j] = FP_POS_ZERO;
      end
      reset();
    endfunction

    // Clear what the core reset clears
    function void reset();
      /*verilator no_inline_task*/
      foreach (link_nodes[k]) begin
        link_nodes[k] = 32'h0;
        link_r[k] = FP_POS_ZERO;
      end
      foreach (drift[s]) begin
        drift[s] = 32'h0;
      end
      loss_limit = 8'h0;
      drift_limit = 32'h0002_8F5C;
      reload = '0;
    endfunction

    // Apply a write of 1 to INV_VALID bits
    function void commit(logic [SUBNETS-1:0] mask);
      /*verilator no_inline_task*/
      foreach (drift[s]) begin
        if (mask[s]) begin
          drift[s] = 32'h0;
          reload[s] = 1'b0;
        end
      end
    endfunction
  endclass

  // Unbiased exponent of a normal number

  function automatic int exponent_of(f32_t x);
    return int'(x[30:23]) - 127;
  endfunction

  // One model step

  function automatic void model_step(fiord_model_state state, input frame_t frame,
                                     output step_result_t result);
    /*verilator no_inline_task*/
    f32_t h [NODES_PER_SUBNET][NODES_PER_SUBNET];
    f32_t h_new [SUBNETS][NODES_PER_SUBNET][NODES_PER_SUBNET];
    f32_t injection [NODES_PER_SUBNET];
    f32_t c [NODES_PER_SUBNET];
    f32_t d [NODES_PER_SUBNET];
    f32_t w [NODES_PER_SUBNET];
    f32_t v [NODES_PER_SUBNET];
    f32_t v0 [SUBNETS][NODES_PER_SUBNET];
    f32_t z [SUBNETS][LINKS][LINKS];
    f32_t e [SUBNETS][LINKS];
    logic holds [SUBNETS][LINKS];
    logic [3:0] node [SUBNETS][LINKS];
    logic to_end [SUBNETS][LINKS];
    logic enabled [LINKS];
    int from_subnet [LINKS];
    int to_subnet [LINKS];
    f32_t a [LINKS][LINKS];
    f32_t rhs [LINKS];
    f32_t pivot_recip [LINKS];
    f32_t lower [LINKS][LINKS];
    f32_t x [LINKS];
    f32_t current [LINKS];
    f32_t operand;
    f32_t t;
    f32_t alpha;
    f32_t den;
    f32_t beta;
    f32_t cj;
    logic [63:0] event_word;
    f32_t delta_g;
    int p;
    int q;
    logic ground;
    logic applied;
    f32_t projected;
    int loss;
    int gain;
    longint drift_sum;
    int count;
    int first;
    int second;

    result = '0;

    // decode the link map
    foreach (holds[s, k]) begin
      holds[s][k] = 1'b0;
      node[s][k] = 4'h0;
      to_end[s][k] = 1'b0;
    end
    for (int k = 0; k < LINKS; k++) begin
      enabled[k] = state.link_nodes[k][31];
      from_subnet[k] = int'(state.link_nodes[k][6:4]);
      to_subnet[k] = int'(state.link_nodes[k][14:12]);
      if (enabled[k]) begin
        holds[from_subnet[k]][k] = 1'b1;
        node[from_subnet[k]][k] = state.link_nodes[k][3:0];
        holds[to_subnet[k]][k] = 1'b1;
        node[to_subnet[k]][k] = state.link_nodes[k][11:8];
        to_end[to_subnet[k]][k] = 1'b1;
      end
    end

    for (int s = 0; s < SUBNETS; s++) begin
      h = state.inverse[s];
      h_new[s] = h;
      for (int m = 0; m < 8; m++) begin
        injection[2*m] = frame[FRAME_EVENT_WORDS + 8*s + m][31:0];
        injection[2*m+1] = frame[FRAME_EVENT_WORDS + 8*s + m][63:32];
      end

      // form the update scalars
      event_word = frame[s];
      delta_g = event_word[31:0];
      p = int'(event_word[35:32]);
      q = int'(event_word[39:36]);
      ground = event_word[40];
      applied = 1'b0;
      beta = FP_POS_ZERO;
      if (event_word[63]) begin
        if (ground) begin
          alpha = h[p][p];
        end else begin
          t = fma(h[p][q], FP_MINUS_TWO, h[p][p]);
          alpha = fma(h[q][q], FP_ONE, t);
        end
        den = fma(delta_g, alpha, FP_ONE);
        if (is_zero(den) || !is_finite(den)) begin
          result.singular[s] = 1'b1;
          result.reload[s] = 1'b1;
        end else begin
          applied = 1'b1;
          beta = mul(delta_g, recip(den));

          // measure the cancelled bits
          gain = 0;
          if (!is_zero(flush(delta_g)) && !is_zero(alpha)) begin
            gain = exponent_of(delta_g) + exponent_of(alpha);
            if (gain < 0) begin
              gain = 0;
            end
          end
          loss = gain - exponent_of(den);
          if (loss < 0) begin
            loss = 0;
          end
          if (loss > int'(state.loss_limit)) begin
            result.cancellation[s] = 1'b1;
            result.reload[s] = 1'b1;
          end

          // accumulate the drift estimate
          drift_sum = longint'(state.drift[s]) + (longint'(1) << (2 * loss < 31 ? 2 * loss : 31));
          if (drift_sum > longint'(32'hFFFF_FFFF)) begin
            drift_sum = longint'(32'hFFFF_FFFF);
          end
          state.drift[s] = 32'(drift_sum);
          if (state.drift[s] > state.drift_limit) begin
            result.drift[s] = 1'b1;
            result.reload[s] = 1'b1;
          end
        end
      end

      // form c, d and c'j, then update the upper triangle
      if (applied) begin
        for (int i = 0; i < NODES_PER_SUBNET; i++) begin
          c[i] = ground ? h[i][p] : fma(h[i][q], FP_MINUS_ONE, h[i][p]);
          d[i] = mul(beta, c[i]);
        end
        cj = mul(c[0], injection[0]);
        for (int i = 1; i < NODES_PER_SUBNET; i++) begin
          cj = fma(c[i], injection[i], cj);
        end
        for (int i = 0; i < NODES_PER_SUBNET; i++) begin
          for (int j = i; j < NODES_PER_SUBNET; j++) begin
            h_new[s][i][j] = fma(negate(d[i]), c[j], h[i][j]);
            h_new[s][j][i] = h_new[s][i][j];
          end
        end
      end

      // solve from the old copy
      for (int i = 0; i < NODES_PER_SUBNET; i++) begin
        w[i] = mul(h[i][0], injection[0]);
        for (int j = 1; j < NODES_PER_SUBNET; j++) begin
          w[i] = fma(h[i][j], injection[j], w[i]);
        end
        v0[s][i] = applied ? fma(negate(d[i]), cj, w[i]) : w[i];
      end

      // project onto the boundary nodes
      for (int k = 0; k < LINKS; k++) begin
        e[s][k] = FP_POS_ZERO;
        for (int l = 0; l < LINKS; l++) begin
          z[s][k][l] = FP_POS_ZERO;
        end
      end
      for (int k = 0; k < LINKS; k++) begin
        if (holds[s][k]) begin
          e[s][k] = to_end[s][k] ? negate(v0[s][node[s][k]]) : v0[s][node[s][k]];
          for (int l = k; l < LINKS; l++) begin
            if (holds[s][l]) begin
              first = node[s][k] < node[s][l] ? int'(node[s][k]) : int'(node[s][l]);
              second = node[s][k] < node[s][l] ? int'(node[s][l]) : int'(node[s][k]);
              projected = applied ? h_new[s][first][second] : fma(FP_NEG_ZERO, FP_ONE, h[first][second]);
              z[s][k][l] = (to_end[s][k] ^ to_end[s][l]) ? negate(projected) : projected;
            end
          end
        end
      end
    end

    // assemble the link system
    for (int k = 0; k < LINKS; k++) begin
      for (int l = 0; l < LINKS; l++) begin
        a[k][l] = FP_POS_ZERO;
        lower[k][l] = FP_POS_ZERO;
      end
      if (enabled[k]) begin
        a[k][k] = add(add(z[from_subnet[k]][k][k], z[to_subnet[k]][k][k]), state.link_r[k]);
        rhs[k] = add(e[from_subnet[k]][k], e[to_subnet[k]][k]);
      end else begin
        a[k][k] = FP_ONE;
        rhs[k] = FP_POS_ZERO;
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      for (int l = k + 1; l < LINKS; l++) begin
        if (enabled[k] && enabled[l]) begin
          count = 0;
          for (int s = 0; s < SUBNETS; s++) begin
            if (holds[s][k] && holds[s][l]) begin
              a[k][l] = count == 0 ? z[s][k][l] : add(a[k][l], z[s][k][l]);
              count++;
            end
          end
        end
      end
    end

    // factor without pivoting, diagonal and first off-diagonal in product form
    for (int k = 0; k < LINKS; k++) begin
      if (is_zero(a[k][k]) || a[k][k][31] || is_nan(a[k][k])) begin
        result.pivot = 1'b1;
      end
      pivot_recip[k] = recip(a[k][k]);
      for (int i = k + 1; i < LINKS; i++) begin
        lower[i][k] = mul(a[k][i], pivot_recip[k]);
      end
      for (int i = k + 1; i < LINKS; i++) begin
        a[i][i] = fma(negate(mul(a[k][i], a[k][i])), pivot_recip[k], a[i][i]);
      end
      for (int i = k + 1; i < LINKS - 1; i++) begin
        a[i][i+1] = fma(negate(mul(a[k][i], a[k][i+1])), pivot_recip[k], a[i][i+1]);
      end
      for (int i = k + 1; i < LINKS; i++) begin
        for (int j = i + 2; j < LINKS; j++) begin
          a[i][j] = fma(negate(lower[i][k]), a[k][j], a[i][j]);
        end
      end
    end

    // substitute forward, scale, then backward
    x = rhs;
    for (int k = 0; k < LINKS; k++) begin
      for (int i = k + 1; i < LINKS; i++) begin
        x[i] = fma(negate(lower[i][k]), x[k], x[i]);
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      x[k] = mul(x[k], pivot_recip[k]);
    end
    for (int k = LINKS - 1; k >= 0; k--) begin
      current[k] = x[k];
      for (int i = 0; i < k; i++) begin
        x[i] = fma(negate(lower[k][i]), x[k], x[i]);
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      result.current[k] = current[k];
      if (!is_finite(current[k])) begin
        result.non_finite = 1'b1;
        if (enabled[k]) begin
          result.non_finite_enabled = 1'b1;
        end
      end
    end

    // correct the voltages, highest link first
    for (int s = 0; s < SUBNETS; s++) begin
      for (int i = 0; i < NODES_PER_SUBNET; i++) begin
        v[i] = v0[s][i];
      end
      for (int k = LINKS - 1; k >= 0; k--) begin
        if (holds[s][k]) begin
          operand = to_end[s][k] ? current[k] : negate(current[k]);
          for (int i = 0; i < NODES_PER_SUBNET; i++) begin
            v[i] = fma(operand, h_new[s][i][node[s][k]], v[i]);
          end
        end
      end
      for (int i = 0; i < NODES_PER_SUBNET; i++) begin
        result.voltage[NODES_PER_SUBNET*s + i] = v[i];
        if (!is_finite(v[i])) begin
          result.non_finite = 1'b1;
          result.non_finite_enabled = 1'b1;
        end
      end
      state.inverse[s] = h_new[s];
    end
    state.reload = state.reload | result.reload;
  endfunction

  // Beat schedule of a partition without links

  // A word read in a beat joins its row queue four cycles after the beat's cycle. A c
  // value is written five cycles after its operand stage, so a beat can first use it
  // five beats later with one lane and nine with two. The other intervals are the
  // sequencer's timers, six beats after a result's beat and three after the reciprocal's.
  localparam int BEAT_CYCLES = (LANES == 1) ? 2 : 1;
  localparam int QUEUE_BEATS = 4 / BEAT_CYCLES;
  localparam int C_READY_BEATS = (LANES == 1) ? 5 : 9;
  localparam int RESULT_BEATS = 6;
  localparam int RECIP_BEATS = 3;
  localparam int ROW_QUEUE_WORDS = 8;

  // From the beat of a voltage word to the cycle in which the collector can send it
  localparam int COLLECTOR_CYCLES = 6;

  // From the collector's send to the edge that takes the word at the port
  localparam int PORT_CYCLES = 2;

  // From the sampling edge to the end of the earliest first beat of a step
  localparam int START_CYCLES = 6;

  typedef enum int {
    SCALAR_IDLE,
    SCALAR_T,
    SCALAR_ALPHA,
    SCALAR_DEN,
    SCALAR_RECIP,
    SCALAR_CHECK
  } scalar_state_e;

  typedef struct {
    int row;
    int col;
    bit even_done;
  } queued_word_t;

  function automatic int first_row_from(logic [15:0] rows, int from);
    for (int i = from; i < NODES_PER_SUBNET; i++) begin
      if (rows[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Next lower-triangle word of the given rows, column by column
  function automatic bit next_lower_word(logic [15:0] rows, int col, int from, output int next_col, output int next_row);
    bit found;
    found = 1'b0;
    next_col = 0;
    next_row = 0;
    for (int j = 6; j >= col; j--) begin
      int row;
      row = first_row_from(rows, (j == col && from > 2 * j + 2) ? from : 2 * j + 2);
      if (row >= 0) begin
        found = 1'b1;
        next_col = j;
        next_row = row;
      end
    end
    return found;
  endfunction

  // Replay the beats of a partition without links whose event has valid = 0 or is
  // singular, and give the beat of each voltage word. Before the check a singular event
  // reads its pivot words and rows p and q and runs the c.j chain like an applied one.
  function automatic bit voltage_beats(logic [63:0] event_value, logic singular, output int beats [8]);
    /*verilator no_inline_task*/
    logic [15:0] interior_rows;
    logic valid;
    logic ground;
    bit decided;
    int setup_count;
    int setup_need;
    int rows_count;
    int rows_need;
    logic [7:0] rows_read;
    int rows_word;
    bit rows_wait;
    scalar_state_e scalar_state;
    int scalar_ready;
    int c_ready [NODES_PER_SUBNET];
    int cj_count;
    int cj_ready;
    int lower_col;
    int lower_row;
    bit lower_done;
    int upper_col;
    int upper_block;
    bit upper_half;
    bit upper_done;
    bit upper_turn;
    bit w_done [NODES_PER_SUBNET];
    int row_ready [NODES_PER_SUBNET];
    bit v0_issued [NODES_PER_SUBNET];
    int v0_ready [NODES_PER_SUBNET];
    bit corrections_done;
    int volt_word;
    queued_word_t queue [$];
    queued_word_t arriving [$];
    int arriving_beat [$];

    valid = event_value[63];
    ground = event_value[40];
    for (int m = 0; m < 8; m++) begin
      beats[m] = -1;
    end
    if (valid && !singular) begin
      return 1'b0;
    end

    interior_rows = 16'hFFFF;
    decided = !valid;
    setup_count = 0;
    setup_need = ground ? 1 : 3;
    rows_count = 0;
    rows_need = !valid ? 0 : ground ? 8 : 16;
    rows_read = '0;
    rows_word = 0;
    rows_wait = 1'b0;
    scalar_state = !valid ? SCALAR_IDLE : ground ? SCALAR_DEN : SCALAR_T;
    scalar_ready = 0;
    cj_count = 0;
    cj_ready = 0;
    lower_done = !next_lower_word(interior_rows, 0, 2, lower_col, lower_row);
    upper_col = 0;
    upper_block = 0;
    upper_half = 1'b0;
    upper_done = 1'b0;
    upper_turn = 1'b0;
    for (int i = 0; i < NODES_PER_SUBNET; i++) begin
      c_ready[i] = -1;
      w_done[i] = 1'b0;
      row_ready[i] = 0;
      v0_issued[i] = 1'b0;
      v0_ready[i] = 0;
    end
    corrections_done = 1'b0;
    volt_word = 0;

    for (int beat = 0; beat < 2048; beat++) begin
      int free;
      bit reader;
      bit space;
      bit take_setup;
      bit take_rows;
      bit take_scalar;
      bit take_cj;
      bit take_upper;
      bit take_lower;
      bit all_v0;
      bit was_decided;
      bit upper_order;
      bit upper_ready;
      int upper_row;
      int word;
      int odd_position;
      int even_position;
      int v0_rows [$];

      // take the words that reach the queue before this beat
      while (arriving.size() > 0 && arriving_beat[0] <= beat) begin
        queue.push_back(arriving.pop_front());
        void'(arriving_beat.pop_front());
      end
      space = queue.size() + arriving.size() < ROW_QUEUE_WORDS;
      free = 2;
      reader = 1'b0;
      take_setup = 1'b0;
      take_rows = 1'b0;
      take_scalar = 1'b0;
      take_cj = 1'b0;
      take_upper = 1'b0;
      take_lower = 1'b0;

      // scalar chain
      if (scalar_state != SCALAR_IDLE && beat >= scalar_ready && setup_count == setup_need) begin
        take_scalar = 1'b1;
        if (scalar_state != SCALAR_RECIP && scalar_state != SCALAR_CHECK) begin
          free--;
        end
      end

      // c.j chain until the check
      if (valid && !decided && cj_count < NODES_PER_SUBNET && beat >= cj_ready && c_ready[cj_count] >= 0
          && beat >= c_ready[cj_count] && free > 0) begin
        take_cj = 1'b1;
        free--;
      end

      // pivot words
      if (valid && setup_count != setup_need) begin
        reader = 1'b1;
        take_setup = 1'b1;
      end

      // rows p and q, every other beat while lower words wait
      word = 0;
      while (word < 8 && rows_read[word]) begin
        word++;
      end
      if (!ground && rows_count % 2 == 1) begin
        word = rows_word;
      end
      if (!reader && rows_count < rows_need && (!rows_wait || lower_done || !space)) begin
        if (!ground && rows_count % 2 == 0) begin
          reader = 1'b1;
          take_rows = 1'b1;
        end else if (free == 2) begin
          reader = 1'b1;
          take_rows = 1'b1;
          free = 0;
          c_ready[2 * word] = beat + C_READY_BEATS;
          c_ready[2 * word + 1] = beat + C_READY_BEATS;
        end
      end

      // v0 of rows whose w is final
      for (int i = 0; i < NODES_PER_SUBNET && free > 0; i++) begin
        if (w_done[i] && beat >= row_ready[i] && !v0_issued[i] && decided) begin
          v0_rows.push_back(i);
          free--;
        end
      end

      // upper words, in turn with lower words
      upper_row = 2 * upper_block + int'(upper_half);
      upper_order = lower_done || upper_block == 0 || lower_col > upper_block - 1
                    || (lower_col == upper_block - 1 && lower_row > upper_row);
      upper_ready = !upper_done && decided && space && upper_order;
      if (!reader && upper_ready && (upper_turn || lower_done)) begin
        reader = 1'b1;
        take_upper = 1'b1;
      end

      // w terms, odd halves first
      odd_position = -1;
      even_position = -1;
      foreach (queue[e]) begin
        bit older_same;
        older_same = 1'b0;
        for (int o = 0; o < e; o++) begin
          if (queue[o].row == queue[e].row) begin
            older_same = 1'b1;
          end
        end
        if (beat >= row_ready[queue[e].row]) begin
          if (odd_position < 0 && queue[e].even_done) begin
            odd_position = e;
          end
          if (even_position < 0 && !queue[e].even_done && !older_same) begin
            even_position = e;
          end
        end
      end
      if (odd_position >= 0 && free > 0) begin
        free--;
      end else begin
        odd_position = -1;
      end
      if (even_position >= 0 && free > 0) begin
        free--;
      end else begin
        even_position = -1;
      end

      // lower words
      if (!reader && !lower_done && space && !(upper_turn && upper_ready)) begin
        reader = 1'b1;
        take_lower = 1'b1;
      end

      // Send the voltage words once every v0 is final. The result queue holds all eight,
      // so without links a voltage word never waits for room.
      all_v0 = 1'b1;
      for (int i = 0; i < NODES_PER_SUBNET; i++) begin
        if (!v0_issued[i] || beat < v0_ready[i]) begin
          all_v0 = 1'b0;
        end
      end
      if (corrections_done && all_v0) begin
        beats[volt_word] = beat;
        volt_word++;
        if (volt_word == 8) begin
          return 1'b1;
        end
      end

      // update the state at the end of the beat
      was_decided = decided;
      if (take_setup) begin
        setup_count++;
      end
      if (take_rows) begin
        rows_count++;
        rows_read[word] = 1'b1;
        rows_word = word;
      end
      if (take_scalar) begin
        case (scalar_state)
          SCALAR_T: scalar_state = SCALAR_ALPHA;
          SCALAR_ALPHA: scalar_state = SCALAR_DEN;
          SCALAR_DEN: scalar_state = SCALAR_RECIP;
          SCALAR_RECIP: scalar_state = SCALAR_CHECK;
          default: begin
            scalar_state = SCALAR_IDLE;
            decided = 1'b1;
          end
        endcase
        scalar_ready = beat + (scalar_state == SCALAR_CHECK ? RECIP_BEATS : RESULT_BEATS);
      end
      if (take_cj) begin
        cj_count++;
        cj_ready = beat + RESULT_BEATS;
      end
      if (take_upper) begin
        arriving.push_back('{upper_row, upper_col, 1'b0});
        arriving_beat.push_back(beat + QUEUE_BEATS);
        if (!upper_half) begin
          upper_half = 1'b1;
        end else begin
          upper_half = 1'b0;
          if (upper_block != upper_col) begin
            upper_block++;
          end else if (upper_col != 7) begin
            upper_block = 0;
            upper_col++;
          end else begin
            upper_done = 1'b1;
          end
        end
      end
      if (take_lower) begin
        arriving.push_back('{lower_row, lower_col, 1'b0});
        arriving_beat.push_back(beat + QUEUE_BEATS);
        lower_done = !next_lower_word(interior_rows, lower_col, lower_row + 1, lower_col, lower_row);
      end
      if (even_position >= 0) begin
        queue[even_position].even_done = 1'b1;
        row_ready[queue[even_position].row] = beat + RESULT_BEATS;
      end
      if (odd_position >= 0) begin
        row_ready[queue[odd_position].row] = beat + RESULT_BEATS;
        if (queue[odd_position].col == 7) begin
          w_done[queue[odd_position].row] = 1'b1;
        end
        queue.delete(odd_position);
      end
      foreach (v0_rows[x]) begin
        v0_issued[v0_rows[x]] = 1'b1;
        v0_ready[v0_rows[x]] = beat + RESULT_BEATS;
      end
      rows_wait = take_rows;
      if (take_upper) begin
        upper_turn = 1'b0;
      end else if (take_lower) begin
        upper_turn = 1'b1;
      end
      if (was_decided) begin
        corrections_done = 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The partitions leave reset five cycles after rst_n rises and compose their first beat
  // in their second cycle out of reset. edges_after_release counts the clock edges from
  // the first one after rst_n rises to the sampling edge of the step.
  function automatic int first_beat_cycle(longint edges_after_release);
    int offset;
    offset = int'(edges_after_release % longint'(BEAT_CYCLES));
    return offset == 0 ? START_CYCLES : START_CYCLES + BEAT_CYCLES - offset;
  endfunction

  // Count a step on a map without links from the beats of its partitions. The collector
  // sends one partition's eight words at a time, and when it is free it takes the
  // lowest-numbered partition whose first word waits. first_beat is the cycle, after the
  // sampling edge, that ends the partitions' first beat of the step.
  function automatic int no_link_step_cycles(frame_t frame, logic [SUBNETS-1:0] singular, int first_beat,
                                             output int order [SUBNETS]);
    /*verilator no_inline_task*/
    int ready [SUBNETS][8];
    bit sent [SUBNETS];
    int beats [8];
    int cycle;

    for (int s = 0; s < SUBNETS; s++) begin
      if (!voltage_beats(frame[s], singular[s], beats)) begin
        return -1;
      end
      for (int m = 0; m < 8; m++) begin
        ready[s][m] = first_beat + BEAT_CYCLES * beats[m] + COLLECTOR_CYCLES;
      end
      sent[s] = 1'b0;
    end

    // drain the partitions one at a time
    cycle = 0;
    for (int n = 0; n < SUBNETS; n++) begin
      int pick;
      int earliest;
      pick = -1;
      earliest = -1;
      for (int s = 0; s < SUBNETS; s++) begin
        if (!sent[s] && (earliest < 0 || ready[s][0] < earliest)) begin
          earliest = ready[s][0];
        end
      end
      if (earliest > cycle) begin
        cycle = earliest;
      end
      for (int s = SUBNETS - 1; s >= 0; s--) begin
        if (!sent[s] && ready[s][0] <= cycle) begin
          pick = s;
        end
      end
      order[n] = pick;
      sent[pick] = 1'b1;
      for (int m = 0; m < 8; m++) begin
        cycle = (ready[pick][m] > cycle ? ready[pick][m] : cycle) + 1;
      end
    end
    return cycle - 1 + PORT_CYCLES;
  endfunction

  // Test networks

  function automatic logic [31:0] next_random(inout logic [31:0] seed);
    /*verilator no_inline_task*/
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic real random_real(inout logic [31:0] seed, input real low, input real high);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = next_random(seed);
    return low + (high - low) * (real'(value) / 4294967296.0);
  endfunction

  function automatic f32_t real_to_f32(real value);
    /*verilator no_inline_task*/
    logic [63:0] bits;
    logic [24:0] significand;
    int exponent;

    // round the double's 53 bits to 24, nearest even
    bits = $realtobits(value);
    if (bits[62:52] == 11'h7FF) begin
      return bits[51:0] != 0 ? FP_QNAN : {bits[63], 8'hFF, 23'h0};
    end
    if (bits[62:52] == 0) begin
      return {bits[63], 31'h0};
    end
    significand = {2'b01, bits[51:29]};
    if (bits[28] && (bits[27:0] != 0 || significand[0])) begin
      significand = significand + 25'd1;
    end
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (significand[24]) begin
      significand = significand >> 1;
      exponent = exponent + 1;
    end
    if (exponent <= 0) begin
      return {bits[63], 31'h0};
    end
    if (exponent >= 255) begin
      return {bits[63], 8'hFF, 23'h0};
    end
    return {bits[63], 8'(exponent), significand[22:0]};
  endfunction

  function automatic real f32_to_real(f32_t value);
    /*verilator no_inline_task*/
    logic [63:0] bits;
    if (value[30:23] == 8'hFF) begin
      bits = {value[31], 11'h7FF, value[22:0] != 0 ? 52'h8_0000_0000_0000 : 52'h0};
    end else if (value[30:23] == 0) begin
      bits = {value[31], 63'h0};
    end else begin
      bits = {value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'h0};
    end
    return $bitstoreal(bits);
  endfunction

  // Square matrix of doubles, held by reference to avoid array copies
  class real_matrix;
    real value [128][128];
  endclass

  // Invert in place by Gauss-Jordan elimination without pivoting
  function automatic void invert_matrix(real_matrix m, int size);
    /*verilator no_inline_task*/
    real pivot;
    real factor;
    for (int k = 0; k < size; k++) begin
      pivot = m.value[k][k];
      m.value[k][k] = 1.0;
      for (int j = 0; j < size; j++) begin
        m.value[k][j] = m.value[k][j] / pivot;
      end
      for (int i = 0; i < size; i++) begin
        if (i != k) begin
          factor = m.value[i][k];
          m.value[i][k] = 0.0;
          for (int j = 0; j < size; j++) begin
            m.value[i][j] = m.value[i][j] - factor * m.value[k][j];
          end
        end
      end
    end
  endfunction

  // Build a random conductance matrix. The nodes of isolated_mask get only
  // isolated_g to ground, so their inverse entries are exact.
  function automatic void make_conductance(inout logic [31:0] seed,
                                           input logic [NODES_PER_SUBNET-1:0] isolated_mask,
                                           input real isolated_g, input real_matrix g);
    /*verilator no_inline_task*/
    real branch;
    int previous;
    int first;
    int second;

    for (int i = 0; i < NODES_PER_SUBNET; i++) begin
      for (int j = 0; j < NODES_PER_SUBNET; j++) begin
        g.value[i][j] = 0.0;
      end
    end

    // tie every node to ground
    for (int i = 0; i < NODES_PER_SUBNET; i++) begin
      g.value[i][i] = isolated_mask[i] ? isolated_g : random_real(seed, 0.2, 1.0);
    end

    // chain the connected nodes
    previous = -1;
    for (int i = 0; i < NODES_PER_SUBNET; i++) begin
      if (!isolated_mask[i]) begin
        if (previous >= 0) begin
          branch = random_real(seed, 1.0, 5.0);
          g.value[i][i] += branch;
          g.value[previous][previous] += branch;
          g.value[i][previous] -= branch;
          g.value[previous][i] -= branch;
        end
        previous = i;
      end
    end

    // add random cross branches
    for (int n = 0; n < 8; n++) begin
      first = int'(next_random(seed) % NODES_PER_SUBNET);
      second = int'(next_random(seed) % NODES_PER_SUBNET);
      if (first != second && !isolated_mask[first] && !isolated_mask[second]) begin
        branch = random_real(seed, 0.5, 3.0);
        g.value[first][first] += branch;
        g.value[second][second] += branch;
        g.value[first][second] -= branch;
        g.value[second][first] -= branch;
      end
    end
  endfunction

  // Invert in double precision, round to binary32 and make it exactly symmetric
  function automatic void make_inverse(input real_matrix g, input fiord_model_state state, input int s);
    /*verilator no_inline_task*/
    real_matrix work;

    work = new();
    for (int i = 0; i < NODES_PER_SUBNET; i++) begin
      for (int j = 0; j < NODES_PER_SUBNET; j++) begin
        work.value[i][j] = g.value[i][j];
      end
    end
    invert_matrix(work, NODES_PER_SUBNET);
    for (int i = 0; i < NODES_PER_SUBNET; i++) begin
      for (int j = i; j < NODES_PER_SUBNET; j++) begin
        state.inverse[s][i][j] = real_to_f32(0.5 * (work.value[i][j] + work.value[j][i]));
        state.inverse[s][j][i] = state.inverse[s][i][j];
      end
    end
  endfunction

  function automatic void copy_inverse(fiord_model_state source, fiord_model_state target, int s);
    /*verilator no_inline_task*/
    for (int i = 0; i < NODES_PER_SUBNET; i++) begin
      for (int j = 0; j < NODES_PER_SUBNET; j++) begin
        target.inverse[s][i][j] = source.inverse[s][i][j];
      end
    end
  endfunction

  // Fill the injection words with values from -2 to 2
  function automatic void random_injections(inout logic [31:0] seed, inout frame_t frame);
    /*verilator no_inline_task*/
    for (int m = 0; m < FRAME_INJECTION_WORDS; m++) begin
      frame[FRAME_EVENT_WORDS + m] = {real_to_f32(random_real(seed, -2.0, 2.0)),
                                      real_to_f32(random_real(seed, -2.0, 2.0))};
    end
  endfunction

  // Event word fields
  function automatic logic [63:0] event_word(logic valid, logic ground, int p, int q, f32_t delta_g);
    return {valid, 22'h0, ground, 4'(q), 4'(p), delta_g};
  endfunction

  // Link map word
  function automatic logic [31:0] link_word(logic enable, int from_node, int to_node);
    return {enable, 16'h0, 7'(to_node), 1'b0, 7'(from_node)};
  endfunction

endpackage
