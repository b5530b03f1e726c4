// Sixteen-entry register bank

module subnet_regfile (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic write_0,
  input  logic [3:0] index_0,
  input  logic [31:0] data_0,
  input  logic write_1,
  input  logic [3:0] index_1,
  input  logic [31:0] data_1,
  output logic [15:0][31:0] entries
);

  logic gated_clk;

  // open the bank clock for writes and for the reset
  fiord_clock_gate u_gate (
    .clk(clk),
    .enable(write_0 | write_1 | !rst_n),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      entries <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (write_1 && index_1 == 4'(i)) begin
          entries[i] <= data_1;
        end else if (write_0 && index_0 == 4'(i)) begin
          entries[i] <= data_0;
        end
      end
    end
  end

endmodule
