// Command distributor toward the partitions

module top_distributor
  import fiord_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic word_valid,
  input  logic [2:0] word_subnet,
  input  logic word_injection,
  input  logic [2:0] word_address,
  input  logic [63:0] word_data,

  input  logic limits_send,
  input  logic [7:0] loss_limit,
  input  logic [31:0] drift_limit,

  input  logic [SUBNETS-1:0] command_valid,
  output logic [SUBNETS-1:0] command_ready,
  input  logic [2:0] command_kind,
  input  logic [6:0] command_address,
  input  logic [SUBNETS-1:0][63:0] command_data,

  output logic [SUBNETS-1:0] dn_valid,
  output logic [SUBNETS-1:0][2:0] dn_kind,
  output logic [SUBNETS-1:0][6:0] dn_address,
  output logic [SUBNETS-1:0][63:0] dn_data
);

  logic frame_valid_q;
  logic [2:0] frame_subnet_q;
  logic frame_injection_q;
  logic [2:0] frame_address_q;
  logic [63:0] frame_data_q;
  logic [SUBNETS-1:0] frame_hit;

  // Register the frame word after its route from the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid_q <= 1'b0;
      frame_subnet_q <= '0;
      frame_injection_q <= 1'b0;
      frame_address_q <= '0;
      frame_data_q <= '0;
    end else begin
      frame_valid_q <= word_valid;
      frame_subnet_q <= word_subnet;
      frame_injection_q <= word_injection;
      frame_address_q <= word_address;
      frame_data_q <= word_data;
    end
  end

  // Select frame word, limits or host command for each partition
  always_comb begin
    for (int s = 0; s < SUBNETS; s++) begin
      frame_hit[s] = frame_valid_q & (frame_subnet_q == 3'(s));
      command_ready[s] = ~frame_hit[s] & ~limits_send;
      dn_valid[s] = frame_hit[s] | limits_send | command_valid[s];
      if (frame_hit[s]) begin
        dn_kind[s] = frame_injection_q ? DN_INJECTION : DN_EVENT;
        dn_address[s] = {4'b0, frame_address_q};
        dn_data[s] = frame_data_q;
      end else if (limits_send) begin
        dn_kind[s] = DN_LIMITS;
        dn_address[s] = '0;
        dn_data[s] = {drift_limit, 24'b0, loss_limit};
      end else begin
        dn_kind[s] = command_kind;
        dn_address[s] = command_address;
        dn_data[s] = command_data[s];
      end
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

  // Limits go out at a step start, when neither frame words nor host commands can be in flight
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !limits_send || (!frame_valid_q && command_valid == '0));

endmodule
