`timescale 1ps/10fs

module wue_ring_reset_tb;

  localparam real CLK_PERIOD = 941.0;
  localparam real RING_PERIOD = 4000.0;
  localparam int PHASES = 40;
  localparam real PHASE_STEP = RING_PERIOD / PHASES;
  localparam int RESET_CYCLES = 30;
  localparam int RING_RESET_CYCLES = 6;
  localparam real RESET_DELAY = 400.0;
  localparam int WRITE_CYCLE = 80;
  localparam int ANSWER_CYCLES = 40;
  localparam int UP_CYCLES = 300;
  localparam int MARGIN = 2;
  localparam int NO_RESET = 1 << 30;
  localparam real WATCHDOG = 5.0e9;

  // Ring edges sit a quarter picosecond off the core grid, so that no ring edge meets a core edge or a change of
  // rst_n and the order of events never decides an answer.
  localparam real RING_OFFSET = 0.25;

  localparam logic [31:0] WRITE_FRAME = 32'hC003BEEF;
  localparam logic [31:0] READ_FRAME = 32'h80030000;
  localparam logic [31:0] WRITE_ANSWER = 32'hE003BEEF;
  localparam logic [31:0] READ_ANSWER = 32'hA003BEEF;
  localparam logic [31:0] RESET_READ_ANSWER = 32'hA0030000;
  localparam logic [7:0] DONE = 8'hE0;
  localparam logic [7:0] ERROR = 8'hF0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in = 8'h00;
  logic [7:0]  ring_out;

  // register block and ring node as the engine connects them
  logic        rst_sync_n;
  logic        ring_rst_sync_n;
  logic        clk_root;
  logic        gate_request;
  logic        access_req;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_wdata;
  logic        access_ack;
  logic [15:0] access_rdata;
  logic        access_error;
  logic        core_up;
  logic        st_sweep_done;
  logic [1:0]  cfg_inject;
  logic [4:0]  cfg_credit_limit;
  logic        cfg_credit_load;

  wue_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  wue_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_pin_n  (ring_rst_n),
    .rst_sync_n (ring_rst_sync_n)
  );

  wue_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (gate_request),
    .test_enable (1'b0),
    .gated_clk   (clk_root)
  );

  wue_regs u_regs (
    .clk                (clk),
    .root_clk           (clk_root),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (1'b0),
    .access_req         (access_req),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_ack         (access_ack),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .core_up            (core_up),
    .ev_corrected       (4'd0),
    .ev_uncorrectable   (4'd0),
    .ev_dropped_acks    (2'd0),
    .ev_dropped_credits (4'd0),
    .ev_completed       (1'b0),
    .st_trackers_used   (7'd0),
    .st_all_busy        (1'b0),
    .st_sweep_done      (st_sweep_done),
    .unit_busy          (4'd0),
    .inject_used        (1'b0),
    .cfg_inject         (cfg_inject),
    .cfg_credit_limit   (cfg_credit_limit),
    .cfg_credit_load    (cfg_credit_load),
    .gate_request       (gate_request)
  );

  wue_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_sync_n (ring_rst_sync_n),
    .scan_en         (1'b0),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .access_req      (access_req),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .core_up         (core_up)
  );

  // sweep of the lookup, from the banks' reset register through 256 sets to its done register
  logic       sweep_reset;
  logic       sweeping;
  logic [7:0] sweep_set;
  logic       bank_done;

  always_ff @(posedge clk) begin
    sweep_reset <= !rst_sync_n;
    if (sweep_reset) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
      bank_done <= 1'b0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'hff) begin
        sweeping <= 1'b0;
        bank_done <= 1'b1;
      end
    end
    st_sweep_done <= !sweep_reset && bank_done;
  end

  // core clock
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  // ring clock
  // The clock stops low between trials and restarts under a ring reset at the trial's phase against a core edge,
  // so that every trial starts from the same state.
  bit  ring_running = 1'b0;
  real ring_start;
  int  ring_cycle;

  initial begin
    forever begin
      wait (ring_running);
      #(ring_start - $realtime);
      while (ring_running) begin
        ring_clk = 1'b1;
        ring_cycle++;
        #(RING_PERIOD / 2.0);
        ring_clk = 1'b0;
        #(RING_PERIOD / 2.0);
      end
    end
  end

  // answer frames on ring_out
  logic [31:0] answers[$];
  logic [31:0] collected;
  int          collect = 0;

  always @(negedge ring_clk) begin
    if (collect > 0) begin
      collected = {collected[23:0], ring_out};
      collect--;
      if (collect == 0) begin
        answers.push_back(collected);
      end
    end else if (ring_out[7] === 1'b1) begin
      collected = {24'd0, ring_out};
      collect = 3;
    end
  end

  // handshake seen from the core edges of a trial
  real t0;
  int  request_edge;
  int  ack_rise_edge;
  int  ack_fall_edge;
  int  ack_broken_edge;
  bit  performed;
  bit  watching = 1'b0;
  logic ack_previous;

  always @(negedge clk) begin
    int edge_index;
    edge_index = int'($floor(($realtime - t0) / CLK_PERIOD));
    if (watching) begin
      if (request_edge < 0 && u_regs.u_sync_request.stage1 === 1'b1) begin
        request_edge = edge_index;
      end
      if (ack_previous !== 1'b1 && access_ack === 1'b1 && ack_rise_edge < 0) begin
        ack_rise_edge = edge_index;
      end
      if (ack_previous === 1'b1 && access_ack === 1'b0) begin
        if (ack_fall_edge < 0) begin
          ack_fall_edge = edge_index;
        end
        if (access_req === 1'b1 && ack_broken_edge < 0) begin
          ack_broken_edge = edge_index;
        end
      end
      if (u_regs.scratch === WRITE_FRAME[15:0]) begin
        performed = 1'b1;
      end
    end
    ack_previous = access_ack;
  end

  // ring master
  task automatic wait_ring(int cycle);
    do begin
      @(negedge ring_clk);
    end while (ring_cycle < cycle);
  endtask

  task automatic send_frame(int cycle, logic [31:0] frame);
    wait_ring(cycle - 1);
    for (int i = 3; i >= 0; i--) begin
      ring_in = frame[8 * i +: 8];
      @(negedge ring_clk);
    end
    ring_in = 8'h00;
  endtask

  // one trial: both resets, the ring clock started at the phase, the write, a core reset falling within the cycle
  // after the given core edge, and a read of SCRATCH once the core is up again
  logic [31:0] write_answers[$];
  logic [31:0] read_answers[$];
  bit          trial_up;

  task automatic run_trial(int phase, int reset_edge);
    real reset_fall;
    real reset_rise;
    int  read_cycle;

    ring_running = 1'b0;
    watching = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(2.0 * RING_PERIOD);
    @(posedge clk);
    t0 = $realtime;
    answers.delete();
    collect = 0;
    ring_cycle = 0;
    ring_start = t0 + RING_OFFSET + phase * PHASE_STEP;
    ring_running = 1'b1;

    wait_ring(RING_RESET_CYCLES);
    ring_rst_n = 1'b1;
    #(t0 + RESET_CYCLES * CLK_PERIOD + RESET_DELAY - $realtime);
    rst_n = 1'b1;
    reset_rise = $realtime;

    if (reset_edge != NO_RESET) begin
      reset_fall = t0 + reset_edge * CLK_PERIOD + RESET_DELAY;
      reset_rise = reset_fall + RESET_CYCLES * CLK_PERIOD;
      fork
        begin
          #(reset_fall - $realtime);
          rst_n = 1'b0;
          #(RESET_CYCLES * CLK_PERIOD);
          rst_n = 1'b1;
        end
      join_none
    end

    wait_ring(WRITE_CYCLE - 2);
    trial_up = u_ring.up_q === 1'b1 && u_regs.scratch === 16'h0000;
    request_edge = -1;
    ack_rise_edge = -1;
    ack_fall_edge = -1;
    ack_broken_edge = -1;
    performed = 1'b0;
    watching = 1'b1;
    send_frame(WRITE_CYCLE, WRITE_FRAME);
    wait_ring(WRITE_CYCLE + ANSWER_CYCLES);
    watching = 1'b0;
    write_answers = answers;
    answers.delete();

    read_cycle = int'($ceil((reset_rise + UP_CYCLES * CLK_PERIOD - t0) / RING_PERIOD)) + 1;
    if (read_cycle < WRITE_CYCLE + ANSWER_CYCLES + 2) begin
      read_cycle = WRITE_CYCLE + ANSWER_CYCLES + 2;
    end
    send_frame(read_cycle, READ_FRAME);
    wait_ring(read_cycle + ANSWER_CYCLES);
    read_answers = answers;
  endtask

  // reporting
  int failures = 0;

  function automatic string answer_name(logic [7:0] byte0);
    if (byte0 === DONE) begin
      return "E0 (done)";
    end
    if (byte0 === ERROR) begin
      return "F0 (error)";
    end
    return $sformatf("%h", byte0);
  endfunction

  function automatic string frames_text(logic [31:0] frames[$]);
    string text;
    if (frames.size() == 0) begin
      return "none";
    end
    text = "";
    foreach (frames[i]) begin
      text = {text, (i > 0) ? ", " : "", $sformatf("%h %h %h %h", frames[i][31:24], frames[i][23:16],
              frames[i][15:8], frames[i][7:0])};
    end
    return text;
  endfunction

  function automatic string phases_text(bit chosen[PHASES]);
    string text;
    int    first;
    text = "";
    first = -1;
    for (int p = 0; p <= PHASES; p++) begin
      if (p < PHASES && chosen[p]) begin
        if (first < 0) begin
          first = p;
        end
      end else if (first >= 0) begin
        if (text != "") begin
          text = {text, ", "};
        end
        if (p - 1 == first) begin
          text = {text, $sformatf("%0d", int'(first * PHASE_STEP))};
        end else begin
          text = {text, $sformatf("%0d-%0d", int'(first * PHASE_STEP), int'((p - 1) * PHASE_STEP))};
        end
        first = -1;
      end
    end
    return {text, " ps"};
  endfunction

  task automatic fail(string message);
    $display("ring-reset: FAIL %s", message);
    failures++;
  endtask

  // watchdog
  initial begin
    #(WATCHDOG);
    $display("ring-reset: FAIL, the sweep did not end within %0.1f ms", WATCHDOG / 1.0e9);
    $fatal(1, "ring-reset: failed");
  end

  // sweep
  int request_reference[PHASES];
  int first_cycle;
  int last_cycle;

  initial begin
    int take_edge;
    int cycles;
    int trials;

    // reference at every phase, without a core reset
    first_cycle = NO_RESET;
    last_cycle = -NO_RESET;
    for (int p = 0; p < PHASES; p++) begin
      run_trial(p, NO_RESET);
      request_reference[p] = request_edge;
      if (!trial_up || request_edge < 0 || ack_rise_edge < 0 || ack_fall_edge < 0) begin
        fail($sformatf("no reset, phase %0d ps: the handshake did not run (request at %0d, acknowledge %0d to %0d)",
                       int'(p * PHASE_STEP), request_edge, ack_rise_edge, ack_fall_edge));
        continue;
      end
      if (write_answers.size() != 1 || write_answers[0] !== WRITE_ANSWER
          || read_answers.size() != 1 || read_answers[0] !== READ_ANSWER) begin
        fail($sformatf("no reset, phase %0d ps: write answered %s, read answered %s", int'(p * PHASE_STEP),
                       frames_text(write_answers), frames_text(read_answers)));
      end
      take_edge = int'($floor((RING_OFFSET + p * PHASE_STEP + (WRITE_CYCLE - 1) * RING_PERIOD) / CLK_PERIOD));
      if (take_edge - request_edge - MARGIN < first_cycle) begin
        first_cycle = take_edge - request_edge - MARGIN;
      end
      if (ack_fall_edge - request_edge + MARGIN > last_cycle) begin
        last_cycle = ack_fall_edge - request_edge + MARGIN;
      end
    end
    if (failures > 0) begin
      $display("ring-reset: FAIL, %0d failures without a core reset, no sweep run", failures);
      $fatal(1, "ring-reset: failed");
    end
    $display("ring-reset: core reset falls in each cycle from %0d to %0d after the edge at which the request is taken",
             first_cycle, last_cycle);

    // a core reset in each cycle of the handshake, at every phase
    cycles = last_cycle - first_cycle + 1;
    trials = 0;
    for (int cycle = first_cycle; cycle <= last_cycle; cycle++) begin
      logic [7:0] answer[PHASES];
      bit         seen_done[PHASES];
      bit         seen_error[PHASES];
      bit         broken[PHASES];
      int         done_count;
      int         error_count;
      int         broken_count;

      done_count = 0;
      error_count = 0;
      broken_count = 0;
      for (int p = 0; p < PHASES; p++) begin
        string where;
        where = $sformatf("reset cycle %0d, phase %0d ps", cycle, int'(p * PHASE_STEP));
        run_trial(p, request_reference[p] + cycle);
        trials++;
        seen_done[p] = 1'b0;
        seen_error[p] = 1'b0;
        broken[p] = ack_broken_edge >= 0;
        broken_count += broken[p];
        answer[p] = 8'hxx;

        if (!trial_up) begin
          fail($sformatf("%s: the node was not up with SCRATCH at 0 before the write", where));
        end
        if (request_edge >= 0 && request_edge != request_reference[p]) begin
          fail($sformatf("%s: request taken at edge %0d, %0d without a reset", where, request_edge,
                         request_reference[p]));
        end

        // exactly one answer to the write, with its own address and data
        if (write_answers.size() != 1) begin
          fail($sformatf("%s: %0d answers to the write (%s)", where, write_answers.size(),
                         frames_text(write_answers)));
        end else if (write_answers[0][23:0] !== WRITE_FRAME[23:0]
                     || (write_answers[0][31:24] !== DONE && write_answers[0][31:24] !== ERROR)) begin
          fail($sformatf("%s: write answered %s", where, frames_text(write_answers)));
        end else begin
          answer[p] = write_answers[0][31:24];
          seen_done[p] = answer[p] === DONE;
          seen_error[p] = answer[p] === ERROR;
          done_count += seen_done[p];
          error_count += seen_error[p];
          if (performed && answer[p] !== DONE) begin
            fail($sformatf("%s: answer %s, but the core performed the write", where, answer_name(answer[p])));
          end
          if (!performed && answer[p] !== ERROR) begin
            fail($sformatf("%s: answer %s, but the core did not perform the write", where,
                           answer_name(answer[p])));
          end
        end

        // the reset leaves SCRATCH at 0 and the next access is answered as usual
        if (read_answers.size() != 1 || read_answers[0] !== RESET_READ_ANSWER) begin
          fail($sformatf("%s: read of SCRATCH after the reset answered %s, expected a0 03 00 00", where,
                         frames_text(read_answers)));
        end
      end

      // one answer for each reset cycle
      if (done_count > 0 && error_count > 0) begin
        fail($sformatf("reset cycle %0d, phases disagree: E0 (done) at %0d phases (%s), F0 (error) at %0d phases (%s)",
                       cycle, done_count, phases_text(seen_done), error_count, phases_text(seen_error)));
      end
      if (broken_count > 0) begin
        fail($sformatf("reset cycle %0d, acknowledge fell while the request was high at %0d phases (%s)", cycle,
                       broken_count, phases_text(broken)));
      end
      if (done_count == PHASES) begin
        $display("ring-reset: reset cycle %0d: E0 (done) at every phase", cycle);
      end else if (error_count == PHASES) begin
        $display("ring-reset: reset cycle %0d: F0 (error) at every phase", cycle);
      end
    end

    // summary
    if (failures == 0) begin
      $display("ring-reset: PASS, %0d core resets in %0d cycles (%0d to %0d) at %0d phases, one answer for each cycle",
               trials, cycles, first_cycle, last_cycle, PHASES);
      $finish;
    end
    $display("ring-reset: FAIL, %0d failures in %0d core resets in %0d cycles (%0d to %0d) at %0d phases", failures,
             trials, cycles, first_cycle, last_cycle, PHASES);
    $fatal(1, "ring-reset: failed");
  end

endmodule
