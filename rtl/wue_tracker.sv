module wue_tracker
  import wue_pkg::*;
#(
  parameter int N_TRACKERS = 60
) (
  input  logic         clk,
  input  logic         root_clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  output logic         alloc_valid,
  output logic [IW-1:0] alloc_idx,
  input  logic         alloc_take,
  input  logic         busy_ingress,

  input  logic         l1_valid,
  input  logic         l1_own,
  input  logic [36:0]  l1_line,
  input  logic [2:0]   l1_writer,
  input  logic [7:0]   l1_tag,
  input  logic [IW-1:0] l1_idx,
  input  logic         l1_data_error,
  input  logic [1:0]   l1_op,
  input  logic         l1_conflict,

  input  logic         l5_hit,
  input  logic [7:0]   l5_vector,

  output logic         own_commit,
  output logic         own_rsp_valid,
  output logic [15:0]  own_rsp,

  output logic         dec_valid,
  output logic [IW-1:0] dec_idx,
  output logic [7:0]   dec_mask,

  input  logic         snd_valid,
  input  logic [IW-1:0] snd_idx,
  input  logic [7:0]   snd_mask,

  input  logic [IW-1:0] hdr_rd_idx,
  output logic [36:0]  hdr_rd_line,
  output logic [2:0]   hdr_rd_writer,
  output logic         hdr_rd_gen,

  // slot bits 15:11 carry nothing
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  ack_q,
  // verilator lint_on UNUSEDSIGNAL

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  output logic [1:0]   ev_dropped_acks,
  output logic         ev_completed,
  output logic [6:0]   st_trackers_used,
  output logic         st_all_busy,
  output logic         busy_tracker,
  output logic         gate_request
);

  localparam int N = N_TRACKERS;
  localparam int GROUPS = (N + 7) / 8;
  localparam int PADDED = GROUPS * 8;

  function automatic logic [IW-1:0] onehot_index(logic [N-1:0] onehot);
    logic [IW-1:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (onehot[i]) begin
        index = index | IW'(i);
      end
    end
    return index;
  endfunction

  // lowest set bit of eight: {found, index}
  function automatic logic [3:0] first_of_eight(logic [7:0] bits);
    logic [3:0] result;
    result = 4'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        result = {1'b1, 3'(i)};
      end
    end
    return result;
  endfunction

  function automatic logic [IW-1:0] next_slot(logic [IW-1:0] slot);
    return (slot == IW'(N - 1)) ? '0 : slot + 1'b1;
  endfunction

  // local reset and unit clock
  logic unit_reset;
  logic unit_enable;
  logic unit_clk;

  always_ff @(posedge clk) begin
    unit_reset <= ~rst_sync_n;
  end

  // unit gate under the root gate; the stage and entry gates below stand under this one, since each of
  // their enables is a term of the unit's
  assign gate_request = unit_enable;

  wue_clock_gate u_unit_gate (
    .clk         (root_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // entry state
  logic [N-1:0]  allocated;
  logic [N-1:0]  generation;
  logic [N-1:0]  decided;
  logic [N-1:0]  queued;
  logic [N-1:0]  tail;
  logic [N-1:0]  pred_valid;
  logic [IW-1:0] pred_idx [N];
  logic [7:0]    pending [N];
  logic [7:0]    unsent [N];
  logic [1:0]    status [N];
  logic [36:0]   line [N];
  logic [2:0]    writer [N];
  logic [7:0]    home_tag [N];

  // request pipeline
  logic          l2_valid;
  logic          l3_valid;
  logic          l4_valid;
  logic          l5_valid;
  logic          l2_own;
  logic          l3_own;
  logic          l4_own;
  logic          l5_own;
  logic [36:0]   l2_line;
  logic [36:0]   l3_line;
  logic [36:0]   l4_line;
  logic [2:0]    l2_writer;
  logic [2:0]    l3_writer;
  logic [2:0]    l4_writer;
  logic [2:0]    l5_writer;
  logic [7:0]    l2_tag;
  logic [7:0]    l3_tag;
  logic [7:0]    l4_tag;
  logic [7:0]    l5_tag;
  logic [IW-1:0] l2_idx;
  logic [IW-1:0] l3_idx;
  logic [IW-1:0] l4_idx;
  logic [IW-1:0] l5_idx;
  logic          l2_data_error;
  logic          l3_data_error;
  logic          l4_data_error;
  logic          l5_data_error;
  logic [1:0]    l2_op;
  logic [1:0]    l3_op;
  logic [1:0]    l4_op;
  logic [1:0]    l5_op;
  logic          l2_conflict;
  logic          l3_conflict;
  logic          l4_conflict;
  logic          l5_conflict;
  logic          l4_same_prev;
  logic          l5_same_prev;
  logic [N-1:0]  l5_match;
  logic [N-1:0]  l5_tail;

  // allocation, free and completion state
  logic          alloc_valid_q;
  logic [IW-1:0] alloc_idx_q;
  logic [6:0]    used_count;
  logic          all_busy_q;
  logic          free_valid_q;
  logic [IW-1:0] free_idx_q;
  logic [IW-1:0] last_write_idx;
  logic [IW-1:0] queue_slot [N];
  logic [IW-1:0] queue_wr;
  logic [IW-1:0] queue_rd;
  logic [IW:0]   queue_count;
  logic [2:0]    push_group_pointer;
  logic          cpl_valid_q;
  logic [IW-1:0] cpl_idx_q;
  logic [12:0]   cpl_word_q;

  assign alloc_valid = alloc_valid_q;
  assign alloc_idx = alloc_idx_q;
  assign st_trackers_used = used_count;
  assign st_all_busy = all_busy_q;
  assign cpl_valid = cpl_valid_q;
  assign cpl_data = {19'd0, cpl_word_q};

  // acknowledgments registered again beside the table, since they cross from the east edge
  logic        ack0_valid;
  logic        ack1_valid;
  logic [9:0]  ack0_fields;
  logic [9:0]  ack1_fields;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      ack0_valid <= 1'b0;
      ack1_valid <= 1'b0;
    end else begin
      ack0_valid <= ack_q[0];
      ack1_valid <= ack_q[16];
    end
  end

  always_ff @(posedge unit_clk) begin
    ack0_fields <= ack_q[10:1];
    ack1_fields <= ack_q[26:17];
  end

  assign unit_enable = unit_reset | busy_ingress | l1_valid | l2_valid | l3_valid | l4_valid
                     | l5_valid | (used_count != 7'd0) | free_valid_q | ack_q[0] | ack_q[16]
                     | ack0_valid | ack1_valid;

  // stage clocks
  logic l2_clk;
  logic l3_clk;
  logic l4_clk;
  logic l5_clk;

  wue_clock_gate u_l2_gate (.clk(unit_clk), .enable(l1_valid | unit_reset), .test_enable(scan_en), .gated_clk(l2_clk));
  wue_clock_gate u_l3_gate (.clk(unit_clk), .enable(l2_valid | unit_reset), .test_enable(scan_en), .gated_clk(l3_clk));
  wue_clock_gate u_l4_gate (.clk(unit_clk), .enable(l3_valid | unit_reset), .test_enable(scan_en), .gated_clk(l4_clk));
  wue_clock_gate u_l5_gate (.clk(unit_clk), .enable(l4_valid | unit_reset), .test_enable(scan_en), .gated_clk(l5_clk));

  always_ff @(posedge unit_clk) begin
    if (unit_reset) begin
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
      l4_valid <= 1'b0;
      l5_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
      l3_valid <= l2_valid;
      l4_valid <= l3_valid;
      l5_valid <= l4_valid;
    end
  end

  always_ff @(posedge l2_clk) begin
    l2_own <= l1_own;
    l2_line <= l1_line;
    l2_writer <= l1_writer;
    l2_tag <= l1_tag;
    l2_idx <= l1_idx;
    l2_data_error <= l1_data_error;
    l2_op <= l1_op;
    l2_conflict <= l1_conflict;
  end

  always_ff @(posedge l3_clk) begin
    l3_own <= l2_own;
    l3_line <= l2_line;
    l3_writer <= l2_writer;
    l3_tag <= l2_tag;
    l3_idx <= l2_idx;
    l3_data_error <= l2_data_error;
    l3_op <= l2_op;
    l3_conflict <= l2_conflict;
  end

  // the request one stage ahead is decided one cycle earlier, so its line is compared here
  always_ff @(posedge l4_clk) begin
    l4_own <= l3_own;
    l4_line <= l3_line;
    l4_writer <= l3_writer;
    l4_tag <= l3_tag;
    l4_idx <= l3_idx;
    l4_data_error <= l3_data_error;
    l4_op <= l3_op;
    l4_conflict <= l3_conflict;
    l4_same_prev <= l4_valid && !l4_own && (l3_line == l4_line);
  end

  // address match over all trackers
  logic [N-1:0] match_now;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      match_now[i] = allocated[i] && decided[i] && (line[i] == l4_line);
    end
  end

  always_ff @(posedge l5_clk) begin
    l5_own <= l4_own;
    l5_writer <= l4_writer;
    l5_tag <= l4_tag;
    l5_idx <= l4_idx;
    l5_data_error <= l4_data_error;
    l5_op <= l4_op;
    l5_conflict <= l4_conflict;
    l5_same_prev <= l4_same_prev;
    l5_match <= match_now;
    l5_tail <= match_now & tail & ~queued;
  end

  // completion push, one tracker a cycle, groups of eight taken in turn
  // ready_q is loaded from the entries' next state. A ready tracker stays ready until it is pushed.
  logic [PADDED-1:0] ready;
  logic [PADDED-1:0] ready_q;
  logic [7:0]        group_ready;
  logic [7:0]        group_later;
  logic [3:0]        group_pick_later;
  logic [3:0]        group_pick_any;
  logic [2:0]        push_group;
  logic [3:0]        push_member;
  logic              push_valid;
  logic [IW-1:0]     push_idx;
  // bits above N_TRACKERS pad the last group of eight
  // verilator lint_off UNUSEDSIGNAL
  logic [PADDED-1:0] push_onehot;
  // verilator lint_on UNUSEDSIGNAL
  logic              push_valid_q;
  logic [IW-1:0]     push_idx_q;

  logic [7:0] group_choice;
  logic [7:0] member_onehot [GROUPS];

  // every group finds its first member while the groups are arbitrated
  always_comb begin
    group_ready = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_ready[g] = |ready_q[8*g +: 8];
      member_onehot[g] = ready_q[8*g +: 8] & ~(ready_q[8*g +: 8] - 8'd1);
    end
    group_later = group_ready & (8'hff << push_group_pointer);
    group_pick_later = first_of_eight(group_later);
    group_pick_any = first_of_eight(group_ready);
    push_group = group_pick_later[3] ? group_pick_later[2:0] : group_pick_any[2:0];
    push_valid = group_pick_any[3];
    group_choice = push_valid ? (8'd1 << push_group) : 8'd0;
    push_onehot = '0;
    push_member = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_choice[g]) begin
        push_onehot[8*g +: 8] = member_onehot[g];
        push_member = push_member | first_of_eight(ready_q[8*g +: 8]);
      end
    end
    push_idx = IW'({push_group, push_member[2:0]});
  end

  if (PADDED > N) begin : g_ready_pad
    assign ready[PADDED-1:N] = '0;
  end

  // the queue and the predecessors take the push one cycle later, from registers
  always_ff @(posedge unit_clk) begin
    if (unit_reset) begin
      ready_q <= '0;
      push_valid_q <= 1'b0;
    end else begin
      ready_q <= ready;
      push_valid_q <= push_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    push_idx_q <= push_idx;
  end

  // decision
  logic          write_decide;
  logic          own_decide;
  logic [7:0]    writer_bit;
  logic [7:0]    push_mask;
  logic [1:0]    write_status;
  logic [IW-1:0] pred_new_idx;
  logic          pred_new_valid;
  logic          own_conflict;
  logic [1:0]    own_status;

  always_comb begin
    write_decide = l5_valid && !l5_own;
    own_decide = l5_valid && l5_own;
    writer_bit = 8'd1 << l5_writer;
    if (l5_data_error) begin
      push_mask = 8'd0;
      write_status = CPL_DATA_ERROR;
    end else if (l5_hit) begin
      push_mask = l5_vector | writer_bit;
      write_status = CPL_DONE;
    end else begin
      push_mask = writer_bit;
      write_status = CPL_MISS;
    end
    pred_new_idx = l5_same_prev ? last_write_idx : onehot_index(l5_tail);
    pred_new_valid = l5_same_prev || |(l5_tail & ~queued);
    own_conflict = l5_conflict || l5_same_prev || |(l5_match & allocated);
    if (own_conflict) begin
      own_status = RSP_CONFLICT;
    end else if (l5_op == 2'd3) begin
      own_status = RSP_REJECT;
    end else begin
      own_status = RSP_CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      dec_valid <= 1'b0;
      own_rsp_valid <= 1'b0;
      own_commit <= 1'b0;
    end else begin
      dec_valid <= write_decide && !l5_data_error;
      own_rsp_valid <= own_decide;
      own_commit <= own_decide && !own_conflict && l5_op != 2'd3;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (write_decide) begin
      dec_idx <= l5_idx;
      dec_mask <= push_mask;
      last_write_idx <= l5_idx;
    end
    if (own_decide) begin
      own_rsp <= {6'd0, own_status, l5_tag};
    end
  end

  // acknowledgments
  logic [2:0]    ack0_source;
  logic [2:0]    ack1_source;
  logic [IW-1:0] ack0_idx;
  logic [IW-1:0] ack1_idx;
  logic [N-1:0]  ack0_hit;
  logic [N-1:0]  ack1_hit;
  logic          ack_duplicate;
  logic [1:0]    ack_dropped;

  assign ack0_idx = ack0_fields[5:0];
  assign ack1_idx = ack1_fields[5:0];
  assign ack0_source = ack0_fields[9:7];
  assign ack1_source = ack1_fields[9:7];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      ack0_hit[i] = ack0_valid && ack0_idx == IW'(i) && allocated[i] && generation[i] == ack0_fields[6]
                 && pending[i][ack0_source];
      ack1_hit[i] = ack1_valid && ack1_idx == IW'(i) && allocated[i] && generation[i] == ack1_fields[6]
                 && pending[i][ack1_source];
    end
    ack_duplicate = ack0_valid && ack0_fields == ack1_fields;
    ack_dropped = 2'(ack0_valid && !(|ack0_hit)) + 2'(ack1_valid && (!(|ack1_hit) || ack_duplicate));
  end

  // entries
  logic l1_write;
  assign l1_write = l1_valid && !l1_own;

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic entry_clk;
    logic entry_write;
    logic entry_decide;
    logic [7:0] ack_clear;
    logic [7:0] send_clear;

    assign entry_write = l1_write && l1_idx == IW'(i);
    assign entry_decide = write_decide && l5_idx == IW'(i);
    assign ack_clear = (ack0_hit[i] ? (8'd1 << ack0_source) : 8'd0) | (ack1_hit[i] ? (8'd1 << ack1_source) : 8'd0);
    assign send_clear = (snd_valid && snd_idx == IW'(i)) ? snd_mask : 8'd0;

    wue_clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [36:0] entry_line;
    logic [2:0]  entry_writer;
    logic [7:0]  entry_home_tag;

    always_ff @(posedge entry_clk) begin
      entry_line <= l1_line;
      entry_writer <= l1_writer;
      entry_home_tag <= l1_tag;
    end

    assign line[i] = entry_line;
    assign writer[i] = entry_writer;
    assign home_tag[i] = entry_home_tag;

    logic       allocated_next;
    logic       decided_next;
    logic       queued_next;
    logic       tail_next;
    logic       pred_valid_next;
    logic [7:0] pending_next;
    logic [7:0] unsent_next;

    always_comb begin
      allocated_next = allocated[i];
      decided_next = decided[i];
      queued_next = queued[i] || push_onehot[i];
      tail_next = tail[i];
      pred_valid_next = pred_valid[i] && !(push_valid_q && pred_idx[i] == push_idx_q);
      pending_next = pending[i] & ~ack_clear;
      unsent_next = unsent[i] & ~send_clear;
      if (entry_write) begin
        allocated_next = 1'b1;
      end else if (free_valid_q && free_idx_q == IW'(i)) begin
        allocated_next = 1'b0;
        decided_next = 1'b0;
      end
      if (entry_decide) begin
        decided_next = 1'b1;
        queued_next = 1'b0;
        tail_next = 1'b1;
        pred_valid_next = pred_new_valid;
        pending_next = push_mask;
        unsent_next = push_mask;
      end else if (write_decide && (l5_tail[i] || (l5_same_prev && last_write_idx == IW'(i)))) begin
        tail_next = 1'b0;
      end
      // a tracker decided now has empty masks exactly on a data error, which keeps the lookup result
      // off this path, and every send comes long before the last acknowledgment
      ready[i] = allocated_next && decided_next && !queued_next && !pred_valid_next
              && (entry_decide ? l5_data_error : (pending_next == 8'd0 && unsent[i] == 8'd0));
    end

    always_ff @(posedge unit_clk) begin
      if (unit_reset) begin
        allocated[i] <= 1'b0;
        generation[i] <= 1'b0;
        decided[i] <= 1'b0;
        queued[i] <= 1'b0;
        tail[i] <= 1'b0;
        pred_valid[i] <= 1'b0;
      end else begin
        allocated[i] <= allocated_next;
        decided[i] <= decided_next;
        queued[i] <= queued_next;
        tail[i] <= tail_next;
        pred_valid[i] <= pred_valid_next;
        if (entry_write) begin
          generation[i] <= ~generation[i];
        end
      end
    end

    always_ff @(posedge unit_clk) begin
      if (entry_decide) begin
        pred_idx[i] <= pred_new_idx;
        status[i] <= write_status;
      end
      pending[i] <= pending_next;
      unsent[i] <= unsent_next;
    end
  end

  // allocation prefetch, which must skip the index in L1 because it is marked allocated one edge later
  logic [PADDED-1:0] alloc_onehot_q;
  logic [PADDED-1:0] l1_onehot;
  logic [PADDED-1:0] free_other;
  logic [7:0]        free_group;
  logic [3:0]        free_group_first;
  logic [PADDED-1:0] free_onehot;
  logic [3:0]        free_member;
  logic [6:0]        used_next;

  always_comb begin
    free_other = '0;
    for (int i = 0; i < N; i++) begin
      free_other[i] = !allocated[i] || (free_valid_q && free_idx_q == IW'(i));
    end
    l1_onehot = '0;
    l1_onehot[l1_idx] = l1_write;
    free_other = free_other & ~alloc_onehot_q & ~l1_onehot;
    free_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      free_group[g] = |free_other[8*g +: 8];
    end
    free_group_first = first_of_eight(free_group);
    free_onehot = '0;
    free_member = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (free_group_first[3] && free_group_first[2:0] == 3'(g)) begin
        free_onehot[8*g +: 8] = free_other[8*g +: 8] & ~(free_other[8*g +: 8] - 8'd1);
        free_member = first_of_eight(free_other[8*g +: 8]);
      end
    end
    used_next = used_count + 7'(l1_write) - 7'(free_valid_q);
  end

  always_ff @(posedge unit_clk) begin
    if (unit_reset) begin
      alloc_valid_q <= 1'b1;
      alloc_idx_q <= '0;
      alloc_onehot_q <= PADDED'(1);
      used_count <= '0;
      all_busy_q <= 1'b0;
      free_valid_q <= 1'b0;
    end else begin
      if (alloc_take || !alloc_valid_q) begin
        alloc_valid_q <= free_group_first[3] && free_member[3];
        alloc_idx_q <= IW'({free_group_first[2:0], free_member[2:0]});
        alloc_onehot_q <= free_onehot;
      end
      used_count <= used_next;
      all_busy_q <= used_next == 7'(N);
      free_valid_q <= cpl_valid_q && cpl_ready;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (cpl_valid_q && cpl_ready) begin
      free_idx_q <= cpl_idx_q;
    end
  end

  // completion queue, head index and two-word buffer, all ahead of the port register
  // cpl_ready moves only the port register and the read side of the word buffer. A push into an empty
  // queue goes straight to the head.
  logic          queue_nonempty;
  logic          queue_pop;
  logic          head_valid_q;
  logic [IW-1:0] head_idx_q;
  logic          head_fill;
  logic          queue_bypass;
  logic          queue_push;
  logic [IW:0]   queue_count_up;
  logic [IW:0]   queue_count_down;
  logic [18:0]   word_buffer [2];
  logic          word_wr;
  logic          word_rd;
  logic [1:0]    word_count;
  logic          word_push;
  logic          word_pop;
  logic          cpl_advance;

  assign queue_nonempty = queue_count != '0;
  assign word_push = head_valid_q && word_count != 2'd2;
  assign head_fill = !head_valid_q || word_push;
  assign queue_pop = head_fill && queue_nonempty;
  assign queue_bypass = head_fill && !queue_nonempty && push_valid_q;
  assign queue_push = push_valid_q && !queue_bypass;
  assign queue_count_up = queue_count + 1'b1;
  assign queue_count_down = queue_count - 1'b1;
  assign cpl_advance = !cpl_valid_q || cpl_ready;
  assign word_pop = cpl_advance && word_count != 2'd0;

  always_ff @(posedge unit_clk) begin
    if (unit_reset) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
      push_group_pointer <= '0;
      head_valid_q <= 1'b0;
      word_wr <= 1'b0;
      word_rd <= 1'b0;
      word_count <= '0;
    end else begin
      if (push_valid) begin
        push_group_pointer <= push_group + 1'b1;
      end
      if (queue_push) begin
        queue_wr <= next_slot(queue_wr);
      end
      if (queue_pop) begin
        queue_rd <= next_slot(queue_rd);
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count_up;
      end else if (!queue_push && queue_pop) begin
        queue_count <= queue_count_down;
      end
      if (head_fill) begin
        head_valid_q <= queue_nonempty || push_valid_q;
      end
      if (word_push) begin
        word_wr <= ~word_wr;
      end
      if (word_pop) begin
        word_rd <= ~word_rd;
      end
      word_count <= word_count + 2'(word_push) - 2'(word_pop);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (queue_push) begin
      queue_slot[queue_wr] <= push_idx_q;
    end
    if (queue_pop) begin
      head_idx_q <= queue_slot[queue_rd];
    end else if (queue_bypass) begin
      head_idx_q <= push_idx_q;
    end
    if (word_push) begin
      word_buffer[word_wr] <= {head_idx_q, writer[head_idx_q], status[head_idx_q], home_tag[head_idx_q]};
    end
    if (cpl_advance) begin
      {cpl_idx_q, cpl_word_q} <= word_buffer[word_rd];
    end
  end

  // port valid and events on the free clock
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      cpl_valid_q <= 1'b0;
      ev_completed <= 1'b0;
      ev_dropped_acks <= '0;
      busy_tracker <= 1'b0;
    end else begin
      if (cpl_advance) begin
        cpl_valid_q <= word_count != 2'd0;
      end
      ev_completed <= cpl_valid_q && cpl_ready;
      ev_dropped_acks <= ack_dropped;
      busy_tracker <= l1_valid || l2_valid || l3_valid || l4_valid || l5_valid || used_next != 7'd0;
    end
  end

  // header read port
  always_comb begin
    if (int'(hdr_rd_idx) < N) begin
      hdr_rd_line = line[hdr_rd_idx];
      hdr_rd_writer = writer[hdr_rd_idx];
      hdr_rd_gen = generation[hdr_rd_idx];
    end else begin
      hdr_rd_line = '0;
      hdr_rd_writer = '0;
      hdr_rd_gen = 1'b0;
    end
  end

endmodule
