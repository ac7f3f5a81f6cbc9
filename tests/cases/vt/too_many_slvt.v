// expect: SLVT share 50.00 % is over 32 %
module too_many_slvt (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;

  TAPCELL_ASAP7_75t_L tap_0 ();
  TAPCELL_ASAP7_75t_L tap_1 ();
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv_l (.A(n3), .Y(\y_int[0] ));
  BUFx2_ASAP7_75t_L u_out (.A(\y_int[0] ), .Y(y));
  INVx1_ASAP7_75t_R u_spare (.A(a), .Y());
endmodule
