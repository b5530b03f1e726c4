// Schur link matrix and right-hand side

module schur_store (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  clear,
  input  logic [7:0]            link_enable,
  input  logic                  lane_write,
  input  logic [5:0]            lane_address,
  input  logic [31:0]           lane_data,
  input  logic                  intake_write,
  input  logic [5:0]            intake_address,
  input  logic [31:0]           intake_data,
  input  logic                  recip_write,
  input  logic [2:0]            recip_index,
  input  logic [31:0]           recip_data,
  input  logic [5:0]            select_a,
  input  logic [5:0]            select_b,
  input  logic [5:0]            select_c,
  input  logic [2:0]            select_rhs,
  output logic [31:0]           read_a,
  output logic [31:0]           read_b,
  output logic [31:0]           read_c,
  output logic [31:0]           read_rhs,
  output logic [31:0]           first_pivot
);

  // A[k,l] (k <= l) row by row at 0 to 35, b[k] at 36 to 43, lane temporaries at 44 to 48
  localparam int WORDS = 49;
  localparam int RHS_BASE = 36;
  localparam int TEMP_BASE = 44;

  logic [31:0] word [WORDS];
  logic [WORDS-1:0] diagonal;
  logic [2:0] diagonal_index [WORDS];

  // mark the diagonal words
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      diagonal[w] = 1'b0;
      diagonal_index[w] = 3'd0;
    end
    for (int k = 0; k < 8; k++) begin
      diagonal[k * 8 - k * (k - 1) / 2] = 1'b1;
      diagonal_index[k * 8 - k * (k - 1) / 2] = 3'(k);
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic lane_hit;
    logic intake_hit;
    logic recip_hit;
    logic clear_hit;
    logic enable;
    logic gated_clk;
    logic [31:0] initial_value;
    logic [31:0] next_value;
    logic [31:0] stored;

    // decode the writers
    assign lane_hit = lane_write && lane_address == 6'(w);
    assign intake_hit = intake_write && intake_address == 6'(w) && w < TEMP_BASE;
    assign recip_hit = recip_write && diagonal[w] && recip_index == diagonal_index[w];
    assign clear_hit = clear && w < TEMP_BASE;
    assign enable = lane_hit || intake_hit || recip_hit || clear_hit || !rst_n;

    // disabled links start with a unit pivot
    assign initial_value = (diagonal[w] && !link_enable[diagonal_index[w]]) ? fiord_pkg::FP_ONE : fiord_pkg::FP_POS_ZERO;

    always_comb begin
      if (clear_hit) begin
        next_value = initial_value;
      end else if (recip_hit) begin
        next_value = recip_data;
      end else if (intake_hit) begin
        next_value = intake_data;
      end else begin
        next_value = lane_data;
      end
    end

    fiord_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= next_value;
      end
    end

    assign word[w] = stored;
  end

  // read port a over the matrix and temporaries
  always_comb begin
    read_a = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (w < RHS_BASE || w >= TEMP_BASE) begin
        read_a = read_a | (word[w] & {32{select_a == 6'(w)}});
      end
    end
  end

  // read ports b and c over the matrix and right-hand side
  always_comb begin
    read_b = '0;
    read_c = '0;
    for (int w = 0; w < TEMP_BASE; w++) begin
      read_b = read_b | (word[w] & {32{select_b == 6'(w)}});
      read_c = read_c | (word[w] & {32{select_c == 6'(w)}});
    end
  end

  // read b for the intake
  assign read_rhs = word[RHS_BASE + 32'(select_rhs)];

  assign first_pivot = word[0];

endmodule
