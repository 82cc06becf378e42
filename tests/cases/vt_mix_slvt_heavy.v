module vt_mix_slvt_heavy (input a, input b, output y);
  wire n1;
  wire n2;
  wire n3;
  NAND2x1_ASAP7_75t_SL u_first (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_fourth (.A(n3), .Y(y));
endmodule
