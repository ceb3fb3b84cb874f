`timescale 1ps/10fs

module wue_ring_reset_tb;

  localparam real RING_PERIOD = 4000.0;
  localparam int PHASES = 40;
  localparam real PHASE_STEP = RING_PERIOD / PHASES;
  localparam int RESET_CYCLES = 30;
  localparam int RING_RESET_CYCLES = 6;
  localparam int RING_RESET_MINIMUM = 4;
  localparam int FIRST_FRAME_EDGE = 3;
  localparam real RESET_DELAY = 400.0;
  localparam int UP_CYCLES = 300;
  localparam int UP_RING_CYCLES = 2;
  localparam int ANSWER_CYCLES = 40;
  localparam int MARGIN = 2;
  localparam int NO_RESET = 1 << 30;
  localparam real WATCHDOG = 1.0e10;

  // Ring edges sit a quarter picosecond off the core grid, so that no ring edge meets a core edge or a change of
  // rst_n and the order of events never decides an answer.
  localparam real RING_OFFSET = 0.25;

  localparam logic [31:0] WRITE_FRAME = 32'hC003BEEF;
  localparam logic [31:0] EARLIER_FRAME = 32'hC0031234;
  localparam logic [31:0] READ_FRAME = 32'h80030000;
  localparam logic [31:0] WRITE_ANSWER = 32'hE003BEEF;
  localparam logic [31:0] EARLIER_ANSWER = 32'hE0031234;
  localparam logic [31:0] READ_ANSWER = 32'hA003BEEF;
  localparam logic [31:0] EARLIER_READ_ANSWER = 32'hA0031234;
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

  // core clock, at the build's period
  real clk_period = 0.0;

  initial begin
    int period;
    if (!$value$plusargs("clock_period_ps=%d", period) || period <= 0) begin
      $display("ring-reset: FAIL, no core clock period given (+clock_period_ps=PS)");
      $fatal(1, "ring-reset: failed");
    end
    clk_period = period;
    forever begin
      #(clk_period / 2.0);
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
    edge_index = int'($floor(($realtime - t0) / clk_period));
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

  // handshake seen from the ring edges: where the node's reset took effect, and every request that rose while the
  // node's synchronized acknowledge was still high
  int   high_edges;
  real  node_reset_time;
  logic request_at_reset;
  logic ack_at_reset;
  int   early_requests;
  logic request_previous;
  logic ack_sync_previous;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      high_edges = 0;
    end else begin
      high_edges++;
    end
    if (watching && node_reset_time < 0.0 && ring_rst_sync_n === 1'b0) begin
      node_reset_time = $realtime;
      request_at_reset = access_req;
      ack_at_reset = access_ack;
    end
  end

  always @(negedge ring_clk) begin
    if (access_req === 1'b1 && request_previous !== 1'b1 && ack_sync_previous !== 1'b0) begin
      early_requests++;
    end
    request_previous = access_req;
    ack_sync_previous = u_ring.ack;
  end

  // ring master
  task automatic wait_ring(int cycle);
    do begin
      @(negedge ring_clk);
    end while (ring_cycle < cycle);
  endtask

  task automatic drive_frame(logic [31:0] frame);
    for (int i = 3; i >= 0; i--) begin
      ring_in = frame[8 * i +: 8];
      @(negedge ring_clk);
    end
    ring_in = 8'h00;
  endtask

  task automatic send_frame(int cycle, logic [31:0] frame);
    wait_ring(cycle - 1);
    drive_frame(frame);
  endtask

  // Every wait is on an absolute time derived from both clocks; one that would end in the past stops the run.
  task automatic wait_until(real moment);
    if (moment < $realtime) begin
      $display("ring-reset: FAIL, a wait was due %0.2f ps before it began", $realtime - moment);
      $fatal(1, "ring-reset: failed");
    end
    #(moment - $realtime);
  endtask

  // trial start: both resets, the ring clock started at the phase, each reset released after its own cycles
  int write_cycle;

  task automatic start_trial(int phase);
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
    early_requests = 0;
    request_previous = 1'b0;
    ack_sync_previous = 1'b0;
    ring_start = t0 + RING_OFFSET + phase * PHASE_STEP;
    ring_running = 1'b1;

    fork
      begin
        wait_ring(RING_RESET_CYCLES);
        ring_rst_n = 1'b1;
      end
      begin
        wait_until(t0 + RESET_CYCLES * clk_period + RESET_DELAY);
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic start_watching();
    request_edge = -1;
    ack_rise_edge = -1;
    ack_fall_edge = -1;
    ack_broken_edge = -1;
    performed = 1'b0;
    node_reset_time = -1.0;
    request_at_reset = 1'bx;
    ack_at_reset = 1'bx;
    watching = 1'b1;
  endtask

  // core reset trial: the write, a core reset falling within the cycle after the given core edge, and a read of
  // SCRATCH once the core is up again
  logic [31:0] write_answers[$];
  logic [31:0] read_answers[$];
  bit          trial_up;

  task automatic run_core_trial(int phase, int reset_edge);
    real reset_fall;
    real reset_rise;
    int  read_cycle;

    start_trial(phase);
    reset_rise = t0 + RESET_CYCLES * clk_period + RESET_DELAY;

    if (reset_edge != NO_RESET) begin
      reset_fall = t0 + reset_edge * clk_period + RESET_DELAY;
      reset_rise = reset_fall + RESET_CYCLES * clk_period;
      fork
        begin
          wait_until(reset_fall);
          rst_n = 1'b0;
          #(RESET_CYCLES * clk_period);
          rst_n = 1'b1;
        end
      join_none
    end

    wait_ring(write_cycle - 2);
    trial_up = u_ring.up_q === 1'b1 && u_regs.scratch === 16'h0000;
    start_watching();
    send_frame(write_cycle, WRITE_FRAME);
    wait_ring(write_cycle + ANSWER_CYCLES);
    watching = 1'b0;
    write_answers = answers;
    answers.delete();

    read_cycle = int'($ceil((reset_rise + UP_CYCLES * clk_period - t0) / RING_PERIOD)) + 1;
    if (read_cycle < write_cycle + ANSWER_CYCLES + 2) begin
      read_cycle = write_cycle + ANSWER_CYCLES + 2;
    end
    send_frame(read_cycle, READ_FRAME);
    wait_ring(read_cycle + ANSWER_CYCLES);
    read_answers = answers;
  endtask

  // ring reset trial: SCRATCH written to 0x1234, then the write of 0xBEEF with a ring reset of the minimum length
  // falling within the cycle after the given core edge, and a read of SCRATCH in the first frame that the node may
  // take after the ring reset
  logic [31:0] earlier_answers[$];
  logic        ack_at_read;
  bit          ring_reset_ended;

  task automatic run_ring_trial(int phase, int reset_edge);
    int write_at;

    write_at = write_cycle + ANSWER_CYCLES;
    start_trial(phase);

    send_frame(write_cycle, EARLIER_FRAME);
    wait_ring(write_at - 2);
    earlier_answers = answers;
    answers.delete();
    trial_up = u_ring.up_q === 1'b1 && u_regs.scratch === EARLIER_FRAME[15:0];

    start_watching();
    ring_reset_ended = 1'b0;
    if (reset_edge != NO_RESET) begin
      fork
        begin
          wait_until(t0 + reset_edge * clk_period + RESET_DELAY);
          ring_rst_n = 1'b0;
          #(RING_RESET_MINIMUM * RING_PERIOD);
          ring_rst_n = 1'b1;
          ring_reset_ended = 1'b1;
        end
      join_none
    end
    send_frame(write_at, WRITE_FRAME);

    if (reset_edge == NO_RESET) begin
      wait_ring(write_at + ANSWER_CYCLES - 1);
    end else begin
      wait (ring_reset_ended);
      do begin
        @(negedge ring_clk);
      end while (high_edges < FIRST_FRAME_EDGE - 1);
    end
    watching = 1'b0;
    write_answers = answers;
    answers.delete();
    ack_at_read = access_ack;
    drive_frame(READ_FRAME);
    wait_ring(ring_cycle + ANSWER_CYCLES);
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

  function automatic string performed_text(int count, bit performed_at[PHASES]);
    bit missed_at[PHASES];
    if (count == 0) begin
      return "write not performed at any phase";
    end
    if (count == PHASES) begin
      return "write performed at every phase";
    end
    foreach (missed_at[p]) begin
      missed_at[p] = !performed_at[p];
    end
    return $sformatf("write performed at %0d phases (%s), not at %0d (%s)", count, phases_text(performed_at),
                     PHASES - count, phases_text(missed_at));
  endfunction

  // answer to the write that a ring reset may cut: 2 whole, 1 cut after its first bytes, -1 neither
  function automatic int answer_kind(logic [31:0] frame);
    if (frame === WRITE_ANSWER) begin
      return 2;
    end
    for (int kept = 1; kept < 4; kept++) begin
      if ((frame >> (8 * (4 - kept))) === (WRITE_ANSWER >> (8 * (4 - kept)))
          && (frame << (8 * kept)) === 32'd0) begin
        return 1;
      end
    end
    return -1;
  endfunction

  function automatic int take_edge(int phase, int cycle);
    return int'($floor((RING_OFFSET + phase * PHASE_STEP + (cycle - 1) * RING_PERIOD) / clk_period));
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

  // sweeps
  int request_reference[PHASES];
  int ring_reference[PHASES];
  int first_cycle;
  int last_cycle;
  int ring_first_cycle;
  int ring_last_cycle;
  int trials;
  int ring_trials;
  int performed_total;
  int dropped_total;
  int whole_total;
  int cut_total;
  int unanswered_total;

  initial begin
    int cycles;
    int ring_cycles;
    int core_failures;

    // first write once the core is up after its reset and the node has seen it
    wait (clk_period > 0.0);
    write_cycle = int'($ceil((RESET_CYCLES * clk_period + RESET_DELAY + UP_CYCLES * clk_period) / RING_PERIOD))
                  + UP_RING_CYCLES;
    if (write_cycle < RING_RESET_CYCLES + FIRST_FRAME_EDGE) begin
      write_cycle = RING_RESET_CYCLES + FIRST_FRAME_EDGE;
    end
    $display("ring-reset: clk %0d ps, ring_clk %0d ps, first write at ring cycle %0d", int'(clk_period),
             int'(RING_PERIOD), write_cycle);

    // reference at every phase, without a core reset
    first_cycle = NO_RESET;
    last_cycle = -NO_RESET;
    for (int p = 0; p < PHASES; p++) begin
      run_core_trial(p, NO_RESET);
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
      if (take_edge(p, write_cycle) - request_edge - MARGIN < first_cycle) begin
        first_cycle = take_edge(p, write_cycle) - request_edge - MARGIN;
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
        run_core_trial(p, request_reference[p] + cycle);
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
    core_failures = failures;
    $display("ring-reset: %0d core resets in %0d cycles (%0d to %0d) at %0d phases, %0d failures", trials, cycles,
             first_cycle, last_cycle, PHASES, core_failures);

    // reference of the ring reset trials, without a ring reset
    ring_first_cycle = NO_RESET;
    ring_last_cycle = -NO_RESET;
    for (int p = 0; p < PHASES; p++) begin
      run_ring_trial(p, NO_RESET);
      ring_reference[p] = request_edge;
      if (!trial_up || earlier_answers.size() != 1 || earlier_answers[0] !== EARLIER_ANSWER || request_edge < 0
          || ack_rise_edge < 0 || ack_fall_edge < 0) begin
        fail($sformatf({"no ring reset, phase %0d ps: the handshake did not run (earlier write answered %s, ",
                        "request at %0d, acknowledge %0d to %0d)"}, int'(p * PHASE_STEP), frames_text(earlier_answers),
                       request_edge, ack_rise_edge, ack_fall_edge));
        continue;
      end
      if (write_answers.size() != 1 || write_answers[0] !== WRITE_ANSWER
          || read_answers.size() != 1 || read_answers[0] !== READ_ANSWER) begin
        fail($sformatf("no ring reset, phase %0d ps: write answered %s, read answered %s", int'(p * PHASE_STEP),
                       frames_text(write_answers), frames_text(read_answers)));
      end
      if (take_edge(p, write_cycle + ANSWER_CYCLES) - request_edge - MARGIN < ring_first_cycle) begin
        ring_first_cycle = take_edge(p, write_cycle + ANSWER_CYCLES) - request_edge - MARGIN;
      end
      if (ack_fall_edge - request_edge + MARGIN > ring_last_cycle) begin
        ring_last_cycle = ack_fall_edge - request_edge + MARGIN;
      end
    end
    if (failures > core_failures) begin
      $display("ring-reset: FAIL, %0d failures without a ring reset, no ring reset sweep run",
               failures - core_failures);
      $fatal(1, "ring-reset: failed");
    end
    $display("ring-reset: ring reset falls in each cycle from %0d to %0d after the edge at which the request is taken",
             ring_first_cycle, ring_last_cycle);

    // a ring reset alone in each cycle of the handshake, at every phase
    ring_cycles = ring_last_cycle - ring_first_cycle + 1;
    ring_trials = 0;
    performed_total = 0;
    dropped_total = 0;
    whole_total = 0;
    cut_total = 0;
    unanswered_total = 0;
    for (int cycle = ring_first_cycle; cycle <= ring_last_cycle; cycle++) begin
      bit performed_at[PHASES];
      int performed_count;
      int dropped_count;
      int dropped_acknowledged;
      int whole_count;
      int cut_count;
      int unanswered_count;

      performed_count = 0;
      dropped_count = 0;
      dropped_acknowledged = 0;
      whole_count = 0;
      cut_count = 0;
      unanswered_count = 0;
      for (int p = 0; p < PHASES; p++) begin
        string       where;
        int          kind;
        logic [31:0] expected;
        where = $sformatf("ring reset cycle %0d, phase %0d ps", cycle, int'(p * PHASE_STEP));
        run_ring_trial(p, ring_reference[p] + cycle);
        ring_trials++;
        performed_at[p] = performed;
        performed_count += performed;
        dropped_count += request_at_reset === 1'b1;
        dropped_acknowledged += request_at_reset === 1'b1 && ack_at_reset === 1'b1;

        if (!trial_up || earlier_answers.size() != 1 || earlier_answers[0] !== EARLIER_ANSWER) begin
          fail($sformatf("%s: SCRATCH was not 1234 before the write (earlier write answered %s)", where,
                         frames_text(earlier_answers)));
        end
        if (request_edge >= 0 && request_edge != ring_reference[p]) begin
          fail($sformatf("%s: request taken at edge %0d, %0d without a reset", where, request_edge,
                         ring_reference[p]));
        end
        if (node_reset_time < 0.0) begin
          fail($sformatf("%s: the node did not reset during the write", where));
        end
        if (early_requests > 0) begin
          fail($sformatf("%s: the node raised its request %0d times while its synchronized acknowledge was high",
                         where, early_requests));
        end
        if (ack_at_read !== 1'b0) begin
          fail($sformatf("%s: acknowledge %b when the read after the ring reset began", where, ack_at_read));
        end

        // at most one answer to the write, none to a request that the reset dropped
        kind = (write_answers.size() == 1) ? answer_kind(write_answers[0]) : 0;
        if (write_answers.size() > 1 || kind < 0) begin
          fail($sformatf("%s: write answered %s", where, frames_text(write_answers)));
        end else if (kind > 0 && request_at_reset !== 1'b0) begin
          fail($sformatf("%s: write answered %s, but the reset dropped its request", where,
                         frames_text(write_answers)));
        end else if (kind > 0 && !performed) begin
          fail($sformatf("%s: write answered %s, but the core did not perform it", where,
                         frames_text(write_answers)));
        end
        whole_count += kind == 2;
        cut_count += kind == 1;
        unanswered_count += write_answers.size() == 0;

        // the read answers as usual with the value that the write left
        expected = performed ? READ_ANSWER : EARLIER_READ_ANSWER;
        if (read_answers.size() != 1 || read_answers[0] !== expected) begin
          fail($sformatf("%s: read of SCRATCH after the ring reset answered %s, expected a0 03 %h %h (write %s)",
                         where, frames_text(read_answers), expected[15:8], expected[7:0],
                         performed ? "performed" : "not performed"));
        end
      end

      $display("%s", $sformatf({"ring-reset: ring reset cycle %0d: %s; request dropped at %0d, %0d with the ",
                                "acknowledge high; answer whole at %0d, cut at %0d, none at %0d"}, cycle,
                               performed_text(performed_count, performed_at), dropped_count, dropped_acknowledged,
                               whole_count, cut_count, unanswered_count));
      performed_total += performed_count;
      dropped_total += dropped_count;
      whole_total += whole_count;
      cut_total += cut_count;
      unanswered_total += unanswered_count;
    end
    $display("ring-reset: %0d ring resets in %0d cycles (%0d to %0d) at %0d phases, %0d failures", ring_trials,
             ring_cycles, ring_first_cycle, ring_last_cycle, PHASES, failures - core_failures);

    // summary
    if (failures == 0) begin
      $display("ring-reset: PASS, %0d core resets in %0d cycles (%0d to %0d) at %0d phases, one answer for each cycle",
               trials, cycles, first_cycle, last_cycle, PHASES);
      $display("%s", $sformatf({"ring-reset: PASS, %0d ring resets in %0d cycles (%0d to %0d) at %0d phases, ",
                                "write performed at %0d and not at %0d, request dropped unanswered at %0d, ",
                                "answer whole at %0d, cut at %0d, none at %0d, each read after the reset as usual"},
                               ring_trials, ring_cycles, ring_first_cycle, ring_last_cycle, PHASES, performed_total,
                               ring_trials - performed_total, dropped_total, whole_total, cut_total,
                               unanswered_total));
      $finish;
    end
    $display("ring-reset: FAIL, %0d failures in %0d core resets and %0d ring resets at %0d phases", failures,
             trials, ring_trials, PHASES);
    $fatal(1, "ring-reset: failed");
  end

endmodule
