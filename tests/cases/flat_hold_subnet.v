// Two-flop partition with its own clock buffers
module fiord_subnet (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_4;
  wire held;
  BUFx2_ASAP7_75t_R \u_tree/buffer_1  (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_R \u_tree/buffer_2  (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R \u_tree/buffer_3  (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_R \u_tree/buffer_4  (.A(clk_3), .Y(clk_4));
  DFFHQNx1_ASAP7_75t_R \u_port/in_reg  (.CLK(clk_4), .D(d_in), .QN(held));
  DFFHQNx1_ASAP7_75t_R \u_port/out_reg  (.CLK(clk_4), .D(held), .QN(q_out));
endmodule
