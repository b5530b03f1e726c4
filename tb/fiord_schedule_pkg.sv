// Step schedule model

package fiord_schedule_pkg;

  import fiord_pkg::*;

  // unit latencies
  localparam int FMA_LATENCY = 4;
  localparam int RECIP_LATENCY = 6;
  localparam int READ_LATENCY = 1;
  localparam int WRITE_LATENCY = 1;
  localparam int SCHUR_READ = 1;
  localparam int SCHUR_WRITE = 1;

  // register stages on the top's paths
  localparam int STROBE_STAGES = 3;
  localparam int UP_STAGES = 2;
  localparam int LINK_STAGES = 2;
  localparam int DN_STAGES = 2;
  localparam int OUTPUT_STAGES = 1;

  // Words read from a macro wait in a small operand buffer until their last use. A read is held back
  // while the buffer is full, and a w read waits until its row's chain is close to needing it.
  localparam int READ_BUFFER = 6;
  localparam int W_READ_LEAD = 3;

  // units of one partition, then the top's
  localparam int SUBNET_UNITS = 5;
  localparam int LANE = 0;
  localparam int RECIPROCAL = 1;
  localparam int CURRENT_PORT = 2;
  localparam int OTHER_PORT = 3;
  localparam int UP_PORT = 4;
  localparam int SCHUR_LANE = SUBNETS * SUBNET_UNITS;
  localparam int SCHUR_RECIP = SCHUR_LANE + 1;
  localparam int INTAKE = SCHUR_LANE + 2;
  localparam int ADDER = SCHUR_LANE + 3;
  localparam int LINK_PORT = SCHUR_LANE + 4;
  localparam int OUTPUT_PORT = SCHUR_LANE + 5;
  localparam int NO_UNIT = SCHUR_LANE + 6;
  localparam int UNITS = NO_UNIT + 1;

  localparam int MAX_OPS = 16384;
  localparam int MAX_EDGES = 65536;
  localparam int MAX_CYCLES = 4096;
  localparam int PHASES = 8;

  typedef enum int {
    OP_START,
    OP_READ_SETUP,
    OP_ALPHA,
    OP_DEN,
    OP_RECIP,
    OP_BETA,
    OP_C,
    OP_D,
    OP_READ_Z,
    OP_Z,
    OP_Z_SEND,
    OP_CJ,
    OP_READ_W_BOUNDARY,
    OP_W_BOUNDARY,
    OP_V0_BOUNDARY,
    OP_E_SEND,
    OP_INTAKE_Z,
    OP_INTAKE_E,
    OP_ENTRY,
    OP_ADD_R,
    OP_Z_IN,
    OP_E_IN,
    OP_PIVOT,
    OP_FACTOR,
    OP_READ_SWEEP,
    OP_SWEEP,
    OP_WRITE,
    OP_READ_W,
    OP_W,
    OP_V0,
    OP_FORWARD,
    OP_SCALE,
    OP_BACKWARD,
    OP_BROADCAST,
    OP_READ_CORR,
    OP_CORR,
    OP_V_SEND,
    OP_OUTPUT
  } op_kind_e;

  typedef struct packed {
    logic enable;
    logic [6:0] from_node;
    logic [6:0] to_node;
  } link_t;

  typedef struct packed {
    logic valid;
    logic ground;
    logic [3:0] p;
    logic [3:0] q;
  } event_t;

  typedef link_t [LINKS-1:0] link_map_t;
  typedef event_t [SUBNETS-1:0] event_set_t;

  typedef struct {
    int solve_cycles;
    int phase_first [PHASES];
    int phase_last [PHASES];
  } step_count_t;

  // operation graph
  int op_total;
  int op_kind [MAX_OPS];
  int op_unit [MAX_OPS];
  int op_subnet [MAX_OPS];
  int op_row [MAX_OPS];
  int op_col [MAX_OPS];
  int op_rank [MAX_OPS];
  int op_result [MAX_OPS];
  int op_target [MAX_OPS];
  int op_path [MAX_OPS];
  int op_ready [MAX_OPS];
  int op_issue [MAX_OPS];
  int op_binding [MAX_OPS];
  int op_pending [MAX_OPS];
  int op_uses [MAX_OPS];
  int op_sequence [MAX_OPS];
  int op_terms [MAX_OPS];

  int edge_total;
  int edge_from [MAX_EDGES];
  int edge_to [MAX_EDGES];
  int edge_latency [MAX_EDGES];
  int succ_first [MAX_OPS + 1];
  int succ_edge [MAX_EDGES];
  int pred_first [MAX_OPS + 1];
  int pred_edge [MAX_EDGES];

  // schedule state
  int unit_user [UNITS][MAX_CYCLES];
  int unit_busy [UNITS];
  int buffer_held [SUBNETS][2];
  int buffer_peak [SUBNETS][2];
  int output_op [SUBNETS][8];
  int broadcast_op [LINKS];
  int pivot_op [LINKS];
  int start_op;
  int last_cycle;
  int lanes_used;

  // link ends of one partition
  int link_node [SUBNETS][LINKS];

  function automatic int new_op(int kind, int unit, int subnet, int row, int col, int rank, int result);
    int id;
    id = op_total;
    op_kind[id] = kind;
    op_unit[id] = unit;
    op_subnet[id] = subnet;
    op_row[id] = row;
    op_col[id] = col;
    op_rank[id] = rank;
    op_result[id] = result;
    op_target[id] = -1;
    op_terms[id] = 0;
    op_total = op_total + 1;
    return id;
  endfunction

  function automatic void depend(int consumer, int producer, int latency);
    if (producer < 0) return;
    edge_from[edge_total] = producer;
    edge_to[edge_total] = consumer;
    edge_latency[edge_total] = latency;
    edge_total = edge_total + 1;
  endfunction

  // A Schur lane result reaches its own operand multiplexer directly, and every other unit
  // through the write and the registered read of the flop array.
  function automatic void use_value(int consumer, int producer);
    int latency;
    if (producer < 0) return;
    latency = op_result[producer];
    if (op_unit[producer] == SCHUR_LANE && op_unit[consumer] != SCHUR_LANE && op_unit[consumer] != LINK_PORT)
      latency = latency + SCHUR_WRITE + SCHUR_READ;
    depend(consumer, producer, latency);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      OP_START: return "strobe";
      OP_READ_SETUP: return "read rows p, q";
      OP_ALPHA: return "alpha";
      OP_DEN: return "denominator";
      OP_RECIP: return "reciprocal";
      OP_BETA: return "beta";
      OP_C: return "c";
      OP_D: return "d";
      OP_READ_Z: return "read Z entries";
      OP_Z: return "Z FMA";
      OP_Z_SEND: return "Z word up";
      OP_CJ: return "c.j chain";
      OP_READ_W_BOUNDARY: return "read boundary row";
      OP_W_BOUNDARY: return "boundary w FMA";
      OP_V0_BOUNDARY: return "boundary v0";
      OP_E_SEND: return "e word up";
      OP_INTAKE_Z: return "Z intake";
      OP_INTAKE_E: return "e intake";
      OP_ENTRY: return "entry summed";
      OP_ADD_R: return "add R";
      OP_Z_IN: return "every Z in";
      OP_E_IN: return "every e in";
      OP_PIVOT: return "pivot reciprocal";
      OP_FACTOR: return "factor FMA";
      OP_READ_SWEEP: return "read sweep block";
      OP_SWEEP: return "sweep FMA";
      OP_WRITE: return "write other macro";
      OP_READ_W: return "read w row";
      OP_W: return "w FMA";
      OP_V0: return "v0";
      OP_FORWARD: return "forward FMA";
      OP_SCALE: return "scale";
      OP_BACKWARD: return "backward FMA";
      OP_BROADCAST: return "link current";
      OP_READ_CORR: return "read correction row";
      OP_CORR: return "correction FMA";
      OP_V_SEND: return "voltage word up";
      OP_OUTPUT: return "output word";
      default: return "?";
    endcase
  endfunction

  function automatic int kind_phase(int kind);
    case (kind)
      OP_START, OP_READ_SETUP, OP_ALPHA, OP_DEN, OP_RECIP, OP_BETA: return 0;
      OP_C, OP_D: return 1;
      OP_READ_Z, OP_Z, OP_Z_SEND: return 2;
      OP_CJ, OP_READ_W_BOUNDARY, OP_W_BOUNDARY, OP_V0_BOUNDARY, OP_E_SEND: return 3;
      OP_INTAKE_Z, OP_INTAKE_E, OP_ENTRY, OP_ADD_R, OP_Z_IN, OP_E_IN, OP_PIVOT, OP_FACTOR: return 4;
      OP_READ_SWEEP, OP_SWEEP, OP_WRITE, OP_READ_W, OP_W, OP_V0: return 5;
      OP_FORWARD, OP_SCALE, OP_BACKWARD, OP_BROADCAST: return 6;
      default: return 7;
    endcase
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      0: return "strobe, H[p,p] H[q,q] H[p,q], reciprocal, beta";
      1: return "rows p and q, c and d";
      2: return "Z entries read, formed and sent";
      3: return "c.j, boundary w, v0, e sent";
      4: return "Schur intake and LDL^T";
      5: return "sweep with the other rows of w, v0";
      6: return "forward, backward, link currents";
      default: return "corrections and output words";
    endcase
  endfunction

  // Schur entries, filled by the partitions' intake words
  int entry_op [LINKS][LINKS];
  int rhs_op [LINKS];
  int z_in_op;
  int e_in_op;

  function automatic int subnet_of(logic [6:0] node);
    return int'(node[6:4]);
  endfunction

  // Reads of one group share a word between the operations that need it.
  function automatic int group_read(ref int table_read [16][8], input int kind, int unit, int subnet,
                                    int row, int word, int rank);
    if (table_read[row][word] < 0) begin
      table_read[row][word] = new_op(kind, unit, subnet, row, word, rank, READ_LATENCY);
      depend(table_read[row][word], start_op, 0);
    end
    return table_read[row][word];
  endfunction

  function automatic void build_subnet(int s, event_t step_event, link_map_t links);
    int lane_unit;
    int recip_unit;
    int current_unit;
    int other_unit;
    int up_unit;
    int members [$];
    bit boundary [16];
    bit applied;
    int p;
    int q;
    int setup_read [16][8];
    int z_read [16][8];
    int sweep_read [16][8];
    int write_op [16][8];
    int z_value [16][16];
    int c_op [16];
    int d_op [16];
    int w_op [16][16];
    int w_read [16][8];
    int v_op [16];
    int cj_op;
    int beta_op;
    int recip_op;
    int den_op;
    int t_op;
    int alpha_op;
    int id;
    int previous;

    lane_unit = s * SUBNET_UNITS + LANE;
    recip_unit = s * SUBNET_UNITS + RECIPROCAL;
    current_unit = s * SUBNET_UNITS + CURRENT_PORT;
    other_unit = s * SUBNET_UNITS + OTHER_PORT;
    up_unit = s * SUBNET_UNITS + UP_PORT;
    applied = step_event.valid;
    p = int'(step_event.p);
    q = int'(step_event.q);

    // find the links with an end here
    for (int i = 0; i < 16; i++) boundary[i] = 0;
    for (int k = 0; k < LINKS; k++) begin
      link_node[s][k] = -1;
      if (links[k].enable && subnet_of(links[k].from_node) == s) begin
        link_node[s][k] = int'(links[k].from_node[3:0]);
      end else if (links[k].enable && subnet_of(links[k].to_node) == s) begin
        link_node[s][k] = int'(links[k].to_node[3:0]);
      end
      if (link_node[s][k] >= 0) begin
        members.push_back(k);
        boundary[link_node[s][k]] = 1;
      end
    end

    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 8; j++) begin
        setup_read[i][j] = -1;
        z_read[i][j] = -1;
        sweep_read[i][j] = -1;
        write_op[i][j] = -1;
        w_read[i][j] = -1;
      end
      for (int j = 0; j < 16; j++) z_value[i][j] = -1;
      c_op[i] = -1;
      d_op[i] = -1;
    end
    cj_op = -1;

    // correction scalar
    if (applied) begin
      void'(group_read(setup_read, OP_READ_SETUP, current_unit, s, p, p / 2, 1));
      if (!step_event.ground) begin
        void'(group_read(setup_read, OP_READ_SETUP, current_unit, s, q, q / 2, 1));
        void'(group_read(setup_read, OP_READ_SETUP, current_unit, s, p, q / 2, 1));
      end
      for (int word = 0; word < 8; word++) begin
        void'(group_read(setup_read, OP_READ_SETUP, current_unit, s, p, word, 1));
        if (!step_event.ground)
          void'(group_read(setup_read, OP_READ_SETUP, current_unit, s, q, word, 1));
      end
      if (step_event.ground) begin
        den_op = new_op(OP_DEN, lane_unit, s, p, p, 1, FMA_LATENCY);
        use_value(den_op, setup_read[p][p / 2]);
      end else begin
        t_op = new_op(OP_ALPHA, lane_unit, s, p, q, 1, FMA_LATENCY);
        use_value(t_op, setup_read[p][q / 2]);
        use_value(t_op, setup_read[p][p / 2]);
        alpha_op = new_op(OP_ALPHA, lane_unit, s, q, q, 1, FMA_LATENCY);
        use_value(alpha_op, setup_read[q][q / 2]);
        use_value(alpha_op, t_op);
        den_op = new_op(OP_DEN, lane_unit, s, p, q, 1, FMA_LATENCY);
        use_value(den_op, alpha_op);
      end
      recip_op = new_op(OP_RECIP, recip_unit, s, p, q, 1, RECIP_LATENCY);
      use_value(recip_op, den_op);
      beta_op = new_op(OP_BETA, lane_unit, s, p, q, 1, FMA_LATENCY);
      use_value(beta_op, recip_op);

      // c and d for every node
      for (int i = 0; i < 16; i++) begin
        if (step_event.ground) begin
          c_op[i] = new_op(OP_C, NO_UNIT, s, i, 0, 1, 0);
          use_value(c_op[i], setup_read[p][i / 2]);
        end else begin
          c_op[i] = new_op(OP_C, lane_unit, s, i, 0, 1, FMA_LATENCY);
          use_value(c_op[i], setup_read[p][i / 2]);
          use_value(c_op[i], setup_read[q][i / 2]);
        end
      end
      for (int i = 0; i < 16; i++) begin
        d_op[i] = new_op(OP_D, lane_unit, s, i, 0, 1, FMA_LATENCY);
        use_value(d_op[i], beta_op);
        use_value(d_op[i], c_op[i]);
      end
    end

    // Z words from the old copy, one FMA per distinct node pair
    foreach (members[x]) begin
      for (int y = x; y < members.size(); y++) begin
        int a;
        int b;
        int send;
        int intake;
        int k;
        int l;
        k = members[x];
        l = members[y];
        a = (link_node[s][k] < link_node[s][l]) ? link_node[s][k] : link_node[s][l];
        b = (link_node[s][k] < link_node[s][l]) ? link_node[s][l] : link_node[s][k];
        if (z_value[a][b] < 0) begin
          id = group_read(z_read, OP_READ_Z, current_unit, s, a, b / 2, 2);
          if (applied) begin
            z_value[a][b] = new_op(OP_Z, lane_unit, s, a, b, 2, FMA_LATENCY);
            use_value(z_value[a][b], d_op[a]);
            use_value(z_value[a][b], c_op[b]);
            use_value(z_value[a][b], id);
          end else begin
            z_value[a][b] = id;
          end
        end
        send = new_op(OP_Z_SEND, up_unit, s, k, l, 2, UP_STAGES);
        use_value(send, z_value[a][b]);
        intake = new_op(OP_INTAKE_Z, INTAKE, s, k, l, 1, SCHUR_WRITE);
        op_target[send] = intake;
        depend(intake, send, UP_STAGES);
        if (entry_op[k][l] < 0) entry_op[k][l] = new_op(OP_ENTRY, NO_UNIT, -1, k, l, 1, SCHUR_READ);
        op_target[intake] = entry_op[k][l];
        depend(entry_op[k][l], intake, -1);
        depend(z_in_op, intake, 0);
      end
    end

    // c.j chain
    if (applied) begin
      for (int i = 0; i < 16; i++) begin
        id = new_op(OP_CJ, lane_unit, s, i, 0, 3, FMA_LATENCY);
        use_value(id, c_op[i]);
        use_value(id, cj_op);
        cj_op = id;
      end
    end

    // w for every row: boundary rows early, the others in the sweep's free slots
    for (int pass = 0; pass < 2; pass++) begin
      for (int word = 0; word < 8; word++) begin
        for (int i = 0; i < 16; i++) begin
          int rank;
          if (boundary[i] != (pass == 0)) continue;
          rank = boundary[i] ? 3 : 5;
          w_read[i][word] = new_op(boundary[i] ? OP_READ_W_BOUNDARY : OP_READ_W, current_unit, s, i, word,
                                   rank, READ_LATENCY);
          depend(w_read[i][word], start_op, 0);
          for (int half = 0; half < 2; half++) begin
            int j;
            j = 2 * word + half;
            w_op[i][j] = new_op(boundary[i] ? OP_W_BOUNDARY : OP_W, lane_unit, s, i, j, rank, FMA_LATENCY);
            use_value(w_op[i][j], w_read[i][word]);
            if (j > 0) use_value(w_op[i][j], w_op[i][j - 1]);
          end
          if (word > 0) depend(w_read[i][word], w_op[i][2 * word - 1], W_READ_LEAD);
        end
      end
    end

    // v0 and e words
    for (int i = 0; i < 16; i++) begin
      if (applied) begin
        v_op[i] = new_op(boundary[i] ? OP_V0_BOUNDARY : OP_V0, lane_unit, s, i, 0, boundary[i] ? 3 : 5,
                         FMA_LATENCY);
        use_value(v_op[i], d_op[i]);
        use_value(v_op[i], cj_op);
        use_value(v_op[i], w_op[i][15]);
      end else begin
        v_op[i] = w_op[i][15];
      end
    end
    foreach (members[x]) begin
      int k;
      int send;
      int intake;
      k = members[x];
      send = new_op(OP_E_SEND, up_unit, s, k, 0, 3, UP_STAGES);
      use_value(send, v_op[link_node[s][k]]);
      intake = new_op(OP_INTAKE_E, INTAKE, s, k, 0, 1, SCHUR_WRITE);
      op_target[send] = intake;
      depend(intake, send, UP_STAGES);
      if (rhs_op[k] < 0) rhs_op[k] = new_op(OP_ENTRY, NO_UNIT, -1, k, -1, 1, SCHUR_READ);
      op_target[intake] = rhs_op[k];
      depend(rhs_op[k], intake, -1);
      depend(e_in_op, intake, 0);
    end

    // sweep over the 36 blocks on or above the diagonal
    if (applied) begin
      for (int bi = 0; bi < 8; bi++) begin
        for (int bj = bi; bj < 8; bj++) begin
          int h [2][2];
          for (int r = 0; r < 2; r++)
            void'(group_read(sweep_read, OP_READ_SWEEP, current_unit, s, 2 * bi + r, bj, 4));
          for (int r = 0; r < 2; r++) begin
            for (int half = 0; half < 2; half++) begin
              int i;
              int j;
              i = 2 * bi + r;
              j = 2 * bj + half;
              h[r][half] = -1;
              if (i > j) continue;
              h[r][half] = new_op(OP_SWEEP, lane_unit, s, i, j, 4, FMA_LATENCY);
              use_value(h[r][half], d_op[i]);
              use_value(h[r][half], c_op[j]);
              use_value(h[r][half], sweep_read[i][bj]);
            end
          end
          if (bi == bj) h[1][0] = h[0][1];
          for (int r = 0; r < 2; r++) begin
            write_op[2 * bi + r][bj] = new_op(OP_WRITE, other_unit, s, 2 * bi + r, bj, 4, WRITE_LATENCY);
            use_value(write_op[2 * bi + r][bj], h[r][0]);
            use_value(write_op[2 * bi + r][bj], h[r][1]);
          end
          if (bi != bj) begin
            for (int half = 0; half < 2; half++) begin
              write_op[2 * bj + half][bi] = new_op(OP_WRITE, other_unit, s, 2 * bj + half, bi, 4, WRITE_LATENCY);
              use_value(write_op[2 * bj + half][bi], h[0][half]);
              use_value(write_op[2 * bj + half][bi], h[1][half]);
            end
          end
        end
      end
    end

    // corrections as each link current arrives, k = 7 down to 0
    for (int k = LINKS - 1; k >= 0; k--) begin
      int row;
      int corr_read [8];
      if (link_node[s][k] < 0) continue;
      row = link_node[s][k];
      for (int word = 0; word < 8; word++) begin
        corr_read[word] = new_op(OP_READ_CORR, applied ? other_unit : current_unit, s, row, word, 0,
                                 READ_LATENCY);
        depend(corr_read[word], broadcast_op[k], LINK_STAGES);
        if (applied) use_value(corr_read[word], write_op[row][word]);
      end
      for (int i = 0; i < 16; i++) begin
        id = new_op(OP_CORR, lane_unit, s, i, k, 0, FMA_LATENCY);
        use_value(id, corr_read[i / 2]);
        depend(id, broadcast_op[k], LINK_STAGES);
        use_value(id, v_op[i]);
        v_op[i] = id;
      end
    end

    // voltage words in index order
    previous = -1;
    for (int m = 0; m < 8; m++) begin
      id = new_op(OP_V_SEND, up_unit, s, m, 0, 0, UP_STAGES);
      use_value(id, v_op[2 * m]);
      use_value(id, v_op[2 * m + 1]);
      depend(id, previous, 1);
      previous = id;
      output_op[s][m] = new_op(OP_OUTPUT, OUTPUT_PORT, s, m, 0, 0, 1);
      depend(output_op[s][m], id, UP_STAGES + OUTPUT_STAGES);
    end
  endfunction

  function automatic void build_schur(link_map_t links);
    int a [LINKS][LINKS];
    int l_op [LINKS][LINKS];
    int y [LINKS];
    int r [LINKS];
    int id;
    int product;

    // diagonal: both Z terms, then R
    for (int k = 0; k < LINKS; k++) begin
      for (int j = k; j < LINKS; j++) a[k][j] = entry_op[k][j];
      if (links[k].enable) begin
        a[k][k] = new_op(OP_ADD_R, ADDER, -1, k, k, 0, FMA_LATENCY + SCHUR_WRITE + SCHUR_READ);
        use_value(a[k][k], entry_op[k][k]);
      end
      y[k] = rhs_op[k];
    end

    // right-looking LDL^T in the product form, pivot chain first
    for (int k = 0; k < LINKS; k++) begin
      r[k] = new_op(OP_PIVOT, SCHUR_RECIP, -1, k, k, 0, RECIP_LATENCY);
      pivot_op[k] = r[k];
      use_value(r[k], a[k][k]);
      depend(r[k], z_in_op, SCHUR_READ);
      for (int i = k + 1; i < LINKS; i++) begin
        l_op[i][k] = new_op(OP_FACTOR, SCHUR_LANE, -1, i, k, 1, FMA_LATENCY);
        use_value(l_op[i][k], a[k][i]);
        use_value(l_op[i][k], r[k]);
      end
      for (int i = k + 1; i < LINKS; i++) begin
        int rank;
        rank = (i == k + 1) ? 0 : 1;
        product = new_op(OP_FACTOR, SCHUR_LANE, -1, k, i, rank, FMA_LATENCY);
        use_value(product, a[k][i]);
        depend(product, z_in_op, SCHUR_READ);
        id = new_op(OP_FACTOR, SCHUR_LANE, -1, i, i, rank, FMA_LATENCY);
        use_value(id, product);
        use_value(id, r[k]);
        use_value(id, a[i][i]);
        a[i][i] = id;
        if (i < LINKS - 1) begin
          product = new_op(OP_FACTOR, SCHUR_LANE, -1, k, i, rank, FMA_LATENCY);
          use_value(product, a[k][i]);
          use_value(product, a[k][i + 1]);
          depend(product, z_in_op, SCHUR_READ);
          id = new_op(OP_FACTOR, SCHUR_LANE, -1, i, i + 1, rank, FMA_LATENCY);
          use_value(id, product);
          use_value(id, r[k]);
          use_value(id, a[i][i + 1]);
          a[i][i + 1] = id;
        end
        for (int j = i + 2; j < LINKS; j++) begin
          id = new_op(OP_FACTOR, SCHUR_LANE, -1, i, j, 1, FMA_LATENCY);
          use_value(id, l_op[i][k]);
          use_value(id, a[k][j]);
          use_value(id, a[i][j]);
          depend(id, z_in_op, SCHUR_READ);
          a[i][j] = id;
        end
      end
    end

    // forward substitution and scale
    for (int k = 0; k < LINKS; k++) begin
      for (int i = k + 1; i < LINKS; i++) begin
        id = new_op(OP_FORWARD, SCHUR_LANE, -1, i, k, 1, FMA_LATENCY);
        use_value(id, l_op[i][k]);
        use_value(id, y[k]);
        use_value(id, y[i]);
        depend(id, e_in_op, SCHUR_READ);
        y[i] = id;
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      id = new_op(OP_SCALE, SCHUR_LANE, -1, k, k, 1, FMA_LATENCY);
      use_value(id, y[k]);
      use_value(id, r[k]);
      depend(id, e_in_op, SCHUR_READ);
      y[k] = id;
    end

    // backward substitution, each current broadcast once final
    for (int k = LINKS - 1; k >= 0; k--) begin
      use_value(broadcast_op[k], y[k]);
      if (k < LINKS - 1) depend(broadcast_op[k], broadcast_op[k + 1], 1);
      for (int i = 0; i < k; i++) begin
        id = new_op(OP_BACKWARD, SCHUR_LANE, -1, i, k, 1, FMA_LATENCY);
        use_value(id, l_op[k][i]);
        use_value(id, y[k]);
        use_value(id, y[i]);
        y[i] = id;
      end
    end
  endfunction

  function automatic void index_edges();
    int fill_succ [MAX_OPS];
    int fill_pred [MAX_OPS];
    for (int i = 0; i <= op_total; i++) begin
      succ_first[i] = 0;
      pred_first[i] = 0;
    end
    for (int e = 0; e < edge_total; e++) begin
      succ_first[edge_from[e] + 1]++;
      pred_first[edge_to[e] + 1]++;
    end
    for (int i = 0; i < op_total; i++) begin
      succ_first[i + 1] += succ_first[i];
      pred_first[i + 1] += pred_first[i];
    end
    for (int i = 0; i < op_total; i++) begin
      fill_succ[i] = succ_first[i];
      fill_pred[i] = pred_first[i];
    end
    for (int e = 0; e < edge_total; e++) begin
      succ_edge[fill_succ[edge_from[e]]++] = e;
      pred_edge[fill_pred[edge_to[e]]++] = e;
    end
  endfunction

  // Longest latency path to the end of the step, for the list priority.
  function automatic void rank_paths();
    int order [$];
    int remaining [MAX_OPS];
    for (int i = 0; i < op_total; i++) begin
      remaining[i] = succ_first[i + 1] - succ_first[i];
      op_path[i] = 0;
      if (remaining[i] == 0) order.push_back(i);
    end
    while (order.size() > 0) begin
      int id;
      id = order.pop_front();
      for (int x = pred_first[id]; x < pred_first[id + 1]; x++) begin
        int e;
        int from;
        int latency;
        e = pred_edge[x];
        from = edge_from[e];
        latency = (edge_latency[e] < 0) ? FMA_LATENCY : edge_latency[e];
        if (op_path[id] + latency > op_path[from]) op_path[from] = op_path[id] + latency;
        remaining[from]--;
        if (remaining[from] == 0) order.push_back(from);
      end
    end
  endfunction

  function automatic int fanout(int id);
    return succ_first[id + 1] - succ_first[id];
  endfunction

  function automatic bit ranks_ahead(int a, int b);
    if (b < 0) return 1;
    if (op_rank[a] != op_rank[b]) return op_rank[a] < op_rank[b];
    if (op_path[a] != op_path[b]) return op_path[a] > op_path[b];
    if (fanout(a) != fanout(b)) return fanout(a) > fanout(b);
    return a < b;
  endfunction

  function automatic int capacity(int unit);
    if (unit < SCHUR_LANE && unit % SUBNET_UNITS == LANE) return lanes_used;
    return 1;
  endfunction

  function automatic int port_slot(int unit);
    if (unit < SCHUR_LANE && unit % SUBNET_UNITS == CURRENT_PORT) return 0;
    if (unit < SCHUR_LANE && unit % SUBNET_UNITS == OTHER_PORT) return 1;
    return -1;
  endfunction

  // Issue one operation and release its successors. Operations without a unit complete at once.
  function automatic void issue(int id, int cycle, ref int candidates [$]);
    int work [$];
    op_issue[id] = cycle;
    if (op_unit[id] != NO_UNIT) begin
      unit_busy[op_unit[id]]++;
      if (unit_user[op_unit[id]][cycle] < 0) unit_user[op_unit[id]][cycle] = id;
    end
    work.push_back(id);
    while (work.size() > 0) begin
      int from;
      int slot;
      from = work.pop_front();

      // hold a read word until its last use
      slot = port_slot(op_unit[from]);
      if (slot >= 0 && op_kind[from] != OP_WRITE) begin
        op_uses[from] = succ_first[from + 1] - succ_first[from];
        buffer_held[op_subnet[from]][slot]++;
        if (buffer_held[op_subnet[from]][slot] > buffer_peak[op_subnet[from]][slot])
          buffer_peak[op_subnet[from]][slot] = buffer_held[op_subnet[from]][slot];
      end
      for (int x = pred_first[from]; x < pred_first[from + 1]; x++) begin
        int producer;
        producer = edge_from[pred_edge[x]];
        slot = port_slot(op_unit[producer]);
        if (slot >= 0 && op_kind[producer] != OP_WRITE) begin
          op_uses[producer]--;
          if (op_uses[producer] == 0) buffer_held[op_subnet[producer]][slot]--;
        end
      end

      // release the successors
      for (int x = succ_first[from]; x < succ_first[from + 1]; x++) begin
        int e;
        int to;
        int arrival;
        e = succ_edge[x];
        to = edge_to[e];
        arrival = op_issue[from] + ((edge_latency[e] < 0) ? op_result[from] : edge_latency[e]);
        if (op_binding[to] < 0 || arrival >= op_ready[to]) begin
          op_ready[to] = arrival;
          op_binding[to] = from;
        end
        op_pending[to]--;
        if (op_pending[to] == 0) begin
          if (op_unit[to] == NO_UNIT) begin
            op_issue[to] = op_ready[to];
            work.push_back(to);
          end else begin
            candidates.push_back(to);
          end
        end
      end
    end
  endfunction

  function automatic void run_schedule();
    int candidates [$];
    int issued;
    int intake_taken [SUBNETS];
    int send_count [SUBNETS];
    int round_robin;
    int collector_subnet;
    int collector_word;
    int idle;

    for (int u = 0; u < UNITS; u++) begin
      unit_busy[u] = 0;
      for (int t = 0; t < MAX_CYCLES; t++) unit_user[u][t] = -1;
    end
    for (int s = 0; s < SUBNETS; s++) begin
      intake_taken[s] = 0;
      send_count[s] = 0;
      for (int slot = 0; slot < 2; slot++) begin
        buffer_held[s][slot] = 0;
        buffer_peak[s][slot] = 0;
      end
    end
    for (int i = 0; i < op_total; i++) begin
      op_pending[i] = pred_first[i + 1] - pred_first[i];
      op_ready[i] = 0;
      op_issue[i] = -1;
      op_binding[i] = -1;
      op_uses[i] = 0;
      op_sequence[i] = -1;
    end
    op_ready[start_op] = STROBE_STAGES;
    issue(start_op, STROBE_STAGES, candidates);
    for (int i = 0; i < op_total; i++) begin
      if (i != start_op && op_pending[i] == 0) begin
        op_ready[i] = STROBE_STAGES;
        candidates.push_back(i);
      end
    end
    round_robin = 0;
    collector_subnet = -1;
    collector_word = 0;
    idle = 0;
    last_cycle = -1;

    for (int t = 0; t < MAX_CYCLES; t++) begin
      int best [UNITS][2];
      int chosen [$];
      int kept [$];
      bit adder_busy;
      bit progress;

      progress = 0;
      for (int u = 0; u < UNITS; u++) begin
        best[u][0] = -1;
        best[u][1] = -1;
      end

      // pick the best ready operations of each unit
      foreach (candidates[x]) begin
        int id;
        int u;
        int slot;
        id = candidates[x];
        if (op_issue[id] >= 0) continue;
        kept.push_back(id);
        if (op_ready[id] > t) continue;
        u = op_unit[id];
        if (u == INTAKE || u == OUTPUT_PORT) continue;
        slot = port_slot(u);
        if (slot >= 0 && op_kind[id] != OP_WRITE && buffer_held[op_subnet[id]][slot] >= READ_BUFFER) continue;
        if (ranks_ahead(id, best[u][0])) begin
          best[u][1] = best[u][0];
          best[u][0] = id;
        end else if (capacity(u) > 1 && ranks_ahead(id, best[u][1])) begin
          best[u][1] = id;
        end
      end
      candidates = kept;
      for (int u = 0; u < UNITS; u++) begin
        for (int n = 0; n < capacity(u) && n < 2; n++) begin
          if (best[u][n] >= 0) chosen.push_back(best[u][n]);
        end
      end
      adder_busy = 0;
      foreach (chosen[x]) begin
        if (op_unit[chosen[x]] == ADDER) adder_busy = 1;
        if (op_kind[chosen[x]] == OP_Z_SEND || op_kind[chosen[x]] == OP_E_SEND) begin
          op_sequence[op_target[chosen[x]]] = send_count[op_subnet[chosen[x]]];
          send_count[op_subnet[chosen[x]]]++;
        end
        issue(chosen[x], t, candidates);
        progress = 1;
      end

      // intake: round robin over the partitions, each in its own order
      for (int n = 0; n < SUBNETS; n++) begin
        int s;
        int pick;
        s = (round_robin + n) % SUBNETS;
        pick = -1;
        foreach (candidates[x]) begin
          int id;
          id = candidates[x];
          if (op_issue[id] < 0 && op_unit[id] == INTAKE && op_subnet[id] == s && op_ready[id] <= t &&
              op_sequence[id] == intake_taken[s])
            pick = id;
        end
        if (pick < 0) continue;
        if (op_terms[op_target[pick]] > 0 && adder_busy) continue;
        if (op_terms[op_target[pick]] > 0) begin
          op_result[pick] = FMA_LATENCY + SCHUR_WRITE;
          unit_busy[ADDER]++;
          unit_user[ADDER][t] = pick;
        end else begin
          op_result[pick] = SCHUR_WRITE;
        end
        op_terms[op_target[pick]]++;
        intake_taken[s]++;
        issue(pick, t, candidates);
        round_robin = (s + 1) % SUBNETS;
        progress = 1;
        break;
      end

      // collector: whole partitions, in the order they complete
      if (collector_subnet < 0) begin
        int first;
        first = -1;
        for (int s = 0; s < SUBNETS; s++) begin
          int id;
          id = output_op[s][0];
          if (op_issue[id] >= 0 || op_pending[id] > 0 || op_ready[id] > t) continue;
          if (first < 0 || op_ready[id] < op_ready[output_op[first][0]]) first = s;
        end
        if (first >= 0) begin
          collector_subnet = first;
          collector_word = 0;
        end
      end
      if (collector_subnet >= 0) begin
        int id;
        id = output_op[collector_subnet][collector_word];
        if (op_pending[id] == 0 && op_ready[id] <= t) begin
          issue(id, t, candidates);
          last_cycle = t;
          progress = 1;
          collector_word++;
          if (collector_word == 8) collector_subnet = -1;
        end
      end

      issued = 0;
      for (int i = 0; i < op_total; i++) if (op_issue[i] >= 0) issued++;
      if (issued == op_total) break;
      idle = progress ? 0 : idle + 1;
      if (idle > 256) begin
        $display("SCHEDULE STUCK at cycle %0d with %0d of %0d operations issued", t, issued, op_total);
        last_cycle = -2;
        break;
      end
    end
  endfunction

  // Count one step for a link map and an event set, with the given lane count.
  function automatic step_count_t count_step(link_map_t links, event_set_t events, int lanes);
    step_count_t count;
    op_total = 0;
    edge_total = 0;
    lanes_used = lanes;
    for (int k = 0; k < LINKS; k++) begin
      for (int l = 0; l < LINKS; l++) entry_op[k][l] = -1;
      rhs_op[k] = -1;
    end

    // build the graph
    start_op = new_op(OP_START, NO_UNIT, -1, 0, 0, 0, 0);
    z_in_op = new_op(OP_Z_IN, NO_UNIT, -1, 0, 0, 0, SCHUR_READ);
    e_in_op = new_op(OP_E_IN, NO_UNIT, -1, 0, 0, 0, SCHUR_READ);
    depend(z_in_op, start_op, 0);
    depend(e_in_op, start_op, 0);
    for (int k = 0; k < LINKS; k++) broadcast_op[k] = new_op(OP_BROADCAST, LINK_PORT, -1, k, 0, 0, LINK_STAGES);
    for (int s = 0; s < SUBNETS; s++) build_subnet(s, events[s], links);
    build_schur(links);
    index_edges();
    rank_paths();

    // schedule
    run_schedule();
    count.solve_cycles = (last_cycle < 0) ? -1 : last_cycle + 1;
    for (int phase = 0; phase < PHASES; phase++) begin
      count.phase_first[phase] = -1;
      count.phase_last[phase] = -1;
    end
    for (int i = 0; i < op_total; i++) begin
      int phase;
      if (op_issue[i] < 0 || op_kind[i] == OP_START || op_unit[i] == NO_UNIT) continue;
      phase = kind_phase(op_kind[i]);
      if (count.phase_first[phase] < 0 || op_issue[i] < count.phase_first[phase])
        count.phase_first[phase] = op_issue[i];
      if (op_issue[i] + op_result[i] > count.phase_last[phase])
        count.phase_last[phase] = op_issue[i] + op_result[i];
    end
    return count;
  endfunction

  // maps and events of the reports
  function automatic link_t make_link(int from_subnet, int from_local, int to_subnet, int to_local);
    link_t link;
    link.enable = 1;
    link.from_node = 7'(from_subnet * 16 + from_local);
    link.to_node = 7'(to_subnet * 16 + to_local);
    return link;
  endfunction

  function automatic link_map_t ring_map();
    link_map_t links;
    for (int k = 0; k < LINKS; k++) links[k] = make_link(k, 8, (k + 1) % SUBNETS, 0);
    return links;
  endfunction

  // Subnetwork 0 holds boundary nodes 0, 2, ... for the first hub_nodes links. The other links
  // chain subnetworks 1 to 7 so that all eight stay enabled.
  function automatic link_map_t hub_map(int hub_nodes);
    link_map_t links;
    for (int k = 0; k < LINKS; k++) begin
      if (k < hub_nodes) links[k] = make_link(0, 2 * k, (k % 7) + 1, 4 + k / 7);
      else links[k] = make_link(k - hub_nodes + 1, 9, (k - hub_nodes + 1) % 7 + 1, 11);
    end
    return links;
  endfunction

  function automatic event_set_t switch_events(int p, int q);
    event_set_t events;
    for (int s = 0; s < SUBNETS; s++) begin
      events[s].valid = 1;
      events[s].ground = 0;
      events[s].p = 4'(p);
      events[s].q = 4'(q);
    end
    return events;
  endfunction

  // reports of the last count
  function automatic int subnet_done(int s);
    int last;
    last = -1;
    for (int i = 0; i < op_total; i++)
      if (op_subnet[i] == s && op_kind[i] == OP_V_SEND && op_issue[i] > last) last = op_issue[i];
    return last;
  endfunction

  function automatic int kind_count(int kind);
    int count;
    count = 0;
    for (int i = 0; i < op_total; i++) if (op_kind[i] == kind) count++;
    return count;
  endfunction

  function automatic void print_utilisation();
    int window;
    window = last_cycle + 1;
    $display("  %-8s %6s %6s %7s %7s %6s %6s %6s %5s %5s", "subnet", "lane", "busy", "of step", "active",
             "reads", "other", "up_", "buf", "done");
    for (int s = 0; s < SUBNETS; s++) begin
      int first;
      int last;
      int ops;
      first = -1;
      last = -1;
      ops = unit_busy[s * SUBNET_UNITS + LANE];
      for (int t = 0; t < window; t++) begin
        if (unit_user[s * SUBNET_UNITS + LANE][t] >= 0) begin
          if (first < 0) first = t;
          last = t;
        end
      end
      $display("  %-8d %6d %6d %6.1f%% %6.1f%% %6d %6d %6d %2d/%-2d %5d", s, ops,
               (ops + lanes_used - 1) / lanes_used, 100.0 * ops / (lanes_used * window),
               (last >= first && first >= 0) ? 100.0 * ops / (lanes_used * (last - first + 1)) : 0.0,
               unit_busy[s * SUBNET_UNITS + CURRENT_PORT], unit_busy[s * SUBNET_UNITS + OTHER_PORT],
               unit_busy[s * SUBNET_UNITS + UP_PORT], buffer_peak[s][0], buffer_peak[s][1], subnet_done(s));
    end
    begin
      int first;
      int last;
      first = -1;
      last = -1;
      for (int t = 0; t < window; t++) begin
        if (unit_user[SCHUR_LANE][t] >= 0) begin
          if (first < 0) first = t;
          last = t;
        end
      end
      $display("  Schur lane: %0d operations in cycles %0d to %0d, %.1f%% of that span, %.1f%% of the step",
               unit_busy[SCHUR_LANE], first, last, 100.0 * unit_busy[SCHUR_LANE] / (last - first + 1),
               100.0 * unit_busy[SCHUR_LANE] / window);
      $display("  Schur lane work: %0d factor, %0d forward, %0d scale, %0d backward operations",
               kind_count(OP_FACTOR), kind_count(OP_FORWARD), kind_count(OP_SCALE), kind_count(OP_BACKWARD));
      $display("  Schur intake: %0d words, intake adder %0d additions, output stream %0d words",
               unit_busy[INTAKE], unit_busy[ADDER], unit_busy[OUTPUT_PORT]);
    end
  endfunction

  // A pivot interval is set by the recurrence when the next pivot's last update waited only for the
  // reciprocal before it. Otherwise it waited for the earlier updates of its own entry on the lane.
  function automatic bit recurrence_bound(int k);
    int update;
    update = op_binding[pivot_op[k]];
    return update >= 0 && op_kind[update] == OP_FACTOR && op_binding[update] == pivot_op[k - 1] &&
           op_issue[update] == op_ready[update];
  endfunction

  function automatic int recurrence_misses();
    int misses;
    misses = 0;
    for (int k = 1; k < LINKS; k++)
      if (recurrence_bound(k) && op_issue[pivot_op[k]] - op_issue[pivot_op[k - 1]] > 12) misses++;
    return misses;
  endfunction

  function automatic void print_schur();
    string pivots;
    string causes;
    string currents;
    pivots = "";
    causes = "";
    currents = "";
    for (int k = 1; k < LINKS; k++) begin
      pivots = {pivots, $sformatf(" %0d", op_issue[pivot_op[k]] - op_issue[pivot_op[k - 1]])};
      causes = {causes, recurrence_bound(k) ? " R" : " L"};
    end
    for (int k = LINKS - 1; k >= 0; k--) currents = {currents, $sformatf(" %0d", op_issue[broadcast_op[k]])};
    $display("  first pivot reciprocal at %0d, intervals%s", op_issue[pivot_op[0]], pivots);
    $display("  interval set by (R) the 12-cycle recurrence or (L) earlier updates on the lane:%s", causes);
    $display("  link currents 7 to 0 broadcast at%s", currents);
  endfunction

  function automatic string place(int id);
    if (op_subnet[id] < 0 || op_unit[id] == INTAKE) return "top";
    return $sformatf("subnet %0d", op_subnet[id]);
  endfunction

  function automatic string reason(int id);
    if (op_issue[id] <= op_ready[id]) return "on its input";
    if (op_issue[id] > 0 && unit_user[op_unit[id]][op_issue[id] - 1] >= 0) return "after a busy unit";
    return "after a full read buffer or an order";
  endfunction

  // Walk back from the last output word. A wait for a busy unit continues at the operation that
  // held the unit in the cycle before, any other wait at the input that arrived last.
  function automatic void print_critical_path();
    int trail [$];
    int id;
    id = output_op[0][0];
    for (int s = 0; s < SUBNETS; s++)
      for (int m = 0; m < 8; m++)
        if (op_issue[output_op[s][m]] > op_issue[id]) id = output_op[s][m];
    while (id >= 0 && id != start_op) begin
      int next;
      trail.push_front(id);
      next = op_binding[id];
      if (op_issue[id] > op_ready[id] && op_unit[id] != NO_UNIT && op_issue[id] > 0) begin
        if (unit_user[op_unit[id]][op_issue[id] - 1] >= 0) next = unit_user[op_unit[id]][op_issue[id] - 1];
      end
      id = next;
    end
    begin
      int first;
      first = 0;
      for (int x = 1; x <= trail.size(); x++) begin
        if (x == trail.size() || op_kind[trail[x]] != op_kind[trail[first]] ||
            place(trail[x]) != place(trail[first])) begin
          int a;
          int b;
          a = trail[first];
          b = trail[x - 1];
          $display("  %5d to %5d  %-24s %-10s %-8s %s", op_issue[a], op_issue[b] + op_result[b],
                   kind_name(op_kind[a]), place(a),
                   (x - first > 1) ? $sformatf("x%0d", x - first) : $sformatf("[%0d,%0d]", op_row[a], op_col[a]),
                   reason(a));
          first = x;
        end
      end
    end
  endfunction

endpackage
