module wue_staging (
  input  logic         root_clk,
  input  logic         scan_en,

  input  logic         stg_wr_en,
  input  logic [5:0]   stg_wr_slot,
  input  logic [639:0] stg_wr_word,

  input  logic         stg_rd_en,
  input  logic [5:0]   stg_rd_slot,
  output logic [639:0] stg_rd_word,
  output logic         gate_request
);

  localparam int NM = 10;

  // per-port gates under the root gate
  assign gate_request = stg_wr_en | stg_rd_en;

  // one lane per macro: eight data words, then check bits, then byte enables
  // Ingress drives the write port from its own registers and egress takes the read data straight into the
  // outbound port register, so the lanes hold no register of their own.
  for (genvar m = 0; m < NM; m++) begin : g_lane
    logic clk_write;
    logic clk_read;

    wue_clock_gate u_gate_write (
      .clk         (root_clk),
      .enable      (stg_wr_en),
      .test_enable (scan_en),
      .gated_clk   (clk_write)
    );

    wue_clock_gate u_gate_read (
      .clk         (root_clk),
      .enable      (stg_rd_en),
      .test_enable (scan_en),
      .gated_clk   (clk_read)
    );

    wue_sram_64x64 u_sram (
      .write_clk     (clk_write),
      .write_enable  (stg_wr_en),
      .write_address (stg_wr_slot),
      .write_data    (stg_wr_word[64*m +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk_read),
      .read_enable   (stg_rd_en),
      .read_address  (stg_rd_slot),
      .read_data     (stg_rd_word[64*m +: 64])
    );
  end

endmodule
