// Audit case: a banned master inside a module with an escaped name, as Yosys writes hierarchical netlists

module \audit_leaf$audit_escaped_top.u_leaf (a, b, c, y);
  input a;
  input b;
  input c;
  output y;

  AOI211x1_ASAP7_75t_R gate (.A1(a), .A2(b), .B(c), .C(a), .Y(y));
endmodule

module audit_escaped_top (a, b, c, y);
  input a;
  input b;
  input c;
  output y;

  \audit_leaf$audit_escaped_top.u_leaf u_leaf (.a(a), .b(b), .c(c), .y(y));
endmodule
