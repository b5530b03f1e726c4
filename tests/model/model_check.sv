// Reference model checks

module model_check;

  import fiord_pkg::*;
  import fiord_model_pkg::*;

  int failures = 0;
  int checks = 0;

  function automatic void expect_bits(string name, f32_t got, f32_t want);
    checks++;
    if (got !== want) begin
      failures++;
      $display("FAIL %s: got %08h, want %08h", name, got, want);
    end
  endfunction

  function automatic void expect_true(string name, logic condition);
    checks++;
    if (condition !== 1'b1) begin
      failures++;
      $display("FAIL %s", name);
    end
  endfunction

  // Fused multiply-add, hand-derived cases

  task automatic check_fma();
    // plain sums and products
    expect_bits("fma 1*1+1", fma(32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000), 32'h4000_0000);
    expect_bits("fma 3*0.5-1", fma(32'h4040_0000, 32'h3F00_0000, 32'hBF80_0000), 32'h3F00_0000);
    expect_bits("mul rounds the square", mul(32'h3F80_0001, 32'h3F80_0001), 32'h3F80_0002);

    // ties to even and the sticky bit
    expect_bits("tie down to even", fma(32'h3F80_0000, 32'h3F80_0000, 32'h3380_0000), 32'h3F80_0000);
    expect_bits("tie up to even", fma(32'h3F80_0001, 32'h3F80_0000, 32'h3380_0000), 32'h3F80_0002);
    expect_bits("above tie", fma(32'h3F80_0000, 32'h3F80_0000, 32'h3380_0001), 32'h3F80_0001);
    expect_bits("negative tie", fma(32'hBF80_0000, 32'h3F80_0000, 32'hB380_0000), 32'hBF80_0000);
    expect_bits("tie below one", fma(32'h3F80_0000, 32'h3F80_0000, 32'hB300_0000), 32'h3F80_0000);
    expect_bits("below tie below one", fma(32'h3F80_0000, 32'h3F80_0000, 32'hB300_0001), 32'h3F7F_FFFF);
    expect_bits("product and sum tie", fma(32'h3F80_0800, 32'h3F7F_F000, 32'h3300_0000), 32'h3F80_0000);
    expect_bits("single rounding", fma(32'h3F80_0001, 32'h3F7F_FFFF, 32'h3380_0000), 32'h3F80_0001);

    // subnormal inputs read as zero
    expect_bits("subnormal a, c +0", fma(32'h0000_0001, 32'h7F00_0000, 32'h0000_0000), 32'h0000_0000);
    expect_bits("subnormal a, c -0", fma(32'h0000_0001, 32'h7F00_0000, 32'h8000_0000), 32'h0000_0000);
    expect_bits("negative subnormal a, c -0", fma(32'h8000_0001, 32'h3F80_0000, 32'h8000_0000), 32'h8000_0000);
    expect_bits("subnormal c", fma(32'h3F80_0000, 32'h3F80_0000, 32'h007F_FFFF), 32'h3F80_0000);
    expect_bits("inf times subnormal", fma(32'h7F80_0000, 32'h0000_0010, 32'h3F80_0000), FP_QNAN);

    // results below 2^-126 flush after rounding with an unbounded exponent
    expect_bits("2^-63 squared", mul(32'h2000_0000, 32'h2000_0000), 32'h0080_0000);
    expect_bits("2^-127 flushes", mul(32'h1F80_0000, 32'h2000_0000), 32'h0000_0000);
    expect_bits("-2^-127 flushes to -0", mul(32'h9F80_0000, 32'h2000_0000), 32'h8000_0000);
    expect_bits("rounds up to 2^-126", fma(32'h9A00_0000, 32'h1980_0000, 32'h0080_0000), 32'h0080_0000);
    expect_bits("exact 24 bits below 2^-126", fma(32'h9A00_0000, 32'h1A00_0000, 32'h0080_0000), 32'h0000_0000);
    expect_bits("24 bits below 2^-126 negative", fma(32'h1A00_0000, 32'h1A00_0000, 32'h8080_0000), 32'h8000_0000);
    expect_bits("just below 2^-126 exact", mul(32'h3F7F_FFFF, 32'h0080_0000), 32'h0000_0000);

    // overflow
    expect_bits("2^127*2", mul(32'h7F00_0000, 32'h4000_0000), 32'h7F80_0000);
    expect_bits("-2^127*2", mul(32'hFF00_0000, 32'h4000_0000), 32'hFF80_0000);
    expect_bits("max plus half ulp", fma(32'h7F7F_FFFF, 32'h3F80_0000, 32'h7300_0000), 32'h7F80_0000);
    expect_bits("max plus quarter ulp", fma(32'h7F7F_FFFF, 32'h3F80_0000, 32'h7280_0000), 32'h7F7F_FFFF);

    // infinities and NaN
    expect_bits("inf*0", fma(32'h7F80_0000, 32'h0000_0000, 32'h3F80_0000), FP_QNAN);
    expect_bits("inf-inf", fma(32'h7F80_0000, 32'h3F80_0000, 32'hFF80_0000), FP_QNAN);
    expect_bits("inf+inf", fma(32'h7F80_0000, 32'h3F80_0000, 32'h7F80_0000), 32'h7F80_0000);
    expect_bits("-inf*1+5", fma(32'h7F80_0000, 32'hBF80_0000, 32'h40A0_0000), 32'hFF80_0000);
    expect_bits("1*1-inf", fma(32'h3F80_0000, 32'h3F80_0000, 32'hFF80_0000), 32'hFF80_0000);
    expect_bits("signalling NaN", fma(32'h7F80_0001, 32'h3F80_0000, 32'h3F80_0000), FP_QNAN);
    expect_bits("negative NaN", fma(32'h3F80_0000, 32'hFFC0_0000, 32'h3F80_0000), FP_QNAN);
    expect_bits("NaN addend with inf product", fma(32'h7F80_0000, 32'h3F80_0000, 32'h7FC0_0001), FP_QNAN);

    // zero signs
    expect_bits("+0*5-0", fma(32'h0000_0000, 32'h40A0_0000, 32'h8000_0000), 32'h0000_0000);
    expect_bits("-0*5-0", fma(32'h8000_0000, 32'h40A0_0000, 32'h8000_0000), 32'h8000_0000);
    expect_bits("-0*-0-0", fma(32'h8000_0000, 32'h8000_0000, 32'h8000_0000), 32'h0000_0000);
    expect_bits("-0*1+0", fma(32'h8000_0000, 32'h3F80_0000, 32'h0000_0000), 32'h0000_0000);
    expect_bits("1*1-1", fma(32'h3F80_0000, 32'h3F80_0000, 32'hBF80_0000), 32'h0000_0000);
    expect_bits("-1*1+1", fma(32'hBF80_0000, 32'h3F80_0000, 32'h3F80_0000), 32'h0000_0000);
    expect_bits("mul -3*+0", mul(32'hC040_0000, 32'h0000_0000), 32'h8000_0000);
    expect_bits("mul 3*+0", mul(32'h4040_0000, 32'h0000_0000), 32'h0000_0000);
    expect_bits("add -0,-0", add(32'h8000_0000, 32'h8000_0000), 32'h8000_0000);
    expect_bits("add +0,-0", add(32'h0000_0000, 32'h8000_0000), 32'h0000_0000);
    expect_bits("zero product plus c", fma(32'h0000_0000, 32'h7F7F_FFFF, 32'hC0A0_0000), 32'hC0A0_0000);
  endtask

  // Reciprocal, hand-derived cases and the whole fraction range

  task automatic check_recip();
    longint y2;
    longint low_y2;
    longint high_y2;
    longint want_significand;
    f32_t got;
    f32_t want;
    int difference;
    int exact;
    int within_one;
    int worst;

    expect_bits("recip 1", recip(32'h3F80_0000), 32'h3F80_0000);
    expect_bits("recip 2", recip(32'h4000_0000), 32'h3F00_0000);
    expect_bits("recip -0.25", recip(32'hBE80_0000), 32'hC080_0000);
    expect_bits("recip 2^127", recip(32'h7F00_0000), 32'h0000_0000);
    expect_bits("recip -2^127", recip(32'hFF00_0000), 32'h8000_0000);
    expect_bits("recip 2^-126", recip(32'h0080_0000), 32'h7E80_0000);
    expect_bits("recip +0", recip(32'h0000_0000), 32'h7F80_0000);
    expect_bits("recip -0", recip(32'h8000_0000), 32'hFF80_0000);
    expect_bits("recip subnormal", recip(32'h0000_0001), 32'h7F80_0000);
    expect_bits("recip negative subnormal", recip(32'h8000_0005), 32'hFF80_0000);
    expect_bits("recip inf", recip(32'h7F80_0000), 32'h0000_0000);
    expect_bits("recip -inf", recip(32'hFF80_0000), 32'h8000_0000);
    expect_bits("recip NaN", recip(32'hFFC0_0001), FP_QNAN);

    // 3.0 worked by hand through the integer steps
    expect_true("seed 64", recip_seed(64) == 43577);
    expect_true("seed 0", recip_seed(0) == 65281);
    expect_true("seed 127", recip_seed(127) == 32832);
    expect_true("Y2 of 3.0", recip_iterate(32'h4040_0000) == 715827882);
    expect_bits("recip 3", recip(32'h4040_0000), 32'h3EAA_AAAB);
    expect_bits("recip -3", recip(32'hC040_0000), 32'hBEAA_AAAB);
    expect_bits("recip 1.75", recip(32'h3FE0_0000), 32'h3F12_4925);

    // results that flush or reach the top exponent
    expect_bits("recip max", recip(32'h7F7F_FFFF), 32'h0000_0000);
    expect_bits("recip 1.5*2^126", recip(32'h7EC0_0000), 32'h0000_0000);
    expect_bits("recip 1.5*2^125", recip(32'h7E40_0000), 32'h00AA_AAAB);
    expect_bits("recip 1.5*2^-126", recip(32'h00C0_0000), 32'h7E2A_AAAB);

    // sweep every fraction against the correctly rounded quotient
    exact = 0;
    within_one = 0;
    worst = 0;
    low_y2 = longint'(1) << 40;
    high_y2 = 0;
    for (int f = 1; f < (1 << 23); f++) begin
      y2 = recip_iterate({1'b0, 8'd127, 23'(f)});
      if (y2 < low_y2) low_y2 = y2;
      if (y2 > high_y2) high_y2 = y2;
      got = recip({1'b0, 8'd127, 23'(f)});
      want_significand = ((longint'(1) << 48) / ((longint'(1) << 23) + longint'(f)) + 1) >> 1;
      want = 32'h3F00_0000 + 32'(want_significand) - 32'h0080_0000;
      difference = int'(got) - int'(want);
      if (difference < 0) difference = -difference;
      if (difference == 0) exact++;
      if (difference <= 1) within_one++;
      if (difference > worst) worst = difference;
    end
    $display("recip sweep: %0d of %0d fractions correctly rounded, %0d within one unit, worst %0d units",
             exact, (1 << 23) - 1, within_one, worst);
    $display("recip sweep: Y2 from %0d to %0d", low_y2, high_y2);
    expect_true("recip within one unit", worst <= 1);
    expect_true("Y2 below 2^30", high_y2 < (longint'(1) << 30));
    expect_true("Y2 at least 2^28", low_y2 >= (longint'(1) << 28));
  endtask

  // Steps

  function automatic void clear_frame(output frame_t frame);
    frame = '0;
  endfunction

  function automatic void set_injection(inout frame_t frame, input int global_node, input f32_t value);
    if (global_node % 2 == 0) begin
      frame[FRAME_EVENT_WORDS + global_node / 2][31:0] = value;
    end else begin
      frame[FRAME_EVENT_WORDS + global_node / 2][63:32] = value;
    end
  endfunction

  // Two subnetworks of 2 S to ground at every node, one 1 ohm link, 1 A into node 0
  task automatic check_hand_step();
    fiord_model_state state;
    frame_t frame;
    step_result_t result;

    state = new();
    foreach (state.inverse[s, i, j]) begin
      state.inverse[s][i][j] = i == j ? 32'h3F00_0000 : FP_POS_ZERO;
    end
    state.link_nodes[0] = link_word(1'b1, 0, 16);
    state.link_r[0] = FP_ONE;
    state.loss_limit = 8'd24;
    clear_frame(frame);
    set_injection(frame, 0, FP_ONE);
    model_step(state, frame, result);
    expect_bits("hand step v0", result.voltage[0], 32'h3EC0_0000);
    expect_bits("hand step v16", result.voltage[16], 32'h3E00_0000);
    expect_bits("hand step v1", result.voltage[1], FP_POS_ZERO);
    expect_bits("hand step i0", result.current[0], 32'h3E80_0000);
    expect_true("hand step flags", result.singular == 0 && result.cancellation == 0 && result.drift == 0 &&
                                   result.pivot == 0 && result.non_finite == 0);

    // add 2 S to ground at node 0 and make the link 1.25 ohm
    state.link_r[0] = 32'h3FA0_0000;
    frame[0] = event_word(1'b1, 1'b1, 0, 9, 32'h4000_0000);
    model_step(state, frame, result);
    expect_bits("hand event H'[0,0]", state.inverse[0][0][0], 32'h3E80_0000);
    expect_bits("hand event H'[1,1]", state.inverse[0][1][1], 32'h3F00_0000);
    expect_bits("hand event i0", result.current[0], 32'h3E00_0000);
    expect_bits("hand event v0", result.voltage[0], 32'h3E60_0000);
    expect_bits("hand event v16", result.voltage[16], 32'h3D80_0000);
    expect_true("hand event drift", state.drift[0] == 1 && state.drift[1] == 0);
  endtask

  // Reference solve of the whole network in double precision
  task automatic reference_solve(input real_matrix g [SUBNETS], input fiord_model_state state,
                                 input frame_t frame, output real voltage [128]);
    /*verilator no_inline_task*/
    real_matrix full;
    real injection [128];
    real conductance;
    int from_node;
    int to_node;

    full = new();
    for (int s = 0; s < SUBNETS; s++) begin
      for (int i = 0; i < NODES_PER_SUBNET; i++) begin
        for (int j = 0; j < NODES_PER_SUBNET; j++) begin
          full.value[16*s + i][16*s + j] = g[s].value[i][j];
        end
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      if (state.link_nodes[k][31]) begin
        from_node = int'(state.link_nodes[k][6:0]);
        to_node = int'(state.link_nodes[k][14:8]);
        conductance = 1.0 / f32_to_real(state.link_r[k]);
        full.value[from_node][from_node] += conductance;
        full.value[to_node][to_node] += conductance;
        full.value[from_node][to_node] -= conductance;
        full.value[to_node][from_node] -= conductance;
      end
    end
    for (int n = 0; n < 128; n++) begin
      injection[n] = f32_to_real(n % 2 == 0 ? frame[FRAME_EVENT_WORDS + n / 2][31:0]
                                            : frame[FRAME_EVENT_WORDS + n / 2][63:32]);
    end
    invert_matrix(full, 128);
    for (int i = 0; i < 128; i++) begin
      voltage[i] = 0.0;
      for (int j = 0; j < 128; j++) begin
        voltage[i] += full.value[i][j] * injection[j];
      end
    end
  endtask

  // Apply an event to a double conductance matrix
  function automatic void apply_event(input real_matrix g, input logic [63:0] word);
    real delta_g;
    int p;
    int q;
    if (!word[63]) begin
      return;
    end
    delta_g = f32_to_real(word[31:0]);
    p = int'(word[35:32]);
    q = int'(word[39:36]);
    g.value[p][p] += delta_g;
    if (!word[40]) begin
      g.value[q][q] += delta_g;
      g.value[p][q] -= delta_g;
      g.value[q][p] -= delta_g;
    end
  endfunction

  function automatic logic same_inverses(fiord_model_state first, fiord_model_state second);
    for (int s = 0; s < SUBNETS; s++) begin
      for (int i = 0; i < NODES_PER_SUBNET; i++) begin
        for (int j = 0; j < NODES_PER_SUBNET; j++) begin
          if (first.inverse[s][i][j] !== second.inverse[s][i][j]) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // Random networks and maps against the double-precision solve
  task automatic check_against_double(string map_name, logic [31:0] seed_value);
    fiord_model_state state;
    frame_t frame;
    step_result_t result;
    real_matrix g [SUBNETS];
    real voltage [128];
    real scale;
    real error;
    real worst;
    logic [31:0] seed;
    f32_t delta_g;
    int p;
    int q;

    seed = seed_value;
    state = new();
    state.loss_limit = 8'd24;
    for (int s = 0; s < SUBNETS; s++) begin
      g[s] = new();
      make_conductance(seed, '0, 1.0, g[s]);
      make_inverse(g[s], state, s);
    end

    // write the link map
    for (int k = 0; k < LINKS; k++) begin
      state.link_r[k] = real_to_f32(random_real(seed, 0.2, 2.0));
      case (map_name)
        "ring": state.link_nodes[k] = link_word(1'b1, 16*k + int'(next_random(seed) % 16),
                                                16*((k + 1) % 8) + int'(next_random(seed) % 16));
        "star": state.link_nodes[k] = link_word(1'b1, k, 16*((k % 7) + 1) + int'(next_random(seed) % 16));
        "partial": state.link_nodes[k] = k == 1 ? link_word(1'b1, 3, 16*2 + 5) :
                                         k == 3 ? link_word(1'b1, 3, 16*2 + 9) :
                                         k == 4 ? link_word(1'b1, 16*5 + 1, 16*2 + 5) :
                                         k == 6 ? link_word(1'b1, 16*7 + 15, 16*6) :
                                         link_word(1'b0, 16*k + 2, 16*k + 3);
        default: state.link_nodes[k] = k < 7 ? link_word(1'b1, 16*k + int'(next_random(seed) % 16),
                                                        16*(k + 1) + int'(next_random(seed) % 16))
                                             : link_word(1'b0, 0, 0);
      endcase
    end

    worst = 0.0;
    for (int step = 0; step < 4; step++) begin
      frame = '0;
      for (int s = 0; s < SUBNETS; s++) begin
        p = int'(next_random(seed) % 16);
        q = int'(next_random(seed) % 16);
        delta_g = real_to_f32(random_real(seed, 0.2, 3.0));
        frame[s] = event_word(step != 2 || s != 4, next_random(seed) % 3 == 0, p, q, delta_g);
        apply_event(g[s], frame[s]);
      end
      random_injections(seed, frame);
      model_step(state, frame, result);
      reference_solve(g, state, frame, voltage);
      scale = 0.0;
      for (int n = 0; n < 128; n++) begin
        if (voltage[n] > scale) scale = voltage[n];
        if (-voltage[n] > scale) scale = -voltage[n];
      end
      for (int n = 0; n < 128; n++) begin
        error = f32_to_real(result.voltage[n]) - voltage[n];
        if (error < 0.0) error = -error;
        if (error / scale > worst) worst = error / scale;
      end
      expect_true({map_name, " flags"}, result.singular == 0 && result.cancellation == 0 &&
                                        result.drift == 0 && result.pivot == 0 && result.non_finite == 0);
    end
    $display("double check %s: worst voltage error %e of the largest voltage over 4 steps", map_name, worst);
    expect_true({map_name, " against double"}, worst < 1.0e-5);
  endtask

  // Stiff switch between two nodes of 1 ohm to ground
  task automatic check_stiff();
    fiord_model_state state;
    frame_t frame;
    step_result_t result;
    real_matrix g;
    logic [31:0] seed;
    f32_t alpha;
    f32_t den;
    int loss;

    g = new();
    loss = 0;
    for (int pass = 0; pass < 2; pass++) begin
      seed = 32'h1234_5678;
      state = new();
      make_conductance(seed, 16'h0088, 1.0, g);
      make_inverse(g, state, 2);
      state.loss_limit = pass == 0 ? 8'd8 : 8'(loss);
      state.drift_limit = 32'hFFFF_FFFF;
      frame = '0;
      frame[2] = event_word(1'b1, 1'b0, 3, 7, 32'h447A_0000);
      model_step(state, frame, result);
      expect_true("stiff close flags", result.cancellation == 0 && result.reload == 0 && result.singular == 0);

      // recompute the opening's cancelled bits by hand
      alpha = fma(state.inverse[2][7][7], FP_ONE, fma(state.inverse[2][3][7], FP_MINUS_TWO, state.inverse[2][3][3]));
      den = fma(32'hC47A_0000, alpha, FP_ONE);
      loss = -exponent_of(den);
      frame[2] = event_word(1'b1, 1'b0, 3, 7, 32'hC47A_0000);
      model_step(state, frame, result);
      if (pass == 0) begin
        $display("stiff pair: alpha %08h, den %08h, %0d bits cancelled", alpha, den, loss);
        expect_true("stiff opening loses 11 or 12 bits", loss == 11 || loss == 12);
        expect_true("stiff open cancels", result.cancellation == 8'h04 && result.reload == 8'h04);
        expect_true("stiff reload kept", state.reload == 8'h04);
        $display("stiff pair: H[p,p] %08h (%f), H[q,q] %08h (%f), H[p,q] %08h (%f), drift %0d",
                 state.inverse[2][3][3], f32_to_real(state.inverse[2][3][3]),
                 state.inverse[2][7][7], f32_to_real(state.inverse[2][7][7]),
                 state.inverse[2][3][7], f32_to_real(state.inverse[2][3][7]), state.drift[2]);
        expect_true("stiff H[p,p] near 0.955", f32_to_real(state.inverse[2][3][3]) > 0.94 &&
                                               f32_to_real(state.inverse[2][3][3]) < 0.97);
        expect_true("stiff drift", state.drift[2] == 1 + (1 << (2 * loss)));
      end else begin
        expect_true("stiff open at the limit", result.cancellation == 0 && result.reload == 0);
      end
    end

    // +30 and -30 to ground at one node
    for (int limit = 4; limit <= 5; limit++) begin
      seed = 32'h1234_5678;
      state = new();
      make_conductance(seed, 16'h0088, 1.0, g);
      make_inverse(g, state, 2);
      state.loss_limit = 8'(limit);
      state.drift_limit = 32'd1000;
      frame = '0;
      frame[2] = event_word(1'b1, 1'b1, 3, 0, 32'h41F0_0000);
      model_step(state, frame, result);
      expect_true("drift close", result.drift == 0 && result.reload == 0 && state.drift[2] == 1);
      frame[2] = event_word(1'b1, 1'b1, 3, 0, 32'hC1F0_0000);
      model_step(state, frame, result);
      expect_true("drift open", result.drift == 8'h04 && result.reload == 8'h04 && state.drift[2] == 1025);
      expect_true("drift open loss 5", result.cancellation == (limit == 4 ? 8'h04 : 8'h00));
      if (limit == 5) begin
        $display("drift pair: H[p,p] %08h (%e from 1), drift %0d", state.inverse[2][3][3],
                 f32_to_real(state.inverse[2][3][3]) - 1.0, state.drift[2]);
      end
    end
  endtask

  // Singular update, bad pivots and non-finite values
  task automatic check_faults();
    fiord_model_state state;
    fiord_model_state plain;
    frame_t frame;
    step_result_t result;
    step_result_t plain_result;
    real_matrix g;
    logic [31:0] seed;

    seed = 32'h0BAD_F00D;
    state = new();
    plain = new();
    g = new();
    make_conductance(seed, 16'h0020, 2.0, g);
    for (int s = 0; s < SUBNETS; s++) begin
      make_inverse(g, state, s);
      make_inverse(g, plain, s);
    end
    expect_bits("isolated node inverse", state.inverse[0][5][5], 32'h3F00_0000);
    for (int k = 0; k < LINKS; k++) begin
      state.link_nodes[k] = link_word(1'b1, 16*k + 1, 16*((k + 1) % 8) + 2);
      state.link_r[k] = FP_ONE;
      plain.link_nodes[k] = state.link_nodes[k];
      plain.link_r[k] = FP_ONE;
    end
    frame = '0;
    for (int m = 0; m < FRAME_INJECTION_WORDS; m++) begin
      frame[FRAME_EVENT_WORDS + m] = {32'h3F80_0000, 32'hBF00_0000};
    end

    // den exactly zero, and a NaN conductance
    frame[1] = event_word(1'b1, 1'b1, 5, 0, 32'hC000_0000);
    frame[6] = event_word(1'b1, 1'b0, 2, 3, FP_QNAN);
    model_step(state, frame, result);
    frame[1] = '0;
    frame[6] = '0;
    model_step(plain, frame, plain_result);
    expect_true("singular flags", result.singular == 8'h42 && result.reload == 8'h42 &&
                                  result.cancellation == 0 && result.drift == 0);
    expect_true("singular skips the update", same_inverses(state, plain) &&
                                             result.voltage == plain_result.voltage);
    expect_true("singular drift untouched", state.drift[1] == 0 && state.drift[6] == 0);

    // negative and NaN link resistances
    state.link_r[3] = 32'hC2C8_0000;
    model_step(state, frame, result);
    expect_true("negative pivot", result.pivot == 1'b1 && result.non_finite == 1'b0);
    state.link_r[3] = FP_QNAN;
    model_step(state, frame, result);
    expect_true("NaN pivot", result.pivot == 1'b1 && result.non_finite == 1'b1);
    state.link_r[3] = FP_ONE;

    // infinite injection
    frame[FRAME_EVENT_WORDS + 20][31:0] = 32'h7F80_0000;
    model_step(state, frame, result);
    expect_true("non-finite voltage", result.non_finite == 1'b1 && result.pivot == 1'b0);
  endtask

  initial begin
    $display("model check: fused multiply-add");
    check_fma();
    $display("model check: reciprocal");
    check_recip();
    $display("model check: hand-worked steps");
    check_hand_step();
    $display("model check: random networks against double precision");
    check_against_double("ring", 32'h0000_1001);
    check_against_double("star", 32'h0000_2002);
    check_against_double("chain", 32'h0000_3003);
    check_against_double("partial", 32'h0000_4004);
    $display("model check: stiff switch and drift");
    check_stiff();
    $display("model check: singular, pivot and non-finite");
    check_faults();
    if (failures == 0) begin
      $display("MODEL PASS (%0d checks)", checks);
    end else begin
      $display("MODEL FAIL (%0d of %0d checks)", failures, checks);
      $error("model check failed");
    end
    $finish;
  end

endmodule
