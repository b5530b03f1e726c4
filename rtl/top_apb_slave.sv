// APB slave

module top_apb_slave (
  input  logic pclk,
  input  logic rst_n,
  input  logic async_rst_n,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  // Byte offsets within a register are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic access_request,
  output logic [15:2] access_address,
  output logic access_write,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata,
  input  logic access_error,
  input  logic core_ready
);

  // Start an access in its access phase
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      access_request <= 1'b0;
    end else if (access_done) begin
      access_request <= 1'b0;
    end else if (apb_psel && apb_penable) begin
      access_request <= 1'b1;
    end
  end

  // The bus holds address and data for the whole transfer
  assign access_address = apb_paddr[15:2];
  assign access_write = apb_pwrite;
  assign access_wdata = apb_pwdata;

  // End the transfer in the cycle of the done pulse. The error also follows the
  // synchronized core reset, so an access that ends four or more pclk cycles
  // after rst_n falls always ends as an error.
  assign apb_pready = access_done & async_rst_n;
  assign apb_prdata = access_rdata;
  assign apb_pslverr = access_error | !core_ready;

endmodule
