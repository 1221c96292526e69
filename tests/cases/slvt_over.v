// Five logic cells, two of them SLVT (40%), and a tap that must not dilute the share
module dte (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_R u_inv1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u_inv2 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
