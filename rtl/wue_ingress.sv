module wue_ingress
  import wue_pkg::*;
#(
  // taken by every unit alike, unused here because allocation is the tracker's
  // verilator lint_off UNUSEDPARAM
  parameter int N_TRACKERS = 60
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         root_clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_check,
  input  logic [63:0]  in_byte_en,
  input  logic [47:0]  in_header,

  input  logic         own_req_valid,
  output logic         own_req_ready,
  // request bits 63:51 are reserved
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  own_req,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         st_sweep_done,

  input  logic         alloc_valid,
  input  logic [IW-1:0] alloc_idx,
  output logic         alloc_take,

  output logic         l1_valid,
  output logic         l1_own,
  output logic [36:0]  l1_line,
  output logic [2:0]   l1_writer,
  output logic [7:0]   l1_tag,
  output logic [IW-1:0] l1_idx,
  output logic         l1_data_error,
  output logic [1:0]   l1_op,
  output logic         l1_sole,
  output logic         l1_conflict,

  output logic         stg_wr_en,
  output logic [IW-1:0] stg_wr_slot,
  output logic [639:0] stg_wr_word,

  output logic [3:0]   ing_corrected,
  output logic [3:0]   ing_uncorrectable,
  output logic         busy_ingress,
  output logic         gate_request
);

  localparam int DEPTH = 3;

  function automatic logic [1:0] next_entry(logic [1:0] entry);
    return (entry == 2'(DEPTH - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  function automatic logic [3:0] count_of_eight(logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int w = 0; w < 8; w++) begin
      count = count + 4'(bits[w]);
    end
    return count;
  endfunction

  // local reset
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= ~rst_sync_n;
  end

  // inbound port register and skid entries, written in turn
  logic [1:0]   in_wr;
  logic [1:0]   in_rd;
  logic [1:0]   in_count;
  logic [2:0]   in_held;
  logic         in_push;
  logic [511:0] in_entry_data [DEPTH];
  logic [63:0]  in_entry_check [DEPTH];
  logic [63:0]  in_entry_byte_en [DEPTH];
  logic [47:0]  in_entry_header [DEPTH];

  assign in_push = in_valid && in_ready;

  for (genvar k = 0; k < DEPTH; k++) begin : g_in_entry
    logic entry_clk;

    wue_clock_gate u_leaf_gate (
      .clk         (clk),
      .enable      (in_push && in_wr == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [511:0] entry_data;
    logic [63:0]  entry_check;
    logic [63:0]  entry_byte_en;
    logic [47:0]  entry_header;

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
      entry_check <= in_check;
      entry_byte_en <= in_byte_en;
      entry_header <= in_header;
    end

    assign in_entry_data[k] = entry_data;
    assign in_entry_check[k] = entry_check;
    assign in_entry_byte_en[k] = entry_byte_en;
    assign in_entry_header[k] = entry_header;
  end

  // ownership port register and skid entries
  logic [1:0]  own_wr;
  logic [1:0]  own_rd;
  logic [1:0]  own_count;
  logic        own_push;
  logic [50:0] own_entry [DEPTH];

  assign own_push = own_req_valid && own_req_ready;

  for (genvar k = 0; k < DEPTH; k++) begin : g_own_entry
    logic entry_clk;

    wue_clock_gate u_leaf_gate (
      .clk         (clk),
      .enable      (own_push && own_wr == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [50:0] entry_request;

    always_ff @(posedge entry_clk) begin
      entry_request <= own_req[50:0];
    end

    assign own_entry[k] = entry_request;
  end

  // heads
  logic [511:0] in_head_data;
  logic [63:0]  in_head_check;
  logic [63:0]  in_head_byte_en;
  logic [47:0]  in_head_header;
  logic [50:0]  own_head;

  assign in_head_data = in_entry_data[in_rd];
  assign in_head_check = in_entry_check[in_rd];
  assign in_head_byte_en = in_entry_byte_en[in_rd];
  assign in_head_header = in_entry_header[in_rd];
  assign own_head = own_entry[own_rd];

  // inbound check and correction of the head
  logic [511:0] corrected_data;
  logic [63:0]  corrected_check;
  logic [7:0]   word_corrected;
  logic [7:0]   word_uncorrectable;
  logic [7:0]   granted_corrected;
  logic [7:0]   granted_uncorrectable;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [7:0] syndrome;
      syndrome = secded64_syndrome(in_head_data[64*w +: 64], in_head_check[8*w +: 8]);
      {corrected_check[8*w +: 8], corrected_data[64*w +: 64]} =
        secded64_correct(in_head_data[64*w +: 64], in_head_check[8*w +: 8], syndrome);
      {word_corrected[w], word_uncorrectable[w]} = secded64_status(syndrome);
    end
  end

  // set interlock and bank write slot, checked for every entry and picked by the read pointer last
  // to keep the grant shallow
  logic       own_stage_valid [2:5];
  logic [9:0] own_stage_key [2:5];
  logic [2:0] in_entry_blocked;
  logic [2:0] own_entry_blocked;
  logic [2:0] own_entry_conflict;
  logic       write_held;
  logic       own_held;
  logic       own_conflict_early;

  logic       interlock_valid [1:4];
  logic [9:0] interlock_key [1:4];

  always_comb begin
    interlock_valid[1] = l1_valid && l1_own;
    interlock_key[1] = l1_line[11:2];
    for (int s = 2; s <= 4; s++) begin
      interlock_valid[s] = own_stage_valid[s];
      interlock_key[s] = own_stage_key[s];
    end
    for (int k = 0; k < DEPTH; k++) begin
      in_entry_blocked[k] = own_stage_valid[5] && own_stage_key[5][1:0] == in_entry_header[k][3:2];
      own_entry_blocked[k] = own_stage_valid[5] && own_stage_key[5][1:0] == own_entry[k][8:7];
      for (int s = 1; s <= 4; s++) begin
        if (interlock_valid[s] && interlock_key[s] == in_entry_header[k][11:2]) begin
          in_entry_blocked[k] = 1'b1;
        end
        if (interlock_valid[s] && interlock_key[s] == own_entry[k][16:7]) begin
          own_entry_blocked[k] = 1'b1;
        end
      end
      own_entry_conflict[k] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (in_held[j] && in_entry_header[j][36:0] == own_entry[k][41:5]) begin
          own_entry_conflict[k] = 1'b1;
        end
      end
    end
    write_held = in_entry_blocked[in_rd];
    own_held = own_entry_blocked[own_rd];
    own_conflict_early = own_entry_conflict[own_rd];
  end

  // arbitration, alternating when both ports can go
  logic write_ready;
  logic own_ready;
  logic write_grant;
  logic own_grant;
  logic last_own;

  assign write_ready = in_count != 2'd0 && alloc_valid && !write_held;
  assign own_ready = own_count != 2'd0 && !own_held;
  assign own_grant = own_ready && (!write_ready || !last_own);
  assign write_grant = write_ready && !own_grant;
  assign alloc_take = write_grant;

  // port control on the free clock
  logic [1:0] in_count_next;
  logic [1:0] own_count_next;
  logic       accepting;

  assign in_count_next = in_count + 2'(in_push) - 2'(write_grant);
  assign own_count_next = own_count + 2'(own_push) - 2'(own_grant);
  assign accepting = !unit_reset && st_sweep_done;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      in_ready <= 1'b0;
      own_req_ready <= 1'b0;
      in_wr <= '0;
      in_rd <= '0;
      in_count <= '0;
      in_held <= '0;
      own_wr <= '0;
      own_rd <= '0;
      own_count <= '0;
      l1_valid <= 1'b0;
      stg_wr_en <= 1'b0;
      granted_corrected <= '0;
      granted_uncorrectable <= '0;
      ing_corrected <= '0;
      ing_uncorrectable <= '0;
      busy_ingress <= 1'b0;
    end else begin
      in_ready <= accepting && in_count_next != 2'(DEPTH);
      own_req_ready <= accepting && own_count_next != 2'(DEPTH);
      if (in_push) begin
        in_wr <= next_entry(in_wr);
      end
      if (write_grant) begin
        in_rd <= next_entry(in_rd);
      end
      in_count <= in_count_next;
      for (int k = 0; k < DEPTH; k++) begin
        if (in_push && in_wr == 2'(k)) begin
          in_held[k] <= 1'b1;
        end else if (write_grant && in_rd == 2'(k)) begin
          in_held[k] <= 1'b0;
        end
      end
      if (own_push) begin
        own_wr <= next_entry(own_wr);
      end
      if (own_grant) begin
        own_rd <= next_entry(own_rd);
      end
      own_count <= own_count_next;
      l1_valid <= write_grant || own_grant;
      stg_wr_en <= write_grant;
      // counted one cycle after the grant, off the correction path
      granted_corrected <= write_grant ? word_corrected : 8'd0;
      granted_uncorrectable <= write_grant ? word_uncorrectable : 8'd0;
      ing_corrected <= count_of_eight(granted_corrected);
      ing_uncorrectable <= count_of_eight(granted_uncorrectable);
      busy_ingress <= in_count_next != 2'd0 || own_count_next != 2'd0 || write_grant || own_grant
                   || l1_valid || own_stage_valid[2] || own_stage_valid[3] || own_stage_valid[4];
    end
  end

  // L1 register and the shadow of ownership stages
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = unit_reset || in_count != 2'd0 || own_count != 2'd0 || l1_valid
                    || own_stage_valid[2] || own_stage_valid[3] || own_stage_valid[4]
                    || own_stage_valid[5];

  // The unit and staging word gates stand under the root gate. The port entries' gates stay on the free clock,
  // since their enables come from the ports' valids in the same cycle.
  assign gate_request = unit_enable || in_count != 2'd0;

  wue_clock_gate u_unit_gate (
    .clk         (root_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (unit_reset) begin
      last_own <= 1'b0;
      for (int s = 2; s <= 5; s++) begin
        own_stage_valid[s] <= 1'b0;
      end
    end else begin
      if (write_grant || own_grant) begin
        last_own <= own_grant;
      end
      own_stage_valid[2] <= l1_valid && l1_own;
      for (int s = 3; s <= 5; s++) begin
        own_stage_valid[s] <= own_stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    own_stage_key[2] <= l1_line[11:2];
    for (int s = 3; s <= 5; s++) begin
      own_stage_key[s] <= own_stage_key[s-1];
    end
    l1_own <= own_grant;
    l1_line <= own_grant ? own_head[41:5] : in_head_header[36:0];
    l1_writer <= own_grant ? own_head[4:2] : in_head_header[39:37];
    l1_tag <= own_grant ? own_head[49:42] : in_head_header[47:40];
    l1_idx <= alloc_idx;
    l1_data_error <= |word_uncorrectable;
    l1_op <= own_head[1:0];
    l1_sole <= own_head[50];
    l1_conflict <= own_conflict_early;
  end

  // staging write word, loaded from the head every cycle so that it holds the granted write
  logic staging_clk;

  wue_clock_gate u_staging_gate (
    .clk         (root_clk),
    .enable      (in_count != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    stg_wr_word <= {in_head_byte_en, corrected_check, corrected_data};
  end

  assign stg_wr_slot = l1_idx;

endmodule
