module slvt_share_over (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;

  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_third (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_fourth (.A(n3), .Y(y));
endmodule
