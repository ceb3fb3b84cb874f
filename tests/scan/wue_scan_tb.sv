`timescale 1ns/10ps

module wue_scan_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int PATTERN_BITS = 96;

  function automatic int longest();
    int length = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = CHAIN_LENGTH[c] > length ? CHAIN_LENGTH[c] : length;
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + PATTERN_BITS;

  // shift mode: both clocks at the shift period, resets inactive
  logic               shift_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  wue u_dut (
    .clk           (shift_clk),
    .rst_n         (1'b1),
    .ring_clk      (shift_clk),
    .ring_rst_n    (1'b1),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       (512'b0),
    .in_check      (64'b0),
    .in_byte_en    (64'b0),
    .in_header     (48'b0),
    .own_req_valid (1'b0),
    .own_req_ready (),
    .own_req       (64'b0),
    .own_rsp_valid (),
    .own_rsp       (),
    .cpl_valid     (),
    .cpl_ready     (1'b0),
    .cpl_data      (),
    .out_valid     (),
    .out_dest_mask (),
    .out_data      (),
    .out_check     (),
    .out_byte_en   (),
    .out_header    (),
    .out_credit    (8'b0),
    .ack_data      (32'b0),
    .ring_in       (8'b0),
    .ring_out      (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // random pattern for each chain
  logic [CYCLES-1:0] pattern [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      for (int m = 0; m < CYCLES; m++) begin
        pattern[c][m] = 1'($urandom_range(1));
      end
    end
  end

  // shift, comparing each output once its chain is flushed
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int compared [CHAINS];

  initial begin
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      compared[c] = 0;
    end

    for (int m = 0; m <= CYCLES; m++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (m >= CHAIN_LENGTH[c] && m < CHAIN_LENGTH[c] + PATTERN_BITS) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][m - CHAIN_LENGTH[c]] ^ CHAIN_INVERT[c])) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = m - CHAIN_LENGTH[c];
            end
          end
        end
      end
      if (m < CYCLES) begin
        for (int c = 0; c < CHAINS; c++) begin
          scan_in[c] = pattern[c][m];
        end
      end
      #(SHIFT_PERIOD / 2.0);
      shift_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      shift_clk = 1'b0;
    end

    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0 || compared[c] != PATTERN_BITS || CHAIN_LENGTH[c] == 0) begin
        failed++;
        $display("scan-shift: chain %0d, %s, %0d flops: FAIL, %0d of %0d bits wrong, first at bit %0d",
                 c, CHAIN_CLOCK[c], CHAIN_LENGTH[c], mismatches[c], compared[c], first_mismatch[c]);
      end else begin
        $display("scan-shift: chain %0d, %s, %0d flops: %0d bits out after %0d shifts%s",
                 c, CHAIN_CLOCK[c], CHAIN_LENGTH[c], compared[c], CHAIN_LENGTH[c],
                 CHAIN_INVERT[c] ? ", inverted" : "");
      end
    end
    if (failed != 0) begin
      $error("scan-shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan-shift: PASS, %0d chains, %0d shift cycles", CHAINS, CYCLES);
    end
  endtask

endmodule
