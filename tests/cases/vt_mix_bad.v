// five logic cells, two of them SLVT (40%)
module vt_mix_bad (
  input a,
  input b,
  output y
);

  wire n1, n2, n3, n4;

  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_L u_nand (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_L u_inv2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buf (.A(n3), .Y(n4));
  TAPCELL_ASAP7_75t_R u_tap ();
  AND2x2_ASAP7_75t_L u_and (.A(n4), .B(a), .Y(y));

endmodule
