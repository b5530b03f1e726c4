// Reset case: input ready flop without reset

module xsim_unreset_ready (
  input  logic clk,
  input  logic rst_n,
  input  logic step_strobe,
  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic in_last,
  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic [5:0] out_index,
  output logic out_last,
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [359:0] scan_in,
  output logic [359:0] scan_out
);

  logic ready_q;

  // Clear ready when the frame's last word is taken and set it again after the strobe.
  // The reset term is missing, so ready keeps its unknown start value.
  always_ff @(posedge clk) begin
    if (in_valid && in_ready && in_last) begin
      ready_q <= 1'b0;
    end else if (step_strobe) begin
      ready_q <= 1'b1;
    end
  end

  assign in_ready = ready_q;

  // Answer every APB access in its first access cycle, with the ID or zero
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= apb_psel && !apb_penable;
      apb_prdata <= (apb_paddr == 16'h0000) ? 32'h4653_4C56 : 32'h0;
    end
  end

  assign apb_pslverr = 1'b0;

  // Offer no output words
  assign out_valid = 1'b0;
  assign out_data = '0;
  assign out_index = '0;
  assign out_last = 1'b0;
  assign scan_out = '0;

endmodule
