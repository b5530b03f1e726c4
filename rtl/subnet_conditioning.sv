// Update conditioning, drift estimate and step flags

module subnet_conditioning (
  input  logic clk,
  input  logic rst_n,
  input  logic limits_write,
  input  logic [7:0] loss_limit_data,
  input  logic [31:0] drift_limit_data,
  input  logic commit,
  input  logic step_begin,
  input  logic check,
  input  logic [7:0] delta_g_exponent,
  input  logic [7:0] alpha_exponent,
  input  logic [7:0] den_exponent,
  input  logic non_finite,
  output logic singular,
  output logic [3:0] flags
);

  logic [7:0] loss_limit;
  logic [31:0] drift_limit;
  logic [31:0] drift;
  logic [9:0] term;
  logic [9:0] loss;
  logic [4:0] shift;
  logic [32:0] drift_sum;
  logic [31:0] drift_next;
  logic [3:0] events;

  assign flags = events;

  // zero, infinite or NaN denominator
  assign singular = den_exponent == 8'd0 || den_exponent == 8'd255;

  // count the cancelled bits in biased exponents
  always_comb begin
    logic [9:0] product_exponent;
    product_exponent = 10'(delta_g_exponent) + 10'(alpha_exponent);
    if (delta_g_exponent == 8'd0 || alpha_exponent == 8'd0 || product_exponent <= 10'd254) begin
      term = 10'd127;
    end else begin
      term = product_exponent - 10'd127;
    end
    if (term > 10'(den_exponent)) begin
      loss = term - 10'(den_exponent);
    end else begin
      loss = '0;
    end
    shift = (loss >= 10'd16) ? 5'd31 : 5'(2 * loss);
    drift_sum = 33'(drift) + (33'd1 << shift);
    drift_next = drift_sum[32] ? 32'hFFFF_FFFF : drift_sum[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_limit <= '0;
      drift_limit <= 32'h0002_8F5C;
      drift <= '0;
      events <= '0;
    end else begin
      if (limits_write) begin
        loss_limit <= loss_limit_data;
        drift_limit <= drift_limit_data;
      end
      if (commit) begin
        drift <= '0;
      end else if (check && !singular) begin
        drift <= drift_next;
      end
      if (step_begin) begin
        events <= '0;
      end else begin
        if (check && singular) begin
          events[0] <= 1'b1;
        end
        if (check && !singular && loss > 10'(loss_limit)) begin
          events[1] <= 1'b1;
        end
        if (check && !singular && drift_next > drift_limit) begin
          events[2] <= 1'b1;
        end
        if (non_finite) begin
          events[3] <= 1'b1;
        end
      end
    end
  end

endmodule
