module wue (clk, ring_clk, rst_n);
  input clk;
  input ring_clk;
  input rst_n;

  BUFx2_ASAP7_75t_SL crowding (
    .A(rst_n)
  );
endmodule
