`timescale 1ns/1ps

module wue_tb;

  import wue_tb_pkg::*;
  import wue_ref_model_pkg::*;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;

  logic in_valid;
  logic in_ready;
  logic [511:0] in_data;
  logic [63:0] in_check;
  logic [63:0] in_byte_en;
  logic [47:0] in_header;

  logic own_req_valid;
  logic own_req_ready;
  logic [63:0] own_req;
  logic own_rsp_valid;
  logic [15:0] own_rsp;

  logic cpl_valid;
  logic cpl_ready;
  logic [31:0] cpl_data;

  logic out_valid;
  logic [7:0] out_dest_mask;
  logic [511:0] out_data;
  logic [63:0] out_check;
  logic [63:0] out_byte_en;
  logic [47:0] out_header;
  logic [7:0] out_credit;

  logic [31:0] ack_data;

  logic [7:0] ring_in;
  logic [7:0] ring_out;

  logic scan_en;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  wue dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_check(in_check),
    .in_byte_en(in_byte_en),
    .in_header(in_header),
    .own_req_valid(own_req_valid),
    .own_req_ready(own_req_ready),
    .own_req(own_req),
    .own_rsp_valid(own_rsp_valid),
    .own_rsp(own_rsp),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .out_valid(out_valid),
    .out_dest_mask(out_dest_mask),
    .out_data(out_data),
    .out_check(out_check),
    .out_byte_en(out_byte_en),
    .out_header(out_header),
    .out_credit(out_credit),
    .ack_data(ack_data),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // records

  typedef struct {
    logic [36:0] line;
    logic [2:0] writer;
    logic [7:0] tag;
    logic [511:0] data;
    logic [63:0] check;
    logic [63:0] byte_en;
    logic [511:0] fixed_data;
    logic [63:0] fixed_check;
    int words_corrected;
    int words_uncorrectable;
    int accept_cycle;
    int ops_before;
    bit abandoned;
    bit resolved;
    logic [1:0] status;
    logic [7:0] dests;
    logic [7:0] sent;
    logic [7:0] acked;
    int last_ack_cycle;
    bit tracker_known;
    logic [5:0] tracker;
    logic gen;
    logic [7:0] first_mask;
    logic [7:0][2:0] error_kind;
    bit prepared;
    bit writer_shared;
    bit offered;
    int offer_cycle;
    bit taken;
    int taken_cycle;
  } write_t;

  typedef struct {
    logic [36:0] line;
    logic [2:0] writer;
    logic [63:0] byte_en;
    logic [7:0][2:0] error_kind;
    logic [7:0][6:0] error_bit;
    logic [7:0] error_value;
  } write_request_t;

  typedef struct {
    logic [1:0] op;
    logic [2:0] socket;
    logic [36:0] line;
    logic [7:0] tag;
    logic sole;
    int accept_cycle;
    bit abandoned;
    bit responded;
    bit overtaken;
    logic [1:0] status;
    int response_cycle;
  } op_t;

  typedef struct {
    int due;
    logic [5:0] tracker;
    logic gen;
    logic [2:0] source;
  } ack_t;

  typedef struct {
    int due;
    int epoch;
    logic [36:0] line;
    logic [511:0] data;
    logic [63:0] byte_en;
    logic [5:0] tracker;
    logic gen;
  } arrival_t;

  typedef enum int {PHASE_START, PHASE_RESET, PHASE_SWEEP, PHASE_RUN} phase_t;

  wue_ref_model model;

  // run control
  string test_name;
  int seed;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  int fail_count;
  longint unsigned rng_state;
  longint unsigned ring_rng_state;

  // core reset tracking
  int tracker_count;
  phase_t phase;
  int cycle;
  int low_edges;
  int high_edges;
  int reset_effect_cycle;
  bit in_ready_seen;
  bit own_ready_seen;
  int reset_count;
  realtime core_down_end;
  bit core_down;

  // scoreboard
  write_t writes[$];
  op_t ops[$];
  write_request_t in_queue[$];
  write_t head;
  bit head_prepared;
  op_t op_queue[$];
  int live_writes[$];
  int recent_taken[$];
  int tag_owner[256];
  int tag_busy[256];
  int tracker_owner[64];
  bit gen_known[64];
  logic gen_last[64];
  int dest_pending[SOCKETS][$];
  int resolve_next;
  int op_apply_next;
  int op_response_next;
  int next_tag;
  int next_op_tag;
  int last_accept_cycle;
  int last_op_accept_cycle;
  int last_op_response_cycle;
  int last_taken_cycle;
  int accepted_writes;
  int taken_writes;

  // completion port
  bit previous_cpl_waiting;
  logic [31:0] previous_cpl_data;

  // socket copies and home data, keyed by {line, socket}
  logic [511:0] copy_data[logic [39:0]];
  bit copy_valid[logic [39:0]];
  logic [511:0] home_data[logic [36:0]];

  // fabric: flits reach each socket in order, acknowledgments return in any order
  arrival_t arrivals[SOCKETS][$];
  int last_arrival[SOCKETS];
  int arrive_min;
  int arrive_max;
  int arrive_extra[SOCKETS];
  ack_t ack_queue[$];
  ack_t manual_acks[$];
  logic [36:0] manual_line;
  bit manual_enable;
  logic [31:0] ack_inject[$];
  int ack_delay_min;
  int ack_delay_max;
  bit ack_hold;
  int credit_delay_min;
  int credit_delay_max;
  bit credit_hold[SOCKETS];
  int credit_due[SOCKETS][$];
  int credit_extra[SOCKETS];
  int credit_count[SOCKETS];
  int credit_limit;

  // drivers
  bit quiet_inputs;
  int in_gap_percent;
  int op_gap_percent;
  int cpl_mode;
  int cpl_percent;

  // register model
  int count_completed;
  int count_dropped_acks;
  int count_dropped_credits;
  int count_in_corrected;
  int count_in_uncorrectable;
  bit exact_dropped_acks;
  bit exact_dropped_credits;
  logic [15:0] scratch_value;
  bit revision_mapped;
  string revision_text;
  logic [15:0] revision_value;

  // ring
  logic [7:0] ring_tx[$];
  logic [7:0] ring_rx[$];
  bit ring_rx_answer[$];
  int ring_cycle;
  int ring_low_edges;
  int ring_high_edges;
  bit ring_judge;
  bit ring_node_normal;
  logic [7:0] ring_previous_in;
  bit ring_previous_normal;
  int ring_in_position;
  int ring_in_kind;
  int ring_previous_kind;
  int ring_previous_position;
  bit ring_node_busy;
  int ring_answer_position;
  logic [7:0] ring_answer_bytes[4];
  logic [7:0] ring_out_frame[4];

  localparam int KIND_IDLE = 0;
  localparam int KIND_PASS = 1;
  localparam int KIND_DECREMENT = 2;
  localparam int KIND_TAKE = 3;
  localparam int KIND_BUSY = 4;

  // failures

  task automatic fail(string message);
    fail_count++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    $error("BENCH FAIL");
    if (fail_count >= 10) begin
      $fatal(1, "BENCH FAIL too many failures");
    end
  endtask

  // random numbers, the same in every simulator

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [511:0] random_line_data();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = random32();
    end
    return data;
  endfunction

  function automatic logic [7:0] ring_idle_byte();
    if (quiet_inputs) begin
      return 8'h00;
    end
    ring_rng_state ^= ring_rng_state << 13;
    ring_rng_state ^= ring_rng_state >> 7;
    ring_rng_state ^= ring_rng_state << 17;
    return {1'b0, ring_rng_state[6:0]};
  endfunction

  // clocks

  initial begin
    clk = 1'b0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // ring clock runs at 4.0 ns with an offset that keeps its edges off the core grid
  initial begin
    ring_clk = 1'b0;
    #(0.613);
    forever begin
      #(2.0) ring_clk = 1'b1;
      #(2.0) ring_clk = 1'b0;
    end
  end

  // write records

  function automatic write_request_t new_write(logic [36:0] line, logic [2:0] writer, logic [63:0] byte_en);
    write_request_t w;
    w.error_kind = '0;
    w.error_bit = '0;
    w.error_value = '0;
    w.line = line;
    w.writer = writer;
    w.byte_en = byte_en;
    return w;
  endfunction

  // inbound error kinds
  localparam int ERR_DATA_SINGLE = 1;
  localparam int ERR_CHECK_SINGLE = 2;
  localparam int ERR_PARITY_BIT = 3;
  localparam int ERR_DOUBLE = 4;
  localparam int ERR_BEYOND = 5;
  localparam int ERR_DATA_CHECK = 6;
  localparam int ERR_PLACED = 7;

  function automatic void corrupt_word(ref write_request_t w, input int word, input int kind);
    w.error_kind[word] = 3'(kind);
  endfunction

  // positions 0 to 63 are data bits and 64 to 71 check bits, and the bit holds value before the flip
  function automatic void place_error(ref write_request_t w, input int word, input int position, input bit value);
    w.error_kind[word] = 3'(ERR_PLACED);
    w.error_bit[word] = 7'(position);
    w.error_value[word] = value;
  endfunction

  // data, check bits, errors and the decoded line are made when the write first reaches the port
  task automatic prepare_head();
    write_t w;
    int first;
    int second;
    int check_bit;
    int any_bit;
    logic [63:0] fixed_word;
    logic [7:0] fixed_check;
    int outcome;
    logic [7:0][6:0] error_bit;
    logic [7:0] error_value;
    w = '{default: '0};
    w.line = in_queue[0].line;
    w.writer = in_queue[0].writer;
    w.byte_en = in_queue[0].byte_en;
    w.error_kind = in_queue[0].error_kind;
    error_bit = in_queue[0].error_bit;
    error_value = in_queue[0].error_value;
    w.data = random_line_data();
    for (int word = 0; word < 8; word++) begin
      if (int'(w.error_kind[word]) == ERR_PLACED && error_bit[word] < 64) begin
        w.data[64*word + int'(error_bit[word])] = error_value[word];
      end
    end
    w.check = line_check(w.data);
    // a check bit gets its value through the lowest data bit that changes it
    for (int word = 0; word < 8; word++) begin
      for (int j = 0; j < 64; j++) begin
        if (int'(w.error_kind[word]) == ERR_PLACED && error_bit[word] >= 64 &&
            w.check[8*word + int'(error_bit[word]) - 64] != error_value[word]) begin
          w.data[64*word + j] = ~w.data[64*word + j];
          w.check[8*word +: 8] = ecc_encode(w.data[64*word +: 64]);
          if (w.check[8*word + int'(error_bit[word]) - 64] != error_value[word]) begin
            w.data[64*word + j] = ~w.data[64*word + j];
            w.check[8*word +: 8] = ecc_encode(w.data[64*word +: 64]);
          end
        end
      end
    end
    for (int word = 0; word < 8; word++) begin
      first = random_range(0, 63);
      second = (first + random_range(1, 63)) % 64;
      check_bit = random_range(0, 6);
      any_bit = random_range(0, 7);
      case (int'(w.error_kind[word]))
        ERR_DATA_SINGLE: w.data[64*word + first] = ~w.data[64*word + first];
        ERR_CHECK_SINGLE: w.check[8*word + check_bit] ^= 1'b1;
        ERR_PARITY_BIT: w.check[8*word + 7] ^= 1'b1;
        ERR_DOUBLE: begin
          w.data[64*word + first] = ~w.data[64*word + first];
          w.data[64*word + second] = ~w.data[64*word + second];
        end
        // syndrome 72 with odd parity names no position of the code
        ERR_BEYOND: begin
          w.check[8*word + 7] ^= 1'b1;
          w.check[8*word + 6] ^= 1'b1;
          w.check[8*word + 3] ^= 1'b1;
        end
        ERR_DATA_CHECK: begin
          w.data[64*word + first] = ~w.data[64*word + first];
          w.check[8*word + any_bit] ^= 1'b1;
        end
        ERR_PLACED: begin
          if (error_bit[word] < 64) begin
            w.data[64*word + int'(error_bit[word])] ^= 1'b1;
          end else begin
            w.check[8*word + int'(error_bit[word]) - 64] ^= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
    w.words_corrected = 0;
    w.words_uncorrectable = 0;
    for (int word = 0; word < 8; word++) begin
      outcome = ecc_decode(w.data[64*word +: 64], w.check[8*word +: 8], fixed_word, fixed_check);
      w.fixed_data[64*word +: 64] = fixed_word;
      w.fixed_check[8*word +: 8] = fixed_check;
      if (outcome == WORD_CORRECTED) begin
        w.words_corrected++;
      end
      if (outcome == WORD_UNCORRECTABLE) begin
        w.words_uncorrectable++;
      end
    end
    w.tag = 8'(take_tag());
    tag_busy[w.tag]++;
    w.prepared = 1'b1;
    head = w;
    head_prepared = 1'b1;
  endtask

  function automatic int take_tag();
    for (int i = 0; i < 256; i++) begin
      next_tag = (next_tag + 1) % 256;
      if (tag_busy[next_tag] == 0) begin
        return next_tag;
      end
    end
    return next_tag;
  endfunction

  task automatic queue_write(write_request_t w);
    in_queue.push_back(w);
  endtask

  task automatic write_line(logic [36:0] line, logic [2:0] writer);
    in_queue.push_back(new_write(line, writer, '1));
  endtask

  task automatic queue_op(logic [1:0] op, logic [2:0] socket, logic [36:0] line, logic sole);
    op_t o;
    o = '{default: '0};
    o.op = op;
    o.socket = socket;
    o.line = line;
    o.sole = sole;
    next_op_tag = (next_op_tag + 1) % 256;
    o.tag = 8'(next_op_tag);
    // the home agent recalls every other copy before it asks with sole
    if (op == OP_SHARE && sole) begin
      invalidate_copies(line, int'(socket));
    end
    op_queue.push_back(o);
  endtask

  // socket copies

  function automatic logic [39:0] copy_key(logic [36:0] line, logic [2:0] socket);
    return {line, socket};
  endfunction

  function automatic logic [511:0] home_of(logic [36:0] line);
    if (home_data.exists(line)) begin
      return home_data[line];
    end
    return '0;
  endfunction

  function automatic void set_copy(logic [36:0] line, logic [2:0] socket, logic [511:0] data, bit valid);
    copy_data[copy_key(line, socket)] = data;
    copy_valid[copy_key(line, socket)] = valid;
  endfunction

  function automatic bit has_copy(logic [36:0] line, logic [2:0] socket);
    if (!copy_valid.exists(copy_key(line, socket))) begin
      return 1'b0;
    end
    return copy_valid[copy_key(line, socket)];
  endfunction

  function automatic void invalidate_copies(logic [36:0] line, int keep);
    for (int s = 0; s < SOCKETS; s++) begin
      if (s != keep && copy_valid.exists(copy_key(line, 3'(s)))) begin
        copy_valid[copy_key(line, 3'(s))] = 1'b0;
      end
    end
  endfunction

  task automatic check_copies();
    logic [39:0] key;
    logic [36:0] line;
    int checked;
    checked = 0;
    if (copy_valid.first(key) != 0) begin
      do begin
        if (copy_valid[key]) begin
          line = key[39:3];
          checked++;
          if (copy_data[key] !== home_of(line)) begin
            fail($sformatf("socket %0d holds stale data of line %h", key[2:0], line));
          end
        end
      end while (copy_valid.next(key) != 0);
    end
  endtask

  // model resolution in decision order

  task automatic apply_ops_until(int limit);
    while (op_apply_next < limit && op_apply_next < ops.size()) begin
      if (ops[op_apply_next].abandoned) begin
        op_apply_next++;
      end else if (ops[op_apply_next].responded) begin
        model.ownership(ops[op_apply_next].op, ops[op_apply_next].socket, ops[op_apply_next].line,
                        ops[op_apply_next].sole, ops[op_apply_next].status == RSP_CONFLICT);
        op_apply_next++;
      end else begin
        break;
      end
    end
  endtask

  task automatic resolve_one();
    int index;
    bit hit;
    logic [7:0] vector;
    index = resolve_next;
    resolve_next++;
    if (writes[index].abandoned) begin
      return;
    end
    apply_ops_until(writes[index].ops_before);
    // a write decided ahead of an older request of its line leaves that request only CONFLICT
    for (int j = op_apply_next; j < writes[index].ops_before; j++) begin
      if (!ops[j].abandoned && !ops[j].responded && ops[j].line == writes[index].line) begin
        ops[j].overtaken = 1'b1;
      end
    end
    model.lookup(writes[index].line, hit, vector);
    count_in_corrected += writes[index].words_corrected;
    count_in_uncorrectable += writes[index].words_uncorrectable;
    if (writes[index].words_uncorrectable > 0) begin
      writes[index].status = CPL_DATA_ERROR;
      writes[index].dests = 8'h00;
    end else if (hit) begin
      writes[index].writer_shared = vector[writes[index].writer];
      writes[index].status = CPL_DONE;
      writes[index].dests = vector;
      writes[index].dests[writes[index].writer] = 1'b1;
    end else begin
      writes[index].status = CPL_MISS;
      writes[index].dests = 8'h00;
      writes[index].dests[writes[index].writer] = 1'b1;
    end
    writes[index].resolved = 1'b1;
    for (int d = 0; d < SOCKETS; d++) begin
      if (writes[index].dests[d]) begin
        dest_pending[d].push_back(index);
      end
    end
  endtask

  task automatic resolve_through(int index);
    while (resolve_next <= index) begin
      resolve_one();
    end
  endtask

  task automatic sync_model();
    resolve_through(writes.size() - 1);
    apply_ops_until(ops.size());
  endtask

  // transfers

  task automatic accept_op(op_t o);
    o.accept_cycle = cycle;
    ops.push_back(o);
    last_op_accept_cycle = cycle;
  endtask

  task automatic accept_write(write_t w);
    int index;
    w.accept_cycle = cycle;
    w.ops_before = ops.size();
    writes.push_back(w);
    index = writes.size() - 1;
    live_writes.push_back(index);
    tag_owner[w.tag] = index;
    accepted_writes++;
    last_accept_cycle = cycle;
    if (w.words_uncorrectable > 0) begin
      for (int t = 0; t < 64; t++) begin
        gen_known[t] = 1'b0;
      end
    end else begin
      if (has_copy(w.line, w.writer)) begin
        set_copy(w.line, w.writer, merge_bytes(copy_data[copy_key(w.line, w.writer)], w.fixed_data, w.byte_en), 1'b1);
      end else begin
        set_copy(w.line, w.writer, merge_bytes(home_of(w.line), w.fixed_data, w.byte_en), 1'b1);
      end
      home_data[w.line] = merge_bytes(home_of(w.line), w.fixed_data, w.byte_en);
    end
  endtask

  function automatic int find_live(int index);
    foreach (live_writes[i]) begin
      if (live_writes[i] == index) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic completion_seen(bit taken);
    int index;
    int position;
    index = tag_owner[cpl_data[7:0]];
    if (index < 0 || writes[index].taken || writes[index].abandoned) begin
      fail($sformatf("completion %h for no outstanding write", cpl_data));
      return;
    end
    if (!writes[index].offered) begin
      writes[index].offered = 1'b1;
      writes[index].offer_cycle = cycle;
      resolve_through(index);
      if (cpl_data[31:13] != 0 || cpl_data[12:10] != writes[index].writer) begin
        fail($sformatf("completion word %h for tag %h, writer %0d", cpl_data, writes[index].tag,
                       writes[index].writer));
      end
      if (cpl_data[9:8] != writes[index].status) begin
        fail($sformatf("completion of line %h has status %0d, expected %0d", writes[index].line,
                       cpl_data[9:8], writes[index].status));
      end
      if (writes[index].sent != writes[index].dests || writes[index].acked != writes[index].dests) begin
        fail($sformatf("completion of line %h before every destination acknowledged (dests %b sent %b acked %b)",
                       writes[index].line, writes[index].dests, writes[index].sent, writes[index].acked));
      end else if (writes[index].dests != 0 && writes[index].last_ack_cycle >= cycle) begin
        fail($sformatf("completion of line %h in the cycle of its last acknowledgment", writes[index].line));
      end
      foreach (live_writes[i]) begin
        if (live_writes[i] < index && writes[live_writes[i]].line == writes[index].line) begin
          fail($sformatf("completion of line %h ahead of an older write to the line", writes[index].line));
        end
      end
    end
    if (taken) begin
      writes[index].taken = 1'b1;
      writes[index].taken_cycle = cycle;
      position = find_live(index);
      if (position >= 0) begin
        live_writes.delete(position);
      end
      recent_taken.push_back(index);
      tag_owner[writes[index].tag] = -1;
      tag_busy[writes[index].tag]--;
      if (writes[index].tracker_known && tracker_owner[writes[index].tracker] == index) begin
        tracker_owner[writes[index].tracker] = -1;
      end
      count_completed++;
      taken_writes++;
      last_taken_cycle = cycle;
      if (cpl_data[9:8] == CPL_MISS) begin
        invalidate_copies(writes[index].line, int'(writes[index].writer));
      end
      if (cpl_data[9:8] == CPL_DATA_ERROR) begin
        invalidate_copies(writes[index].line, -1);
      end
      // a writer outside the vector gets no later pushes, so its copy is no longer followed
      if (cpl_data[9:8] == CPL_DONE && !writes[index].writer_shared &&
          has_copy(writes[index].line, writes[index].writer)) begin
        copy_valid[copy_key(writes[index].line, writes[index].writer)] = 1'b0;
      end
    end
  endtask

  // a write accepted at the operation's edge or earlier forces CONFLICT; a later one, or one whose
  // completion is taken before the response, leaves the answer to timing
  function automatic bit op_may_conflict(int op_index, output bit must);
    bit may;
    may = 1'b0;
    must = 1'b0;
    foreach (live_writes[i]) begin
      if (writes[live_writes[i]].line == ops[op_index].line) begin
        may = 1'b1;
        if (writes[live_writes[i]].accept_cycle <= ops[op_index].accept_cycle) begin
          must = 1'b1;
        end
      end
    end
    foreach (recent_taken[i]) begin
      if (writes[recent_taken[i]].line == ops[op_index].line &&
          writes[recent_taken[i]].taken_cycle >= ops[op_index].accept_cycle) begin
        may = 1'b1;
      end
    end
    return may;
  endfunction

  function automatic string last_write_of(logic [36:0] line);
    for (int i = writes.size() - 1; i >= 0; i--) begin
      if (writes[i].line == line) begin
        return $sformatf(" (last write accepted at %0d, completion taken at %0d)", writes[i].accept_cycle,
                         writes[i].taken_cycle);
      end
    end
    return "";
  endfunction

  task automatic response_seen();
    int index;
    bit must;
    bit may;
    logic [1:0] plain;
    while (op_response_next < ops.size() && ops[op_response_next].abandoned) begin
      op_response_next++;
    end
    if (op_response_next >= ops.size()) begin
      fail($sformatf("ownership response %h with no request outstanding", own_rsp));
      return;
    end
    index = op_response_next;
    op_response_next++;
    ops[index].responded = 1'b1;
    ops[index].status = own_rsp[9:8];
    ops[index].response_cycle = cycle;
    last_op_response_cycle = cycle;
    if (own_rsp[7:0] != ops[index].tag || own_rsp[15:10] != 0) begin
      fail($sformatf("ownership response %h, expected tag %h", own_rsp, ops[index].tag));
    end
    if (cycle - ops[index].accept_cycle < 3) begin
      fail("ownership response faster than the lookup");
    end
    may = op_may_conflict(index, must);
    while (recent_taken.size() > 0 && writes[recent_taken[0]].taken_cycle < ops[index].accept_cycle) begin
      void'(recent_taken.pop_front());
    end
    plain = (ops[index].op == OP_RESERVED) ? RSP_REJECT : RSP_CLEAR;
    if (own_rsp[9:8] == RSP_CONFLICT) begin
      if (!may) begin
        fail($sformatf("op %0d on line %h accepted at cycle %0d answered CONFLICT, no write of the line in flight%s",
                       ops[index].op, ops[index].line, ops[index].accept_cycle, last_write_of(ops[index].line)));
      end
    end else if (own_rsp[9:8] == plain) begin
      if (ops[index].overtaken) begin
        fail($sformatf("op %0d on line %h answered %0d after a younger write to the line was decided",
                       ops[index].op, ops[index].line, own_rsp[9:8]));
      end else if (must) begin
        fail($sformatf("op %0d on line %h answered %0d while a write to the line is outstanding",
                       ops[index].op, ops[index].line, own_rsp[9:8]));
      end
    end else begin
      fail($sformatf("op %0d on line %h answered status %0d", ops[index].op, ops[index].line, own_rsp[9:8]));
    end
    if (own_rsp[9:8] == RSP_CLEAR) begin
      case (ops[index].op)
        OP_OWN: begin
          invalidate_copies(ops[index].line, int'(ops[index].socket));
          set_copy(ops[index].line, ops[index].socket, home_of(ops[index].line), 1'b1);
        end
        OP_SHARE: begin
          if (ops[index].sole) begin
            invalidate_copies(ops[index].line, int'(ops[index].socket));
          end
          set_copy(ops[index].line, ops[index].socket, home_of(ops[index].line), 1'b1);
        end
        OP_EVICT: begin
          set_copy(ops[index].line, ops[index].socket, home_of(ops[index].line), 1'b0);
        end
        default: begin
        end
      endcase
    end
  endtask

  task automatic ensure_dest(int d);
    while (dest_pending[d].size() == 0 && resolve_next < writes.size()) begin
      resolve_one();
    end
  endtask

  task automatic flit_seen();
    int index;
    int expected;
    logic [5:0] tracker;
    logic gen;
    logic [36:0] line;
    logic [2:0] writer;
    int delay;
    tracker = out_header[45:40];
    gen = out_header[46];
    line = out_header[36:0];
    writer = out_header[39:37];
    if (out_header[47] !== 1'b0 || int'(tracker) >= tracker_count) begin
      fail($sformatf("outbound header %h", out_header));
      return;
    end
    if (out_dest_mask == 0) begin
      fail("flit with an empty destination mask");
      return;
    end
    index = tracker_owner[tracker];
    if (index >= 0) begin
      if (writes[index].line != line || writes[index].writer != writer || writes[index].gen != gen) begin
        fail($sformatf("flit header %h names tracker %0d of line %h writer %0d gen %0d", out_header, tracker,
                       writes[index].line, writes[index].writer, writes[index].gen));
        return;
      end
    end else begin
      foreach (live_writes[i]) begin
        if (index < 0 && writes[live_writes[i]].line == line && writes[live_writes[i]].writer == writer &&
            !writes[live_writes[i]].tracker_known && writes[live_writes[i]].words_uncorrectable == 0) begin
          index = live_writes[i];
        end
      end
      if (index < 0) begin
        fail($sformatf("flit header %h mask %b matches no outstanding write", out_header, out_dest_mask));
        return;
      end
      if (gen_known[tracker] && gen == gen_last[tracker]) begin
        fail($sformatf("tracker %0d allocated again without its generation inverted", tracker));
      end
      writes[index].tracker_known = 1'b1;
      writes[index].first_mask = out_dest_mask;
      writes[index].tracker = tracker;
      writes[index].gen = gen;
      tracker_owner[tracker] = index;
      gen_known[tracker] = 1'b1;
      gen_last[tracker] = gen;
    end
    for (int d = 0; d < SOCKETS; d++) begin
      if (out_dest_mask[d]) begin
        ensure_dest(d);
        expected = (dest_pending[d].size() > 0) ? dest_pending[d][0] : -1;
        if (expected != index) begin
          if (expected < 0) begin
            fail($sformatf("flit of line %h to socket %0d that is no destination", line, d));
          end else begin
            fail($sformatf("flit of line %h to socket %0d ahead of line %h accepted earlier", line, d,
                           writes[expected].line));
          end
          return;
        end
        void'(dest_pending[d].pop_front());
        writes[index].sent[d] = 1'b1;
        if (credit_count[d] <= 0) begin
          fail($sformatf("flit to socket %0d without a credit", d));
        end
        credit_count[d]--;
        credit_due[d].push_back(cycle + random_range(credit_delay_min, credit_delay_max));
        delay = cycle + random_range(arrive_min, arrive_max) + arrive_extra[d];
        if (delay < last_arrival[d]) begin
          delay = last_arrival[d];
        end
        last_arrival[d] = delay;
        arrivals[d].push_back('{due: delay, epoch: reset_count, line: line, data: out_data, byte_en: out_byte_en,
                                tracker: tracker, gen: gen});
      end
    end
    if (out_data !== writes[index].fixed_data || out_check !== writes[index].fixed_check ||
        out_byte_en !== writes[index].byte_en) begin
      fail($sformatf("flit of line %h carries wrong data, check bits or byte enables", line));
    end
  endtask

  // a socket takes the line on arrival and acknowledges some cycles later
  task automatic arrivals_due();
    arrival_t a;
    ack_t ack;
    for (int d = 0; d < SOCKETS; d++) begin
      while (arrivals[d].size() > 0 && arrivals[d][0].due <= cycle) begin
        a = arrivals[d].pop_front();
        if (a.epoch == reset_count) begin
          if (has_copy(a.line, 3'(d))) begin
            set_copy(a.line, 3'(d), merge_bytes(copy_data[copy_key(a.line, 3'(d))], a.data, a.byte_en), 1'b1);
          end
        end
        ack = '{due: cycle + random_range(ack_delay_min, ack_delay_max), tracker: a.tracker, gen: a.gen,
                source: 3'(d)};
        if (manual_enable && a.line == manual_line && a.epoch == reset_count) begin
          manual_acks.push_back(ack);
        end else begin
          ack_queue.push_back(ack);
        end
      end
    end
  endtask

  task automatic ack_slot_seen(logic [15:0] slot);
    int index;
    int source;
    if (!slot[0]) begin
      return;
    end
    index = tracker_owner[slot[6:1]];
    source = int'(slot[10:8]);
    if (index >= 0 && writes[index].gen == slot[7] && writes[index].sent[source] && !writes[index].acked[source]) begin
      writes[index].acked[source] = 1'b1;
      writes[index].last_ack_cycle = cycle;
    end else begin
      count_dropped_acks++;
    end
  endtask

  task automatic credit_seen(logic [7:0] credits);
    for (int d = 0; d < SOCKETS; d++) begin
      if (credits[d]) begin
        if (credit_count[d] < credit_limit) begin
          credit_count[d]++;
        end else begin
          count_dropped_credits++;
        end
      end
    end
  endtask

  function automatic bit fabric_empty();
    if (ack_queue.size() > 0 || ack_inject.size() > 0 || manual_acks.size() > 0) begin
      return 1'b0;
    end
    for (int d = 0; d < SOCKETS; d++) begin
      if (arrivals[d].size() > 0 || credit_due[d].size() > 0 || credit_extra[d] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit fabric_settled();
    if (ack_queue.size() > 0 || ack_inject.size() > 0) begin
      return 1'b0;
    end
    for (int d = 0; d < SOCKETS; d++) begin
      if (arrivals[d].size() > 0 || (credit_due[d].size() > 0 && !credit_hold[d]) || credit_extra[d] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic abandon_all();
    foreach (live_writes[i]) begin
      writes[live_writes[i]].abandoned = 1'b1;
      tag_busy[writes[live_writes[i]].tag]--;
    end
    live_writes.delete();
    recent_taken.delete();
    foreach (ops[i]) begin
      if (!ops[i].responded) begin
        ops[i].abandoned = 1'b1;
      end
    end
    for (int t = 0; t < 256; t++) begin
      tag_owner[t] = -1;
    end
    for (int t = 0; t < 64; t++) begin
      tracker_owner[t] = -1;
      gen_known[t] = 1'b0;
    end
    for (int d = 0; d < SOCKETS; d++) begin
      dest_pending[d].delete();
      credit_count[d] = CREDIT_RESET;
    end
    resolve_next = writes.size();
    op_apply_next = ops.size();
    op_response_next = ops.size();
    credit_limit = CREDIT_RESET;
    model.sweep();
    copy_data.delete();
    copy_valid.delete();
    home_data.delete();
    count_completed = 0;
    count_dropped_acks = 0;
    count_dropped_credits = 0;
    count_in_corrected = 0;
    count_in_uncorrectable = 0;
    // leftovers of abandoned updates reach the counters during the sweep at cycles the bench cannot place
    exact_dropped_acks = fabric_empty();
    exact_dropped_credits = fabric_empty();
    scratch_value = 16'h0000;
    previous_cpl_waiting = 1'b0;
  endtask

  // core edge

  logic in_valid_next;
  logic [511:0] in_data_next;
  logic [63:0] in_check_next;
  logic [63:0] in_byte_en_next;
  logic [47:0] in_header_next;
  logic own_req_valid_next;
  logic [63:0] own_req_next;
  logic cpl_ready_next;
  logic [31:0] ack_data_next;
  logic [7:0] out_credit_next;

  task automatic core_edge();
    bit effect;
    bit judged;
    cycle++;

    // reset state
    if (rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    effect = (rst_n === 1'b0 && low_edges == 4);
    judged = (phase == PHASE_RUN);

    // transfers of the running engine
    if (judged) begin
      if (previous_cpl_waiting && (cpl_valid !== 1'b1 || cpl_data !== previous_cpl_data)) begin
        fail($sformatf("completion %h withdrawn or changed before it was taken", previous_cpl_data));
      end
      if (cpl_valid === 1'b1) begin
        completion_seen(cpl_ready === 1'b1);
      end
      previous_cpl_waiting = (cpl_valid === 1'b1 && cpl_ready !== 1'b1);
      previous_cpl_data = cpl_data;
      if (own_rsp_valid === 1'b1) begin
        response_seen();
      end
      if (out_valid === 1'b1) begin
        flit_seen();
      end
      ack_slot_seen(ack_data[15:0]);
      ack_slot_seen(ack_data[31:16]);
      credit_seen(out_credit);
      if (own_req_valid === 1'b1 && own_req_ready === 1'b1) begin
        accept_op(op_queue[0]);
      end
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        accept_write(head);
      end
      check_readies();
    end else if (phase == PHASE_SWEEP) begin
      ack_slot_seen(ack_data[15:0]);
      ack_slot_seen(ack_data[31:16]);
      credit_seen(out_credit);
    end

    // outputs while the engine is in reset or sweeping
    if (phase == PHASE_RESET && low_edges > 4 || phase == PHASE_SWEEP) begin
      if (out_valid !== 1'b0 || cpl_valid !== 1'b0 || own_rsp_valid !== 1'b0) begin
        fail($sformatf("valid output during reset or sweep (out %b cpl %b rsp %b)", out_valid, cpl_valid,
                       own_rsp_valid));
      end
    end
    if (phase == PHASE_RESET && low_edges > 4) begin
      if (in_ready !== 1'b0 || own_req_ready !== 1'b0) begin
        fail("ready high during reset");
      end
    end

    // sweep after reset
    if (phase == PHASE_RESET && rst_n === 1'b1) begin
      phase = PHASE_SWEEP;
      in_ready_seen = 1'b0;
      own_ready_seen = 1'b0;
    end
    if (phase == PHASE_SWEEP) begin
      if (high_edges <= 256 && (in_ready !== 1'b0 || own_req_ready !== 1'b0)) begin
        fail($sformatf("ready high %0d cycles after reset, before the sweep can have finished", high_edges));
      end
      if (in_ready === 1'b1) begin
        in_ready_seen = 1'b1;
      end
      if (own_req_ready === 1'b1) begin
        own_ready_seen = 1'b1;
      end
      if (in_ready_seen || own_ready_seen) begin
        phase = PHASE_RUN;
        core_down = 1'b0;
        core_down_end = $realtime;
        last_accept_cycle = cycle;
        last_op_accept_cycle = cycle;
        last_taken_cycle = cycle;
        last_op_response_cycle = cycle;
        // the first transfer may be taken at this very edge
        if (own_req_valid === 1'b1 && own_req_ready === 1'b1) begin
          accept_op(op_queue[0]);
        end
        if (in_valid === 1'b1 && in_ready === 1'b1) begin
          accept_write(head);
        end
      end else if (high_edges > 265) begin
        fail("in_ready and own_req_ready still low 264 cycles after reset");
        phase = PHASE_RUN;
      end
    end
    if (phase == PHASE_RUN && high_edges <= 265 && (!in_ready_seen || !own_ready_seen)) begin
      if (in_ready === 1'b1) begin
        in_ready_seen = 1'b1;
      end
      if (own_req_ready === 1'b1) begin
        own_ready_seen = 1'b1;
      end
      if (high_edges == 265 && (!in_ready_seen || !own_ready_seen)) begin
        fail("a ready still low 264 cycles after reset");
      end
    end

    if (effect) begin
      abandon_all();
      phase = PHASE_RESET;
      reset_effect_cycle = cycle;
      reset_count++;
      core_down = 1'b1;
    end

    arrivals_due();
    drive_core();
  endtask

  function automatic bit op_outstanding();
    return op_response_next < ops.size();
  endfunction

  task automatic check_readies();
    int unknown;
    unknown = 0;
    foreach (live_writes[i]) begin
      if (!writes[live_writes[i]].tracker_known) begin
        unknown++;
      end
    end
    if (in_ready !== 1'b1 && live_writes.size() < tracker_count && unknown == 0 &&
        cycle - last_accept_cycle > 3 && cycle - last_taken_cycle > 3) begin
      fail($sformatf("in_ready low with %0d writes outstanding, all holding trackers", live_writes.size()));
    end
    if (own_req_ready !== 1'b1 && !op_outstanding() && cycle - last_op_accept_cycle > 3 &&
        cycle - last_op_response_cycle > 3) begin
      fail("own_req_ready low with no ownership request outstanding");
    end
  endtask

  // drivers

  task automatic drive_core();
    int chosen;
    logic [15:0] slots[2];

    // inbound port
    if (in_valid === 1'b1 && in_ready === 1'b1 && in_queue.size() > 0) begin
      void'(in_queue.pop_front());
      head_prepared = 1'b0;
    end
    if (in_queue.size() > 0 && (in_valid === 1'b1 || !chance(in_gap_percent))) begin
      if (!head_prepared) begin
        prepare_head();
      end
      in_valid_next = 1'b1;
      in_data_next = head.data;
      in_check_next = head.check;
      in_byte_en_next = head.byte_en;
      in_header_next = {head.tag, head.writer, head.line};
    end else if (quiet_inputs) begin
      in_valid_next = 1'b0;
    end else begin
      in_valid_next = 1'b0;
      in_data_next = random_line_data();
      in_check_next = {random32(), random32()};
      in_byte_en_next = {random32(), random32()};
      in_header_next = 48'({random32(), random32()});
    end

    // ownership port
    if (own_req_valid === 1'b1 && own_req_ready === 1'b1) begin
      void'(op_queue.pop_front());
    end
    if (op_queue.size() > 0 && (own_req_valid === 1'b1 || !chance(op_gap_percent))) begin
      own_req_valid_next = 1'b1;
      own_req_next = make_own_req(op_queue[0].op, op_queue[0].socket, op_queue[0].line, op_queue[0].tag,
                                  op_queue[0].sole);
    end else begin
      own_req_valid_next = 1'b0;
      if (!quiet_inputs) begin
        own_req_next = {random32(), random32()};
      end
    end

    // completion port
    case (cpl_mode)
      0: cpl_ready_next = 1'b1;
      1: cpl_ready_next = chance(cpl_percent);
      default: cpl_ready_next = 1'b0;
    endcase

    // acknowledgments due at the next edge, oldest first
    slots[0] = '0;
    slots[1] = '0;
    if (ack_inject.size() > 0) begin
      {slots[1], slots[0]} = ack_inject.pop_front();
    end else if (!ack_hold) begin
      for (int s = 0; s < 2; s++) begin
        chosen = -1;
        foreach (ack_queue[i]) begin
          if (chosen < 0 && ack_queue[i].due <= cycle + 1) begin
            chosen = i;
          end
        end
        if (chosen >= 0) begin
          slots[s] = make_ack(ack_queue[chosen].tracker, ack_queue[chosen].gen, ack_queue[chosen].source);
          ack_queue.delete(chosen);
        end
      end
    end
    ack_data_next = {slots[1], slots[0]};

    // credits
    for (int d = 0; d < SOCKETS; d++) begin
      out_credit_next[d] = 1'b0;
      if (credit_extra[d] > 0) begin
        out_credit_next[d] = 1'b1;
        credit_extra[d]--;
      end else if (!credit_hold[d] && credit_due[d].size() > 0 && credit_due[d][0] <= cycle + 1) begin
        out_credit_next[d] = 1'b1;
        void'(credit_due[d].pop_front());
      end
    end
  endtask

  always @(posedge clk) begin
    core_edge();
    in_valid <= in_valid_next;
    in_data <= in_data_next;
    in_check <= in_check_next;
    in_byte_en <= in_byte_en_next;
    in_header <= in_header_next;
    own_req_valid <= own_req_valid_next;
    own_req <= own_req_next;
    cpl_ready <= cpl_ready_next;
    ack_data <= ack_data_next;
    out_credit <= out_credit_next;
  end

  // ring node checks: every byte passes with one cycle of delay except taken frames and answers

  task automatic ring_edge();
    int kind;
    int position;
    logic [7:0] expected;
    bit answer_start;
    ring_cycle++;
    if (ring_rst_n === 1'b0) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end

    // output byte, made from the input byte of the previous edge
    if (ring_judge && ring_previous_normal) begin
      answer_start = 1'b0;
      if (ring_answer_position > 0) begin
        ring_answer_bytes[ring_answer_position] = ring_out;
        ring_answer_position++;
        if (ring_previous_kind != KIND_IDLE) begin
          fail("ring frame arrived while the node was sending its answer");
        end
        if (ring_answer_position == 4) begin
          ring_answer_position = 0;
          ring_node_busy = 1'b0;
          for (int i = 0; i < 4; i++) begin
            ring_rx.push_back(ring_answer_bytes[i]);
          end
          ring_rx_answer.push_back(1'b1);
        end
      end else begin
        expected = ring_previous_in;
        case (ring_previous_kind)
          KIND_DECREMENT: if (ring_previous_position == 0) expected[3:0] = expected[3:0] - 4'd1;
          KIND_BUSY: if (ring_previous_position == 0) expected[5:4] = 2'b11;
          default: begin
          end
        endcase
        if ((ring_previous_kind == KIND_IDLE || ring_previous_kind == KIND_TAKE) && ring_node_busy &&
            ring_out[7] === 1'b1) begin
          answer_start = 1'b1;
          ring_answer_bytes[0] = ring_out;
          ring_answer_position = 1;
        end else if (ring_previous_kind == KIND_TAKE) begin
          if (ring_out[7] !== 1'b0) begin
            fail($sformatf("ring byte %h sent in the place of a taken frame", ring_out));
          end
        end else if (ring_out !== expected) begin
          fail($sformatf("ring byte %h, expected %h passed through", ring_out, expected));
        end
        if (ring_previous_kind == KIND_PASS || ring_previous_kind == KIND_DECREMENT ||
            ring_previous_kind == KIND_BUSY) begin
          ring_out_frame[ring_previous_position] = ring_out;
          if (ring_previous_position == 3) begin
            for (int i = 0; i < 4; i++) begin
              ring_rx.push_back(ring_out_frame[i]);
            end
            ring_rx_answer.push_back(1'b0);
          end
        end
      end
    end

    // classify the input byte that the node takes at this edge
    ring_node_normal = (ring_high_edges >= 3);
    if (ring_rst_n !== 1'b1) begin
      kind = KIND_IDLE;
      position = 0;
      ring_in_position = 0;
    end else if (ring_in_position > 0) begin
      kind = ring_in_kind;
      position = ring_in_position;
      ring_in_position = (ring_in_position + 1) % 4;
    end else if (ring_in[7] === 1'b1) begin
      position = 0;
      if (ring_in[5]) begin
        kind = KIND_PASS;
      end else if (ring_in[3:0] != 0) begin
        kind = KIND_DECREMENT;
      end else if (ring_node_busy) begin
        kind = KIND_BUSY;
      end else begin
        kind = KIND_TAKE;
        if (ring_node_normal) begin
          ring_node_busy = 1'b1;
        end
      end
      ring_in_kind = kind;
      ring_in_position = 1;
    end else begin
      kind = KIND_IDLE;
      position = 0;
    end
    ring_previous_in = ring_in;
    ring_previous_kind = kind;
    ring_previous_position = position;
    ring_previous_normal = ring_node_normal;
    if (ring_node_normal && ring_rst_n === 1'b1) begin
      ring_judge = 1'b1;
    end
    if (ring_low_edges >= 2) begin
      // the node forgets an access in flight
      ring_judge = 1'b0;
      ring_node_busy = 1'b0;
      ring_answer_position = 0;
      ring_in_position = 0;
    end
    if (ring_low_edges >= 4 && ring_out[7] !== 1'b0) begin
      fail("ring node in reset sends a frame");
    end
  endtask

  always @(posedge ring_clk) begin
    ring_edge();
    if (ring_tx.size() > 0) begin
      ring_in <= ring_tx.pop_front();
    end else begin
      ring_in <= ring_idle_byte();
    end
  end

  // ring master

  task automatic ring_frame(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3,
                            input int limit, output logic [7:0] reply[4], output bit returned, output bit answered);
    int waited;
    ring_rx.delete();
    ring_rx_answer.delete();
    ring_tx.push_back(b0);
    ring_tx.push_back(b1);
    ring_tx.push_back(b2);
    ring_tx.push_back(b3);
    returned = 1'b0;
    answered = 1'b0;
    waited = 0;
    // a ring reset abandons the access
    while (ring_rx_answer.size() == 0 && waited < limit && ring_rst_n !== 1'b0) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_rx_answer.size() > 0) begin
      returned = 1'b1;
      answered = ring_rx_answer.pop_front();
      for (int i = 0; i < 4; i++) begin
        reply[i] = ring_rx.pop_front();
      end
    end
  endtask

  function automatic bit core_window_clear(realtime started);
    if (core_down) begin
      return 1'b0;
    end
    return core_down_end + 16.0 < started;
  endfunction

  // REVISION is mapped only where +revision gives its value, and is read-only there
  function automatic bit error_expected(bit write, logic [7:0] address);
    if (revision_mapped && address == REG_REVISION) begin
      return write;
    end
    return address > REG_COMPLETED;
  endfunction

  task automatic access_body(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] value, output bit error);
    logic [7:0] reply[4];
    bit returned;
    bit answered;
    realtime started;
    started = $realtime;
    @(negedge ring_clk);
    ring_frame({1'b1, write, 6'b0}, address, data[15:8], data[7:0], 400, reply, returned, answered);
    value = {reply[2], reply[3]};
    error = reply[0][4];
    if (!returned || !answered) begin
      fail($sformatf("ring access to %h not answered", address));
      error = 1'b1;
      return;
    end
    if (reply[0][7:5] != {1'b1, write, 1'b1} || reply[0][3:0] != 0 || reply[1] != address) begin
      fail($sformatf("ring answer %h %h to access of %h", reply[0], reply[1], address));
    end
    if (write && value != data) begin
      fail($sformatf("ring write answer carries %h, sent %h", value, data));
    end
    if (core_window_clear(started) && error != error_expected(write, address) &&
        !(write && (address == REG_ID || address == REG_STATUS))) begin
      fail($sformatf("ring access to %h answered with error %b", address, error));
    end
  endtask

  task automatic read_expect_body(logic [7:0] address, logic [15:0] expected);
    logic [15:0] value;
    bit error;
    access_body(1'b0, address, 16'h0000, value, error);
    if (!error && value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  task automatic write_body(logic [7:0] address, logic [15:0] data);
    logic [15:0] value;
    bit error;
    access_body(1'b1, address, data, value, error);
    if (!error) begin
      case (address)
        REG_CREDIT_LIMIT: begin
          credit_limit = (data[4:0] == 0) ? 1 : int'(data[4:0]);
          for (int d = 0; d < SOCKETS; d++) begin
            credit_count[d] = credit_limit;
          end
        end
        REG_SCRATCH: scratch_value = data;
        REG_DROPPED_ACKS: begin
          count_dropped_acks = 0;
          exact_dropped_acks = 1'b1;
        end
        REG_DROPPED_CREDITS: begin
          count_dropped_credits = 0;
          exact_dropped_credits = 1'b1;
        end
        REG_CORRECTED: begin
          count_in_corrected = 0;
          model.corrected = 0;
        end
        REG_UNCORRECTABLE: begin
          count_in_uncorrectable = 0;
          model.uncorrectable = 0;
        end
        REG_INJECT: model.inject = data[1:0];
        REG_COMPLETED: count_completed = 0;
        default: begin
        end
      endcase
    end
  endtask

  function automatic logic [15:0] saturate(int count);
    return (count > 16'hFFFF) ? 16'hFFFF : 16'(count);
  endfunction

  // every register against the model, at a quiet point
  task automatic registers_body();
    sync_model();
    read_expect_body(REG_ID, ID_VALUE);
    read_expect_body(REG_STATUS, 16'h0201);
    read_expect_body(REG_CREDIT_LIMIT, 16'(credit_limit));
    read_expect_body(REG_SCRATCH, scratch_value);
    if (exact_dropped_acks) begin
      read_expect_body(REG_DROPPED_ACKS, saturate(count_dropped_acks));
    end
    if (exact_dropped_credits) begin
      read_expect_body(REG_DROPPED_CREDITS, saturate(count_dropped_credits));
    end
    read_expect_body(REG_CORRECTED, saturate(count_in_corrected + model.corrected));
    read_expect_body(REG_UNCORRECTABLE, saturate(count_in_uncorrectable + model.uncorrectable));
    read_expect_body(REG_INJECT, {14'h0, model.inject});
    read_expect_body(REG_COMPLETED, saturate(count_completed));
    if (revision_mapped) begin
      read_expect_body(REG_REVISION, revision_value);
    end
  endtask

  // test sequencing, on falling edges so that drivers see a settled request

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_run();
    int waited;
    waited = 0;
    while (phase != PHASE_RUN && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (phase != PHASE_RUN) begin
      fail("engine did not leave reset");
    end
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  function automatic bit everything_done();
    return in_queue.size() == 0 && op_queue.size() == 0 && live_writes.size() == 0 && !op_outstanding();
  endfunction

  task automatic quiet_body(int limit);
    int waited;
    waited = 0;
    while (!everything_done() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!everything_done()) begin
      fail($sformatf("not drained after %0d cycles: %0d writes queued, %0d outstanding, %0d requests outstanding",
                     limit, in_queue.size(), live_writes.size(), ops.size() - op_response_next));
      foreach (live_writes[i]) begin
        if (i < 4) begin
          $display("  line %h writer %0d status %0d dests %b sent %b acked %b offered %b",
                   writes[live_writes[i]].line, writes[live_writes[i]].writer, writes[live_writes[i]].status,
                   writes[live_writes[i]].dests, writes[live_writes[i]].sent, writes[live_writes[i]].acked,
                   writes[live_writes[i]].offered);
        end
      end
    end
    // let the last credits and acknowledgments return
    wait_cycles(8);
    while (!fabric_settled() && waited < limit + 400) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(8);
    sync_model();
    for (int d = 0; d < SOCKETS; d++) begin
      if (dest_pending[d].size() != 0) begin
        fail($sformatf("socket %0d never received %0d flits", d, dest_pending[d].size()));
        dest_pending[d].delete();
      end
    end
    check_copies();
  endtask

  // round trip from the outbound port to the acknowledgment port is arrival plus acknowledgment delay
  task automatic set_fabric(int arrive_low, int arrive_high, int ack_low, int ack_high, int credit_low,
                            int credit_high);
    arrive_min = arrive_low;
    arrive_max = arrive_high;
    ack_delay_min = ack_low;
    ack_delay_max = ack_high;
    credit_delay_min = credit_low;
    credit_delay_max = credit_high;
  endtask

  // lines: bank, set and tag from one index, so that distinct indices never share a set. Every
  // other group of four also sets the upper tag bits, which puts high tags into each bank.
  function automatic logic [36:0] spread_line(int index);
    int tag;
    tag = 'h1000 + index;
    if ((index / 4) % 2 == 1) begin
      tag = tag ^ 'h1FF_E000;
    end
    return make_line(index % 4, (index / 4) % 256, tag, 0);
  endfunction

  task automatic install_sharers(logic [36:0] line, int first, int second);
    queue_op(OP_SHARE, 3'(first), line, 1'b1);
    if (second >= 0) begin
      queue_op(OP_SHARE, 3'(second), line, 1'b0);
    end
  endtask

  // heavy steps run in one service process, so that the simulator elaborates each of them once
  localparam int SERVICE_QUIET = 1;
  localparam int SERVICE_ACCESS = 2;
  localparam int SERVICE_READ = 3;
  localparam int SERVICE_WRITE = 4;
  localparam int SERVICE_REGISTERS = 5;
  localparam int SERVICE_EXPECT = 6;

  int service_kind;
  bit service_pending;
  int service_number;
  bit service_write;
  logic [7:0] service_address;
  logic [15:0] service_data;
  logic [15:0] service_value;
  bit service_error;
  logic [1:0] service_status;
  logic [7:0] service_dests;

  task automatic call_service(int kind);
    service_kind = kind;
    service_pending = 1'b1;
    while (service_pending) begin
      @(negedge clk);
    end
  endtask

  initial begin
    service_pending = 1'b0;
    forever begin
      @(negedge clk);
      if (service_pending) begin
        case (service_kind)
          SERVICE_QUIET: quiet_body(service_number);
          SERVICE_ACCESS: access_body(service_write, service_address, service_data, service_value, service_error);
          SERVICE_READ: read_expect_body(service_address, service_data);
          SERVICE_WRITE: write_body(service_address, service_data);
          SERVICE_REGISTERS: registers_body();
          SERVICE_EXPECT: expect_body(service_number, service_status, service_dests);
          default: begin
          end
        endcase
        service_pending = 1'b0;
      end
    end
  end

  task automatic wait_quiet(int limit);
    service_number = limit;
    call_service(SERVICE_QUIET);
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] value, output bit error);
    service_write = write;
    service_address = address;
    service_data = data;
    call_service(SERVICE_ACCESS);
    value = service_value;
    error = service_error;
  endtask

  task automatic ring_read_expect(logic [7:0] address, logic [15:0] expected);
    service_address = address;
    service_data = expected;
    call_service(SERVICE_READ);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    service_address = address;
    service_data = data;
    call_service(SERVICE_WRITE);
  endtask

  task automatic check_registers();
    call_service(SERVICE_REGISTERS);
  endtask

  task automatic expect_status(int index, logic [1:0] status, logic [7:0] dests);
    service_number = index;
    service_status = status;
    service_dests = dests;
    call_service(SERVICE_EXPECT);
  endtask

  // runs

  task automatic run_workload();
    int lines;
    int window_start;
    int window_end;
    int taken_at_start;
    int taken_in_window;
    realtime start_ns;
    realtime end_ns;
    realtime idle_start;
    int index;
    lines = 128;
    // inputs hold still between transfers, so the idle window measures the engine alone
    quiet_inputs = 1'b1;
    set_fabric(48, 48, 48, 48, 2, 2);
    for (int i = 0; i < lines; i++) begin
      install_sharers(spread_line(i), (i + 1) % 8, (i + 2) % 8);
    end
    wait_quiet(4000);

    // sustained writes, two remote sharers and the writer per line
    index = 0;
    window_start = cycle + 400;
    window_end = window_start + 2000;
    while (cycle < window_end) begin
      while (in_queue.size() < 4) begin
        write_line(spread_line(index % lines), 3'((index % lines + 5) % 8));
        index++;
      end
      @(negedge clk);
      if (cycle == window_start) begin
        taken_at_start = taken_writes;
        start_ns = $realtime;
      end
    end
    taken_in_window = taken_writes - taken_at_start;
    end_ns = $realtime;
    wait_quiet(4000);
    $display("FIGURE lines_per_kcycle %0d", taken_in_window * 1000 / (window_end - window_start));
    $display("FIGURE sustained_start_ns %0d", longint'(start_ns));
    $display("FIGURE sustained_end_ns %0d", longint'(end_ns));
    if (taken_in_window * 1000 / (window_end - window_start) < 500) begin
      $display("note: sustained rate below the goal of 500 lines per 1000 cycles");
    end

    // idle window, every port quiet
    wait_cycles(20);
    idle_start = $realtime;
    wait_cycles(1000);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check_registers();
  endtask

  task automatic run_burst();
    int first;
    int last;
    int count;
    set_fabric(10, 20, 10, 20, 1, 3);
    for (int i = 0; i < 32; i++) begin
      install_sharers(spread_line(i), (i + 3) % 8, (i + 4) % 8);
    end
    wait_quiet(2000);
    wait_cycles(4);
    count = accepted_writes;
    for (int i = 0; i < 32; i++) begin
      write_line(spread_line(i), 3'(i % 3));
    end
    first = -1;
    while (accepted_writes < count + 32) begin
      @(negedge clk);
      if (first < 0 && accepted_writes > count) begin
        first = cycle;
      end
    end
    last = cycle;
    $display("FIGURE peak_lines_per_kcycle %0d", 32 * 1000 / (last - first + 1));
    if (last - first + 1 != 32) begin
      fail($sformatf("burst of 32 writes took %0d cycles to accept", last - first + 1));
    end
    wait_quiet(2000);
    check_registers();
  endtask


  task automatic wait_accepted(int count);
    int waited;
    waited = 0;
    while (accepted_writes < count && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (accepted_writes < count) begin
      fail($sformatf("only %0d of %0d writes accepted", accepted_writes, count));
    end
  endtask

  task automatic wait_ops();
    int waited;
    waited = 0;
    while ((op_queue.size() > 0 || op_outstanding()) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (op_queue.size() > 0 || op_outstanding()) begin
      fail("ownership requests not answered");
    end
  endtask

  task automatic wait_sent(int index, int socket);
    int waited;
    waited = 0;
    while (!writes[index].sent[socket] && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (!writes[index].sent[socket]) begin
      fail($sformatf("no flit of line %h to socket %0d", writes[index].line, socket));
    end
  endtask

  task automatic expect_body(int index, logic [1:0] status, logic [7:0] dests);
    resolve_through(index);
    if (writes[index].status != status || writes[index].dests != dests) begin
      fail($sformatf("bench expects line %h to end %0d to %b, directed case wants %0d to %b", writes[index].line,
                     writes[index].status, writes[index].dests, status, dests));
    end
  endtask

  task automatic clear_counters();
    ring_write(REG_DROPPED_ACKS, 16'h0000);
    ring_write(REG_DROPPED_CREDITS, 16'h0000);
    ring_write(REG_CORRECTED, 16'h0000);
    ring_write(REG_UNCORRECTABLE, 16'h0000);
    ring_write(REG_COMPLETED, 16'h0000);
  endtask

  task automatic run_sameline();
    logic [36:0] a;
    logic [36:0] m;
    logic [36:0] e;
    int index;
    int count;
    set_fabric(10, 30, 5, 30, 1, 4);
    a = spread_line(10);
    install_sharers(a, 1, 2);
    wait_quiet(1000);

    // back to back from one writer
    for (int i = 0; i < 6; i++) begin
      write_line(a, 3'd0);
    end
    wait_quiet(3000);

    // two sharers, alternating back to back
    for (int i = 0; i < 8; i++) begin
      write_line(a, (i % 2 == 1) ? 3'd2 : 3'd1);
    end
    wait_quiet(3000);
    for (int i = 0; i < 8; i++) begin
      queue_write(new_write(a, (i % 2 == 1) ? 3'd2 : 3'd1, {random32(), random32()}));
    end
    wait_quiet(3000);

    // socket 2 writes while socket 1's update is still on its way to socket 2, and socket 2
    // acknowledges that update before its own write is decided
    set_fabric(3, 3, 0, 0, 1, 2);
    arrive_extra[1] = 60;
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      count = accepted_writes;
      write_line(a, 3'd1);
      wait_accepted(count + 1);
      index = writes.size() - 1;
      wait_sent(index, 2);
      write_line(a, 3'd2);
      wait_accepted(count + 2);
      if (writes[index + 1].accept_cycle > writes[index].sent[2] + cycle) begin
        fail("second write of the case accepted late");
      end
      wait_quiet(2000);
    end
    arrive_extra[1] = 0;

    // a miss while the writer's older update to the line is still in flight to it
    set_fabric(5, 10, 5, 10, 1, 2);
    arrive_extra[3] = 100;
    m = spread_line(11);
    write_line(m, 3'd3);
    write_line(m, 3'd3);
    write_line(m, 3'd4);
    wait_quiet(2000);
    arrive_extra[3] = 0;

    // the entry is evicted while a push to the line is in flight, so the next write misses
    e = make_line(1, 90, 'h2000, 0);
    queue_op(OP_SHARE, 3'd1, e, 1'b1);
    wait_quiet(1000);
    arrive_extra[1] = 150;
    count = accepted_writes;
    write_line(e, 3'd0);
    wait_accepted(count + 1);
    index = writes.size() - 1;
    wait_sent(index, 1);
    for (int i = 1; i <= 4; i++) begin
      queue_op(OP_SHARE, 3'd5, make_line(1, 90, 'h2000 + i, 0), 1'b1);
    end
    wait_ops();
    write_line(e, 3'd1);
    wait_accepted(count + 2);
    expect_status(index + 1, CPL_MISS, 8'b0000_0010);
    arrive_extra[1] = 0;
    wait_quiet(2000);
    check_registers();
  endtask

  task automatic run_ownership();
    logic [36:0] a;
    logic [36:0] alias_line;
    logic [36:0] b;
    logic [36:0] c;
    logic [36:0] lines[6];
    logic [36:0] op_line;
    logic [36:0] write_target;
    int index;
    int count;
    int base;
    set_fabric(10, 20, 10, 20, 1, 3);
    a = spread_line(20);
    install_sharers(a, 1, 2);
    wait_quiet(1000);

    // every operation meets a write in flight
    arrive_extra[1] = 100;
    count = accepted_writes;
    write_line(a, 3'd0);
    wait_accepted(count + 1);
    wait_cycles(2);
    queue_op(OP_OWN, 3'd3, a, 1'b0);
    queue_op(OP_SHARE, 3'd4, a, 1'b1);
    queue_op(OP_SHARE, 3'd4, a, 1'b0);
    queue_op(OP_EVICT, 3'd1, a, 1'b0);
    queue_op(OP_RESERVED, 3'd2, a, 1'b0);
    // bits 1:0 make another line, for the trackers and the cache alike
    alias_line = a ^ 37'h1;
    queue_op(OP_SHARE, 3'd5, alias_line, 1'b0);
    wait_ops();
    for (int i = ops.size() - 6; i < ops.size() - 1; i++) begin
      if (ops[i].status != RSP_CONFLICT) begin
        fail("operation on a line with a write in flight not answered CONFLICT");
      end
    end
    if (ops[ops.size() - 1].status != RSP_CLEAR) begin
      fail("operation on a line that differs in bits 1:0 answered CONFLICT");
    end
    arrive_extra[1] = 0;
    wait_quiet(2000);
    count = accepted_writes;
    write_line(a, 3'd0);
    wait_accepted(count + 1);
    expect_status(writes.size() - 1, CPL_DONE, 8'b0000_0111);
    wait_quiet(2000);
    queue_op(OP_EVICT, 3'd5, alias_line, 1'b0);
    wait_quiet(2000);

    // operations on a line that differs in bits 1:0 leave the entry alone, and a write to it misses
    c = spread_line(22);
    queue_op(OP_SHARE, 3'd3, c, 1'b1);
    wait_ops();
    queue_op(OP_SHARE, 3'd3, c ^ 37'h2, 1'b0);
    wait_ops();
    queue_op(OP_EVICT, 3'd3, c ^ 37'h2, 1'b0);
    wait_ops();
    write_line(c, 3'd6);
    write_line(c ^ 37'h1, 3'd6);
    wait_quiet(2000);
    expect_status(writes.size() - 2, CPL_DONE, 8'b0100_1000);
    expect_status(writes.size() - 1, CPL_MISS, 8'b0100_0000);

    // an empty vector stays a valid entry
    queue_op(OP_EVICT, 3'd1, a, 1'b0);
    queue_op(OP_EVICT, 3'd2, a, 1'b0);
    wait_ops();
    write_line(a, 3'd3);
    wait_quiet(2000);
    expect_status(writes.size() - 1, CPL_DONE, 8'b0000_1000);

    // SHARE without sole on a miss allocates nothing
    b = spread_line(21);
    queue_op(OP_SHARE, 3'd1, b, 1'b0);
    wait_ops();
    write_line(b, 3'd2);
    wait_quiet(2000);
    expect_status(writes.size() - 1, CPL_MISS, 8'b0000_0100);

    // SHARE with sole on a hit keeps the socket alone, OWN invalidates, reserved is rejected
    queue_op(OP_SHARE, 3'd4, a, 1'b0);
    queue_op(OP_SHARE, 3'd6, a, 1'b1);
    wait_ops();
    write_line(a, 3'd0);
    wait_quiet(2000);
    expect_status(writes.size() - 1, CPL_DONE, 8'b0100_0001);
    queue_op(OP_OWN, 3'd6, a, 1'b0);
    wait_ops();
    write_line(a, 3'd6);
    queue_op(OP_OWN, 3'd6, b, 1'b0);
    queue_op(OP_RESERVED, 3'd1, b, 1'b1);
    queue_op(OP_EVICT, 3'd1, b, 1'b0);
    wait_quiet(2000);
    expect_status(writes.size() - 1, CPL_MISS, 8'b0100_0000);

    // six allocations in one set: the last two replace ways 0 and 1 in turn
    base = writes.size();
    for (int i = 0; i < 6; i++) begin
      lines[i] = make_line(1, 77, 'h300 + i, 0);
      queue_op(OP_SHARE, 3'(i), lines[i], 1'b1);
    end
    wait_ops();
    for (int i = 0; i < 6; i++) begin
      write_line(lines[i], 3'd7);
    end
    wait_quiet(2000);
    for (int i = 0; i < 6; i++) begin
      expect_status(base + i, (i < 2) ? CPL_MISS : CPL_DONE, (i < 2) ? 8'h80 : (8'h80 | (8'h01 << i)));
    end

    // operations k cycles ahead of writes to the same bank: other set, same set, same line
    for (int k = 1; k <= 9; k++) begin
      for (int kind = 0; kind < 3; kind++) begin
        op_line = make_line(k % 4, 100 + 3 * k, 'h400 + 8 * k + kind, 0);
        case (kind)
          0: write_target = make_line(k % 4, 101 + 3 * k, 'h500 + 8 * k, 0);
          1: write_target = make_line(k % 4, 100 + 3 * k, 'h600 + 8 * k, 0);
          default: write_target = op_line;
        endcase
        if (kind != 2) begin
          install_sharers(write_target, 4, 5);
        end
        wait_quiet(1000);
        queue_op(OP_SHARE, 3'd2, op_line, 1'b1);
        wait_cycles(k);
        write_line(write_target, 3'd0);
        wait_quiet(2000);
        if (kind != 2) begin
          expect_status(writes.size() - 1, CPL_DONE, 8'b0011_0001);
        end else if (ops[ops.size() - 1].status == RSP_CLEAR) begin
          expect_status(writes.size() - 1, CPL_DONE, 8'b0000_0101);
        end else begin
          expect_status(writes.size() - 1, CPL_MISS, 8'b0000_0001);
        end
        write_line(op_line, 3'd3);
        wait_quiet(2000);
      end
    end

    // write and operation on one line taken at one edge: the operation conflicts
    for (int i = 0; i < 4; i++) begin
      op_line = spread_line(30 + i);
      install_sharers(op_line, 1, 2);
      wait_quiet(1000);
      write_line(op_line, 3'd0);
      queue_op(i[0] ? OP_SHARE : OP_EVICT, 3'(i + 3), op_line, 1'b0);
      wait_quiet(2000);
      write_line(op_line, 3'd3);
      wait_quiet(2000);
    end

    // every tracker busy, a write waits in the skid buffer, OWN for its line must conflict
    ack_hold = 1'b1;
    count = accepted_writes;
    for (int i = 0; i < MAX_TRACKERS + 3; i++) begin
      write_line(spread_line(300 + i), 3'd0);
    end
    wait_cycles(MAX_TRACKERS + 40);
    if (in_ready !== 1'b0) begin
      fail("in_ready high with every tracker busy");
    end
    index = writes.size() - 1;
    queue_op(OP_OWN, 3'd3, writes[index].line, 1'b0);
    queue_op(OP_OWN, 3'd3, spread_line(299), 1'b0);
    wait_ops();
    if (ops[ops.size() - 2].status != RSP_CONFLICT || ops[ops.size() - 1].status != RSP_CLEAR) begin
      fail("OWN against a write in the skid buffer not answered CONFLICT");
    end
    ack_hold = 1'b0;
    wait_quiet(4000);
    check_registers();
  endtask

  task automatic queue_bad_write(logic [36:0] line, logic [2:0] writer, int word, int kind);
    write_request_t w;
    w = new_write(line, writer, '1);
    corrupt_word(w, word, kind);
    queue_write(w);
  endtask

  task automatic check_error_counters();
    sync_model();
    ring_read_expect(REG_CORRECTED, saturate(count_in_corrected + model.corrected));
    ring_read_expect(REG_UNCORRECTABLE, saturate(count_in_uncorrectable + model.uncorrectable));
  endtask

  task automatic run_ecc();
    logic [36:0] a;
    logic [36:0] c;
    logic [36:0] d;
    logic [36:0] set_lines[8];
    logic [36:0] way_lines[4];
    write_request_t w;
    int base;
    int set;
    int tag;
    set_fabric(5, 10, 5, 10, 1, 2);
    a = spread_line(40);
    install_sharers(a, 1, 2);
    wait_quiet(1000);
    clear_counters();

    // inbound words: each kind of error in the first, last and a middle word
    for (int kind = ERR_DATA_SINGLE; kind <= ERR_DATA_CHECK; kind++) begin
      queue_bad_write(a, 3'd0, 0, kind);
      queue_bad_write(a, 3'd3, 7, kind);
      queue_bad_write(spread_line(41), 3'd4, random_range(1, 6), kind);
    end
    wait_quiet(3000);
    w = new_write(a, 3'd0, '1);
    for (int word = 0; word < 8; word++) begin
      corrupt_word(w, word, (word % 2 == 1) ? ERR_CHECK_SINGLE : ERR_DATA_SINGLE);
    end
    queue_write(w);
    w = new_write(a, 3'd0, {random32(), random32()});
    corrupt_word(w, 2, ERR_DATA_SINGLE);
    corrupt_word(w, 5, ERR_DOUBLE);
    queue_write(w);
    wait_quiet(2000);
    check_registers();

    // every data and check bit of every word, holding 0 in one write and 1 in the other
    for (int position = 0; position < 72; position++) begin
      for (int value = 0; value < 2; value++) begin
        w = new_write(spread_line(42), 3'(position % 8), '1);
        for (int word = 0; word < 8; word++) begin
          place_error(w, word, position, 1'(value + word));
        end
        queue_write(w);
      end
    end
    wait_quiet(4000);
    check_error_counters();

    // one single error at a random bit of each word in turn
    for (int word = 0; word < 8; word++) begin
      w = new_write(a, 3'(word), {random32(), random32()});
      place_error(w, word, random_range(0, 71), 1'(random32()));
      queue_write(w);
    end
    wait_quiet(2000);
    check_error_counters();

    // injected errors in each way of a full set, in every bank
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 4; way++) begin
        for (int kind = 1; kind <= 3; kind++) begin
          set = 120 + 3 * way + kind;
          for (int v = 0; v < 4; v++) begin
            tag = (v == 0) ? 'h1FF_FFFF : int'(random32() | 32'h0080_0000);
            way_lines[v] = make_line(bank, set, tag, v);
            queue_op(OP_SHARE, 3'(v), way_lines[v], 1'b1);
          end
          // the model applies operations lazily, so the fill must be settled before INJECT is written
          wait_quiet(1000);
          ring_write(REG_INJECT, 16'(kind));
          queue_op(OP_SHARE, 3'(way + 4), way_lines[way], 1'b0);
          wait_quiet(1000);
          for (int v = 0; v < 4; v++) begin
            write_line(way_lines[v], 3'(7 - v));
          end
          write_line(make_line(bank, set, 'h155_5555, 0), 3'd6);
          wait_quiet(2000);
        end
        // read per way position, so that errors of two positions cannot cancel in the counters
        check_error_counters();
      end
    end
    check_registers();

    // cache entry with one flipped bit: hits, counted at every read until a rewrite corrects it
    c = make_line(2, 40, 'h777, 0);
    d = make_line(2, 40, 'h778, 0);
    ring_write(REG_INJECT, 16'h0001);
    ring_read_expect(REG_INJECT, 16'h0001);
    queue_op(OP_SHARE, 3'd1, c, 1'b1);
    wait_quiet(1000);
    ring_read_expect(REG_INJECT, 16'h0000);
    write_line(c, 3'd0);
    write_line(c, 3'd0);
    wait_quiet(2000);
    expect_status(writes.size() - 1, CPL_DONE, 8'b0000_0011);
    check_registers();
    queue_op(OP_SHARE, 3'd2, c, 1'b0);
    wait_quiet(1000);
    write_line(c, 3'd0);
    wait_quiet(2000);
    check_registers();

    // two flipped bits: the entry is absent until it is replaced
    ring_write(REG_INJECT, 16'h0003);
    queue_op(OP_SHARE, 3'd3, d, 1'b1);
    wait_quiet(1000);
    write_line(d, 3'd0);
    write_line(c, 3'd0);
    wait_quiet(2000);
    expect_status(writes.size() - 2, CPL_MISS, 8'b0000_0001);
    queue_op(OP_OWN, 3'd3, d, 1'b0);
    queue_op(OP_EVICT, 3'd3, d, 1'b0);
    wait_quiet(1000);
    check_registers();
    queue_op(OP_SHARE, 3'd4, d, 1'b1);
    wait_quiet(1000);
    write_line(d, 3'd0);
    wait_quiet(2000);
    expect_status(writes.size() - 1, CPL_DONE, 8'b0001_0001);

    // bit 1 alone is a single error too
    ring_write(REG_INJECT, 16'h0002);
    queue_op(OP_SHARE, 3'd5, d, 1'b0);
    wait_quiet(1000);
    write_line(d, 3'd0);
    wait_quiet(2000);
    check_registers();

    // round-robin pointer is taken as 0 while way 0 is uncorrectable
    base = writes.size();
    for (int i = 0; i < 8; i++) begin
      set_lines[i] = make_line(3, 50, 'h900 + i, 0);
    end
    for (int i = 0; i < 6; i++) begin
      queue_op(OP_SHARE, 3'd1, set_lines[i], 1'b1);
    end
    wait_quiet(1000);
    ring_write(REG_INJECT, 16'h0003);
    queue_op(OP_SHARE, 3'd2, set_lines[4], 1'b0);
    wait_quiet(1000);
    queue_op(OP_SHARE, 3'd3, set_lines[6], 1'b1);
    queue_op(OP_SHARE, 3'd3, set_lines[7], 1'b1);
    wait_quiet(1000);
    for (int i = 0; i < 8; i++) begin
      write_line(set_lines[i], 3'd0);
    end
    wait_quiet(2000);
    check_registers();
    ring_write(REG_CORRECTED, 16'h1234);
    ring_write(REG_UNCORRECTABLE, 16'hFFFF);
    ring_read_expect(REG_CORRECTED, 16'h0000);
    ring_read_expect(REG_UNCORRECTABLE, 16'h0000);
  endtask

  task automatic inject_acks(logic [15:0] slot0, logic [15:0] slot1);
    ack_inject.push_back({slot1, slot0});
    while (ack_inject.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(1);
  endtask

  task automatic run_credits();
    logic [36:0] a;
    logic [36:0] b;
    logic [36:0] common;
    int index;
    int count;
    int waited;
    logic [5:0] tracker;
    logic gen;
    set_fabric(5, 10, 5, 10, 1, 3);
    a = spread_line(50);
    b = spread_line(51);
    install_sharers(a, 1, 2);
    install_sharers(b, 3, 4);
    wait_quiet(1000);
    clear_counters();

    // socket 2 runs out of credits: the flit goes to the others and the rest follows later
    credit_hold[2] = 1'b1;
    for (int i = 0; i < CREDIT_RESET; i++) begin
      write_line(a, 3'd0);
    end
    waited = 0;
    while (credit_count[2] > 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    count = accepted_writes;
    write_line(a, 3'd0);
    write_line(b, 3'd2);
    wait_accepted(count + 2);
    index = writes.size() - 2;
    wait_sent(index, 0);
    wait_cycles(60);
    if (writes[index].first_mask != 8'b0000_0011 || writes[index].sent != 8'b0000_0011) begin
      fail($sformatf("flit to sockets with credits has mask %b, sent %b", writes[index].first_mask,
                     writes[index].sent));
    end
    credit_hold[2] = 1'b0;
    wait_quiet(2000);

    // credits returned late
    set_fabric(5, 10, 5, 10, 150, 250);
    for (int i = 0; i < 40; i++) begin
      write_line((i % 2 == 1) ? a : b, 3'(i % 8));
    end
    wait_quiet(6000);
    set_fabric(5, 10, 5, 10, 1, 3);

    // every destination without credits while trackers pile up, three times, so that the stored
    // writes walk each outbound queue through all of its entries
    common = spread_line(52);
    queue_op(OP_SHARE, 3'd0, common, 1'b1);
    for (int socket = 1; socket < SOCKETS; socket++) begin
      queue_op(OP_SHARE, 3'(socket), common, 1'b0);
    end
    wait_quiet(1000);
    for (int round = 0; round < 3; round++) begin
      for (int socket = 0; socket < SOCKETS; socket++) begin
        credit_hold[socket] = 1'b1;
      end
      for (int i = 0; i < 48; i++) begin
        write_line(common, 3'(i % 8));
      end
      wait_cycles(300);
      for (int socket = 0; socket < SOCKETS; socket++) begin
        credit_hold[socket] = 1'b0;
      end
      wait_quiet(4000);
    end

    // credit limit changes while idle
    ring_write(REG_CREDIT_LIMIT, 16'h0002);
    ring_read_expect(REG_CREDIT_LIMIT, 16'h0002);
    set_fabric(5, 10, 5, 10, 20, 40);
    for (int i = 0; i < 24; i++) begin
      write_line((i % 2 == 1) ? a : b, 3'(i % 8));
    end
    wait_quiet(4000);
    ring_write(REG_CREDIT_LIMIT, 16'h0000);
    ring_read_expect(REG_CREDIT_LIMIT, 16'h0001);
    for (int i = 0; i < 8; i++) begin
      write_line((i % 2 == 1) ? a : b, 3'(i % 8));
    end
    wait_quiet(4000);
    ring_write(REG_CREDIT_LIMIT, 16'hFFE5);
    ring_read_expect(REG_CREDIT_LIMIT, 16'h0005);
    ring_write(REG_CREDIT_LIMIT, 16'h001F);
    ring_read_expect(REG_CREDIT_LIMIT, 16'h001F);
    set_fabric(5, 10, 5, 10, 1, 3);
    for (int i = 0; i < 24; i++) begin
      write_line((i % 2 == 1) ? a : b, 3'(i % 8));
    end
    wait_quiet(4000);
    ring_write(REG_CREDIT_LIMIT, 16'h0010);

    // excess credits are dropped and counted
    for (int d = 0; d < SOCKETS; d++) begin
      credit_extra[d] = d + 1;
    end
    wait_cycles(20);
    check_registers();

    // acknowledgments of one write, made by hand
    manual_line = a;
    manual_enable = 1'b1;
    count = accepted_writes;
    write_line(a, 3'd0);
    wait_accepted(count + 1);
    index = writes.size() - 1;
    waited = 0;
    while (manual_acks.size() < 3 && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    manual_enable = 1'b0;
    tracker = writes[index].tracker;
    gen = writes[index].gen;
    inject_acks(make_ack(tracker, gen, 3'd1), make_ack(tracker, gen, 3'd1));
    inject_acks(make_ack(tracker, !gen, 3'd2), 16'h0000);
    inject_acks(16'h0000, make_ack(tracker, gen, 3'd5));
    inject_acks(make_ack(tracker, gen, 3'd1), 16'h0000);
    inject_acks(make_ack(tracker, gen, 3'd6), 16'h0000);
    wait_cycles(20);
    if (writes[index].offered) begin
      fail("write completed on acknowledgments that should have been dropped");
    end
    // unnamed bits of a slot are ignored
    inject_acks(make_ack(tracker, gen, 3'd2) | 16'hF800, make_ack(tracker, gen, 3'd0));
    manual_acks.delete();
    wait_quiet(1000);
    inject_acks(make_ack(tracker, gen, 3'd2), 16'h0000);
    inject_acks(make_ack(6'd63, 1'b0, 3'd3), make_ack(6'(tracker_count - 1), 1'b1, 3'd4));
    inject_acks(16'hFFFE, 16'h0000);
    wait_cycles(10);
    check_registers();

    // the dropped credit counter saturates
    for (int d = 0; d < SOCKETS; d++) begin
      credit_extra[d] = 8200;
    end
    wait_cycles(8220);
    check_registers();
    ring_write(REG_DROPPED_CREDITS, 16'h0000);
    ring_read_expect(REG_DROPPED_CREDITS, 16'h0000);
  endtask

  task automatic run_backpressure();
    int count;
    int first_low;
    int waited;
    logic [15:0] value;
    bit error;
    set_fabric(20, 60, 20, 60, 1, 5);
    for (int i = 0; i < 64; i++) begin
      install_sharers(spread_line(i), i % 8, (i + 3) % 8);
    end
    wait_quiet(2000);
    clear_counters();

    // no completion taken while every write misses
    cpl_mode = 2;
    for (int i = 0; i < MAX_TRACKERS + 20; i++) begin
      write_line(spread_line(400 + i), 3'(i % 8));
    end
    wait_cycles(600);
    if (in_ready !== 1'b0) begin
      fail("in_ready high while completions hold every tracker");
    end
    ring_access(1'b0, REG_STATUS, 16'h0000, value, error);
    if (error || value[15:9] != 0 || value[8] != 1'b1 || value[0] != 1'b1 || value[7:1] < 32 || value[7:1] > 64) begin
      fail($sformatf("STATUS reads %h with every tracker held", value));
    end else begin
      tracker_count = int'(value[7:1]);
    end
    cpl_mode = 1;
    cpl_percent = 50;
    wait_quiet(4000);
    cpl_percent = 30;
    for (int i = 0; i < 200; i++) begin
      write_line(spread_line(random_range(0, 127)), 3'(random_range(0, 7)));
    end
    wait_quiet(6000);
    cpl_mode = 0;
    check_registers();

    // acknowledgments withheld: in_ready falls when the last tracker is taken
    ack_hold = 1'b1;
    count = accepted_writes;
    for (int i = 0; i < 10; i++) begin
      write_line(spread_line(500 + i), 3'(i % 8));
    end
    wait_accepted(count + 10);
    wait_cycles(40);
    ring_read_expect(REG_STATUS, 16'h0001 | 16'(10 << 1));
    for (int i = 10; i < tracker_count + 20; i++) begin
      write_line(spread_line(500 + i), 3'(i % 8));
    end
    first_low = -1;
    waited = 0;
    while (waited < tracker_count + 200) begin
      @(negedge clk);
      waited++;
      if (first_low < 0 && in_ready === 1'b0) begin
        first_low = accepted_writes - count;
      end
    end
    if (first_low < tracker_count) begin
      fail($sformatf("in_ready fell after %0d writes with %0d trackers", first_low, tracker_count));
    end
    if (accepted_writes - count < tracker_count || accepted_writes - count > tracker_count + 3) begin
      fail($sformatf("%0d writes accepted with acknowledgments withheld and %0d trackers", accepted_writes - count,
                     tracker_count));
    end
    $display("note: in_ready fell after %0d writes, %0d accepted in all", first_low, accepted_writes - count);
    ring_read_expect(REG_STATUS, 16'h0101 | 16'(tracker_count << 1));
    ack_hold = 1'b0;
    wait_quiet(4000);
    check_registers();
  endtask

  logic [7:0] background_reply[4];
  bit background_returned;
  bit background_answered;
  bit background_done;

  task automatic ring_background(logic [7:0] first, logic [7:0] address, logic [15:0] data, int limit);
    background_done = 1'b0;
    fork
      begin
        ring_frame(first, address, data[15:8], data[7:0], limit, background_reply, background_returned,
                   background_answered);
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_background();
    while (!background_done) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic flush_queues();
    if (head_prepared) begin
      tag_busy[head.tag]--;
      head_prepared = 1'b0;
    end
    in_queue.delete();
    op_queue.delete();
  endtask

  task automatic queue_traffic(int count, int first_line, int lines);
    for (int i = 0; i < count; i++) begin
      write_line(spread_line(first_line + random_range(0, lines - 1)), 3'(random_range(0, 7)));
      if (i % 4 == 0) begin
        queue_op(chance(50) ? OP_SHARE : OP_EVICT, 3'(random_range(0, 7)),
                 spread_line(first_line + random_range(0, lines - 1)), 1'b0);
      end
    end
  endtask

  // a write, an operation and a ring read wait for the first cycle in which the engine takes them
  task automatic first_accesses(logic [36:0] line, int first_write);
    logic [15:0] value;
    bit error;
    flush_queues();
    write_line(line, 3'd0);
    queue_op(OP_SHARE, 3'd3, spread_line(69), 1'b1);
    wait_run();
    ring_access(1'b0, REG_SCRATCH, 16'h0000, value, error);
    if (!error && value != scratch_value) begin
      fail($sformatf("SCRATCH reads %h in the first access after reset", value));
    end
    wait_quiet(3000);
    if (writes[first_write].accept_cycle - reset_effect_cycle > 300) begin
      fail("first write after reset not taken when the readies rose");
    end
    expect_status(first_write, CPL_MISS, 8'h01);
  endtask

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
  endtask

  task automatic run_reset();
    logic [36:0] a;
    int first_write;
    logic [15:0] value;
    bit error;
    set_fabric(5, 30, 5, 30, 1, 4);
    a = spread_line(60);
    install_sharers(a, 1, 2);
    wait_quiet(1000);
    ring_write(REG_SCRATCH, 16'h1234);
    ring_write(REG_CREDIT_LIMIT, 16'h000C);

    // core reset alone in mid-traffic, at the minimum length
    queue_traffic(60, 60, 8);
    wait_cycles(40);
    core_reset(24);
    first_write = writes.size();
    first_accesses(a, first_write);
    check_registers();

    // ring reset alone in mid-traffic: the core registers keep their values
    install_sharers(a, 1, 2);
    wait_quiet(1000);
    ring_write(REG_SCRATCH, 16'h5678);
    ring_write(REG_CREDIT_LIMIT, 16'h0009);
    queue_traffic(40, 60, 8);
    wait_cycles(20);
    ring_reset(4);
    ring_read_expect(REG_SCRATCH, 16'h5678);
    wait_quiet(3000);
    check_registers();

    // both resets together, at their minimum lengths
    queue_traffic(40, 60, 8);
    wait_cycles(30);
    fork
      core_reset(24);
      ring_reset(4);
    join
    first_write = writes.size();
    first_accesses(a, first_write);
    check_registers();

    // core reset in each cycle of a ring transfer
    for (int k = 0; k < 16; k++) begin
      ring_write(REG_SCRATCH, 16'h00AB);
      @(negedge ring_clk);
      ring_background({1'b1, k[0], 6'b0}, REG_SCRATCH, 16'h00CD, 300);
      repeat (k) @(negedge ring_clk);
      core_reset(24);
      wait_background();
      if (!background_returned || !background_answered) begin
        fail($sformatf("ring access cut by a core reset after %0d ring cycles not answered", k));
      end else if (!background_reply[0][4] && !k[0] && {background_reply[2], background_reply[3]} != 16'h00AB) begin
        fail($sformatf("ring read cut by a core reset returned %h without error",
                       {background_reply[2], background_reply[3]}));
      end
      wait_run();
      scratch_value = 16'h0000;
    end
    wait_cycles(20);
    check_registers();

    // ring reset in each cycle of a ring transfer, then an access in the first cycle after it
    ring_write(REG_SCRATCH, 16'h00AB);
    for (int k = 0; k < 16; k++) begin
      @(negedge ring_clk);
      ring_background({1'b1, k[0], 6'b0}, REG_SCRATCH, 16'h00AB, 40);
      repeat (k) @(negedge ring_clk);
      ring_reset(4);
      if (!background_done) begin
        fail("ring access still waiting after a ring reset");
      end else if (background_returned && (!background_answered || background_reply[0][4] ||
                                           {background_reply[2], background_reply[3]} != 16'h00AB)) begin
        fail("ring access cut by a ring reset returned a wrong answer");
      end
      // this frame reaches the node at the first edge after the reset ends
      ring_background(8'h80, REG_SCRATCH, 16'h0000, 100);
      wait_background();
      if (!background_returned || !background_answered || background_reply[0][4] ||
          {background_reply[2], background_reply[3]} != 16'h00AB) begin
        fail($sformatf("first ring access after a ring reset answered %h %h %h%h", background_reply[0],
                       background_reply[1], background_reply[2], background_reply[3]));
      end
    end
    wait_cycles(20);

    // reset after an idle period, every gate closed
    install_sharers(a, 1, 2);
    wait_quiet(1000);
    ring_write(REG_SCRATCH, 16'h9ABC);
    wait_cycles(400);
    core_reset(24);
    first_write = writes.size();
    first_accesses(a, first_write);
    check_registers();
  endtask

  task automatic ring_expect_frame(logic [7:0] first, logic [7:0] address, logic [15:0] data,
                                   logic [7:0] expected_first);
    logic [7:0] reply[4];
    bit returned;
    bit answered;
    @(negedge ring_clk);
    ring_frame(first, address, data[15:8], data[7:0], 100, reply, returned, answered);
    if (!returned || answered || reply[0] != expected_first || reply[1] != address ||
        {reply[2], reply[3]} != data) begin
      fail($sformatf("frame %h %h %h passed as %h %h %h%h (returned %b answered %b)", first, address, data,
                     reply[0], reply[1], reply[2], reply[3], returned, answered));
    end
  endtask

  // A frame that reaches the node just as its answer is due holds the answer back until it has passed. The
  // read is first timed alone, then repeated with a second frame placed at each of the last cycles before the
  // answer would start, so that it never runs into the answer itself.
  task automatic ring_frame_before_answer();
    int sent;
    int answer_cycles;
    int returned;
    logic [7:0] first;
    logic [7:0] frames[$];
    bit answers[$];
    for (int offset = -1; offset <= 4; offset++) begin
      first = offset[0] ? 8'h82 : 8'h80;
      @(negedge ring_clk);
      ring_rx.delete();
      ring_rx_answer.delete();
      ring_tx.push_back(8'h80);
      ring_tx.push_back(REG_SCRATCH);
      ring_tx.push_back(8'h00);
      ring_tx.push_back(8'h00);
      sent = ring_cycle;
      while (ring_answer_position == 0 && ring_rx_answer.size() == 0 && ring_cycle - sent < 400) begin
        @(negedge ring_clk);
        if (offset >= 0 && ring_cycle - sent == answer_cycles - 8 + offset) begin
          ring_tx.push_back(first);
          ring_tx.push_back(REG_ID);
          ring_tx.push_back(8'h12);
          ring_tx.push_back(8'h34);
        end
      end
      if (offset < 0) begin
        answer_cycles = ring_cycle - sent;
      end
      returned = (offset < 0) ? 1 : 2;
      while (ring_rx_answer.size() < returned && ring_cycle - sent < 400) begin
        @(negedge ring_clk);
      end
      frames = ring_rx;
      answers = ring_rx_answer;
      if (answers.size() != returned) begin
        fail($sformatf("%0d of %0d frames came back with the second frame sent %0d cycles after the first",
                       answers.size(), returned, answer_cycles - 8 + offset));
      end else begin
        if (offset >= 0 && (answers[0] || frames[0] != (offset[0] ? 8'h81 : 8'hB0) || frames[1] != REG_ID ||
                            {frames[2], frames[3]} != 16'h1234)) begin
          fail($sformatf("frame %h passed during an answer came back as %h %h %h%h", first, frames[0],
                         frames[1], frames[2], frames[3]));
        end
        if (!answers[returned - 1] || frames[4 * returned - 4] != 8'hA0 ||
            {frames[4 * returned - 2], frames[4 * returned - 1]} != scratch_value) begin
          fail($sformatf("answer behind a passing frame is %h %h %h%h", frames[4 * returned - 4],
                         frames[4 * returned - 3], frames[4 * returned - 2], frames[4 * returned - 1]));
        end
      end
      repeat (4) @(negedge ring_clk);
    end
  endtask

  task automatic run_ring();
    logic [15:0] value;
    bit error;
    logic [7:0] unmapped[12];
    int waited;
    logic [7:0] reply[4];
    bit answered;
    set_fabric(5, 20, 5, 20, 1, 3);
    check_registers();

    // read and write every register
    ring_write(REG_SCRATCH, 16'hA5C3);
    ring_read_expect(REG_SCRATCH, 16'hA5C3);
    ring_write(REG_SCRATCH, 16'hFFFF);
    ring_read_expect(REG_SCRATCH, 16'hFFFF);
    ring_write(REG_SCRATCH, 16'h5A3C);
    ring_read_expect(REG_SCRATCH, 16'h5A3C);
    ring_write(REG_CREDIT_LIMIT, 16'h0007);
    ring_read_expect(REG_CREDIT_LIMIT, 16'h0007);
    ring_write(REG_CREDIT_LIMIT, 16'h0010);
    ring_write(REG_INJECT, 16'hFFFF);
    ring_read_expect(REG_INJECT, 16'h0003);
    ring_write(REG_INJECT, 16'h0000);
    ring_read_expect(REG_INJECT, 16'h0000);
    ring_write(REG_ID, 16'h0000);
    ring_read_expect(REG_ID, ID_VALUE);
    ring_write(REG_STATUS, 16'hFFFF);
    ring_read_expect(REG_STATUS, 16'h0201);
    for (int i = 0; i < 12; i++) begin
      write_line(spread_line(i), 3'(i % 8));
    end
    wait_quiet(2000);
    check_registers();
    ring_write(REG_COMPLETED, 16'hBEEF);
    check_registers();

    // revision register: a write answers with error and leaves the value
    if (revision_mapped) begin
      ring_access(1'b0, REG_REVISION, 16'h0000, value, error);
      if (error || value != revision_value) begin
        fail($sformatf("read of REVISION gives %h, error %b, expected %h", value, error, revision_value));
      end
      ring_access(1'b1, REG_REVISION, ~revision_value, value, error);
      if (!error) begin
        fail("write of REVISION answered without error");
      end
      ring_access(1'b0, REG_REVISION, 16'h0000, value, error);
      if (error || value != revision_value) begin
        fail($sformatf("REVISION reads %h, error %b after a write, expected %h", value, error, revision_value));
      end
    end

    // unmapped addresses, 0x0A too where no revision is given, and each address one bit from 0x0A that no
    // register takes
    unmapped = '{8'h0A, 8'h0B, 8'h0E, 8'h1A, 8'h2A, 8'h4A, 8'h8A, 8'h0F, 8'h10, 8'h7F, 8'h80, 8'hFF};
    foreach (unmapped[i]) begin
      if (revision_mapped && unmapped[i] == REG_REVISION) begin
        continue;
      end
      ring_access(1'b0, unmapped[i], 16'h0000, value, error);
      if (!error || value != 16'h0000) begin
        fail($sformatf("read of unmapped %h gives %h, error %b", unmapped[i], value, error));
      end
      ring_access(1'b1, unmapped[i], 16'h1234, value, error);
      if (!error) begin
        fail($sformatf("write of unmapped %h answered without error", unmapped[i]));
      end
    end
    check_registers();

    // frames for other nodes and answered frames
    for (int hops = 1; hops < 16; hops++) begin
      ring_expect_frame({1'b1, hops[0], 2'b00, 4'(hops)}, 8'(hops * 17), 16'(hops * 4097),
                        {1'b1, hops[0], 2'b00, 4'(hops - 1)});
    end
    ring_expect_frame(8'hA0, REG_SCRATCH, 16'h0102, 8'hA0);
    ring_expect_frame(8'hF5, REG_ID, 16'h0304, 8'hF5);
    ring_expect_frame(8'hBF, REG_STATUS, 16'hFFFF, 8'hBF);

    // a frame for the node while it is still answering passes at once with done and error
    @(negedge ring_clk);
    ring_rx.delete();
    ring_rx_answer.delete();
    ring_tx.push_back(8'h80);
    ring_tx.push_back(REG_SCRATCH);
    ring_tx.push_back(8'h00);
    ring_tx.push_back(8'h00);
    ring_tx.push_back(8'hC0);
    ring_tx.push_back(REG_SCRATCH);
    ring_tx.push_back(8'h11);
    ring_tx.push_back(8'h22);
    waited = 0;
    while (ring_rx_answer.size() < 2 && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_rx_answer.size() < 2) begin
      fail("busy case: two frames did not come back");
    end else begin
      answered = ring_rx_answer.pop_front();
      for (int i = 0; i < 4; i++) begin
        reply[i] = ring_rx.pop_front();
      end
      if (answered || reply[0] != 8'hF0 || reply[1] != REG_SCRATCH || reply[2] != 8'h11 || reply[3] != 8'h22) begin
        fail($sformatf("frame to a busy node came back as %h %h %h %h", reply[0], reply[1], reply[2], reply[3]));
      end
      answered = ring_rx_answer.pop_front();
      for (int i = 0; i < 4; i++) begin
        reply[i] = ring_rx.pop_front();
      end
      if (!answered || reply[0] != 8'hA0 || reply[1] != REG_SCRATCH || {reply[2], reply[3]} != 16'h5A3C) begin
        fail($sformatf("answer to the first frame is %h %h %h %h", reply[0], reply[1], reply[2], reply[3]));
      end
    end
    ring_read_expect(REG_SCRATCH, 16'h5A3C);
    ring_frame_before_answer();

    // accesses during traffic, at changing phases of the two clocks
    queue_traffic(120, 0, 32);
    for (int i = 0; i < 12; i++) begin
      repeat (random_range(0, 7)) @(negedge ring_clk);
      ring_read_expect(REG_ID, ID_VALUE);
      ring_write(REG_SCRATCH, 16'(random32()));
      ring_read_expect(REG_SCRATCH, scratch_value);
      // STATUS of an idle engine equals 0x0201, so REVISION is also read while STATUS differs
      if (revision_mapped) begin
        ring_read_expect(REG_REVISION, revision_value);
      end
    end
    wait_quiet(4000);
    check_registers();
  endtask

  function automatic bit request_pending(logic [36:0] line, bit own_only);
    foreach (op_queue[i]) begin
      if (op_queue[i].line == line && (!own_only || op_queue[i].op == OP_OWN)) begin
        return 1'b1;
      end
    end
    for (int i = op_response_next; i < ops.size(); i++) begin
      if (!ops[i].abandoned && ops[i].line == line && (!own_only || ops[i].op == OP_OWN)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit write_waiting(logic [36:0] line);
    foreach (in_queue[i]) begin
      if (in_queue[i].line == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run_random();
    logic [36:0] line;
    logic [1:0] op;
    logic [36:0] pool[24];
    write_request_t w;
    int index;
    int source;
    for (int i = 0; i < 24; i++) begin
      // four lines to a set at most, so no allocation replaces a live entry
      pool[i] = make_line((i / 4) % 4, 30 + i / 4, 'h700 + i, 0);
    end
    for (int step = 0; step < 8000; step++) begin
      if (step % 500 == 0) begin
        set_fabric(random_range(1, 10), random_range(10, 60), random_range(0, 5), random_range(5, 40),
                   random_range(1, 5), random_range(5, 30));
        cpl_mode = chance(30) ? 0 : 1;
        cpl_percent = random_range(30, 90);
        in_gap_percent = random_range(0, 60);
        op_gap_percent = random_range(0, 60);
        for (int d = 0; d < SOCKETS; d++) begin
          credit_hold[d] = chance(10);
        end
      end
      if (step % 500 == 250) begin
        for (int d = 0; d < SOCKETS; d++) begin
          credit_hold[d] = 1'b0;
        end
      end
      // the home agent holds writes to a line while an OWN of it is outstanding
      line = pool[random_range(0, 23)];
      if (in_queue.size() < 3 && chance(45) && !request_pending(line, 1'b1)) begin
        w = new_write(line, 3'(random_range(0, 7)), chance(50) ? '1 : {random32(), random32()});
        if (chance(6)) begin
          corrupt_word(w, random_range(0, 7), random_range(ERR_DATA_SINGLE, ERR_DATA_CHECK));
        end
        queue_write(w);
      end
      line = pool[random_range(0, 23)];
      if (op_queue.size() < 2 && chance(15)) begin
        op = chance(5) ? OP_RESERVED : 2'(random_range(0, 2));
        if (op == OP_OWN && (request_pending(line, 1'b0) || write_waiting(line))) begin
          op = OP_EVICT;
        end
        queue_op(op, 3'(random_range(0, 7)), line, chance(50) && !request_pending(line, 1'b0));
      end

      // repeated or misdirected acknowledgment of a write still waiting for others
      if (chance(2) && live_writes.size() > 0) begin
        index = live_writes[random_range(0, live_writes.size() - 1)];
        source = random_range(0, 7);
        if (writes[index].tracker_known && writes[index].resolved && !writes[index].offered &&
            (writes[index].acked[source] || !writes[index].dests[source])) begin
          ack_inject.push_back({16'h0000, make_ack(writes[index].tracker, writes[index].gen, 3'(source))});
        end
      end
      if (step % 2000 == 1000) begin
        ring_read_expect(REG_ID, ID_VALUE);
      end
      @(negedge clk);
    end
    cpl_mode = 0;
    for (int d = 0; d < SOCKETS; d++) begin
      credit_hold[d] = 1'b0;
    end
    wait_quiet(6000);
    check_registers();
  endtask

  // start

  initial begin
    int watchdog_cycles;
    fail_count = 0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    revision_text = "";
    revision_mapped = $value$plusargs("revision=%s", revision_text) != 0;
    revision_value = 16'(revision_text.atohex());
    if (revision_mapped && $sformatf("%04h", revision_value) != revision_text.tolower()) begin
      fail($sformatf("+revision=%s is not four hex digits", revision_text));
    end
    rng_state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    ring_rng_state = 64'hD1B54A32D192ED03 ^ longint'(seed);
    model = new();

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_check = '0;
    in_byte_en = '0;
    in_header = '0;
    own_req_valid = 1'b0;
    own_req = '0;
    cpl_ready = 1'b0;
    ack_data = '0;
    out_credit = '0;
    ring_in = 8'h00;
    scan_en = 1'b0;
    scan_in = '0;

    tracker_count = MAX_TRACKERS;
    phase = PHASE_START;
    cycle = 0;
    low_edges = 0;
    high_edges = 0;
    reset_effect_cycle = 0;
    reset_count = 0;
    core_down = 1'b1;
    core_down_end = 0.0;
    resolve_next = 0;
    op_apply_next = 0;
    op_response_next = 0;
    next_tag = 0;
    next_op_tag = 0;
    accepted_writes = 0;
    taken_writes = 0;
    last_accept_cycle = 0;
    last_op_accept_cycle = 0;
    last_op_response_cycle = 0;
    last_taken_cycle = 0;
    previous_cpl_waiting = 1'b0;
    previous_cpl_data = '0;
    head_prepared = 1'b0;
    for (int t = 0; t < 256; t++) begin
      tag_owner[t] = -1;
      tag_busy[t] = 0;
    end
    for (int t = 0; t < 64; t++) begin
      tracker_owner[t] = -1;
      gen_known[t] = 1'b0;
      gen_last[t] = 1'b0;
    end
    arrive_min = 48;
    arrive_max = 48;
    ack_delay_min = 48;
    ack_delay_max = 48;
    ack_hold = 1'b0;
    manual_enable = 1'b0;
    manual_line = '0;
    for (int d = 0; d < SOCKETS; d++) begin
      arrive_extra[d] = 0;
      last_arrival[d] = 0;
    end
    credit_delay_min = 2;
    credit_delay_max = 2;
    for (int d = 0; d < SOCKETS; d++) begin
      credit_hold[d] = 1'b0;
      credit_extra[d] = 0;
      credit_count[d] = CREDIT_RESET;
    end
    credit_limit = CREDIT_RESET;
    in_gap_percent = 0;
    op_gap_percent = 0;
    cpl_mode = 0;
    cpl_percent = 100;
    count_completed = 0;
    count_dropped_acks = 0;
    count_dropped_credits = 0;
    count_in_corrected = 0;
    count_in_uncorrectable = 0;
    exact_dropped_acks = 1'b1;
    exact_dropped_credits = 1'b1;
    scratch_value = 16'h0000;
    ring_cycle = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_judge = 1'b0;
    ring_node_normal = 1'b0;
    ring_previous_in = 8'h00;
    ring_previous_normal = 1'b0;
    ring_in_position = 0;
    ring_in_kind = KIND_IDLE;
    ring_previous_kind = KIND_IDLE;
    ring_previous_position = 0;
    ring_node_busy = 1'b0;
    ring_answer_position = 0;
    quiet_inputs = 1'b0;

    // both resets from the start, released off the clock edges
    wait_cycles(30);
    ring_rst_n = 1'b1;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_run();
    // dropped counters start exact once the leftovers of the start are gone
    exact_dropped_acks = 1'b1;
    exact_dropped_credits = 1'b1;

    case (test_name)
      "workload": run_workload();
      "burst": run_burst();
      "sameline": run_sameline();
      "ownership": run_ownership();
      "ecc": run_ecc();
      "credits": run_credits();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "ring": run_ring();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(10);
    if (fail_count == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(100000.0);
    fail("watchdog expired");
    $finish;
  end

endmodule
