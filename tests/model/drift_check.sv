// Update drift against a double-precision inverse

module drift_check;

  import fiord_pkg::*;
  import fiord_model_pkg::*;

  localparam int N = NODES_PER_SUBNET;
  localparam int MAX_CLOSED = 4;

  int events_total;
  logic [31:0] seed;

  f32_t h [N][N];
  real reference [N][N];
  logic [31:0] drift;

  // switches now closed
  int closed_p [MAX_CLOSED];
  int closed_q [MAX_CLOSED];
  logic closed_ground [MAX_CLOSED];
  f32_t closed_g [MAX_CLOSED];
  int closed_count;

  // Apply one event to the binary32 inverse as the partition does, and return its cancelled bits.
  function automatic int update_binary32(int p, int q, logic ground, f32_t delta_g, output logic applied);
    f32_t t;
    f32_t alpha;
    f32_t den;
    f32_t beta;
    f32_t c [N];
    f32_t d [N];
    int gain;
    int loss;

    // correction scalar
    if (ground) begin
      alpha = h[p][p];
    end else begin
      t = fma(h[p][q], FP_MINUS_TWO, h[p][p]);
      alpha = fma(h[q][q], FP_ONE, t);
    end
    den = fma(delta_g, alpha, FP_ONE);
    applied = !(is_zero(den) || !is_finite(den));
    if (!applied) return 0;
    beta = mul(delta_g, recip(den));

    // c, d and the upper triangle
    for (int i = 0; i < N; i++) begin
      c[i] = ground ? h[i][p] : fma(h[i][q], FP_MINUS_ONE, h[i][p]);
      d[i] = mul(beta, c[i]);
    end
    for (int i = 0; i < N; i++) begin
      for (int j = i; j < N; j++) begin
        h[i][j] = fma(negate(d[i]), c[j], h[i][j]);
        h[j][i] = h[i][j];
      end
    end

    // cancelled bits
    gain = 0;
    if (!is_zero(flush(delta_g)) && !is_zero(alpha)) begin
      gain = exponent_of(delta_g) + exponent_of(alpha);
      if (gain < 0) gain = 0;
    end
    loss = gain - exponent_of(den);
    if (loss < 0) loss = 0;
    return loss;
  endfunction

  function automatic void update_reference(int p, int q, logic ground, real delta_g);
    real c [N];
    real alpha;
    real beta;
    for (int i = 0; i < N; i++) c[i] = ground ? reference[i][p] : reference[i][p] - reference[i][q];
    alpha = ground ? c[p] : c[p] - c[q];
    beta = delta_g / (1.0 + delta_g * alpha);
    for (int i = 0; i < N; i++)
      for (int j = 0; j < N; j++)
        reference[i][j] = reference[i][j] - beta * c[i] * c[j];
  endfunction

  function automatic void add_drift(int loss);
    longint sum;
    sum = longint'(drift) + (longint'(1) << ((2 * loss < 31) ? 2 * loss : 31));
    drift = (sum > longint'(32'hFFFF_FFFF)) ? 32'hFFFF_FFFF : 32'(sum);
  endfunction

  // Largest entry error relative to the largest reference entry
  function automatic real relative_error();
    real worst;
    real scale;
    worst = 0.0;
    scale = 0.0;
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        real difference;
        difference = f32_to_real(h[i][j]) - reference[i][j];
        if (difference < 0.0) difference = -difference;
        if (difference > worst) worst = difference;
        if (reference[i][j] > scale) scale = reference[i][j];
        if (-reference[i][j] > scale) scale = -reference[i][j];
      end
    end
    return worst / scale;
  endfunction

  function automatic bit checkpoint(int count);
    int step;
    step = 1;
    while (step * 10 <= count) step = step * 10;
    return count == step || count == 2 * step || count == 5 * step;
  endfunction

  // Run one scenario. Switch conductances are drawn log-uniform up to largest_g.
  function automatic int run_scenario(string name, real smallest, real largest, int total);
    real_matrix g;
    real worst_error;
    real worst_ratio;
    int violations;
    int applied_count;
    int skipped;
    int loss_histogram [8];
    int max_loss;

    $display("");
    $display("== %s: %0d events, switch conductance %g to %g S ==", name, total, smallest, largest);
    for (int b = 0; b < 8; b++) loss_histogram[b] = 0;

    // build one subnetwork and its inverse
    g = new();
    make_conductance(seed, '0, 1.0, g);
    begin
      fiord_model_state state;
      state = new();
      make_inverse(g, state, 0);
      h = state.inverse[0];
    end
    for (int i = 0; i < N; i++)
      for (int j = 0; j < N; j++)
        reference[i][j] = f32_to_real(h[i][j]);
    drift = 0;
    closed_count = 0;
    worst_error = 0.0;
    worst_ratio = 0.0;
    violations = 0;
    applied_count = 0;
    skipped = 0;
    max_loss = 0;

    $display("  %9s %12s %12s %12s %8s %8s", "events", "error", "worst error", "estimate", "ratio", "max loss");
    for (int count = 1; count <= total; count++) begin
      int p;
      int q;
      logic ground;
      f32_t delta_g;
      int slot;
      int loss;
      logic applied;
      real error;
      real estimate;

      // close a new switch or open a closed one, at random
      if (closed_count == 0 || (closed_count < MAX_CLOSED && next_random(seed)[0])) begin
        p = int'(next_random(seed) % N);
        ground = next_random(seed)[1:0] == 2'b00;
        q = int'(next_random(seed) % (N - 1));
        if (q >= p) q = q + 1;
        delta_g = real_to_f32(smallest * $exp($ln(largest / smallest) * random_real(seed, 0.0, 1.0)));
        closed_p[closed_count] = p;
        closed_q[closed_count] = q;
        closed_ground[closed_count] = ground;
        closed_g[closed_count] = delta_g;
        closed_count++;
      end else begin
        slot = int'(next_random(seed) % closed_count);
        p = closed_p[slot];
        q = closed_q[slot];
        ground = closed_ground[slot];
        delta_g = negate(closed_g[slot]);
        closed_count--;
        closed_p[slot] = closed_p[closed_count];
        closed_q[slot] = closed_q[closed_count];
        closed_ground[slot] = closed_ground[closed_count];
        closed_g[slot] = closed_g[closed_count];
      end

      // apply it to both inverses
      loss = update_binary32(p, q, ground, delta_g, applied);
      if (applied) begin
        update_reference(p, q, ground, f32_to_real(delta_g));
        add_drift(loss);
        applied_count++;
        loss_histogram[(loss < 7) ? loss : 7]++;
        if (loss > max_loss) max_loss = loss;
      end else begin
        skipped++;
      end

      // compare with the estimate
      error = relative_error();
      estimate = real'(drift) / 16777216.0;
      if (error > worst_error) worst_error = error;
      if (error > estimate) violations++;
      if (estimate > 0.0 && error / estimate > worst_ratio) worst_ratio = error / estimate;
      if (checkpoint(count) || count == total)
        $display("  %9d %12.3e %12.3e %12.3e %8.4f %8d", count, error, worst_error, estimate,
                 (estimate > 0.0) ? error / estimate : 0.0, max_loss);
    end

    $display("  applied %0d, skipped as singular %0d", applied_count, skipped);
    $display("  cancelled bits:  0: %0d  1: %0d  2: %0d  3: %0d  4: %0d  5: %0d  6: %0d  7 or more: %0d",
             loss_histogram[0], loss_histogram[1], loss_histogram[2], loss_histogram[3], loss_histogram[4],
             loss_histogram[5], loss_histogram[6], loss_histogram[7]);
    $display("  largest error/estimate over every event %.4f, events with error above the estimate %0d",
             worst_ratio, violations);
    return violations;
  endfunction

  initial begin
    int violations;
    seed = 32'h1234_5678;
    if (!$value$plusargs("events=%d", events_total)) events_total = 1000000;
    violations = 0;

    // moderate and stiff switches
    violations += run_scenario("moderate switches", 0.01, 10.0, events_total);
    violations += run_scenario("stiff switches", 0.1, 1000.0, events_total / 4);

    $display("");
    if (violations > 0) begin
      $display("DRIFT RESULT: the estimate fails to bound the error after %0d event(s)", violations);
      $fatal(1, "drift estimate exceeded");
    end
    $display("DRIFT RESULT: the estimate bounds the error after every event");
    $finish;
  end

endmodule
