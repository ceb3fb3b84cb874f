module wue (clk, in_valid, out_valid);
  input clk;
  input in_valid;
  output out_valid;
  wire valid_n;
  wire valid_q;
  wire stale;
  wire spare_g0_low;
  wire spare_out;

  INVx1_ASAP7_75t_R u_invert (.A(in_valid),
    .Y(valid_n));
  DFFHQNx1_ASAP7_75t_R u_valid (.CLK(clk),
    .D(valid_n),
    .QN(valid_q));
  BUFx2_ASAP7_75t_R u_out (.A(valid_q),
    .Y(out_valid));
  AND2x2_ASAP7_75t_R u_stale (.A(valid_q),
    .B(in_valid),
    .Y(stale));
  TAPCELL_ASAP7_75t_R u_tap ();
  TIELOx1_ASAP7_75t_R spare_g0_tie (.L(spare_g0_low));
  NAND2x1_ASAP7_75t_R spare_g0_nand2x1 (.A(spare_g0_low),
    .B(spare_g0_low));
  NOR2x1_ASAP7_75t_R spare_g0_nor2x1 (.A(valid_q),
    .B(spare_g0_low),
    .Y(spare_out));
  INVx2_ASAP7_75t_R spare_g0_invx2 (.A(valid_n));
endmodule
