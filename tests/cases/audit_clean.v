// Audit case: clean two-counter netlist

module audit_counter (clk, enable, stop, count, full);
  input clk;
  input enable;
  input stop;
  output [1:0] count;
  output full;
  wire d0, d1, q0_n, q1_n, carry_n;

  DFFHQNx1_ASAP7_75t_R bit0_reg (.CLK(clk), .D(d0), .QN(q0_n));
  DFFHQNx1_ASAP7_75t_R bit1_reg (.CLK(clk), .D(d1), .QN(q1_n));
  INVx1_ASAP7_75t_R bit0_inv (.A(q0_n), .Y(count[0]));
  INVx1_ASAP7_75t_R bit1_inv (.A(q1_n), .Y(count[1]));
  XOR2x1_ASAP7_75t_SL bit0_next (.A(count[0]), .B(enable), .Y(d0));
  NAND2x1_ASAP7_75t_R carry (.A(count[0]), .B(enable), .Y(carry_n));
  XNOR2x1_ASAP7_75t_SL bit1_next (.A(count[1]), .B(carry_n), .Y(d1));
  AO21x1_ASAP7_75t_L full_gate (.A1(count[0]), .A2(count[1]), .B(stop), .Y(full));
endmodule

module audit_top (clk, enable, stop, low, high, low_full, high_full, rd_out);
  input clk;
  input enable;
  input stop;
  output [1:0] low;
  output [1:0] high;
  output low_full;
  output high_full;
  output [63:0] rd_out;
  wire clk_buf;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buf));
  audit_counter low_count (.clk(clk_buf), .enable(enable), .stop(stop), .count(low), .full(low_full));
  audit_counter high_count (.clk(clk_buf), .enable(low[1]), .stop(stop), .count(high), .full(high_full));
  fakeram7_128x64 store (.clk(clk_buf), .ce_in(enable), .we_in(1'b0), .addr_in(7'd0), .wd_in(64'd0), .rd_out(rd_out));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
