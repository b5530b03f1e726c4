// Routing of partition result words

module top_up_router
  import fiord_pkg::*;
(
  input  logic [SUBNETS-1:0] head_valid,
  input  logic [SUBNETS-1:0][1:0] head_kind,
  output logic [SUBNETS-1:0] head_pop,

  output logic [SUBNETS-1:0] schur_valid,
  input  logic [SUBNETS-1:0] schur_ready,
  output logic [SUBNETS-1:0] voltage_valid,
  input  logic [SUBNETS-1:0] voltage_take,
  output logic [SUBNETS-1:0] read_valid
);

  logic [SUBNETS-1:0] is_schur;
  logic [SUBNETS-1:0] is_voltage;
  logic [SUBNETS-1:0] is_read;

  // Sort each word by its kind
  always_comb begin
    for (int s = 0; s < SUBNETS; s++) begin
      is_schur[s] = (head_kind[s] == UP_Z) | (head_kind[s] == UP_E);
      is_voltage[s] = head_kind[s] == UP_VOLTAGE;
      is_read[s] = head_kind[s] == UP_READ;
    end
  end

  assign schur_valid = head_valid & is_schur;
  assign voltage_valid = head_valid & is_voltage;
  assign read_valid = head_valid & is_read;

  // Drop read words at once, the register file takes the one it waits for
  assign head_pop = (schur_valid & schur_ready) | (voltage_valid & voltage_take) | read_valid;

endmodule
