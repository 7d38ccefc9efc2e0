module toy(clk, rst_n, a, b, c, q0, q1);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  output q0;
  output q1;
  wire _1_;
  wire _2_;
  wire _3_;
  sg13g2_or2_1 _4_ (.A(a), .B(b), .X(_1_));
  sg13g2_mux2_1 _5_ (.A0(q0), .A1(c), .S(_1_), .X(_2_));
  sg13g2_dfrbpq_1 \u_hold[0]$_DFF_PN0_  (.CLK(clk), .D(_2_), .RESET_B(rst_n), .Q(q0));
  sg13g2_xor2_1 _6_ (.A(c), .B(a), .X(_3_));
  sg13g2_dfrbpq_1 \u_hold[1]$_DFF_PN0_  (.CLK(clk), .D(_3_), .RESET_B(rst_n), .Q(q1));
endmodule
