// Injection staging and active banks

module subnet_injections (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic stage_write,
  input  logic [2:0] stage_word,
  input  logic [63:0] stage_data,
  input  logic activate,
  output logic [15:0][31:0] active
);

  logic [15:0][31:0] staged;
  logic stage_clk;
  logic active_clk;

  fiord_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_write | !rst_n),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  fiord_clock_gate u_active_gate (
    .clk(clk),
    .enable(activate | !rst_n),
    .test_enable(test_enable),
    .gated_clk(active_clk)
  );

  // stage one word of two nodes
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      staged <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        if (stage_write && stage_word == 3'(m)) begin
          staged[2*m] <= stage_data[31:0];
          staged[2*m+1] <= stage_data[63:32];
        end
      end
    end
  end

  // copy the staged set at step start
  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active <= '0;
    end else if (activate) begin
      active <= staged;
    end
  end

endmodule
