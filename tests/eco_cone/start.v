module toy(clk, rst_n, a, b, c, q0, q1);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  output q0;
  output q1;
  wire enable;
  wire next0;
  wire next1;
  sg13g2_and2_1 u_enable (.A(a), .B(b), .X(enable));
  sg13g2_mux2_1 u_select (.A0(q0), .A1(c), .S(enable), .X(next0));
  sg13g2_dfrbpq_1 \u_hold[0]$_DFF_PN0_  (.CLK(clk), .D(next0), .RESET_B(rst_n), .Q(q0));
  sg13g2_xor2_1 u_other (.A(a), .B(c), .X(next1));
  sg13g2_dfrbpq_1 \u_hold[1]$_DFF_PN0_  (.CLK(clk), .D(next1), .RESET_B(rst_n), .Q(q1));
endmodule
