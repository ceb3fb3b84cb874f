module wue_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  // plain flops with the pin as data, so the synchronizer stays scannable
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2;

endmodule
