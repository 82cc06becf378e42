module banned_one (input a, input b, input c, input d, input e, input f, output y, output z);
  wire n1;
  AND3x1_ASAP7_75t_L u_first (.A(a), .B(b), .C(c), .Y(n1));
  AO31x2_ASAP7_75t_L u_second (.A1(d), .A2(e), .A3(f), .B(n1), .Y(y));
  AO33x2_ASAP7_75t_L u_third (.A1(a), .A2(b), .A3(c), .B1(d), .B2(e), .B3(f), .Y(z));
endmodule
