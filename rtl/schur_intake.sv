// Schur intake of Z and e words

module schur_intake (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  clear,
  input  logic                  active,
  input  logic [7:0]            link_enable,
  input  logic [7:0][6:0]       link_from,
  input  logic [7:0][6:0]       link_to,
  input  logic [7:0][31:0]      link_resistance,
  input  logic [7:0]            z_valid,
  output logic [7:0]            z_ready,
  input  logic [7:0][1:0]       z_kind,
  input  logic [7:0][5:0]       z_index,
  input  logic [7:0][31:0]      z_data,
  output logic [5:0]            read_address,
  input  logic [31:0]           read_data,
  output logic [2:0]            rhs_address,
  input  logic [31:0]           rhs_data,
  output logic                  write_enable,
  output logic [5:0]            write_address,
  output logic [31:0]           write_data,
  output logic                  read_busy,
  output logic [35:0]           entry_final,
  output logic                  e_final
);

  localparam logic [5:0] RHS_BASE = 6'd36;
  localparam int ENTRIES = 44;

  // count the expected e words from the link map
  logic [4:0] e_total;
  logic [4:0] e_expected;

  always_comb begin
    e_total = '0;
    for (int k = 0; k < 8; k++) begin
      if (link_enable[k]) begin
        e_total = e_total + 5'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_expected <= '0;
    end else if (clear) begin
      e_expected <= e_total;
    end
  end

  // count the terms of each matrix entry, at most two
  logic [35:0] single_term;
  logic [35:0] no_term;

  always_comb begin
    single_term = '0;
    no_term = '0;
    for (int k = 0; k < 8; k++) begin
      no_term[row_base(3'(k))] = !link_enable[k];
      for (int l = k + 1; l < 8; l++) begin
        logic [2:0] shared;
        logic [6:0] from_k;
        logic [6:0] to_k;
        logic [6:0] from_l;
        logic [6:0] to_l;
        from_k = link_from[k];
        to_k = link_to[k];
        from_l = link_from[l];
        to_l = link_to[l];
        shared = 3'(from_k[6:4] == from_l[6:4]) + 3'(from_k[6:4] == to_l[6:4])
                 + 3'(to_k[6:4] == from_l[6:4]) + 3'(to_k[6:4] == to_l[6:4]);
        no_term[row_base(3'(k)) + 6'(l - k)] = !(link_enable[k] && link_enable[l]) || shared == 3'd0;
        single_term[row_base(3'(k)) + 6'(l - k)] = link_enable[k] && link_enable[l] && shared == 3'd1;
      end
    end
  end

  // find the entry of each arriving word
  logic [7:0][5:0] arrival_address;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [5:0] index;
      index = z_index[s];
      if (z_kind[s] == fiord_pkg::UP_E) begin
        arrival_address[s] = RHS_BASE + 6'(index[2:0]);
      end else begin
        arrival_address[s] = row_base(index[5:3]) + 6'(index[2:0]) - 6'(index[5:3]);
      end
    end
  end

  // hold one word per stream
  logic [7:0] full;
  logic [7:0] grant;
  logic [7:0] take;
  logic [7:0][5:0] buffer_address;
  logic [7:0][31:0] buffer_data;

  assign z_ready = {8{active}} & (~full | grant);
  assign take = z_valid & z_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= take | (full & ~grant);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_buffer
    logic gated_clk;
    logic [5:0] address;
    logic [31:0] data;

    fiord_clock_gate u_gate (
      .clk(clk),
      .enable(take[s] || !rst_n),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        address <= '0;
        data <= '0;
      end else begin
        address <= arrival_address[s];
        data <= z_data[s];
      end
    end

    assign buffer_address[s] = address;
    assign buffer_data[s] = data;
  end

  // entry stage
  logic entry_valid;
  logic entry_first;
  logic [5:0] entry_address;
  logic [31:0] entry_data;
  logic entry_advance;
  logic entry_free;

  // sum stage
  logic sum_valid;
  logic sum_first;
  logic [5:0] sum_address;
  logic [31:0] sum_data;
  logic [31:0] sum_operand;

  // adder pipeline tags
  logic [3:0] tag_valid;
  logic [3:0] tag_resistance;
  logic [3:0][5:0] tag_address;
  logic lands_final;
  logic lands_sum;

  assign lands_final = tag_valid[2] && !tag_resistance[2];
  assign lands_sum = tag_valid[2] && tag_resistance[2];

  // A first term is written from the sum stage, so it waits while a result lands there.
  // A second term waits while a diagonal sum returns to the adder for its resistance.
  assign entry_advance = entry_valid && (entry_first ? !lands_final : !lands_sum);
  assign entry_free = !entry_valid || entry_advance;

  // grant one full buffer, round robin
  logic [2:0] last_grant;
  logic [2:0] grant_index;
  logic grant_any;

  always_comb begin
    grant = '0;
    grant_index = '0;
    grant_any = 1'b0;
    for (int offset = 1; offset <= 8; offset++) begin
      if (!grant_any && full[3'(last_grant + 3'(offset))] && entry_free) begin
        grant_any = 1'b1;
        grant_index = 3'(last_grant + 3'(offset));
      end
    end
    if (grant_any) begin
      grant[grant_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (grant_any) begin
      last_grant <= grant_index;
    end
  end

  // flag the entries that hold a first term
  logic [ENTRIES-1:0] seen;
  logic [5:0] granted_address;

  assign granted_address = buffer_address[grant_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= '0;
    end else if (clear) begin
      seen <= '0;
    end else if (grant_any) begin
      seen[granted_address] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_address <= '0;
      entry_data <= '0;
    end else begin
      if (entry_free) begin
        entry_valid <= grant_any;
      end
      if (grant_any) begin
        entry_first <= !seen[granted_address];
        entry_address <= granted_address;
        entry_data <= buffer_data[grant_index];
      end
    end
  end

  // read the first term, or take it from the sum stage that writes it now
  logic entry_rhs;
  logic [31:0] stored_term;

  assign entry_rhs = entry_address >= RHS_BASE;
  assign read_address = entry_address;
  assign rhs_address = 3'(entry_address - RHS_BASE);
  assign stored_term = entry_rhs ? rhs_data : read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_address <= '0;
      sum_data <= '0;
      sum_operand <= '0;
    end else begin
      sum_valid <= entry_advance;
      if (entry_advance) begin
        sum_first <= entry_first;
        sum_address <= entry_address;
        sum_data <= entry_data;
        if (sum_valid && sum_first && sum_address == entry_address) begin
          sum_operand <= sum_data;
        end else begin
          sum_operand <= stored_term;
        end
      end
    end
  end

  // intake adder: add(a, b) = fma(a, 1, b)
  logic adder_in_valid;
  logic [31:0] adder_a;
  logic [31:0] adder_c;
  logic adder_out_valid;
  logic [31:0] adder_result;
  logic recirculate;
  logic [31:0] recirculate_resistance;

  // Decide the recirculation and read its resistance a cycle early, from tag stage 2, so that the
  // decode and the link multiplexer stay out of the adder's first stage. The tag pipeline shifts
  // every cycle, so stage 2 now is stage 3 next cycle, and the link resistances change only while
  // the solver is stopped, so the early read equals the late one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recirculate <= 1'b0;
      recirculate_resistance <= '0;
    end else begin
      recirculate <= tag_valid[2] && tag_resistance[2];
      recirculate_resistance <= link_resistance[diagonal_link(tag_address[2])];
    end
  end

  assign adder_in_valid = recirculate || (sum_valid && !sum_first);
  assign adder_a = recirculate ? adder_result : sum_data;
  assign adder_c = recirculate ? recirculate_resistance : sum_operand;

  fiord_fma u_adder (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(adder_in_valid),
    .a(adder_a),
    .b(fiord_pkg::FP_ONE),
    .c(adder_c),
    .out_valid(adder_out_valid),
    .result(adder_result)
  );

  // send diagonal sums round once more for the resistance
  logic sum_diagonal;

  assign sum_diagonal = is_diagonal(sum_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_resistance <= '0;
      tag_address <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], adder_in_valid};
      tag_resistance <= {tag_resistance[2:0], !recirculate && sum_diagonal};
      tag_address <= {tag_address[2:0], recirculate ? tag_address[3] : sum_address};
    end
  end

  // write a first term or a final sum
  assign write_enable = (sum_valid && sum_first) || (tag_valid[3] && !tag_resistance[3]);
  assign write_address = (sum_valid && sum_first) ? sum_address : tag_address[3];
  assign write_data = (sum_valid && sum_first) ? sum_data : adder_result;

  // The intake's first-term read has port c in this cycle, and the lane waits.
  assign read_busy = entry_advance && !entry_first && !entry_rhs;

  // mark each matrix entry whose last term or resistance is written
  logic [35:0] single;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single <= '0;
      entry_final <= '0;
    end else if (clear) begin
      single <= single_term;
      entry_final <= no_term;
    end else begin
      if (sum_valid && sum_first && sum_address < RHS_BASE && single[sum_address]) begin
        entry_final[sum_address] <= 1'b1;
      end
      if (tag_valid[3] && !tag_resistance[3] && tag_address[3] < RHS_BASE) begin
        entry_final[tag_address[3]] <= 1'b1;
      end
    end
  end

  // count e words and watch for the last write
  logic [4:0] e_count;
  logic e_pending;

  always_comb begin
    e_pending = (entry_valid && entry_address >= RHS_BASE) || (sum_valid && sum_address >= RHS_BASE);
    for (int t = 0; t < 4; t++) begin
      e_pending = e_pending || (tag_valid[t] && tag_address[t] >= RHS_BASE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_count <= '0;
      e_final <= 1'b0;
    end else if (clear) begin
      e_count <= '0;
      e_final <= 1'b0;
    end else begin
      if (grant_any && granted_address >= RHS_BASE) begin
        e_count <= e_count + 5'd1;
      end
      e_final <= active && e_count == e_expected && !e_pending;
    end
  end

  // The assertions below judge state only once the reset has acted. From a random start the
  // registered reset keeps its start value until the first edge, so its low level alone does
  // not cover that edge. Only the assertions read this flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  adder_latency : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    adder_out_valid == tag_valid[3]);

  function automatic logic [5:0] row_base(input logic [2:0] row);
    case (row)
      3'd0: row_base = 6'd0;
      3'd1: row_base = 6'd8;
      3'd2: row_base = 6'd15;
      3'd3: row_base = 6'd21;
      3'd4: row_base = 6'd26;
      3'd5: row_base = 6'd30;
      3'd6: row_base = 6'd33;
      default: row_base = 6'd35;
    endcase
  endfunction

  function automatic logic is_diagonal(input logic [5:0] address);
    case (address)
      6'd0, 6'd8, 6'd15, 6'd21, 6'd26, 6'd30, 6'd33, 6'd35: is_diagonal = 1'b1;
      default: is_diagonal = 1'b0;
    endcase
  endfunction

  function automatic logic [2:0] diagonal_link(input logic [5:0] address);
    case (address)
      6'd8: diagonal_link = 3'd1;
      6'd15: diagonal_link = 3'd2;
      6'd21: diagonal_link = 3'd3;
      6'd26: diagonal_link = 3'd4;
      6'd30: diagonal_link = 3'd5;
      6'd33: diagonal_link = 3'd6;
      6'd35: diagonal_link = 3'd7;
      default: diagonal_link = 3'd0;
    endcase
  endfunction

endmodule
