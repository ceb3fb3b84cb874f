module wue_sharer_bank
  import wue_pkg::*;
(
  input  logic        clk,
  input  logic        lookup_clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic        request_own,
  input  logic [7:0]  request_set,
  input  logic [24:0] request_tag,
  input  logic [2:0]  request_socket,
  input  logic [1:0]  request_op,
  input  logic        request_sole,

  output logic        l5_valid,
  output logic        l5_hit,
  output logic [7:0]  l5_vector,
  output logic [2:0]  l5_corrected,
  output logic [2:0]  l5_uncorrectable,

  input  logic        own_commit,
  input  logic [1:0]  inject,
  output logic        inject_applied,

  output logic        sweep_done,
  output logic        busy
);

  function automatic logic [3:0] first_of_four(logic [3:0] bits);
    logic [3:0] onehot;
    onehot = 4'd0;
    for (int w = 3; w >= 0; w--) begin
      if (bits[w]) begin
        onehot = 4'd1 << w;
      end
    end
    return onehot;
  endfunction

  function automatic logic [2:0] count_of_four(logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // local reset and sweep
  logic       unit_reset;
  logic       sweeping;
  logic [7:0] sweep_set;
  logic       sweep_write;

  always_ff @(posedge clk) begin
    unit_reset <= ~rst_sync_n;
  end

  assign sweep_write = sweeping && !unit_reset;

  // pipeline control
  logic        l2_valid;
  logic        l3_valid;
  logic        l4_valid;
  logic        l6_valid;
  logic        l7_write;
  logic        bank_enable;
  logic        bank_clk;

  assign bank_enable = unit_reset || sweeping || request_valid || l2_valid || l3_valid || l4_valid
                    || l5_valid || l6_valid || l7_write;
  assign busy = bank_enable;

  wue_clock_gate u_bank_gate (
    .clk         (lookup_clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // request beside the macros
  logic        l2_own;
  logic [7:0]  l2_set;
  logic [24:0] l2_tag;
  logic [2:0]  l2_socket;
  logic [1:0]  l2_op;
  logic        l2_sole;

  always_ff @(posedge bank_clk) begin
    if (request_valid) begin
      l2_own <= request_own;
      l2_set <= request_set;
      l2_tag <= request_tag;
      l2_socket <= request_socket;
      l2_op <= request_op;
      l2_sole <= request_sole;
    end
  end

  // macros: ways 1:0 in the low macro, ways 3:2 in the high one
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;
  logic [7:0]   l7_set;
  logic [63:0]  l7_row [4];

  always_comb begin
    macro_enable = sweep_write || l2_valid || l7_write;
    macro_write = sweep_write || l7_write;
    if (sweep_write) begin
      macro_address = sweep_set;
    end else if (l7_write) begin
      macro_address = l7_set;
    end else begin
      macro_address = l2_set;
    end
    if (sweep_write) begin
      macro_write_data = '0;
    end else begin
      macro_write_data = {l7_row[3], l7_row[2], l7_row[1], l7_row[0]};
    end
  end

  // Each macro's clock runs only in its access cycles, from its own gate beside it under the bank's gate. The
  // enable is an OR of three registers (sweep, L2 request, L7 write-back), all inside the bank's own enable.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic macro_clk;

    wue_clock_gate u_macro_gate (
      .clk         (bank_clk),
      .enable      (macro_enable),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    wue_sram_256x128 u_sram (
      .clk        (macro_clk),
      .enable     (macro_enable),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (macro_write_data[128*m +: 128]),
      .read_data  (macro_read_data[128*m +: 128])
    );
  end

  // L3 control copy
  logic        l3_own;
  logic [7:0]  l3_set;
  logic [24:0] l3_tag;
  logic [2:0]  l3_socket;
  logic [1:0]  l3_op;
  logic        l3_sole;

  always_ff @(posedge bank_clk) begin
    if (l2_valid) begin
      l3_own <= l2_own;
      l3_set <= l2_set;
      l3_tag <= l2_tag;
      l3_socket <= l2_socket;
      l3_op <= l2_op;
      l3_sole <= l2_sole;
    end
  end

  // L4: ways corrected behind the macros, since the read leaves most of this cycle free
  logic        l4_clk;
  logic [63:0] l4_word [4];
  logic [1:0]  l4_status [4];
  logic        l4_own;
  logic [7:0]  l4_set;
  logic [24:0] l4_tag;
  logic [2:0]  l4_socket;
  logic [1:0]  l4_op;
  logic        l4_sole;

  wue_clock_gate u_l4_gate (
    .clk         (bank_clk),
    .enable      (l3_valid),
    .test_enable (scan_en),
    .gated_clk   (l4_clk)
  );

  always_ff @(posedge l4_clk) begin
    for (int w = 0; w < 4; w++) begin
      logic [7:0] syndrome;
      syndrome = secded56_syndrome(macro_read_data[64*w +: 64]);
      l4_word[w] <= secded56_correct(macro_read_data[64*w +: 64], syndrome);
      l4_status[w] <= secded56_status(syndrome);
    end
    l4_own <= l3_own;
    l4_set <= l3_set;
    l4_tag <= l3_tag;
    l4_socket <= l3_socket;
    l4_op <= l3_op;
    l4_sole <= l3_sole;
  end

  // L5: tag compare and way choice
  logic [3:0]  way_ok;
  logic [3:0]  way_bad;
  logic [3:0]  way_valid;
  logic [3:0]  way_match;
  logic [3:0]  way_corrected;
  logic [3:0]  hit_way;
  logic [3:0]  alloc_way;
  logic [1:0]  pointer;
  logic [7:0]  hit_vector;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      {way_corrected[w], way_bad[w]} = l4_status[w];
      way_ok[w] = !way_bad[w];
      way_valid[w] = way_ok[w] && l4_word[w][33];
      way_match[w] = way_valid[w] && l4_word[w][24:0] == l4_tag;
    end
    hit_way = first_of_four(way_match);
    hit_vector = '0;
    for (int w = 0; w < 4; w++) begin
      if (hit_way[w]) begin
        hit_vector = l4_word[w][32:25];
      end
    end
    pointer = way_ok[0] ? l4_word[0][35:34] : 2'd0;
    if (way_valid == 4'b1111) begin
      alloc_way = 4'd1 << pointer;
    end else begin
      alloc_way = first_of_four(~way_valid);
    end
  end

  logic        l5_clk;
  logic [63:0] l5_word [4];
  logic [3:0]  l5_hit_way;
  logic [3:0]  l5_alloc_way;
  logic        l5_victim;
  logic [1:0]  l5_pointer;
  logic        l5_own;
  logic [7:0]  l5_set;
  logic [24:0] l5_tag;
  logic [2:0]  l5_socket;
  logic [1:0]  l5_op;
  logic        l5_sole;

  wue_clock_gate u_l5_gate (
    .clk         (bank_clk),
    .enable      (l4_valid),
    .test_enable (scan_en),
    .gated_clk   (l5_clk)
  );

  always_ff @(posedge l5_clk) begin
    for (int w = 0; w < 4; w++) begin
      l5_word[w] <= l4_word[w];
    end
    l5_hit <= |way_match;
    l5_vector <= hit_vector;
    l5_hit_way <= hit_way;
    l5_alloc_way <= alloc_way;
    l5_victim <= way_valid == 4'b1111;
    l5_pointer <= pointer;
    l5_corrected <= count_of_four(way_corrected);
    l5_uncorrectable <= count_of_four(way_bad);
    l5_own <= l4_own;
    l5_set <= l4_set;
    l5_tag <= l4_tag;
    l5_socket <= l4_socket;
    l5_op <= l4_op;
    l5_sole <= l4_sole;
  end

  // L6: new row of an ownership operation
  // An allocated way is encoded from the request alone. An edited way takes its changed bits to L7,
  // where they give the check-bit update because the code is linear.
  logic [7:0]  socket_bit;
  logic        share_alloc;
  logic [55:0] alloc_data;
  logic [63:0] alloc_word;
  logic [1:0]  alloc_pointer;
  logic [3:0]  way_edited;
  logic [63:0] new_word [4];
  logic [10:0] way_change [4];
  logic        row_rewrite;
  logic        share_write;
  logic [3:0]  inject_way;

  always_comb begin
    socket_bit = 8'd1 << l5_socket;
    share_alloc = l5_op == OP_SHARE && !l5_hit && l5_sole;
    alloc_pointer = l5_victim ? l5_pointer + 2'd1 : l5_pointer;
    alloc_data = {20'd0, 2'd0, 1'b1, socket_bit, l5_tag};
    alloc_word = secded56_encode(alloc_data);
    for (int w = 0; w < 4; w++) begin
      logic [7:0]  vector;
      logic        valid;
      logic [1:0]  way_pointer;
      logic [55:0] edited;
      vector = l5_word[w][32:25];
      valid = l5_word[w][33];
      way_pointer = l5_word[w][35:34];
      way_edited[w] = 1'b0;
      if (l5_hit_way[w]) begin
        case (l5_op)
          OP_OWN: begin
            valid = 1'b0;
            way_edited[w] = 1'b1;
          end
          OP_SHARE: begin
            vector = l5_sole ? socket_bit : (vector | socket_bit);
            way_edited[w] = 1'b1;
          end
          OP_EVICT: begin
            vector = vector & ~socket_bit;
            way_edited[w] = 1'b1;
          end
          default: begin
          end
        endcase
      end
      if (w == 0 && share_alloc && l5_victim) begin
        way_pointer = alloc_pointer;
        way_edited[w] = 1'b1;
      end
      edited = {l5_word[w][55:36], way_pointer, valid, vector, l5_word[w][24:0]};
      way_change[w] = 11'd0;
      if (share_alloc && l5_alloc_way[w]) begin
        if (w == 0) begin
          new_word[w] = alloc_word ^ secded56_encode({20'd0, alloc_pointer, 34'd0});
        end else begin
          new_word[w] = alloc_word;
        end
      end else if (way_edited[w]) begin
        new_word[w] = {l5_word[w][63:56], edited};
        way_change[w] = edited[35:25] ^ l5_word[w][35:25];
      end else begin
        new_word[w] = l5_word[w];
      end
    end
    row_rewrite = (l5_op != 2'd3) && (l5_hit || (l5_op == OP_SHARE && l5_sole));
    share_write = row_rewrite && l5_op == OP_SHARE;
    inject_way = l5_hit ? l5_hit_way : l5_alloc_way;
  end

  logic        l6_clk;
  logic [63:0] l6_row [4];
  logic [10:0] l6_change [4];
  logic        l6_rewrite;
  logic        l6_share_write;
  logic [3:0]  l6_inject_way;
  logic [7:0]  l6_set;

  wue_clock_gate u_l6_gate (
    .clk         (bank_clk),
    .enable      (l5_valid && l5_own),
    .test_enable (scan_en),
    .gated_clk   (l6_clk)
  );

  always_ff @(posedge l6_clk) begin
    for (int w = 0; w < 4; w++) begin
      l6_row[w] <= new_word[w];
      l6_change[w] <= way_change[w];
    end
    l6_rewrite <= row_rewrite;
    l6_share_write <= share_write;
    l6_inject_way <= inject_way;
    l6_set <= l5_set;
  end

  // L7: commit from the decision, write-back at the next edge
  logic l7_clk;
  logic row_commit;

  assign row_commit = l6_valid && own_commit && l6_rewrite;
  assign inject_applied = row_commit && l6_share_write && inject != 2'd0;

  wue_clock_gate u_l7_gate (
    .clk         (bank_clk),
    .enable      (row_commit),
    .test_enable (scan_en),
    .gated_clk   (l7_clk)
  );

  always_ff @(posedge l7_clk) begin
    for (int w = 0; w < 4; w++) begin
      l7_row[w][63:56] <= l6_row[w][63:56] ^ secded56_check({20'd0, l6_change[w], 25'd0});
      l7_row[w][55:0] <= l6_row[w][55:0] ^ ((inject_applied && l6_inject_way[w]) ? {54'd0, inject} : 56'd0);
    end
    l7_set <= l6_set;
  end

  // control registers
  always_ff @(posedge bank_clk) begin
    if (unit_reset) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
      sweep_done <= 1'b0;
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
      l4_valid <= 1'b0;
      l5_valid <= 1'b0;
      l6_valid <= 1'b0;
      l7_write <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_set <= sweep_set + 1'b1;
        if (sweep_set == 8'hff) begin
          sweeping <= 1'b0;
          sweep_done <= 1'b1;
        end
      end
      l2_valid <= request_valid;
      l3_valid <= l2_valid;
      l4_valid <= l3_valid;
      l5_valid <= l4_valid;
      l6_valid <= l5_valid && l5_own;
      l7_write <= row_commit;
    end
  end

endmodule
