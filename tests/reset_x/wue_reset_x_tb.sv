`timescale 1ps/100fs

module wue_reset_x_tb;

  localparam real CLK_PERIOD = 941.0;
  localparam real RING_PERIOD = 4000.0;
  localparam int RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RESET_EDGE = 4;
  localparam int RING_RESET_EDGE = 3;
  localparam int CHECK_CYCLES = 600;
  localparam int RING_CHECK_CYCLES = 140;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         in_valid;
  logic         in_ready;
  logic [511:0] in_data;
  logic [63:0]  in_check;
  logic [63:0]  in_byte_en;
  logic [47:0]  in_header;
  logic         own_req_valid;
  logic         own_req_ready;
  logic [63:0]  own_req;
  logic         own_rsp_valid;
  logic [15:0]  own_rsp;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;
  logic         out_valid;
  logic [7:0]   out_dest_mask;
  logic [511:0] out_data;
  logic [63:0]  out_check;
  logic [63:0]  out_byte_en;
  logic [47:0]  out_header;
  logic [7:0]   out_credit;
  logic [31:0]  ack_data;
  logic [7:0]   ring_in;
  logic [7:0]   ring_out;
  logic         scan_en;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;

  wue u_dut (.*);

  // clocks, the ring clock at a random phase
  real ring_phase;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_phase = real'($urandom_range(3999));
    #(ring_phase);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // resets held for their minimum length, released at a random point of the cycle
  initial begin
    #(RESET_CYCLES * CLK_PERIOD + real'($urandom_range(940)));
    rst_n = 1'b1;
  end

  initial begin
    #(ring_phase + RING_RESET_CYCLES * RING_PERIOD + real'($urandom_range(3999)));
    ring_rst_n = 1'b1;
  end

  // inputs unknown during reset, random afterwards
  // scan_en is a mode pin and stays at its functional value throughout.
  assign scan_en = 1'b0;
  assign scan_in = 'x;

  initial begin
    in_valid = 1'bx;
    in_data = 'x;
    in_check = 'x;
    in_byte_en = 'x;
    in_header = 'x;
    own_req_valid = 1'bx;
    own_req = 'x;
    cpl_ready = 1'bx;
    out_credit = 'x;
    ack_data = 'x;
    ring_in = 'x;
  end

  // check bits of a 64-bit word, so that most writes are pushed
  function automatic logic [7:0] check_bits(logic [63:0] word);
    logic [7:0] check;
    int position;
    check = '0;
    position = 2;
    for (int j = 0; j < 64; j++) begin
      position++;
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      for (int i = 0; i < 7; i++) begin
        if (position[i]) begin
          check[i] ^= word[j];
        end
      end
    end
    check[7] = ^word ^ ^check[6:0];
    return check;
  endfunction

  // valid and payload are held until taken, as a source must
  logic in_taken = 1'b0;
  logic own_taken = 1'b0;
  int writes = 0;
  int flits = 0;

  always @(posedge clk) begin
    in_taken = in_valid === 1'b1 && in_ready === 1'b1;
    own_taken = own_req_valid === 1'b1 && own_req_ready === 1'b1;
    writes += int'(in_taken);
    flits += int'(out_valid === 1'b1);
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (in_valid !== 1'b1 || in_taken) begin
        in_valid = 1'($urandom_range(1));
        for (int w = 0; w < 16; w++) begin
          in_data[32 * w +: 32] = $urandom;
        end
        for (int w = 0; w < 8; w++) begin
          in_check[8 * w +: 8] = check_bits(in_data[64 * w +: 64]);
        end
        in_byte_en = {$urandom, $urandom};
        in_header = {16'($urandom), $urandom};
      end
      if (own_req_valid !== 1'b1 || own_taken) begin
        own_req_valid = 1'($urandom_range(1));
        own_req = {$urandom, $urandom};
      end
      cpl_ready = 1'($urandom_range(1));
      out_credit = 8'($urandom);
      ack_data = $urandom;
    end
  end

  // idle bytes only, since a frame must wait for the previous one to return
  always @(negedge ring_clk) begin
    if (ring_rst_n) begin
      ring_in = {1'b0, 7'($urandom)};
    end
  end

  // reset edges
  int reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
    end
  end

  // control outputs sampled mid-cycle from the reset edge on
  int core_checks = 0;
  int ring_checks = 0;
  int unknowns = 0;
  int unknown_cycles [string];
  int first_unknown [string];

  task automatic expect_known(string name, logic [7:0] value, int cycle);
    if ($isunknown(value)) begin
      unknowns++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = cycle;
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (reset_edges >= RESET_EDGE && core_checks < CHECK_CYCLES) begin
      expect_known("in_ready", 8'(in_ready), core_checks);
      expect_known("own_req_ready", 8'(own_req_ready), core_checks);
      expect_known("own_rsp_valid", 8'(own_rsp_valid), core_checks);
      expect_known("cpl_valid", 8'(cpl_valid), core_checks);
      expect_known("out_valid", 8'(out_valid), core_checks);
      expect_known("out_dest_mask", out_dest_mask, core_checks);
      core_checks++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_edges >= RING_RESET_EDGE && ring_checks < RING_CHECK_CYCLES) begin
      expect_known("ring_out", ring_out, ring_checks);
      ring_checks++;
    end
  end

  // summary
  initial begin
    wait (core_checks == CHECK_CYCLES && ring_checks == RING_CHECK_CYCLES);
    $display("reset-x: %0d core cycles and %0d ring cycles checked, %0d writes taken, %0d flits sent, %0d unknown samples",
             core_checks, ring_checks, writes, flits, unknowns);
    foreach (unknown_cycles[name]) begin
      $display("reset-x: %s unknown in %0d cycles, first at cycle %0d after its reset edge",
               name, unknown_cycles[name], first_unknown[name]);
    end
    if (unknowns != 0) begin
      $error("reset-x: FAIL, %0d control outputs unknown after reset", unknown_cycles.num());
    end else if (writes == 0) begin
      $error("reset-x: FAIL, no write was taken after the sweep");
    end else begin
      $display("reset-x: PASS");
    end
    $finish;
  end

  initial begin
    #((CHECK_CYCLES + 100) * CLK_PERIOD * 2.0);
    $error("reset-x: FAIL, the checks did not complete (%0d core, %0d ring)", core_checks, ring_checks);
    $finish;
  end

endmodule
