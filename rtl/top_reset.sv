// Reset structure of both clock domains

module top_reset
  import fiord_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  output logic core_async_rst_n,
  output logic core_rst_n,
  output logic [SUBNETS-1:0] subnet_rst_n,
  output logic apb_async_rst_n,
  output logic apb_rst_n
);

  // Release the top logic five edges after the synchronizer so that in_ready rises only once every partition is out of reset
  localparam int CORE_STAGES = 5;

  logic [CORE_STAGES-1:0] core_stage_q;

  // Synchronize both reset inputs
  fiord_reset_sync u_core_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_async_rst_n)
  );

  fiord_reset_sync u_apb_sync (
    .clk(pclk),
    .async_rst_n(presetn),
    .sync_rst_n(apb_async_rst_n)
  );

  // Pipeline the core reset
  always_ff @(posedge clk) begin
    if (!core_async_rst_n) begin
      core_stage_q <= '0;
    end else begin
      core_stage_q <= {core_stage_q[CORE_STAGES-2:0], 1'b1};
    end
  end

  assign core_rst_n = core_stage_q[CORE_STAGES-1];

  // Register one reset copy for each partition
  always_ff @(posedge clk) begin
    if (!core_async_rst_n) begin
      subnet_rst_n <= '0;
    end else begin
      subnet_rst_n <= {SUBNETS{core_stage_q[0]}};
    end
  end

  // Pipeline the APB reset
  always_ff @(posedge pclk) begin
    if (!apb_async_rst_n) begin
      apb_rst_n <= 1'b0;
    end else begin
      apb_rst_n <= 1'b1;
    end
  end

endmodule
