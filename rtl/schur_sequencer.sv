// Schur lane sequencer

module schur_sequencer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  launch,
  input  logic                  e_final,
  input  logic                  read_busy,
  input  logic [35:0]           entry_final,
  input  logic                  test_enable,
  output logic [5:0]            select_a,
  output logic [5:0]            select_b,
  output logic [5:0]            select_c,
  input  logic [31:0]           read_a,
  input  logic [31:0]           read_b,
  input  logic [31:0]           read_c,
  input  logic [31:0]           first_pivot,
  output logic                  lane_write,
  output logic [5:0]            lane_address,
  output logic [31:0]           lane_data,
  output logic                  recip_write,
  output logic [2:0]            recip_index,
  output logic [31:0]           recip_data,
  output logic                  link_valid,
  output logic [2:0]            link_index,
  output logic [31:0]           link_data,
  output logic                  done,
  output logic                  flag_pivot,
  output logic                  flag_non_finite
);

  localparam logic [5:0] RHS_BASE = 6'd36;
  localparam logic [5:0] READ_LANE = 6'd56;
  localparam logic [5:0] READ_RECIP = 6'd57;
  localparam logic [5:0] ISSUE_LANE = 6'd58;
  localparam logic [5:0] ISSUE_RECIP = 6'd59;
  localparam logic [5:0] MINUS_ZERO = 6'd60;

  // The whole lane stands still while an operand entry is not final or the intake holds
  // port c, so every forwarding distance of the program stays as it was scheduled.
  logic running;
  logic read_valid;
  logic [5:0] read_code_a;
  logic [5:0] read_code_b;
  logic [5:0] read_code_c;
  logic operand_waits;
  logic hold;
  logic lane_clk;

  always_comb begin
    operand_waits = 1'b0;
    for (int w = 0; w < 36; w++) begin
      if (!entry_final[w] && (read_code_a == 6'(w) || read_code_b == 6'(w) || read_code_c == 6'(w))) begin
        operand_waits = 1'b1;
      end
    end
  end

  assign hold = read_valid && (operand_waits || (read_busy && read_code_c < RHS_BASE + 6'd8));

  fiord_clock_gate u_gate (
    .clk(clk),
    .enable(!hold || clear || !rst_n),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  // fetch the program step
  logic [7:0] pc;
  logic [28:0] word;
  logic finished;
  logic fetch;

  schur_program u_program (
    .pc(pc),
    .finished(finished),
    .word(word)
  );

  // The program holds at its wait step until every e word has been added, because
  // forward substitution reads b from there on.
  assign fetch = running && !finished && !(word[27] && !e_final);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pc <= '0;
    end else if (clear) begin
      running <= 1'b0;
      pc <= '0;
    end else if (launch) begin
      running <= 1'b1;
      pc <= '0;
    end else if (fetch) begin
      pc <= pc + 8'd1;
    end else if (finished) begin
      running <= 1'b0;
    end
  end

  // read the operands
  logic read_negate;
  logic [5:0] read_destination;
  logic read_pivot;
  logic read_broadcast;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_code_a <= '0;
      read_code_b <= '0;
      read_code_c <= '0;
      read_negate <= 1'b0;
      read_destination <= '0;
      read_pivot <= 1'b0;
      read_broadcast <= 1'b0;
    end else begin
      read_valid <= fetch && word[28];
      read_code_a <= word[26:21];
      read_code_b <= word[20:15];
      read_code_c <= word[14:9];
      read_negate <= word[8];
      read_destination <= word[7:2];
      read_pivot <= word[1];
      read_broadcast <= word[0];
    end
  end

  assign select_a = read_code_a;
  assign select_b = read_code_b;
  assign select_c = read_code_c;

  // load the operand registers
  logic lane_out_valid;
  logic [31:0] lane_result;
  logic recip_out_valid;
  logic [31:0] recip_result;
  logic issue_valid;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic issue_lane_a;
  logic issue_lane_b;
  logic issue_recip_b;
  logic issue_lane_c;
  logic issue_negate;
  logic [5:0] issue_destination;
  logic issue_pivot;
  logic issue_broadcast;
  logic issue_waited;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      operand_a <= '0;
      operand_b <= '0;
      operand_c <= '0;
      issue_lane_a <= 1'b0;
      issue_lane_b <= 1'b0;
      issue_recip_b <= 1'b0;
      issue_lane_c <= 1'b0;
      issue_negate <= 1'b0;
      issue_destination <= '0;
      issue_pivot <= 1'b0;
      issue_broadcast <= 1'b0;
      issue_waited <= 1'b0;
    end else begin
      issue_valid <= read_valid;
      operand_a <= read_code_a == READ_LANE ? lane_result : read_a;
      if (read_code_b == READ_LANE) begin
        operand_b <= lane_result;
      end else if (read_code_b == READ_RECIP) begin
        operand_b <= recip_result;
      end else begin
        operand_b <= read_b;
      end
      if (read_code_c == READ_LANE) begin
        operand_c <= lane_result;
      end else if (read_code_c == MINUS_ZERO) begin
        operand_c <= fiord_pkg::FP_NEG_ZERO;
      end else begin
        operand_c <= read_c;
      end
      issue_lane_a <= read_code_a == ISSUE_LANE;
      issue_lane_b <= read_code_b == ISSUE_LANE;
      issue_recip_b <= read_code_b == ISSUE_RECIP;
      issue_lane_c <= read_code_c == ISSUE_LANE;
      issue_negate <= read_negate;
      issue_destination <= read_destination;
      issue_pivot <= read_pivot && read_valid;
      issue_broadcast <= read_broadcast && read_valid;
      issue_waited <= read_code_a == READ_LANE || read_code_a == ISSUE_LANE || read_code_c == READ_LANE || read_code_c == ISSUE_LANE;
    end
  end

  // forward results to the lane inputs
  logic [31:0] lane_a;
  logic [31:0] lane_b;
  logic [31:0] lane_c;

  always_comb begin
    lane_a = issue_lane_a ? lane_result : operand_a;
    lane_a[31] = lane_a[31] ^ issue_negate;
    if (issue_lane_b) begin
      lane_b = lane_result;
    end else if (issue_recip_b) begin
      lane_b = recip_result;
    end else begin
      lane_b = operand_b;
    end
    lane_c = issue_lane_c ? lane_result : operand_c;
  end

  fiord_fma u_lane (
    .clk(lane_clk),
    .rst_n(rst_n),
    .in_valid(issue_valid),
    .a(lane_a),
    .b(lane_b),
    .c(lane_c),
    .out_valid(lane_out_valid),
    .result(lane_result)
  );

  // track destinations through the lane
  logic [3:0] tag_valid;
  logic [3:0] tag_pivot;
  logic [3:0] tag_broadcast;
  logic [3:0] tag_waited;
  logic [3:0][5:0] tag_destination;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_pivot <= '0;
      tag_broadcast <= '0;
      tag_waited <= '0;
      tag_destination <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue_valid};
      tag_pivot <= {tag_pivot[2:0], issue_pivot};
      tag_broadcast <= {tag_broadcast[2:0], issue_broadcast};
      tag_waited <= {tag_waited[2:0], issue_waited};
      tag_destination <= {tag_destination[2:0], issue_destination};
    end
  end

  assign lane_write = tag_valid[3];
  assign lane_address = tag_destination[3];
  assign lane_data = lane_result;

  // start the pivot reciprocals
  logic launched;
  logic recip_go;
  logic [31:0] recip_x;
  logic pivot_waited;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      launched <= 1'b0;
      recip_go <= 1'b0;
      recip_x <= '0;
      pivot_waited <= 1'b0;
    end else begin
      launched <= launch;
      recip_go <= launched || (tag_valid[3] && tag_pivot[3]);
      if (launched) begin
        recip_x <= first_pivot;
        pivot_waited <= 1'b0;
      end else if (tag_valid[3] && tag_pivot[3]) begin
        recip_x <= lane_result;
        pivot_waited <= tag_waited[3];
      end
    end
  end

  // The reciprocal with its second stage split (latency 7): at 6 cycles that stage, an adder and a
  // multiplier deep, was the top's worst path after placement. The program forwards its result
  // at distances 7 and 8.
  fiord_recip #(
    .SPLIT_SECOND(1'b1)
  ) u_recip (
    .clk(lane_clk),
    .rst_n(rst_n),
    .in_valid(recip_go),
    .x(recip_x),
    .out_valid(recip_out_valid),
    .result(recip_result)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      recip_index <= '0;
    end else if (clear) begin
      recip_index <= '0;
    end else if (recip_out_valid) begin
      recip_index <= recip_index + 3'd1;
    end
  end

  assign recip_write = recip_out_valid;
  assign recip_data = recip_result;

  // broadcast the link currents
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_index <= '0;
      link_data <= '0;
      done <= 1'b0;
    end else begin
      link_valid <= tag_valid[3] && tag_broadcast[3];
      if (tag_valid[3] && tag_broadcast[3]) begin
        link_index <= 3'(tag_destination[3] - RHS_BASE);
        link_data <= lane_result;
      end
      done <= link_valid && link_index == 3'd0;
    end
  end

  // raise the step flags
  logic pivot_bad;
  logic current_bad;

  assign pivot_bad = recip_x[31] || recip_x[30:23] == 8'd0 || (recip_x[30:23] == 8'hFF && recip_x[22:0] != '0);
  assign current_bad = lane_result[30:23] == 8'hFF;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      flag_pivot <= 1'b0;
      flag_non_finite <= 1'b0;
    end else if (clear) begin
      flag_pivot <= 1'b0;
      flag_non_finite <= 1'b0;
    end else begin
      if (recip_go && pivot_bad) begin
        flag_pivot <= 1'b1;
      end
      if (tag_valid[3] && tag_broadcast[3] && current_bad) begin
        flag_non_finite <= 1'b1;
      end
    end
  end

  // count cycles between pivots
  logic [7:0] pivot_age;
  logic [3:0] pivot_count;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      pivot_age <= '0;
      pivot_count <= '0;
    end else if (clear) begin
      pivot_age <= '0;
      pivot_count <= '0;
    end else if (recip_go) begin
      pivot_age <= 8'd1;
      pivot_count <= pivot_count + 4'd1;
    end else if (pivot_age != 8'd0 && pivot_age != 8'hFF) begin
      pivot_age <= pivot_age + 8'd1;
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

  // A pivot whose fused multiply-add took no operand from a lane result just produced
  // waited only for the previous reciprocal, so it must follow within 12 cycles.
  pivot_spacing : assert property (@(posedge lane_clk) disable iff (!rst_n || !reset_seen)
    !(recip_go && pivot_count != 4'd0 && !pivot_waited) || pivot_age <= 8'd12);

  lane_latency : assert property (@(posedge lane_clk) disable iff (!rst_n || !reset_seen)
    lane_out_valid == tag_valid[3]);

endmodule
