// Unit bench of the Schur unit

module schur_tb;

  import schur_golden_pkg::*;

  typedef logic [39:0] stream_word_t;

  logic clk;
  logic rst_n;
  logic start;
  logic [7:0] link_enable;
  logic [7:0][6:0] link_from;
  logic [7:0][6:0] link_to;
  logic [7:0][31:0] link_resistance;
  logic [7:0] z_valid;
  logic [7:0] z_ready;
  logic [7:0][1:0] z_kind;
  logic [7:0][5:0] z_index;
  logic [7:0][31:0] z_data;
  logic link_valid;
  logic [2:0] link_index;
  logic [31:0] link_data;
  logic done;
  logic flag_pivot;
  logic flag_non_finite;

  top_schur u_schur (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .start(start),
    .link_enable(link_enable),
    .link_from(link_from),
    .link_to(link_to),
    .link_resistance(link_resistance),
    .z_valid(z_valid),
    .z_ready(z_ready),
    .z_kind(z_kind),
    .z_index(z_index),
    .z_data(z_data),
    .link_valid(link_valid),
    .link_index(link_index),
    .link_data(link_data),
    .done(done),
    .flag_pivot(flag_pivot),
    .flag_non_finite(flag_non_finite)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  longint cycle;
  always @(posedge clk) cycle <= cycle + 1;

  // test state
  int failures;
  int runs;
  logic [31:0] seed;
  stream_word_t words [8][$];
  stream_word_t pool [8][$];
  int gap_percent;
  int e_delay;
  longint e_release;
  logic e_held;
  logic [7:0] pending;
  longint last_z_cycle;
  longint start_cycle;
  longint launch_cycle;
  longint broadcast_cycle [8];
  logic [31:0] broadcast_value [8];
  int broadcast_count;
  longint done_cycle;
  longint pivot_start [8];
  int pivot_count;
  logic expect_order_error;

  // links and subnetwork contributions
  int link_subnet_from [8];
  int link_subnet_to [8];
  int link_node_from [8];
  int link_node_to [8];
  real node_matrix [8][16][16];
  real node_voltage [8][16];

  function automatic logic [31:0] next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'(next_random() % 32'd1000000) / 1000000.0;
  endfunction

  // round a real to binary32, nearest even (test values stay in the normal range)
  function automatic logic [31:0] to_f32(real value);
    logic [63:0] bits;
    logic [52:0] significand;
    logic [23:0] kept;
    logic [28:0] rest;
    int biased;
    bits = $realtobits(value);
    if (bits[62:0] == 0) return {bits[63], 31'd0};
    significand = {1'b1, bits[51:0]};
    kept = significand[52:29];
    rest = significand[28:0];
    biased = int'(bits[62:52]) - 1023 + 127;
    if (rest > 29'h1000_0000 || (rest == 29'h1000_0000 && kept[0])) begin
      kept = kept + 24'd1;
      if (kept == 24'd0) begin
        kept = 24'h80_0000;
        biased++;
      end
    end
    return {bits[63], 8'(biased), kept[22:0]};
  endfunction

  // set one link of the map
  function automatic void set_link(int k, int subnet_from, int node_from, int subnet_to, int node_to, real resistance);
    link_enable[k] = 1'b1;
    link_subnet_from[k] = subnet_from;
    link_subnet_to[k] = subnet_to;
    link_node_from[k] = node_from;
    link_node_to[k] = node_to;
    link_from[k] = 7'(16 * subnet_from + node_from);
    link_to[k] = 7'(16 * subnet_to + node_to);
    link_resistance[k] = to_f32(resistance);
  endfunction

  function automatic void clear_map();
    link_enable = '0;
    link_from = '0;
    link_to = '0;
    link_resistance = '0;
  endfunction

  // random symmetric positive definite boundary view of every subnetwork
  function automatic void make_views(real scale);
    real basis [16][16];
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) basis[i][j] = (i == j) ? 0.0 : uniform(-1.0, 1.0) * 0.3;
        node_voltage[s][i] = uniform(-2.0, 2.0);
      end
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          node_matrix[s][i][j] = (i == j) ? scale * uniform(1.0, 3.0) : 0.0;
          for (int m = 0; m < 16; m++) node_matrix[s][i][j] += scale * basis[i][m] * basis[j][m];
        end
      end
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < i; j++) node_matrix[s][i][j] = node_matrix[s][j][i];
      end
    end
  endfunction

  // words each partition sends: Z for every pair of its links, e for every link
  function automatic void make_words(output matrix_t entries, output vector_t rhs);
    int count [8][8];
    logic [31:0] first [8][8];
    int rhs_count [8];
    logic [31:0] rhs_first [8];
    for (int s = 0; s < 8; s++) pool[s].delete();
    for (int k = 0; k < 8; k++) begin
      rhs_count[k] = 0;
      for (int l = 0; l < 8; l++) count[k][l] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      int node [8];
      real sign [8];
      logic member [8];
      for (int k = 0; k < 8; k++) begin
        member[k] = 1'b0;
        if (link_enable[k] && link_subnet_from[k] == s) begin
          member[k] = 1'b1;
          node[k] = link_node_from[k];
          sign[k] = 1.0;
        end
        if (link_enable[k] && link_subnet_to[k] == s) begin
          member[k] = 1'b1;
          node[k] = link_node_to[k];
          sign[k] = -1.0;
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (!member[k]) continue;
        for (int l = k; l < 8; l++) begin
          logic [31:0] value;
          if (!member[l]) continue;
          value = to_f32(node_matrix[s][node[k]][node[l]]);
          if (sign[k] * sign[l] < 0.0) value = negate(value);
          pool[s].push_back({2'd0, 3'(k), 3'(l), value});
          if (count[k][l] == 0) first[k][l] = value;
          else first[k][l] = add(first[k][l], value);
          count[k][l]++;
        end
        begin
          logic [31:0] value;
          value = to_f32(node_voltage[s][node[k]]);
          if (sign[k] < 0.0) value = negate(value);
          pool[s].push_back({2'd1, 3'd0, 3'(k), value});
          if (rhs_count[k] == 0) rhs_first[k] = value;
          else rhs_first[k] = add(rhs_first[k], value);
          rhs_count[k]++;
        end
      end
    end
    // sums in the order of the link system rules
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < 8; l++) entries[k][l] = 32'h0;
      rhs[k] = link_enable[k] ? rhs_first[k] : 32'h0;
      if (!link_enable[k]) begin
        entries[k][k] = 32'h3F80_0000;
        continue;
      end
      entries[k][k] = add(first[k][k], link_resistance[k]);
      for (int l = k + 1; l < 8; l++) begin
        if (count[k][l] > 0) entries[k][l] = first[k][l];
      end
    end
  endfunction

  // shuffle each stream; with e_delay, e words go last and are held back
  function automatic void arrange_streams(logic e_last);
    for (int s = 0; s < 8; s++) begin
      stream_word_t zs [$];
      stream_word_t es [$];
      words[s].delete();
      foreach (pool[s][n]) begin
        if (e_last && pool[s][n][39:38] == 2'd1) es.push_back(pool[s][n]);
        else zs.push_back(pool[s][n]);
      end
      for (int n = zs.size() - 1; n > 0; n--) begin
        int m;
        stream_word_t swap;
        m = pick(0, n);
        swap = zs[n];
        zs[n] = zs[m];
        zs[m] = swap;
      end
      foreach (zs[n]) words[s].push_back(zs[n]);
      foreach (es[n]) words[s].push_back(es[n]);
    end
  endfunction

  // stream drivers and monitors on the falling edge
  always @(negedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        if (pending[s]) begin
          if (words[s][0][39:38] == 2'd0) last_z_cycle = cycle;
          void'(words[s].pop_front());
          z_valid[s] = 1'b0;
        end
        if (!z_valid[s] && words[s].size() > 0 && pick(0, 99) >= gap_percent) begin
          if (!(e_held && words[s][0][39:38] == 2'd1 && cycle < e_release)) begin
            z_valid[s] = 1'b1;
            z_kind[s] = words[s][0][39:38];
            z_index[s] = words[s][0][37:32];
            z_data[s] = words[s][0][31:0];
          end
        end
        pending[s] = z_valid[s] && z_ready[s];
      end
      if (link_valid) begin
        if (link_index != 3'(7 - broadcast_count)) begin
          $display("  error: link %0d broadcast in position %0d", link_index, broadcast_count);
          expect_order_error = 1'b1;
        end
        broadcast_cycle[link_index] = cycle;
        broadcast_value[link_index] = link_data;
        broadcast_count++;
      end
      if (done) done_cycle = cycle;
      if (u_schur.launch) launch_cycle = cycle;
      // a held lane keeps recip_go up until its next clock edge, so count it once
      if (u_schur.u_sequencer.recip_go && !u_schur.u_sequencer.hold && pivot_count < 8) begin
        pivot_start[pivot_count] = cycle;
        pivot_count++;
      end
    end
  end

  // one step: start, stream the words, wait for done, check
  task automatic run_step(string name, input matrix_t entries, input vector_t rhs, output vector_t seen);
    vector_t expected;
    logic expected_pivot;
    logic expected_non_finite;
    int errors;
    longint timeout;
    solve_links(entries, rhs, expected, expected_pivot, expected_non_finite);
    broadcast_count = 0;
    pivot_count = 0;
    done_cycle = -1;
    last_z_cycle = -1;
    expect_order_error = 1'b0;
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    e_release = cycle + longint'(e_delay);
    timeout = cycle + 5000;
    while (done_cycle < 0 && cycle < timeout) @(negedge clk);
    errors = 0;
    if (done_cycle < 0) begin
      $display("  error: no done within 5000 cycles");
      errors++;
    end
    if (broadcast_count != 8 || expect_order_error) begin
      $display("  error: %0d link currents seen", broadcast_count);
      errors++;
    end
    for (int k = 0; k < 8; k++) begin
      seen[k] = broadcast_value[k];
      if (broadcast_value[k] !== expected[k]) begin
        $display("  error: link %0d current %h, expected %h", k, broadcast_value[k], expected[k]);
        errors++;
      end
    end
    if (flag_pivot !== expected_pivot || flag_non_finite !== expected_non_finite) begin
      $display("  error: flags pivot %b non-finite %b, expected %b %b", flag_pivot, flag_non_finite,
               expected_pivot, expected_non_finite);
      errors++;
    end
    for (int s = 0; s < 8; s++) begin
      if (words[s].size() != 0) begin
        $display("  error: stream %0d kept %0d words", s, words[s].size());
        errors++;
      end
    end
    runs++;
    failures += errors;
    if (last_z_cycle < 0) last_z_cycle = start_cycle;
    $display("%-34s %s  last Z +%0d, launch +%0d, first current +%0d, last +%0d after last Z, done at %0d",
             name, errors == 0 ? "pass" : "FAIL", last_z_cycle - start_cycle, launch_cycle - start_cycle,
             broadcast_cycle[7] - last_z_cycle, broadcast_cycle[0] - last_z_cycle, done_cycle - start_cycle);
    $display("    pivot spacing %0d %0d %0d %0d %0d %0d %0d, last pivot +%0d after launch, flags %b %b, currents %h %h %h %h",
             pivot_start[1] - pivot_start[0], pivot_start[2] - pivot_start[1], pivot_start[3] - pivot_start[2],
             pivot_start[4] - pivot_start[3], pivot_start[5] - pivot_start[4], pivot_start[6] - pivot_start[5],
             pivot_start[7] - pivot_start[6], pivot_start[7] - launch_cycle, flag_pivot, flag_non_finite,
             seen[7], seen[6], seen[1], seen[0]);
  endtask

  // same system under several arrival orders; the currents must not change
  task automatic run_orders(string name, int orders);
    matrix_t entries;
    vector_t rhs;
    vector_t reference;
    vector_t seen;
    make_words(entries, rhs);
    for (int n = 0; n < orders; n++) begin
      gap_percent = (n == 0) ? 0 : pick(10, 70);
      e_held = n == orders - 1 && orders > 1;
      e_delay = e_held ? 400 : 0;
      arrange_streams(n % 2 == 1 || e_held);
      run_step($sformatf("%s order %0d", name, n), entries, rhs, seen);
      if (n == 0) reference = seen;
      for (int k = 0; k < 8; k++) begin
        if (seen[k] !== reference[k]) begin
          $display("  error: current %0d changed with the arrival order", k);
          failures++;
        end
      end
      repeat (pick(1, 20)) @(negedge clk);
    end
  endtask

  initial begin
    seed = 32'h5C4E_1234;
    failures = 0;
    runs = 0;
    cycle = 0;
    rst_n = 1'b0;
    start = 1'b0;
    z_valid = '0;
    z_kind = '0;
    z_index = '0;
    z_data = '0;
    pending = '0;
    e_held = 1'b0;
    clear_map();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("ring map");
    clear_map();
    make_views(1.0);
    for (int k = 0; k < 8; k++) set_link(k, k, 3, (k + 1) % 8, 12, uniform(0.05, 0.5));
    run_orders("ring", 4);

    $display("star map");
    clear_map();
    make_views(1.0);
    for (int k = 0; k < 8; k++) set_link(k, 0, k, (k % 7) + 1, 5, uniform(0.05, 0.5));
    run_orders("star", 4);

    $display("chain with disabled links");
    clear_map();
    make_views(2.0);
    for (int k = 0; k < 7; k++) set_link(k, k, 1, k + 1, 9, uniform(0.1, 1.0));
    link_enable[2] = 1'b0;
    link_enable[5] = 1'b0;
    run_orders("chain", 3);

    $display("shared nodes and parallel links");
    clear_map();
    make_views(1.0);
    set_link(0, 2, 4, 5, 4, 0.2);
    set_link(1, 2, 4, 5, 6, 0.3);
    set_link(2, 5, 6, 2, 7, 0.4);
    set_link(3, 1, 0, 2, 4, 0.1);
    set_link(6, 7, 15, 1, 0, 0.6);
    run_orders("shared", 3);

    $display("no links");
    clear_map();
    run_orders("empty", 2);

    $display("random systems");
    for (int n = 0; n < 12; n++) begin
      clear_map();
      make_views(uniform(0.01, 100.0));
      for (int k = 0; k < 8; k++) begin
        int subnet_from;
        int subnet_to;
        subnet_from = pick(0, 7);
        subnet_to = (subnet_from + pick(1, 7)) % 8;
        if (pick(0, 9) < 8) set_link(k, subnet_from, pick(0, 15), subnet_to, pick(0, 15), uniform(0.001, 10.0));
      end
      run_orders($sformatf("random %0d", n), 2);
    end

    $display("negative pivot");
    clear_map();
    make_views(1.0);
    for (int k = 0; k < 8; k++) set_link(k, k, 3, (k + 1) % 8, 12, uniform(0.05, 0.5));
    link_resistance[4] = to_f32(-50.0);
    run_orders("negative", 1);
    if (!flag_pivot) begin
      $display("  error: the negative pivot raised no flag");
      failures++;
    end

    $display("%0d runs, %0d errors", runs, failures);
    if (failures != 0) $fatal(1, "schur bench FAILED");
    $display("schur bench PASSED");
    $finish;
  end

endmodule
