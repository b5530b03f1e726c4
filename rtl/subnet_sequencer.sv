// Update and solve sequencer

module subnet_sequencer
  import fiord_pkg::*;
  import subnet_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic step_begin,
  input  logic event_valid,
  input  logic ground,
  input  logic [3:0] node_p,
  input  logic [3:0] node_q,
  input  logic [7:0] member,
  input  logic [7:0][3:0] link_node,
  input  logic [7:0] link_negative,
  input  logic [7:0][2:0] link_list,
  input  logic [3:0] link_count,
  input  logic [15:0] boundary,
  input  logic current_valid,
  input  logic [2:0] current_link,
  input  logic [31:0] current_value,
  input  logic singular,
  input  logic [3:0] bank_free,
  input  logic sweep_done,
  input  logic up_space,
  input  logic step_done,
  input  logic [63:0] read_word,
  input  lane_result_t [LANES-1:0] results,
  output logic running,
  output logic beat_phase,
  output logic read,
  output logic [6:0] read_addr,
  output logic toggle,
  output logic check,
  output logic block_open,
  output logic [1:0] block_bank,
  output logic [2:0] block_row,
  output logic [2:0] block_col,
  output logic up_reserve,
  output lane_op_t [1:0] x_slots,
  output logic x_valid,
  output logic [2:0] x_capture,
  output logic x_capture_half,
  output logic x_recip,
  output logic x_voltage,
  output logic [2:0] x_voltage_word
);

  // scalar chain states
  localparam logic [2:0] SC_IDLE = 3'd0;
  localparam logic [2:0] SC_T = 3'd1;
  localparam logic [2:0] SC_ALPHA = 3'd2;
  localparam logic [2:0] SC_DEN = 3'd3;
  localparam logic [2:0] SC_RECIP = 3'd4;
  localparam logic [2:0] SC_CHECK = 3'd5;
  localparam logic [2:0] SC_BETA = 3'd6;
  localparam logic [2:0] SC_WAIT = 3'd7;

  // link pair phases
  localparam logic [1:0] Z_FIRST_ROW = 2'd0;
  localparam logic [1:0] Z_DIAGONAL = 2'd1;
  localparam logic [1:0] Z_REST = 2'd2;

  // A lane result is readable at the operand stage six beats after its
  // descriptor, so dependent work waits on timers loaded with 5.
  logic advance;

  // step state
  logic decided;
  logic applied;
  logic [15:0] interior;
  logic [15:0] c_ready;
  logic [7:0][31:0] currents;
  logic [7:0] arrived;
  logic d_settled;
  logic [2:0] d_settle_count;
  logic [15:0] w_done;
  logic [15:0] w_ok;
  logic [15:0] v0_issued;
  logic [15:0] v0_ok;
  logic [15:0][2:0] v0_timer;
  logic [15:0] wq_settled;
  logic [15:0] bq_settled;
  logic cs_turn;
  logic rows_wait;
  logic [7:0] rows_read;
  logic [2:0] rows_word;
  logic [7:0] boundary_words;
  logic [2:0] rows_next;

  // engine state
  logic [1:0] setup_count;
  logic [4:0] rows_count;
  logic [2:0] scalar_state;
  logic [2:0] scalar_timer;
  logic beta_ready;
  logic [15:0] d_issued;
  logic [2:0] boundary_d_timer;
  logic boundary_d_settled;
  logic [4:0] cj_count;
  logic [2:0] cj_timer;
  logic [2:0] z_first;
  logic [2:0] z_second;
  logic [1:0] z_phase;
  logic z_done;
  logic [3:0] bw_row;
  logic [2:0] bw_col;
  logic bw_done;
  logic [3:0] cw_row;
  logic [2:0] cw_col;
  logic cw_done;
  logic [2:0] cs_col;
  logic [2:0] cs_block;
  logic cs_half;
  logic [1:0] cs_bank;
  logic cs_done;
  logic [2:0] e_position;
  logic e_done;
  logic corr_started;
  logic [2:0] corr_link;
  logic [2:0] corr_col;
  logic corr_done;
  logic corr_last;
  logic [7:0][2:0] corr_timer;
  logic [2:0] volt_word;
  logic volt_done;
  logic swapped;

  // descriptor of this beat
  lane_op_t [1:0] d_slots;
  beat_op_t d_beat;
  logic d_read;
  logic [6:0] d_read_addr;
  logic d_valid;
  beat_op_t x_beat;

  // grants of this beat
  logic g_setup;
  logic g_rows;
  logic g_scalar;
  logic g_recip;
  logic g_check;
  logic [1:0] g_d;
  logic g_cj;
  logic g_z;
  logic g_bw;
  logic g_cw;
  logic g_cs;
  logic g_cs_skip;
  logic g_corr;
  logic g_bq_even;
  logic g_bq_odd;
  logic g_wq_even;
  logic g_wq_odd;
  logic [1:0] g_v0;
  logic g_e;
  logic g_volt;
  logic g_wq_reserve;
  logic g_bq_reserve;
  logic [3:0] v0_next [2];
  logic [3:0] d_next [2];

  // word queues
  logic wq_push;
  logic bq_push;
  logic wq_space;
  logic wq_even_ready;
  logic [3:0] wq_even_idx;
  logic [2:0] wq_even_col;
  logic [31:0] wq_even_value;
  logic wq_odd_ready;
  logic [3:0] wq_odd_idx;
  logic [2:0] wq_odd_col;
  logic [31:0] wq_odd_value;
  logic bq_space;
  logic bq_even_ready;
  logic [3:0] bq_even_idx;
  logic [2:0] bq_even_col;
  logic [31:0] bq_even_value;
  logic bq_odd_ready;
  logic [3:0] bq_odd_idx;
  logic [2:0] bq_odd_col;
  logic [31:0] bq_odd_value;

  // first set bit of a row mask at or above a position
  function automatic logic [4:0] first_from(input logic [15:0] mask, input int from);
    logic [4:0] found;
    found = '0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i] && i >= from) begin
        found = {1'b1, 4'(i)};
      end
    end
    return found;
  endfunction

  // next lower-triangle word of an interior row, column-major
  function automatic logic [7:0] lower_from(input logic [15:0] rows, input int col, input int from);
    logic [7:0] found;
    logic [4:0] row;
    found = '0;
    for (int j = 6; j >= 0; j--) begin
      if (j >= col) begin
        row = first_from(rows, (j == col && from > 2 * j + 2) ? from : 2 * j + 2);
        if (row[4]) begin
          found = {1'b1, 3'(j), row[3:0]};
        end
      end
    end
    return found;
  endfunction

  // first set bit of an eight-bit mask
  function automatic logic [3:0] first_word(input logic [7:0] mask);
    logic [3:0] found;
    found = '0;
    for (int m = 7; m >= 0; m--) begin
      if (mask[m]) begin
        found = {1'b1, 3'(m)};
      end
    end
    return found;
  endfunction

  // highest member link at or below a link
  function automatic logic [3:0] member_below(input logic [7:0] links, input int from);
    logic [3:0] found;
    found = '0;
    for (int k = 0; k < 8; k++) begin
      if (links[k] && k <= from) begin
        found = {1'b1, 3'(k)};
      end
    end
    return found;
  endfunction

  function automatic lane_op_t make_op(
    input logic [2:0] a_src, input logic [3:0] a_idx, input logic a_neg,
    input logic [2:0] b_src, input logic [3:0] b_idx,
    input logic [3:0] c_src, input logic [3:0] c_idx,
    input logic [31:0] imm,
    input logic [3:0] dst, input logic [5:0] dst_idx, input logic [1:0] dst_kind, input logic dst_neg);
    lane_op_t op;
    op.valid = 1'b1;
    op.a_src = a_src;
    op.a_idx = a_idx;
    op.a_neg = a_neg;
    op.b_src = b_src;
    op.b_idx = b_idx;
    op.c_src = c_src;
    op.c_idx = c_idx;
    op.imm = imm;
    op.dst = dst;
    op.dst_idx = dst_idx;
    op.dst_kind = dst_kind;
    op.dst_neg = dst_neg;
    return op;
  endfunction

  assign interior = ~boundary;

  for (genvar m = 0; m < 8; m++) begin : g_word_boundary
    assign boundary_words[m] = boundary[2 * m] || boundary[2 * m + 1];
  end

  // beats of one or two cycles
  if (LANES == 2) begin : g_two_lanes
    assign beat_phase = 1'b0;
    assign advance = 1'b1;
  end else begin : g_one_lane
    logic phase;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else begin
        phase <= !phase;
      end
    end
    assign beat_phase = phase;
    assign advance = phase;
  end

  // compose the beat: latency-critical work first, bulk work in the slots left
  always_comb begin
    int free;
    logic reader;
    logic reserved;
    logic [3:0] row;
    logic [4:0] found;
    logic [2:0] link_a;
    logic [2:0] link_b;
    logic [3:0] node_a;
    logic [3:0] node_b;
    logic [3:0] corr_node;
    logic [31:0] corr_current;
    logic cs_push;
    logic cs_order;
    logic [2:0] cs_ops;
    logic [15:0] v0_candidates;
    logic [15:0] d_candidates;
    logic [3:0] word;
    logic cs_ready;

    d_slots = '0;
    d_beat = '0;
    d_read = 1'b0;
    d_read_addr = '0;
    row = '0;
    found = '0;
    link_a = '0;
    link_b = '0;
    node_a = '0;
    node_b = '0;
    corr_node = '0;
    corr_current = '0;
    cs_push = 1'b0;
    cs_order = 1'b0;
    v0_candidates = '0;
    d_candidates = '0;
    word = '0;
    rows_next = '0;
    cs_ready = 1'b0;
    cs_ops = '0;
    free = 2;
    reader = 1'b0;
    reserved = 1'b0;
    g_setup = 1'b0;
    g_rows = 1'b0;
    g_scalar = 1'b0;
    g_recip = 1'b0;
    g_check = 1'b0;
    g_d = '0;
    g_cj = 1'b0;
    g_z = 1'b0;
    g_bw = 1'b0;
    g_cw = 1'b0;
    g_cs = 1'b0;
    g_cs_skip = 1'b0;
    g_corr = 1'b0;
    g_bq_even = 1'b0;
    g_bq_odd = 1'b0;
    g_wq_even = 1'b0;
    g_wq_odd = 1'b0;
    g_v0 = '0;
    g_e = 1'b0;
    g_volt = 1'b0;
    g_wq_reserve = 1'b0;
    g_bq_reserve = 1'b0;
    v0_next[0] = '0;
    v0_next[1] = '0;
    d_next[0] = '0;
    d_next[1] = '0;

    if (running) begin
      // scalar chain of the update
      if (scalar_timer == 0 && setup_count == (ground ? 2'd1 : 2'd3)) begin
        case (scalar_state)
          SC_T: begin
            d_slots[2-free] = make_op(A_HPQ, '0, 1'b0, B_IMM, '0, C_HPP, '0, FP_MINUS_TWO, DST_T, '0, '0, 1'b0);
            free--;
            g_scalar = 1'b1;
          end
          SC_ALPHA: begin
            d_slots[2-free] = make_op(A_HQQ, '0, 1'b0, B_ONE, '0, C_T, '0, '0, DST_ALPHA, '0, '0, 1'b0);
            free--;
            g_scalar = 1'b1;
          end
          SC_DEN: begin
            d_slots[2-free] = make_op(A_DG, '0, 1'b0, B_ALPHA, '0, C_ONE, '0, '0, DST_DEN, '0, '0, 1'b0);
            free--;
            g_scalar = 1'b1;
          end
          SC_RECIP: begin
            d_beat.recip = 1'b1;
            g_recip = 1'b1;
          end
          SC_CHECK: begin
            g_check = 1'b1;
          end
          SC_BETA: begin
            d_slots[2-free] = make_op(A_DG, '0, 1'b0, B_R, '0, C_ZERO, '0, '0, DST_BETA, '0, '0, 1'b0);
            free--;
            g_scalar = 1'b1;
          end
          default: ;
        endcase
      end

      // ordered sum of c and j
      if (event_valid && !(decided && !applied) && cj_count < 16 && cj_timer == 0 && c_ready[cj_count[3:0]] && free > 0) begin
        d_slots[2-free] = make_op(A_J, cj_count[3:0], 1'b0, B_C, cj_count[3:0], (cj_count == 0) ? C_ZERO : C_CJ, '0, '0, DST_CJ, '0, '0, 1'b0);
        free--;
        g_cj = 1'b1;
      end

      // pivot words of the event
      if (event_valid && setup_count != (ground ? 2'd1 : 2'd3)) begin
        reader = 1'b1;
        g_setup = 1'b1;
        d_read = 1'b1;
        case (setup_count)
          2'd0: begin
            d_read_addr = {node_p, node_p[3:1]};
            d_beat.capture = CAP_HPP;
            d_beat.capture_half = node_p[0];
          end
          2'd1: begin
            d_read_addr = {node_p, node_q[3:1]};
            d_beat.capture = CAP_HPQ;
            d_beat.capture_half = node_q[0];
          end
          default: begin
            d_read_addr = {node_q, node_q[3:1]};
            d_beat.capture = CAP_HQQ;
            d_beat.capture_half = node_q[0];
          end
        endcase
      end

      // rows p and q give c, every other beat when bulk reads wait, words of boundary nodes first
      // Plain copies run as fma(-0, 1, x), which returns zero, normal and
      // infinite x unchanged and keeps a single write path into the banks.
      word = first_word(boundary_words & ~rows_read);
      if (!word[3]) begin
        word = first_word(~rows_read);
      end
      if (!ground && rows_count[0]) begin
        word = {1'b1, rows_word};
      end
      rows_next = word[2:0];
      if (!reader && event_valid && rows_count < (ground ? 5'd8 : 5'd16) && (!rows_wait || !((!bw_done && bq_space) || (!cw_done && wq_space)))) begin
        if (ground) begin
          if (free == 2) begin
            reader = 1'b1;
            g_rows = 1'b1;
            d_read = 1'b1;
            d_read_addr = {node_p, word[2:0]};
            for (int h = 0; h < 2; h++) begin
              d_slots[h] = make_op(A_IMM, '0, 1'b0, B_ONE, '0, C_RD, 4'(h), FP_NEG_ZERO, DST_C, {2'b0, word[2:0], 1'(h)}, '0, 1'b0);
            end
            free = 0;
          end
        end else if (!rows_count[0]) begin
          reader = 1'b1;
          g_rows = 1'b1;
          d_read = 1'b1;
          d_read_addr = {node_p, word[2:0]};
          d_beat.capture = CAP_HOLD;
        end else if (free == 2) begin
          reader = 1'b1;
          g_rows = 1'b1;
          d_read = 1'b1;
          d_read_addr = {node_q, word[2:0]};
          for (int h = 0; h < 2; h++) begin
            d_slots[h] = make_op(A_IMM, '0, 1'b0, B_RD, 4'(h), C_HOLD, 4'(h), FP_MINUS_ONE, DST_C, {2'b0, word[2:0], 1'(h)}, '0, 1'b0);
          end
          free = 0;
        end
      end

      // link pairs for the link matrix
      link_a = link_list[z_first];
      link_b = link_list[z_second];
      node_a = (link_node[link_a] < link_node[link_b]) ? link_node[link_a] : link_node[link_b];
      node_b = (link_node[link_a] < link_node[link_b]) ? link_node[link_b] : link_node[link_a];
      if (!reader && !z_done && decided && (!applied || boundary_d_settled) && up_space && free > 0) begin
        reader = 1'b1;
        reserved = 1'b1;
        g_z = 1'b1;
        d_read = 1'b1;
        d_read_addr = {node_a, node_b[3:1]};
        if (applied) begin
          d_slots[2-free] = make_op(A_D, node_a, 1'b1, B_C, node_b, C_RD, {3'b0, node_b[0]}, '0, DST_UP,
                                    {link_a, link_b}, UP_Z, link_negative[link_a] ^ link_negative[link_b]);
        end else begin
          d_slots[2-free] = make_op(A_IMM, '0, 1'b0, B_ONE, '0, C_RD, {3'b0, node_b[0]}, FP_NEG_ZERO, DST_UP,
                                    {link_a, link_b}, UP_Z, link_negative[link_a] ^ link_negative[link_b]);
        end
        free--;
      end

      // d from beta, boundary nodes first so that Z can start
      d_candidates = c_ready & ~d_issued;
      for (int s = 0; s < 2; s++) begin
        found = first_from(((d_candidates & boundary) != 0) ? d_candidates & boundary : d_candidates, 0);
        d_next[s] = found[3:0];
        if (beta_ready && applied && found[4] && free > 0 && (s == 0 || g_d[0])) begin
          d_slots[2-free] = make_op(A_BETA, '0, 1'b0, B_C, found[3:0], C_ZERO, '0, '0, DST_D, {2'b0, found[3:0]}, '0, 1'b0);
          free--;
          g_d[s] = 1'b1;
        end
        d_candidates[found[3:0]] = 1'b0;
      end

      // v0 of each row once its w is final, boundary rows first
      v0_candidates = w_ok & ~v0_issued;
      if ((v0_candidates & boundary) != 0) begin
        v0_candidates = v0_candidates & boundary;
      end
      found = first_from(v0_candidates, 0);
      v0_next[0] = found[3:0];
      for (int s = 0; s < 2; s++) begin
        if (s == 1) begin
          found = first_from(v0_candidates, int'(v0_next[0]) + 1);
          v0_next[1] = found[3:0];
        end
        if (found[4] && decided && (!applied || (cj_count == 16 && cj_timer == 0 && d_settled))
            && free > 0 && (s == 0 || g_v0[0])) begin
          if (applied) begin
            d_slots[2-free] = make_op(A_D, found[3:0], 1'b1, B_CJ, '0, C_W, found[3:0], '0, DST_V, {2'b0, found[3:0]}, '0, 1'b0);
          end else begin
            d_slots[2-free] = make_op(A_IMM, '0, 1'b0, B_ONE, '0, C_W, found[3:0], FP_NEG_ZERO, DST_V, {2'b0, found[3:0]}, '0, 1'b0);
          end
          free--;
          g_v0[s] = 1'b1;
        end
      end

      // e of each member link
      if (!e_done && (v0_ok & boundary) == boundary && !reserved && up_space && free > 0) begin
        d_slots[2-free] = make_op(A_IMM, '0, 1'b0, B_ONE, '0, C_V, link_node[link_list[e_position]], FP_NEG_ZERO, DST_UP,
                                  {3'b0, link_list[e_position]}, UP_E, link_negative[link_list[e_position]]);
        free--;
        reserved = 1'b1;
        g_e = 1'b1;
      end

      // boundary row words
      if (!reader && !bw_done && bq_space) begin
        reader = 1'b1;
        g_bw = 1'b1;
        g_bq_reserve = 1'b1;
        d_read = 1'b1;
        d_read_addr = {bw_row, bw_col};
        d_beat.capture = CAP_BQUEUE;
        d_beat.queue_idx = bw_row;
        d_beat.queue_col = bw_col;
      end

      // corrections by the link currents
      corr_node = link_node[corr_link];
      corr_current = currents[corr_link];
      if (!reader && corr_started && !corr_done && arrived[corr_link] && v0_ok[{corr_col, 1'b0}] && v0_ok[{corr_col, 1'b1}] && free == 2) begin
        reader = 1'b1;
        g_corr = 1'b1;
        d_read = 1'b1;
        d_read_addr = {corr_node, corr_col};
        for (int h = 0; h < 2; h++) begin
          d_slots[h] = make_op(A_IMM, '0, 1'b0, B_RD, 4'(h), C_V, {corr_col, 1'(h)},
                               {corr_current[31] ^ !link_negative[corr_link], corr_current[30:0]},
                               DST_V, {2'b0, corr_col, 1'(h)}, '0, 1'b0);
        end
        free = 0;
      end

      // upper words: sweep and w
      row = {cs_block, cs_half};
      cs_push = interior[row];
      cs_order = cw_done || cs_block == 0 || cw_col > cs_block - 3'd1 || (cw_col == cs_block - 3'd1 && cw_row > row);
      cs_ops = !applied ? 3'd0 : (cs_half && cs_block == cs_col) ? 3'd1 : 3'd2;
      cs_ready = !cs_done && decided && (!applied || d_settled) && (!cs_push || (wq_space && cs_order))
                 && (!applied || cs_half || bank_free[cs_bank]) && 32'(cs_ops) <= free;
      if (!reader && !cs_done && decided && !applied && !cs_push) begin
        g_cs_skip = 1'b1;
      end else if (!reader && cs_ready && (cs_turn || cw_done || !wq_space)) begin
        reader = 1'b1;
        g_cs = 1'b1;
        g_wq_reserve = cs_push;
        d_read = 1'b1;
        d_read_addr = {row, cs_col};
        d_beat.capture = cs_push ? CAP_WQUEUE : CAP_NONE;
        d_beat.queue_idx = row;
        d_beat.queue_col = cs_col;
        if (applied) begin
          for (int h = 0; h < 2; h++) begin
            if (!(cs_half && cs_block == cs_col && h == 0)) begin
              d_slots[2-free] = make_op(A_D, row, 1'b1, B_C, {cs_col, 1'(h)}, C_RD, 4'(h), '0, DST_BLOCK,
                                        {2'b0, cs_bank, cs_half, 1'(h)}, '0, 1'b0);
              free--;
            end
          end
        end
      end

      // Boundary rows of w take the slots the sweep leaves, since a block half needs both lanes in one beat.
      if (free > 0 && bq_odd_ready) begin
        d_slots[2-free] = make_op(A_J, {bq_odd_col, 1'b1}, 1'b0, B_IMM, '0, C_W, bq_odd_idx, bq_odd_value, DST_W, {2'b0, bq_odd_idx}, '0, 1'b0);
        free--;
        g_bq_odd = 1'b1;
      end
      if (free > 0 && bq_even_ready) begin
        d_slots[2-free] = make_op(A_J, {bq_even_col, 1'b0}, 1'b0, B_IMM, '0, (bq_even_col == 0) ? C_ZERO : C_W, bq_even_idx, bq_even_value,
                                  DST_W, {2'b0, bq_even_idx}, '0, 1'b0);
        free--;
        g_bq_even = 1'b1;
      end

      // interior rows of w
      if (free > 0 && wq_odd_ready) begin
        d_slots[2-free] = make_op(A_J, {wq_odd_col, 1'b1}, 1'b0, B_IMM, '0, C_W, wq_odd_idx, wq_odd_value, DST_W, {2'b0, wq_odd_idx}, '0, 1'b0);
        free--;
        g_wq_odd = 1'b1;
      end
      if (free > 0 && wq_even_ready) begin
        d_slots[2-free] = make_op(A_J, {wq_even_col, 1'b0}, 1'b0, B_IMM, '0, (wq_even_col == 0) ? C_ZERO : C_W, wq_even_idx, wq_even_value,
                                  DST_W, {2'b0, wq_even_idx}, '0, 1'b0);
        free--;
        g_wq_even = 1'b1;
      end

      // lower words of the interior rows
      if (!reader && !cw_done && wq_space && !(cs_turn && cs_ready)) begin
        reader = 1'b1;
        g_cw = 1'b1;
        g_wq_reserve = 1'b1;
        d_read = 1'b1;
        d_read_addr = {cw_row, cw_col};
        d_beat.capture = CAP_WQUEUE;
        d_beat.queue_idx = cw_row;
        d_beat.queue_col = cw_col;
      end

      // voltage words
      // Each word leaves once its last correction is readable, while later words are still corrected.
      if (!volt_done && (corr_done || (corr_last && corr_col > volt_word)) && corr_timer[volt_word] == 0
          && v0_ok == 16'hFFFF && !reserved && up_space) begin
        reserved = 1'b1;
        g_volt = 1'b1;
        d_beat.voltage = 1'b1;
        d_beat.voltage_word = volt_word;
      end
    end

    d_valid = running;
  end

  assign x_capture = x_beat.capture;
  assign x_capture_half = x_beat.capture_half;
  assign x_recip = x_beat.recip;
  assign x_voltage = x_beat.voltage;
  assign x_voltage_word = x_beat.voltage_word;

  assign up_reserve = advance && (g_z || g_e || g_volt);
  assign check = advance && g_check;
  assign block_open = advance && g_cs && applied && !cs_half;
  assign block_bank = cs_bank;
  assign block_row = cs_block;
  assign block_col = cs_col;
  assign toggle = advance && running && applied && !swapped && sweep_done && z_done && bw_done && cw_done && cs_done
                  && rows_count == (ground ? 5'd8 : 5'd16);

  // word queues of the two w sums
  assign wq_push = x_valid && !beat_phase && x_beat.capture == CAP_WQUEUE;
  assign bq_push = x_valid && !beat_phase && x_beat.capture == CAP_BQUEUE;

  subnet_word_queue #(
    .DEPTH(8)
  ) u_interior_queue (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .reserve(g_wq_reserve),
    .push(wq_push),
    .push_idx(x_beat.queue_idx),
    .push_col(x_beat.queue_col),
    .push_word(read_word),
    .even_grant(g_wq_even),
    .odd_grant(g_wq_odd),
    .space(wq_space),
    .even_ready(wq_even_ready),
    .even_idx(wq_even_idx),
    .even_col(wq_even_col),
    .even_value(wq_even_value),
    .settled(wq_settled),
    .odd_ready(wq_odd_ready),
    .odd_idx(wq_odd_idx),
    .odd_col(wq_odd_col),
    .odd_value(wq_odd_value)
  );

  subnet_word_queue #(
    .DEPTH(8)
  ) u_boundary_queue (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .reserve(g_bq_reserve),
    .push(bq_push),
    .push_idx(x_beat.queue_idx),
    .push_col(x_beat.queue_col),
    .push_word(read_word),
    .even_grant(g_bq_even),
    .odd_grant(g_bq_odd),
    .space(bq_space),
    .even_ready(bq_even_ready),
    .even_idx(bq_even_idx),
    .even_col(bq_even_col),
    .even_value(bq_even_value),
    .settled(bq_settled),
    .odd_ready(bq_odd_ready),
    .odd_idx(bq_odd_idx),
    .odd_col(bq_odd_col),
    .odd_value(bq_odd_value)
  );

  // milestone conditions
  assign d_settled = d_settle_count == 3'd6;
  assign boundary_d_settled = (boundary & ~d_issued) == 16'd0 && boundary_d_timer == 0;
  assign corr_last = (member & ~(8'hFF << corr_link)) == 8'd0;

  // rows whose sums and v0 are readable
  for (genvar i = 0; i < 16; i++) begin : g_row_state
    assign w_ok[i] = w_done[i] && (boundary[i] ? bq_settled[i] : wq_settled[i]);
    assign v0_ok[i] = v0_issued[i] && v0_timer[i] == 0;
  end

  // step and engine state
  always_ff @(posedge clk) begin
    logic [4:0] found;
    logic [7:0] lower;
    logic [3:0] below;
    if (!rst_n) begin
      running <= 1'b0;
      decided <= 1'b0;
      applied <= 1'b0;
      c_ready <= '0;
      currents <= '0;
      arrived <= '0;
      d_settle_count <= '0;
      setup_count <= '0;
      rows_count <= '0;
      scalar_state <= SC_IDLE;
      scalar_timer <= '0;
      beta_ready <= 1'b0;
      d_issued <= '0;
      boundary_d_timer <= '0;
      cj_count <= '0;
      cj_timer <= '0;
      z_first <= '0;
      z_second <= '0;
      z_phase <= Z_FIRST_ROW;
      z_done <= 1'b0;
      bw_row <= '0;
      bw_col <= '0;
      bw_done <= 1'b0;
      cw_row <= '0;
      cw_col <= '0;
      cw_done <= 1'b0;
      cs_col <= '0;
      cs_block <= '0;
      cs_half <= 1'b0;
      cs_bank <= '0;
      cs_done <= 1'b0;
      w_done <= '0;
      v0_issued <= '0;
      v0_timer <= '0;
      cs_turn <= 1'b0;
      rows_wait <= 1'b0;
      rows_read <= '0;
      rows_word <= '0;
      e_position <= '0;
      e_done <= 1'b0;
      corr_started <= 1'b0;
      corr_link <= '0;
      corr_col <= '0;
      corr_done <= 1'b0;
      corr_timer <= '0;
      volt_word <= '0;
      volt_done <= 1'b0;
      swapped <= 1'b0;
    end else if (step_begin) begin
      running <= 1'b1;
      decided <= !event_valid;
      applied <= 1'b0;
      c_ready <= '0;
      arrived <= '0;
      d_settle_count <= '0;
      setup_count <= '0;
      rows_count <= '0;
      scalar_state <= !event_valid ? SC_IDLE : ground ? SC_DEN : SC_T;
      scalar_timer <= '0;
      beta_ready <= 1'b0;
      d_issued <= '0;
      boundary_d_timer <= '0;
      cj_count <= '0;
      cj_timer <= '0;
      z_first <= '0;
      z_second <= '0;
      z_phase <= Z_FIRST_ROW;
      z_done <= link_count == 0;
      found = first_from(boundary, 0);
      bw_row <= found[3:0];
      bw_col <= '0;
      bw_done <= !found[4];
      lower = lower_from(interior, 0, 2);
      cw_col <= lower[6:4];
      cw_row <= lower[3:0];
      cw_done <= !lower[7];
      cs_col <= '0;
      cs_block <= '0;
      cs_half <= 1'b0;
      cs_bank <= '0;
      cs_done <= 1'b0;
      w_done <= '0;
      v0_issued <= '0;
      v0_timer <= '0;
      cs_turn <= 1'b0;
      rows_wait <= 1'b0;
      rows_read <= '0;
      rows_word <= '0;
      e_position <= '0;
      e_done <= link_count == 0;
      corr_started <= 1'b0;
      corr_link <= '0;
      corr_col <= '0;
      corr_done <= 1'b0;
      corr_timer <= '0;
      volt_word <= '0;
      volt_done <= 1'b0;
      swapped <= 1'b0;
    end else begin
      // end the step when the top has taken the voltages
      if (step_done) begin
        running <= 1'b0;
      end

      // take link currents as they are broadcast
      if (running && current_valid) begin
        currents[current_link] <= current_value;
        arrived[current_link] <= 1'b1;
      end

      // note the c entries written
      for (int l = 0; l < LANES; l++) begin
        if (results[l].valid && results[l].dst == DST_C) begin
          c_ready[results[l].dst_idx[3:0]] <= 1'b1;
        end
      end

      if (advance && running) begin
        if (d_issued == 16'hFFFF && !d_settled) begin
          d_settle_count <= d_settle_count + 1'b1;
        end

        if (g_setup) begin
          setup_count <= setup_count + 1'b1;
        end
        if (g_rows) begin
          rows_count <= rows_count + 1'b1;
          rows_read[rows_next] <= 1'b1;
          rows_word <= rows_next;
        end

        // scalar chain
        if (scalar_timer != 0) begin
          scalar_timer <= scalar_timer - 1'b1;
        end
        if (g_scalar || g_recip || g_check) begin
          case (scalar_state)
            SC_T: begin
              scalar_state <= SC_ALPHA;
              scalar_timer <= 3'd5;
            end
            SC_ALPHA: begin
              scalar_state <= SC_DEN;
              scalar_timer <= 3'd5;
            end
            SC_DEN: begin
              scalar_state <= SC_RECIP;
              scalar_timer <= 3'd5;
            end
            SC_RECIP: begin
              scalar_state <= SC_CHECK;
              scalar_timer <= 3'd2;
            end
            SC_CHECK: begin
              decided <= 1'b1;
              applied <= !singular;
              scalar_state <= singular ? SC_IDLE : SC_BETA;
              scalar_timer <= 3'd4;
            end
            SC_BETA: begin
              scalar_state <= SC_WAIT;
              scalar_timer <= 3'd5;
            end
            default: ;
          endcase
        end
        if (scalar_state == SC_WAIT && scalar_timer == 0) begin
          beta_ready <= 1'b1;
          scalar_state <= SC_IDLE;
        end

        for (int i = 0; i < 16; i++) begin
          if ((g_d[0] && d_next[0] == 4'(i)) || (g_d[1] && d_next[1] == 4'(i))) begin
            d_issued[i] <= 1'b1;
          end
        end
        if ((g_d[0] && boundary[d_next[0]]) || (g_d[1] && boundary[d_next[1]])) begin
          boundary_d_timer <= 3'd5;
        end else if (boundary_d_timer != 0) begin
          boundary_d_timer <= boundary_d_timer - 1'b1;
        end

        if (g_cj) begin
          cj_count <= cj_count + 1'b1;
          cj_timer <= 3'd5;
        end else if (cj_timer != 0) begin
          cj_timer <= cj_timer - 1'b1;
        end

        // Send the first row, then the diagonal, then the other pairs, in the order of the pivots' first reads.
        if (g_z) begin
          if (z_phase == Z_FIRST_ROW) begin
            if (32'(z_second) + 1 < 32'(link_count)) begin
              z_second <= z_second + 1'b1;
            end else if (link_count > 4'd1) begin
              z_phase <= Z_DIAGONAL;
              z_first <= 3'd1;
              z_second <= 3'd1;
            end else begin
              z_done <= 1'b1;
            end
          end else if (z_phase == Z_DIAGONAL) begin
            if (32'(z_first) + 1 < 32'(link_count)) begin
              z_first <= z_first + 1'b1;
              z_second <= z_second + 1'b1;
            end else if (link_count > 4'd2) begin
              z_phase <= Z_REST;
              z_first <= 3'd1;
              z_second <= 3'd2;
            end else begin
              z_done <= 1'b1;
            end
          end else if (32'(z_second) + 1 < 32'(link_count)) begin
            z_second <= z_second + 1'b1;
          end else if (32'(z_first) + 2 < 32'(link_count)) begin
            z_first <= z_first + 1'b1;
            z_second <= z_first + 3'd2;
          end else begin
            z_done <= 1'b1;
          end
        end

        // next boundary word
        if (g_bw) begin
          found = first_from(boundary, int'(bw_row) + 1);
          if (found[4]) begin
            bw_row <= found[3:0];
          end else if (bw_col == 3'd7) begin
            bw_done <= 1'b1;
          end else begin
            found = first_from(boundary, 0);
            bw_row <= found[3:0];
            bw_col <= bw_col + 1'b1;
          end
        end

        // next lower word
        if (g_cw) begin
          lower = lower_from(interior, int'(cw_col), int'(cw_row) + 1);
          cw_col <= lower[6:4];
          cw_row <= lower[3:0];
          cw_done <= !lower[7];
        end

        // next upper word
        if (g_cs || g_cs_skip) begin
          if (!cs_half) begin
            cs_half <= 1'b1;
          end else begin
            cs_half <= 1'b0;
            cs_bank <= cs_bank + 1'b1;
            if (cs_block != cs_col) begin
              cs_block <= cs_block + 1'b1;
            end else if (cs_col != 3'd7) begin
              cs_block <= '0;
              cs_col <= cs_col + 1'b1;
            end else begin
              cs_done <= 1'b1;
            end
          end
        end

        // rows whose last w term is issued
        if (g_wq_odd && wq_odd_col == 3'd7) begin
          w_done[wq_odd_idx] <= 1'b1;
        end
        if (g_bq_odd && bq_odd_col == 3'd7) begin
          w_done[bq_odd_idx] <= 1'b1;
        end

        // v0 issue and settle per row
        for (int i = 0; i < 16; i++) begin
          if ((g_v0[0] && v0_next[0] == 4'(i)) || (g_v0[1] && v0_next[1] == 4'(i))) begin
            v0_issued[i] <= 1'b1;
            v0_timer[i] <= 3'd5;
          end else if (v0_timer[i] != 0) begin
            v0_timer[i] <= v0_timer[i] - 1'b1;
          end
        end

        rows_wait <= g_rows;
        if (g_cs) begin
          cs_turn <= 1'b0;
        end else if (g_cw) begin
          cs_turn <= 1'b1;
        end

        if (g_e) begin
          e_position <= e_position + 1'b1;
          e_done <= 32'(e_position) + 1 == 32'(link_count);
        end

        // corrections from link 7 down to link 0
        if (!corr_started && e_done && (!applied || swapped) && (!event_valid || decided)) begin
          corr_started <= 1'b1;
          below = member_below(member, 7);
          corr_link <= below[2:0];
          corr_done <= !below[3];
        end
        for (int m = 0; m < 8; m++) begin
          if (g_corr && corr_col == 3'(m)) begin
            corr_timer[m] <= 3'd5;
          end else if (corr_timer[m] != 0) begin
            corr_timer[m] <= corr_timer[m] - 1'b1;
          end
        end
        if (g_corr) begin
          corr_col <= corr_col + 1'b1;
          if (corr_col == 3'd7) begin
            below = member_below(member, int'(corr_link) - 1);
            corr_link <= below[2:0];
            corr_done <= corr_link == 0 || !below[3];
          end
        end

        if (g_volt) begin
          volt_word <= volt_word + 1'b1;
          volt_done <= volt_word == 3'd7;
        end

        if (toggle) begin
          swapped <= 1'b1;
        end
      end
    end
  end

  // carry the beat to the operand stage
  if (LANES == 2) begin : g_pipe_two
    lane_op_t [1:0] a_slots;
    lane_op_t [1:0] r_slots;
    beat_op_t a_beat;
    beat_op_t r_beat;
    logic a_valid;
    logic r_valid;
    logic a_read;
    logic [6:0] a_read_addr;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        a_slots <= '0;
        r_slots <= '0;
        x_slots <= '0;
        a_beat <= '0;
        r_beat <= '0;
        x_beat <= '0;
        a_valid <= 1'b0;
        r_valid <= 1'b0;
        x_valid <= 1'b0;
        a_read <= 1'b0;
        a_read_addr <= '0;
      end else begin
        a_read <= d_valid && d_read;
        a_read_addr <= d_read_addr;
        a_slots <= d_slots;
        a_beat <= d_beat;
        a_valid <= d_valid;
        r_slots <= a_slots;
        r_beat <= a_beat;
        r_valid <= a_valid;
        x_slots <= r_slots;
        x_beat <= r_beat;
        x_valid <= r_valid;
      end
    end
    assign read = a_read;
    assign read_addr = a_read_addr;
  end else begin : g_pipe_one
    lane_op_t [1:0] a_slots;
    beat_op_t a_beat;
    logic a_valid;
    logic a_read;
    logic [6:0] a_read_addr;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        a_slots <= '0;
        x_slots <= '0;
        a_beat <= '0;
        x_beat <= '0;
        a_valid <= 1'b0;
        x_valid <= 1'b0;
        a_read <= 1'b0;
        a_read_addr <= '0;
      end else if (advance) begin
        a_read <= d_valid && d_read;
        a_read_addr <= d_read_addr;
        a_slots <= d_slots;
        a_beat <= d_beat;
        a_valid <= d_valid;
        x_slots <= a_slots;
        x_beat <= a_beat;
        x_valid <= a_valid;
      end
    end
    assign read = a_read && !beat_phase;
    assign read_addr = a_read_addr;
  end

endmodule
