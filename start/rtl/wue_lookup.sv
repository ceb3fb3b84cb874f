module wue_lookup (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        l1_valid,
  input  logic        l1_own,
  // line bits 1:0 matter only to the tracker
  // verilator lint_off UNUSEDSIGNAL
  input  logic [36:0] l1_line,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]  l1_writer,
  input  logic [1:0]  l1_op,
  input  logic        l1_sole,

  output logic        l5_hit,
  output logic [7:0]  l5_vector,

  input  logic        own_commit,

  input  logic [1:0]  cfg_inject,
  output logic        inject_used,

  input  logic [3:0]  ing_corrected,
  input  logic [3:0]  ing_uncorrectable,
  output logic [3:0]  ev_corrected,
  output logic [3:0]  ev_uncorrectable,

  output logic        st_sweep_done,
  output logic        busy_lookup,
  output logic        gate_request
);

  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= ~rst_sync_n;
  end

  // banks
  logic [3:0] bank_l5_valid;
  logic [3:0] bank_l5_hit;
  logic [7:0] bank_l5_vector [4];
  logic [2:0] bank_l5_corrected [4];
  logic [2:0] bank_l5_uncorrectable [4];
  logic [3:0] bank_inject_applied;
  logic [3:0] bank_sweep_done;
  logic [3:0] bank_busy;
  logic       inject_consumed;
  logic [1:0] inject;

  // once an injection is applied the register bits are ignored until they read back as zero
  assign inject = inject_consumed ? 2'd0 : cfg_inject;

  // unit gate above the banks' gates, open while any bank's gate is
  logic lookup_clk;

  assign gate_request = |bank_busy;

  wue_clock_gate u_unit_gate (
    .clk         (root_clk),
    .enable      (gate_request),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    wue_sharer_bank u_bank (
      .clk              (clk),
      .lookup_clk       (lookup_clk),
      .rst_sync_n       (rst_sync_n),
      .scan_en          (scan_en),
      .request_valid    (l1_valid && l1_line[3:2] == 2'(b)),
      .request_own      (l1_own),
      .request_set      (l1_line[11:4]),
      .request_tag      (l1_line[36:12]),
      .request_socket   (l1_writer),
      .request_op       (l1_op),
      .request_sole     (l1_sole),
      .l5_valid         (bank_l5_valid[b]),
      .l5_hit           (bank_l5_hit[b]),
      .l5_vector        (bank_l5_vector[b]),
      .l5_corrected     (bank_l5_corrected[b]),
      .l5_uncorrectable (bank_l5_uncorrectable[b]),
      .own_commit       (own_commit),
      .inject           (inject),
      .inject_applied   (bank_inject_applied[b]),
      .sweep_done       (bank_sweep_done[b]),
      .busy             (bank_busy[b])
    );
  end

  // results of the one bank that holds a request at L5
  logic [2:0] cache_corrected;
  logic [2:0] cache_uncorrectable;

  always_comb begin
    l5_hit = 1'b0;
    l5_vector = '0;
    cache_corrected = '0;
    cache_uncorrectable = '0;
    for (int b = 0; b < 4; b++) begin
      if (bank_l5_valid[b]) begin
        l5_hit = l5_hit | bank_l5_hit[b];
        l5_vector = l5_vector | bank_l5_vector[b];
        cache_corrected = cache_corrected | bank_l5_corrected[b];
        cache_uncorrectable = cache_uncorrectable | bank_l5_uncorrectable[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      ev_corrected <= '0;
      ev_uncorrectable <= '0;
      inject_used <= 1'b0;
      inject_consumed <= 1'b0;
      st_sweep_done <= 1'b0;
      busy_lookup <= 1'b0;
    end else begin
      ev_corrected <= ing_corrected + 4'(cache_corrected);
      ev_uncorrectable <= ing_uncorrectable + 4'(cache_uncorrectable);
      inject_used <= |bank_inject_applied;
      inject_consumed <= (inject_consumed || |bank_inject_applied) && cfg_inject != 2'd0;
      st_sweep_done <= &bank_sweep_done;
      busy_lookup <= |bank_busy;
    end
  end

endmodule
