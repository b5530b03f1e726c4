// Partition unit bench

module tb_subnet;
  import fiord_pkg::*;
  import subnet_ref_pkg::*;

  localparam logic [31:0] MINUS_ZERO = 32'h8000_0000;
  localparam logic [31:0] ONE = 32'h3F80_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dn_valid = 1'b0;
  logic [2:0] dn_kind = '0;
  logic [6:0] dn_addr = '0;
  logic [63:0] dn_data = '0;
  logic step_start = 1'b0;
  logic link_valid = 1'b0;
  logic [2:0] link_index = '0;
  logic [31:0] link_data = '0;
  logic up_valid;
  logic up_ready = 1'b1;
  logic [1:0] up_kind;
  logic [5:0] up_index;
  logic [63:0] up_data;
  logic step_done;
  logic [3:0] step_flags;
  logic [SUBNET_SCAN_CHAINS-1:0] scan_out;

  fiord_subnet dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .dn_valid(dn_valid),
    .dn_kind(dn_kind),
    .dn_addr(dn_addr),
    .dn_data(dn_data),
    .step_start(step_start),
    .link_valid(link_valid),
    .link_index(link_index),
    .link_data(link_data),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_kind(up_kind),
    .up_index(up_index),
    .up_data(up_data),
    .step_done(step_done),
    .step_flags(step_flags)
  );

  always #5 clk = !clk;

  // model state
  logic [31:0] h [16][16];
  logic member [8];
  logic [3:0] link_node [8];
  logic negative [8];
  longint unsigned drift;
  int loss_limit;
  longint unsigned drift_limit;

  // expected and received words of one step
  logic [31:0] expect_z [8][8];
  logic [31:0] expect_e [8];
  logic [31:0] expect_v [16];
  logic [3:0] expect_flags;
  logic [31:0] got_z [8][8];
  logic got_z_seen [8][8];
  logic [31:0] got_e [8];
  logic got_e_seen [8];
  logic [63:0] got_v [8];
  logic got_v_seen [8];
  logic [63:0] got_read [$];
  int z_count;
  int e_count;
  int v_count;
  int errors = 0;
  int cycle = 0;
  int last_voltage_cycle;
  int last_e_cycle;
  bit random_ready = 0;
  logic [1:0] ready_seen = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (random_ready) begin
      up_ready <= ($urandom % 4) != 0;
    end
  end

  // check that every word was granted two cycles earlier
  always @(posedge clk) begin
    ready_seen <= {ready_seen[0], up_ready};
    if (up_valid && !ready_seen[1]) begin
      $display("ERROR word of kind %0d sent at cycle %0d without up_ready two cycles before", up_kind, cycle);
      errors++;
    end
  end

  // collect results at the port
  always @(posedge clk) begin
    if (up_valid) begin
      case (up_kind)
        UP_Z: begin
          if (got_z_seen[up_index[5:3]][up_index[2:0]]) begin
            $display("ERROR duplicate Z %0d %0d", up_index[5:3], up_index[2:0]);
            errors++;
          end
          got_z[up_index[5:3]][up_index[2:0]] = up_data[31:0];
          got_z_seen[up_index[5:3]][up_index[2:0]] = 1;
          z_count++;
        end
        UP_E: begin
          got_e[up_index[2:0]] = up_data[31:0];
          got_e_seen[up_index[2:0]] = 1;
          e_count++;
          last_e_cycle = cycle;
        end
        UP_VOLTAGE: begin
          got_v[up_index[2:0]] = up_data;
          got_v_seen[up_index[2:0]] = 1;
          v_count++;
          last_voltage_cycle = cycle;
        end
        default: got_read.push_back(up_data);
      endcase
    end
  end

  task automatic command(input logic [2:0] kind, input logic [6:0] addr, input logic [63:0] data);
    @(negedge clk);
    dn_valid = 1'b1;
    dn_kind = kind;
    dn_addr = addr;
    dn_data = data;
    @(negedge clk);
    dn_valid = 1'b0;
  endtask

  // round a real to binary32, normal range only
  function automatic logic [31:0] f(input real value);
    logic [63:0] bits;
    logic [53:0] significand;
    int exponent;
    bits = $realtobits(value);
    if (bits[62:0] == 0) begin
      return {bits[63], 31'd0};
    end
    exponent = int'(bits[62:52]) - 1023 + 127;
    significand = {2'b01, bits[51:0]} >> 29;
    if (bits[28] && (bits[27:0] != 0 || significand[0])) begin
      significand = significand + 1;
    end
    if (significand[24]) begin
      significand = significand >> 1;
      exponent = exponent + 1;
    end
    return {bits[63], 8'(exponent), significand[22:0]};
  endfunction

  function automatic logic [31:0] neg(input logic [31:0] value);
    return {!value[31], value[30:0]};
  endfunction

  function automatic int ex(input logic [31:0] value);
    return int'(value[30:23]) - 127;
  endfunction

  // load a symmetric, diagonally heavy inverse
  task automatic load_inverse();
    for (int i = 0; i < 16; i++) begin
      for (int j = i; j < 16; j++) begin
        real value;
        value = (i == j) ? 0.5 + ($urandom % 1000) / 1000.0 : (($urandom % 2001) - 1000.0) / 20000.0;
        h[i][j] = f(value);
        h[j][i] = h[i][j];
      end
    end
    h[3][3] = f(0.5);
    for (int w = 0; w < 128; w++) begin
      command(DN_INV_WRITE, 7'(w), {h[w/8][2*(w%8)+1], h[w/8][2*(w%8)]});
    end
  endtask

  task automatic set_links(input logic [7:0] members, input logic [31:0] nodes, input logic [7:0] signs);
    for (int k = 0; k < 8; k++) begin
      member[k] = members[k];
      link_node[k] = nodes[4*k+:4];
      negative[k] = signs[k];
      command(DN_LINK, 7'(k), {58'd0, signs[k], nodes[4*k+:4], members[k]});
    end
  endtask

  // reference step, in the order of the specification
  logic [31:0] j [16];
  logic [31:0] currents [8];

  task automatic model_step(input logic valid, input logic ground, input int p, input int q, input logic [31:0] dg);
    logic [31:0] alpha, t, den, r, beta, cj;
    logic [31:0] c [16];
    logic [31:0] d [16];
    logic [31:0] w [16];
    logic [31:0] v [16];
    logic [31:0] hn [16][16];
    logic applied;
    int loss, term, shift;
    applied = 0;
    expect_flags = '0;
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 16; k++) begin
        hn[i][k] = h[i][k];
      end
    end
    if (valid) begin
      if (ground) begin
        alpha = h[p][p];
      end else begin
        t = fp_fma(h[p][q], 32'hC000_0000, h[p][p]);
        alpha = fp_fma(h[q][q], ONE, t);
      end
      den = fp_fma(dg, alpha, ONE);
      if (den[30:23] == 0 || den[30:23] == 255) begin
        expect_flags[0] = 1;
      end else begin
        applied = 1;
        term = (dg[30:23] == 0 || alpha[30:23] == 0) ? 0 : ex(dg) + ex(alpha);
        if (term < 0) term = 0;
        loss = term - ex(den);
        if (loss < 0) loss = 0;
        if (loss > loss_limit) expect_flags[1] = 1;
        shift = (2 * loss > 31) ? 31 : 2 * loss;
        drift = drift + (longint'(1) << shift);
        if (drift > 64'hFFFF_FFFF) drift = 64'hFFFF_FFFF;
        if (drift > drift_limit) expect_flags[2] = 1;
        r = fp_recip(den);
        beta = fp_fma(dg, r, MINUS_ZERO);
        for (int i = 0; i < 16; i++) begin
          c[i] = ground ? h[i][p] : fp_fma(h[i][q], 32'hBF80_0000, h[i][p]);
        end
        for (int i = 0; i < 16; i++) begin
          d[i] = fp_fma(beta, c[i], MINUS_ZERO);
        end
        cj = fp_fma(c[0], j[0], MINUS_ZERO);
        for (int i = 1; i < 16; i++) begin
          cj = fp_fma(c[i], j[i], cj);
        end
        for (int i = 0; i < 16; i++) begin
          for (int k = i; k < 16; k++) begin
            hn[i][k] = fp_fma(neg(d[i]), c[k], h[i][k]);
            hn[k][i] = hn[i][k];
          end
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      w[i] = fp_fma(h[i][0], j[0], MINUS_ZERO);
      for (int k = 1; k < 16; k++) begin
        w[i] = fp_fma(h[i][k], j[k], w[i]);
      end
      v[i] = applied ? fp_fma(neg(d[i]), cj, w[i]) : w[i];
    end
    for (int k = 0; k < 8; k++) begin
      for (int l = k; l < 8; l++) begin
        if (member[k] && member[l]) begin
          int a, b;
          a = (link_node[k] < link_node[l]) ? link_node[k] : link_node[l];
          b = (link_node[k] < link_node[l]) ? link_node[l] : link_node[k];
          expect_z[k][l] = (negative[k] ^ negative[l]) ? neg(hn[a][b]) : hn[a][b];
        end
      end
      if (member[k]) begin
        expect_e[k] = negative[k] ? neg(v[link_node[k]]) : v[link_node[k]];
      end
    end
    for (int k = 7; k >= 0; k--) begin
      if (member[k]) begin
        logic [31:0] scaled;
        scaled = negative[k] ? currents[k] : neg(currents[k]);
        for (int i = 0; i < 16; i++) begin
          v[i] = fp_fma(scaled, hn[i][link_node[k]], v[i]);
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      expect_v[i] = v[i];
      if (v[i][30:23] == 255) expect_flags[3] = 1;
    end
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 16; k++) begin
        h[i][k] = hn[i][k];
      end
    end
  endtask

  // run one step on the partition and check every word
  task automatic run_step(input string name, input logic [3:0] must_flags, input logic valid, input logic ground, input int p, input int q,
                          input logic [31:0] dg, input bit infinite_current, input int current_delay,
                          output int cycles, output int e_cycle);
    int start_cycle, pairs, links, step_errors;
    for (int i = 0; i < 16; i++) begin
      j[i] = f((($urandom % 2001) - 1000.0) / 100.0);
    end
    for (int k = 0; k < 8; k++) begin
      currents[k] = f((($urandom % 2001) - 1000.0) / 50.0);
    end
    if (infinite_current) begin
      for (int k = 0; k < 8; k++) begin
        if (member[k]) currents[k] = 32'h7F80_0000;
      end
    end
    links = 0;
    for (int k = 0; k < 8; k++) links += member[k];
    pairs = links * (links + 1) / 2;
    command(DN_EVENT, '0, {valid, 22'd0, ground, 4'(q), 4'(p), dg});
    for (int m = 0; m < 8; m++) begin
      command(DN_INJECTION, 7'(m), {j[2*m+1], j[2*m]});
    end
    model_step(valid, ground, p, q, dg);
    if (expect_flags !== must_flags) begin
      $display("ERROR %s reference flags %b, the case needs %b", name, expect_flags, must_flags);
      errors++;
    end
    for (int k = 0; k < 8; k++) begin
      got_e_seen[k] = 0;
      got_v_seen[k] = 0;
      for (int l = 0; l < 8; l++) got_z_seen[k][l] = 0;
    end
    z_count = 0;
    e_count = 0;
    v_count = 0;
    step_errors = errors;

    @(negedge clk);
    step_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    step_start = 1'b0;

    // send the currents once every Z and e word is in
    while (z_count < pairs || e_count < links) @(negedge clk);
    e_cycle = cycle - start_cycle;
    repeat (current_delay) @(negedge clk);
    for (int k = 7; k >= 0; k--) begin
      link_valid = 1'b1;
      link_index = 3'(k);
      link_data = currents[k];
      @(negedge clk);
    end
    link_valid = 1'b0;
    while (!step_done) @(negedge clk);
    cycles = last_voltage_cycle - start_cycle;

    // compare with the reference
    for (int k = 0; k < 8; k++) begin
      for (int l = k; l < 8; l++) begin
        if (member[k] && member[l] && (!got_z_seen[k][l] || got_z[k][l] !== expect_z[k][l])) begin
          $display("ERROR %s Z[%0d,%0d] got %h expected %h", name, k, l, got_z[k][l], expect_z[k][l]);
          errors++;
        end
      end
      if (member[k] && (!got_e_seen[k] || got_e[k] !== expect_e[k])) begin
        $display("ERROR %s e[%0d] got %h expected %h", name, k, got_e[k], expect_e[k]);
        errors++;
      end
      if (!got_v_seen[k] || got_v[k] !== {expect_v[2*k+1], expect_v[2*k]}) begin
        $display("ERROR %s voltage word %0d got %h expected %h", name, k, got_v[k], {expect_v[2*k+1], expect_v[2*k]});
        errors++;
      end
    end
    if (z_count != pairs || e_count != links || v_count != 8) begin
      $display("ERROR %s counts Z %0d e %0d voltages %0d", name, z_count, e_count, v_count);
      errors++;
    end
    if (step_flags !== expect_flags) begin
      $display("ERROR %s flags got %b expected %b", name, step_flags, expect_flags);
      errors++;
    end
    $display("step %-24s flags %b, e in at %0d, last voltage at %0d cycles, %s", name, step_flags, e_cycle, cycles,
             (errors == step_errors) ? "ok" : "FAILED");
  endtask

  // read the current copy back and compare
  task automatic check_readback(input string name);
    int read_errors;
    read_errors = 0;
    got_read.delete();
    for (int w = 0; w < 128; w++) begin
      command(DN_INV_READ, 7'(w), '0);
    end
    repeat (20) @(negedge clk);
    if (got_read.size() != 128) begin
      $display("ERROR %s read-back returned %0d words", name, got_read.size());
      errors++;
      return;
    end
    for (int w = 0; w < 128; w++) begin
      if (got_read[w] !== {h[w/8][2*(w%8)+1], h[w/8][2*(w%8)]}) begin
        read_errors++;
      end
    end
    errors += read_errors;
    $display("read-back %-20s %0d of 128 words differ", name, read_errors);
  endtask

  initial begin
    int cycles, e_cycle, ring_cycles, ring_e, star_cycles, star_e, late_cycles, late_e;
    drift = 0;
    loss_limit = 0;
    drift_limit = 64'h0002_8F5C;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("loading inverse and ring links");
    load_inverse();
    set_links(8'b0010_0100, 32'h00C0_0300, 8'b0010_0000);
    loss_limit = 6;
    drift_limit = 1_000_000;
    command(DN_LIMITS, '0, {32'(drift_limit), 24'd0, 8'(loss_limit)});

    run_step("ring singular zero", 4'b0001, 1, 1, 3, 0, f(-2.0), 0, 0, cycles, e_cycle);
    run_step("ring update", 4'b0000, 1, 0, 1, 7, f(0.3), 0, 0, ring_cycles, ring_e);
    check_readback("after update");
    run_step("ring ground boundary", 4'b0000, 1, 1, 12, 0, f(1.5), 0, 0, cycles, e_cycle);
    run_step("ring no event", 4'b0000, 0, 0, 2, 9, f(4.0), 0, 0, cycles, e_cycle);
    run_step("ring p equals q", 4'b0000, 1, 0, 5, 5, f(2.0), 0, 0, cycles, e_cycle);
    begin
      logic [31:0] alpha_now;
      logic [31:0] dg_cancel;
      alpha_now = fp_fma(h[10][10], ONE, fp_fma(h[6][10], 32'hC000_0000, h[6][6]));
      dg_cancel = fp_fma(fp_recip(alpha_now), f(-(1.0 - 1.0 / 1024.0)), MINUS_ZERO);
      run_step("ring cancellation", 4'b0110, 1, 0, 6, 10, dg_cancel, 0, 0, cycles, e_cycle);
    end
    run_step("ring late currents", 4'b0100, 1, 0, 9, 14, f(0.6), 0, 150, late_cycles, late_e);
    run_step("ring singular infinite", 4'b0001, 1, 0, 2, 4, 32'h7F80_0000, 0, 0, cycles, e_cycle);
    run_step("ring infinite current", 4'b1100, 1, 0, 0, 15, f(0.75), 1, 0, cycles, e_cycle);
    check_readback("ring end");

    $display("commit and star links");
    command(DN_COMMIT, '0, '0);
    drift = 0;
    load_inverse();
    check_readback("reload");
    set_links(8'hFF, 32'hE_C_9_7_5_3_1_0, 8'b1010_0110);
    run_step("star update", 4'b0000, 1, 0, 4, 9, f(0.5), 0, 0, star_cycles, star_e);
    run_step("star ground", 4'b0000, 1, 1, 9, 0, f(-0.25), 0, 0, cycles, e_cycle);
    run_step("star no event", 4'b0000, 0, 0, 0, 0, f(1.0), 0, 0, cycles, e_cycle);
    check_readback("star end");

    $display("shared node links and output backpressure");
    set_links(8'b0001_0011, 32'h0003_0073, 8'b0001_0001);
    random_ready = 1;
    run_step("shared update", 4'b0000, 1, 0, 7, 3, f(0.9), 0, 3, cycles, e_cycle);
    run_step("shared ground", 4'b0000, 1, 1, 0, 0, f(2.5), 0, 0, cycles, e_cycle);
    random_ready = 0;
    up_ready = 1;
    @(negedge clk);
    check_readback("shared end");

    $display("FIGURE ring_cycles %0d (e words in at %0d, currents from the next cycle)", ring_cycles, ring_e);
    $display("FIGURE ring_late_cycles %0d (currents from cycle %0d)", late_cycles, late_e + 150);
    $display("FIGURE star_cycles %0d (e words in at %0d, currents from the next cycle)", star_cycles, star_e);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
