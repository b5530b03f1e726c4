// Operand multiplexers, FMA lanes and reciprocal

module subnet_lanes
  import fiord_pkg::*;
  import subnet_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic beat_phase,
  input  lane_op_t [1:0] slots,
  input  logic beat_valid,
  input  logic [2:0] capture,
  input  logic capture_half,
  input  logic recip,
  input  logic [63:0] read_word,
  input  logic ground,
  input  logic [31:0] delta_g,
  input  logic [15:0][31:0] c_entries,
  input  logic [15:0][31:0] d_entries,
  input  logic [15:0][31:0] w_entries,
  input  logic [15:0][31:0] v_entries,
  input  logic [15:0][31:0] j_entries,
  output lane_result_t [LANES-1:0] results,
  output logic [7:0] alpha_exponent,
  output logic [7:0] den_exponent
);

  logic [31:0] h_pp;
  logic [31:0] h_pq;
  logic [31:0] h_qq;
  logic [63:0] hold;
  logic [31:0] t_value;
  logic [31:0] alpha_sum;
  logic [31:0] alpha;
  logic [31:0] den;
  logic [31:0] r_value;
  logic [31:0] beta;
  logic [31:0] cj;
  logic recip_valid;
  logic [31:0] recip_in;
  logic recip_done;
  logic [31:0] recip_out;

  assign alpha = ground ? h_pp : alpha_sum;
  assign alpha_exponent = alpha[30:23];
  assign den_exponent = den[30:23];

  function automatic logic [31:0] half(input logic [63:0] word, input logic upper);
    return upper ? word[63:32] : word[31:0];
  endfunction

  // capture scalars and the held word once per beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_pp <= '0;
      h_pq <= '0;
      h_qq <= '0;
      hold <= '0;
    end else if (beat_valid && !beat_phase) begin
      case (capture)
        CAP_HPP: h_pp <= half(read_word, capture_half);
        CAP_HPQ: h_pq <= half(read_word, capture_half);
        CAP_HQQ: h_qq <= half(read_word, capture_half);
        CAP_HOLD: hold <= read_word;
        default: ;
      endcase
    end
  end

  // start the reciprocal of the denominator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_valid <= 1'b0;
      recip_in <= '0;
    end else begin
      recip_valid <= beat_valid && !beat_phase && recip;
      if (beat_valid && !beat_phase && recip) begin
        recip_in <= den;
      end
    end
  end

  fiord_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(recip_valid),
    .x(recip_in),
    .out_valid(recip_done),
    .result(recip_out)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane_op_t op;
    logic [31:0] a_mux;
    logic [31:0] b_mux;
    logic [31:0] c_mux;
    logic issue_valid;
    logic [31:0] issue_a;
    logic [31:0] issue_b;
    logic [31:0] issue_c;
    lane_result_t [4:0] tag;
    lane_result_t issue_tag;
    logic fma_valid;
    logic [31:0] fma_result;

    assign op = (LANES == 2) ? slots[l] : slots[beat_phase];

    // select the operands
    always_comb begin
      case (op.a_src)
        A_J: a_mux = j_entries[op.a_idx];
        A_D: a_mux = d_entries[op.a_idx];
        A_HPQ: a_mux = h_pq;
        A_HQQ: a_mux = h_qq;
        A_DG: a_mux = delta_g;
        A_BETA: a_mux = beta;
        default: a_mux = op.imm;
      endcase
      a_mux[31] = a_mux[31] ^ op.a_neg;
      case (op.b_src)
        B_C: b_mux = c_entries[op.b_idx];
        B_RD: b_mux = half(read_word, op.b_idx[0]);
        B_ALPHA: b_mux = alpha;
        B_R: b_mux = r_value;
        B_CJ: b_mux = cj;
        B_ONE: b_mux = FP_ONE;
        default: b_mux = op.imm;
      endcase
      case (op.c_src)
        C_W: c_mux = w_entries[op.c_idx];
        C_V: c_mux = v_entries[op.c_idx];
        C_RD: c_mux = half(read_word, op.c_idx[0]);
        C_HOLD: c_mux = half(hold, op.c_idx[0]);
        C_HPP: c_mux = h_pp;
        C_T: c_mux = t_value;
        C_CJ: c_mux = cj;
        C_ONE: c_mux = FP_ONE;
        default: c_mux = FP_NEG_ZERO;
      endcase
    end

    // the sign change of the result travels in the value field
    always_comb begin
      issue_tag.valid = beat_valid && op.valid;
      issue_tag.dst = op.dst;
      issue_tag.dst_idx = op.dst_idx;
      issue_tag.dst_kind = op.dst_kind;
      issue_tag.value = {op.dst_neg, 31'b0};
    end

    // register the operands next to the lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_valid <= 1'b0;
        issue_a <= '0;
        issue_b <= '0;
        issue_c <= '0;
        tag[0] <= '0;
      end else begin
        issue_valid <= beat_valid && op.valid;
        issue_a <= a_mux;
        issue_b <= b_mux;
        issue_c <= c_mux;
        tag[0] <= issue_tag;
      end
    end

    fiord_fma u_fma (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(issue_valid),
      .a(issue_a),
      .b(issue_b),
      .c(issue_c),
      .out_valid(fma_valid),
      .result(fma_result)
    );

    // carry the destination beside the lane
    for (genvar s = 1; s < 5; s++) begin : g_tag
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          tag[s] <= '0;
        end else begin
          tag[s] <= tag[s-1];
        end
      end
    end

    always_comb begin
      lane_result_t result;
      result = tag[4];
      result.valid = tag[4].valid && fma_valid;
      result.value = fma_result ^ tag[4].value;
      results[l] = result;
    end
  end

  // write back scalar results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_value <= '0;
      alpha_sum <= '0;
      den <= '0;
      beta <= '0;
      cj <= '0;
      r_value <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (results[l].valid) begin
          case (results[l].dst)
            DST_T: t_value <= results[l].value;
            DST_ALPHA: alpha_sum <= results[l].value;
            DST_DEN: den <= results[l].value;
            DST_BETA: beta <= results[l].value;
            DST_CJ: cj <= results[l].value;
            default: ;
          endcase
        end
      end
      if (recip_done) begin
        r_value <= recip_out;
      end
    end
  end

endmodule
