// FP32 fused multiply-add
module fiord_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result
);

  // The sum is formed in a 75-bit window. The product occupies bits 47:0 and
  // the addend's significand starts at bits 73:50, shifted right by the
  // exponent difference. Bit 74 carries the sign of the difference.
  localparam int WINDOW = 75;
  localparam int GUARD = 24;

  // Classify the operands
  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic infinite_a;
  logic infinite_b;
  logic infinite_c;
  logic nan_a;
  logic nan_b;
  logic nan_c;
  logic product_sign;
  logic product_zero;
  logic product_infinite;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign zero_c = c[30:23] == 8'd0;
  assign infinite_a = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign infinite_b = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign infinite_c = (c[30:23] == 8'hFF) && (c[22:0] == 23'd0);
  assign nan_a = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign nan_c = (c[30:23] == 8'hFF) && (c[22:0] != 23'd0);
  assign product_sign = a[31] ^ b[31];
  assign product_zero = zero_a | zero_b;
  assign product_infinite = infinite_a | infinite_b;

  // Decide the special results
  logic invalid;
  logic infinite;
  logic infinite_sign;
  logic zero_sign;

  assign invalid = nan_a | nan_b | nan_c
                 | (infinite_a & zero_b) | (zero_a & infinite_b)
                 | (product_infinite & infinite_c & (product_sign ^ c[31]));
  assign infinite = product_infinite | infinite_c;
  assign infinite_sign = product_infinite ? product_sign : c[31];
  assign zero_sign = product_zero & zero_c & product_sign & c[31];

  // Compare the exponents
  logic signed [9:0] product_exponent;
  logic signed [9:0] difference;
  logic addend_dominant;
  logic [6:0] shift;
  logic signed [9:0] exponent;

  assign product_exponent = $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd100;
  assign difference = product_exponent - $signed({2'b00, c[30:23]});

  // When the product stays below a quarter of the addend's last place, the
  // addend is not shifted and the exponent is taken from it. The rounding then
  // returns the addend exactly. A zero product goes the same way.
  assign addend_dominant = product_zero | ((difference < 0) & ~zero_c);
  assign shift = addend_dominant ? 7'd0
               : (difference > 10'sd97) ? 7'd97
               : difference[6:0];
  assign exponent = addend_dominant ? $signed({2'b00, c[30:23]}) : product_exponent;

  // Align the addend
  logic [23:0] significand_c;
  logic [WINDOW-1+GUARD-1:0] aligned;
  logic subtract;
  logic sticky;
  logic [WINDOW-1:0] addend;

  assign significand_c = {~zero_c, c[22:0]} & {24{~zero_c}};
  assign aligned = {significand_c, {(WINDOW - 1){1'b0}}} >> shift;
  assign sticky = |aligned[GUARD-1:0];
  assign subtract = (product_sign ^ c[31]) & ~zero_c;
  assign addend = {subtract, aligned[WINDOW-2+GUARD:GUARD] ^ {(WINDOW - 1){subtract}}};

  // Multiply and add in carry-save form
  logic [23:0] significand_a;
  logic [WINDOW-1:0] partial_sum;
  logic [WINDOW-1:0] partial_carry;

  assign significand_a = {1'b1, a[22:0]} & {24{~product_zero}};

  fiord_fma_multiplier #(
    .A_WIDTH(24),
    .A_SIGNED(1'b0),
    .B_WIDTH(24),
    .WIDTH(WINDOW)
  ) product_array (
    .multiplicand(significand_a),
    .multiplier({1'b1, b[22:0]}),
    .addend(addend),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  // Register the first stage
  logic valid_1;
  logic [WINDOW-1:0] sum_1;
  logic [WINDOW-1:0] carry_1;
  logic subtract_1;
  logic sticky_1;
  logic product_sign_1;
  logic addend_sign_1;
  logic signed [9:0] exponent_1;
  logic invalid_1;
  logic infinite_1;
  logic infinite_sign_1;
  logic zero_sign_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      sum_1 <= '0;
      carry_1 <= '0;
      subtract_1 <= 1'b0;
      sticky_1 <= 1'b0;
      product_sign_1 <= 1'b0;
      addend_sign_1 <= 1'b0;
      exponent_1 <= '0;
      invalid_1 <= 1'b0;
      infinite_1 <= 1'b0;
      infinite_sign_1 <= 1'b0;
      zero_sign_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      sum_1 <= partial_sum;
      carry_1 <= partial_carry;
      subtract_1 <= subtract;
      sticky_1 <= sticky;
      product_sign_1 <= product_sign;
      addend_sign_1 <= c[31];
      exponent_1 <= exponent;
      invalid_1 <= invalid;
      infinite_1 <= infinite;
      infinite_sign_1 <= infinite_sign;
      zero_sign_1 <= zero_sign;
    end
  end

  // Resolve the sum
  logic [WINDOW-1:0] total;
  logic [WINDOW-1:0] total_plus_one;
  logic unused_total_sign;
  logic carry_in;
  logic negative;
  logic [WINDOW-2:0] magnitude;

  fiord_fma_adder #(
    .WIDTH(WINDOW)
  ) adder (
    .a(sum_1),
    .b(carry_1),
    .sum(total),
    .sum_plus_one(total_plus_one)
  );

  // Take the magnitude. A subtraction adds one unless sticky bits were
  // shifted out, and only then can it turn negative, so the one's complement
  // of the sum without the one is the magnitude.
  assign unused_total_sign = total[WINDOW-1];
  assign carry_in = subtract_1 & ~sticky_1;
  assign negative = carry_in & total_plus_one[WINDOW-1];
  assign magnitude = negative ? ~total[WINDOW-2:0]
                   : carry_in ? total_plus_one[WINDOW-2:0]
                   : total[WINDOW-2:0];

  // Register the second stage
  logic valid_2;
  logic [WINDOW-2:0] magnitude_2;
  logic sign_2;
  logic sticky_2;
  logic signed [9:0] exponent_2;
  logic invalid_2;
  logic infinite_2;
  logic infinite_sign_2;
  logic zero_sign_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      magnitude_2 <= '0;
      sign_2 <= 1'b0;
      sticky_2 <= 1'b0;
      exponent_2 <= '0;
      invalid_2 <= 1'b0;
      infinite_2 <= 1'b0;
      infinite_sign_2 <= 1'b0;
      zero_sign_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      magnitude_2 <= magnitude;
      sign_2 <= negative ? addend_sign_1 : product_sign_1;
      sticky_2 <= sticky_1;
      exponent_2 <= exponent_1;
      invalid_2 <= invalid_1;
      infinite_2 <= infinite_1;
      infinite_sign_2 <= infinite_sign_1;
      zero_sign_2 <= zero_sign_1;
    end
  end

  // Normalize
  logic [WINDOW-2:0] normalized;
  logic [6:0] leading_zeros;
  logic exact_zero;

  fiord_fma_normalizer #(
    .WIDTH(WINDOW - 1)
  ) normalizer (
    .value(magnitude_2),
    .normalized(normalized),
    .count(leading_zeros),
    .zero(exact_zero)
  );

  // Register the third stage
  logic valid_3;
  logic [22:0] fraction_3;
  logic round_3;
  logic sticky_3;
  logic sign_3;
  logic signed [9:0] exponent_3;
  logic exact_zero_3;
  logic invalid_3;
  logic infinite_3;
  logic infinite_sign_3;
  logic zero_sign_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      fraction_3 <= '0;
      round_3 <= 1'b0;
      sticky_3 <= 1'b0;
      sign_3 <= 1'b0;
      exponent_3 <= '0;
      exact_zero_3 <= 1'b0;
      invalid_3 <= 1'b0;
      infinite_3 <= 1'b0;
      infinite_sign_3 <= 1'b0;
      zero_sign_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      fraction_3 <= normalized[WINDOW-3:WINDOW-25];
      round_3 <= normalized[WINDOW-26];
      sticky_3 <= (|normalized[WINDOW-27:0]) | sticky_2;
      sign_3 <= sign_2;
      exponent_3 <= exponent_2 - $signed({3'b000, leading_zeros});
      exact_zero_3 <= exact_zero;
      invalid_3 <= invalid_2;
      infinite_3 <= infinite_2;
      infinite_sign_3 <= infinite_sign_2;
      zero_sign_3 <= zero_sign_2;
    end
  end

  // Round to nearest even
  logic increment;
  logic [23:0] rounded;
  logic signed [9:0] final_exponent;

  assign increment = round_3 & (sticky_3 | fraction_3[0]);
  assign rounded = {1'b0, fraction_3} + {23'd0, increment};
  assign final_exponent = exponent_3 + $signed({9'd0, rounded[23]});

  // Select the result
  logic [31:0] packed_result;

  always_comb begin
    if (invalid_3) begin
      packed_result = 32'h7FC0_0000;
    end else if (infinite_3) begin
      packed_result = {infinite_sign_3, 8'hFF, 23'd0};
    end else if (exact_zero_3) begin
      packed_result = {zero_sign_3, 31'd0};
    end else if (final_exponent <= 0) begin
      packed_result = {sign_3, 31'd0};
    end else if (final_exponent >= 10'sd255) begin
      packed_result = {sign_3, 8'hFF, 23'd0};
    end else begin
      packed_result = {sign_3, final_exponent[7:0], rounded[22:0]};
    end
  end

  // Register the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      result <= '0;
    end else begin
      out_valid <= valid_3;
      result <= packed_result;
    end
  end

endmodule
