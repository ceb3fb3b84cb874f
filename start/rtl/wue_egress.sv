module wue_egress #(
  parameter int N_TRACKERS = 60
) (
  input  logic         clk,
  input  logic         root_clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic         dec_valid,
  input  logic [5:0]   dec_idx,
  input  logic [7:0]   dec_mask,

  output logic         snd_valid,
  output logic [5:0]   snd_idx,
  output logic [7:0]   snd_mask,

  output logic [5:0]   hdr_rd_idx,
  input  logic [36:0]  hdr_rd_line,
  input  logic [2:0]   hdr_rd_writer,
  input  logic         hdr_rd_gen,

  output logic         stg_rd_en,
  output logic [5:0]   stg_rd_slot,
  input  logic [639:0] stg_rd_word,

  input  logic [7:0]   out_credit,
  input  logic [4:0]   cfg_credit_limit,
  input  logic         cfg_credit_load,
  output logic [3:0]   ev_dropped_credits,
  output logic         busy_egress,
  output logic         gate_request,

  output logic         out_valid,
  output logic [7:0]   out_dest_mask,
  output logic [511:0] out_data,
  output logic [63:0]  out_check,
  output logic [63:0]  out_byte_en,
  output logic [47:0]  out_header
);

  localparam int IW = 6;
  localparam int ND = 8;
  localparam logic [4:0] CREDIT_RESET = 5'd16;

  // local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_sync_n;
  end

  // decision input register
  logic          dec_valid_q;
  logic [IW-1:0] dec_idx_q;
  logic [ND-1:0] dec_mask_q;
  logic          clk_dec;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      dec_valid_q <= 1'b0;
    end else begin
      dec_valid_q <= dec_valid;
    end
  end

  wue_clock_gate u_gate_dec (
    .clk         (root_clk),
    .enable      (dec_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_dec)
  );

  always_ff @(posedge clk_dec) begin
    dec_idx_q  <= dec_idx;
    dec_mask_q <= dec_mask;
  end

  // unit gate
  logic          clk_unit;
  logic [ND-1:0] head_valid;
  logic          pick_valid_q;
  logic          e1_valid_q;
  logic          unit_enable;

  assign unit_enable = !rst_q | dec_valid_q | (|head_valid) | pick_valid_q | e1_valid_q;

  // The decision and unit gates stand under the root gate, and the entry and port gates under the unit gate,
  // since each of their enables is a term of the unit's.
  assign gate_request = unit_enable | dec_valid;

  wue_clock_gate u_gate_unit (
    .clk         (root_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  // credit state, read by the pick
  logic [ND-1:0] credit_nonzero;
  logic [ND-1:0] send;

  // per-destination fifos of tracker indices
  logic [IW-1:0] head_idx [ND];

  for (genvar d = 0; d < ND; d++) begin : g_fifo
    logic [IW-1:0] entry [N_TRACKERS];
    logic [IW-1:0] rd_ptr;
    logic [IW-1:0] wr_ptr;
    logic [IW-1:0] rd_ptr_next;
    logic [IW-1:0] wr_ptr_next;
    logic          stored_empty;
    logic [IW-1:0] stored_head;
    logic          push;
    logic          push_stored;
    logic          clk_entry;

    assign push         = dec_valid_q & dec_mask_q[d];
    assign stored_empty = rd_ptr == wr_ptr;
    assign rd_ptr_next  = (rd_ptr == IW'(N_TRACKERS - 1)) ? '0 : rd_ptr + 1'b1;
    assign wr_ptr_next  = (wr_ptr == IW'(N_TRACKERS - 1)) ? '0 : wr_ptr + 1'b1;

    // the head register holds the oldest index and the entries the rest
    assign push_stored = push & head_valid[d] & !(send[d] & stored_empty);

    wue_clock_gate u_gate_entry (
      .clk         (clk_unit),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    // every push writes the free entry at the write pointer, which only a stored push advances,
    // so the entry enables stay off the pick path
    always_ff @(posedge clk_entry) begin
      for (int i = 0; i < N_TRACKERS; i++) begin
        if (wr_ptr == IW'(i)) begin
          entry[i] <= dec_idx_q;
        end
      end
    end

    always_ff @(posedge clk_unit) begin
      if (!rst_q) begin
        head_valid[d] <= 1'b0;
        rd_ptr        <= '0;
        wr_ptr        <= '0;
      end else begin
        if (push_stored) begin
          wr_ptr <= wr_ptr_next;
        end
        if (send[d] && !stored_empty) begin
          rd_ptr <= rd_ptr_next;
        end
        if (send[d]) begin
          head_valid[d] <= push | !stored_empty;
        end else if (push) begin
          head_valid[d] <= 1'b1;
        end
      end
    end

    // a tracker is in a fifo at most once, so the entries never fill
    assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
      !(push_stored && !(send[d] && !stored_empty) && wr_ptr_next == rd_ptr));

    always_comb begin
      stored_head = '0;
      for (int i = 0; i < N_TRACKERS; i++) begin
        if (rd_ptr == IW'(i)) begin
          stored_head = entry[i];
        end
      end
    end

    always_ff @(posedge clk_unit) begin
      if (send[d] && !stored_empty) begin
        head_idx[d] <= stored_head;
      end else if (push && (send[d] || !head_valid[d])) begin
        head_idx[d] <= dec_idx_q;
      end
    end
  end

  // pick among the heads, round-robin between destinations
  logic [ND-1:0] request;
  logic [ND-1:0] rr_above;
  logic [ND-1:0] request_above;
  logic [ND-1:0] grant;
  logic [IW-1:0] pick_idx;

  assign request       = head_valid & credit_nonzero;
  assign request_above = request & rr_above;
  assign grant         = (|request_above) ? request_above & (~request_above + 1'b1)
                                          : request & (~request + 1'b1);

  // a flit goes to every requesting destination whose head is the granted tracker
  always_comb begin
    pick_idx = '0;
    for (int w = 0; w < ND; w++) begin
      pick_idx = pick_idx | ({IW{grant[w]}} & head_idx[w]);
    end
    for (int d = 0; d < ND; d++) begin
      send[d] = 1'b0;
      for (int w = 0; w < ND; w++) begin
        send[d] = send[d] | (grant[w] & (head_idx[d] == head_idx[w]));
      end
      send[d] = send[d] & request[d];
    end
  end

  logic [IW-1:0] pick_idx_q;
  logic [ND-1:0] pick_mask_q;

  always_ff @(posedge clk_unit) begin
    if (!rst_q) begin
      rr_above     <= '1;
      pick_valid_q <= 1'b0;
    end else begin
      if (|request) begin
        rr_above <= ~((grant << 1) - 1'b1);
      end
      pick_valid_q <= |request;
    end
    pick_idx_q  <= pick_idx;
    pick_mask_q <= send;
  end

  assign snd_valid   = pick_valid_q;
  assign snd_idx     = pick_idx_q;
  assign snd_mask    = pick_mask_q;
  assign stg_rd_en   = pick_valid_q;
  assign stg_rd_slot = pick_idx_q;

  // e0: staging macros take the read address
  logic [IW-1:0] e1_idx_q;
  logic [ND-1:0] e1_mask_q;

  always_ff @(posedge clk_unit) begin
    if (!rst_q) begin
      e1_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= pick_valid_q;
    end
    e1_idx_q  <= pick_idx_q;
    e1_mask_q <= pick_mask_q;
  end

  assign hdr_rd_idx = e1_idx_q;

  // e1: macro outputs and the tracker's header go straight into the outbound port register
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= e1_valid_q;
    end
  end

  // one leaf gate per 64-bit lane and one for the header, each beside its pins
  logic clk_port_header;

  // the mask is a control output, so it is reset with the valid and its gate opens for the reset
  wue_clock_gate u_gate_port_header (
    .clk         (clk_unit),
    .enable      (e1_valid_q | !rst_q),
    .test_enable (scan_en),
    .gated_clk   (clk_port_header)
  );

  always_ff @(posedge clk_port_header) begin
    if (!rst_q) begin
      out_dest_mask <= '0;
    end else begin
      out_dest_mask <= e1_mask_q;
    end
    out_header <= {1'b0, hdr_rd_gen, e1_idx_q, hdr_rd_writer, hdr_rd_line};
  end

  logic [639:0] port_word;

  for (genvar m = 0; m < 10; m++) begin : g_port
    logic        clk_port;
    logic [63:0] lane_q;

    wue_clock_gate u_gate_port (
      .clk         (clk_unit),
      .enable      (e1_valid_q),
      .test_enable (scan_en),
      .gated_clk   (clk_port)
    );

    always_ff @(posedge clk_port) begin
      lane_q <= stg_rd_word[64*m +: 64];
    end

    assign port_word[64*m +: 64] = lane_q;
  end

  assign out_data    = port_word[511:0];
  assign out_check   = port_word[575:512];
  assign out_byte_en = port_word[639:576];

  // credits, on the free clock so that no return is lost while the unit is gated
  logic [ND-1:0] credit_return_q;
  logic [4:0]    limit_q;
  logic          load_q;
  logic [ND-1:0] drop;
  logic [ND-1:0] drop_q;

  always_ff @(posedge clk) begin
    credit_return_q <= out_credit;
    limit_q         <= cfg_credit_limit;
    if (!rst_q) begin
      load_q <= 1'b0;
    end else begin
      load_q <= cfg_credit_load;
    end
  end

  // a counter never exceeds the limit, so a return in a cycle with a send is always kept;
  // the next values are formed beside the pick and selected by its send bit
  for (genvar d = 0; d < ND; d++) begin : g_credit
    logic [4:0] credit;
    logic       nonzero;
    logic       at_limit;
    logic       returned;

    assign returned          = credit_return_q[d];
    assign at_limit          = credit >= limit_q;
    assign credit_nonzero[d] = nonzero;
    assign drop[d]           = returned & (load_q | (!send[d] & at_limit));

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        credit  <= CREDIT_RESET;
        nonzero <= 1'b1;
      end else if (load_q) begin
        credit  <= limit_q;
        nonzero <= 1'b1;
      end else begin
        if (send[d] && !returned) begin
          credit <= credit - 5'd1;
        end else if (!send[d] && returned && !at_limit) begin
          credit <= credit + 5'd1;
        end
        if (send[d] && !returned) begin
          nonzero <= |credit[4:1];
        end else if (returned) begin
          nonzero <= 1'b1;
        end
      end
    end
  end

  // dropped credits, counted one cycle later
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drop_q             <= '0;
      ev_dropped_credits <= '0;
    end else begin
      drop_q             <= drop;
      ev_dropped_credits <= 4'(drop_q[0]) + 4'(drop_q[1]) + 4'(drop_q[2]) + 4'(drop_q[3])
                          + 4'(drop_q[4]) + 4'(drop_q[5]) + 4'(drop_q[6]) + 4'(drop_q[7]);
    end
  end

  // on the free clock, since the unit gate closes in the cycle in which the work ends
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      busy_egress <= 1'b0;
    end else begin
      busy_egress <= dec_valid_q | (|head_valid) | pick_valid_q | e1_valid_q;
    end
  end

endmodule
