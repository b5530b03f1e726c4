// Top that drives the partition's input flop straight from its own flop
module fiord_slv (clk, a, y);
  input clk;
  input a;
  output y;
  wire launch;
  wire back;
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(a), .QN(launch));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk), .D(back), .QN(y));
  fiord_subnet u_subnet_0 (.clk(clk), .d_in(launch), .q_out(back));
endmodule
