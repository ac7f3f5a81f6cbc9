// expect: is not understood
module unparsed_line (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_L u_inv (.A(a), .Y(y));
  always @(a) y = ~a;
endmodule
