module wue #(
  parameter int N_TRACKERS = 60
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_check,
  input  logic [63:0]  in_byte_en,
  input  logic [47:0]  in_header,

  input  logic         own_req_valid,
  output logic         own_req_ready,
  input  logic [63:0]  own_req,
  output logic         own_rsp_valid,
  output logic [15:0]  own_rsp,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  output logic         out_valid,
  output logic [7:0]   out_dest_mask,
  output logic [511:0] out_data,
  output logic [63:0]  out_check,
  output logic [63:0]  out_byte_en,
  output logic [47:0]  out_header,
  input  logic [7:0]   out_credit,

  input  logic [31:0]  ack_data,

  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  input  logic         scan_en,
  // read only by the chains stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [47:0]  scan_out
);

  // reset synchronizers
  logic rst_sync_n;
  logic ring_rst_sync_n;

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

  // low until the chains are stitched
  assign scan_out = '0;

  // acknowledgment port register, payload gated on the two valid bits
  logic [31:0] ack_q;
  logic [1:0]  ack_valid_q;
  logic [29:0] ack_payload_q;
  logic        clk_ack;

  always_ff @(posedge clk) begin
    ack_valid_q <= {ack_data[16], ack_data[0]};
  end

  wue_clock_gate u_gate_ack (
    .clk         (clk),
    .enable      (ack_data[0] | ack_data[16]),
    .test_enable (scan_en),
    .gated_clk   (clk_ack)
  );

  always_ff @(posedge clk_ack) begin
    ack_payload_q <= {ack_data[31:17], ack_data[15:1]};
  end

  assign ack_q = {ack_payload_q[29:15], ack_valid_q[1], ack_payload_q[14:0], ack_valid_q[0]};

  // root gate
  // Every unit gate and every gate whose enable is not a port's valid stands under this one, so that with the ports
  // quiet and no tracker outstanding the clock stops here. It clocks only gates, and its enable is the OR of their
  // enables, so it never changes which edges a register or macro sees.
  logic       clk_root;
  logic [5:0] gate_request;

  wue_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (|gate_request),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  // ingress to lookup and tracker
  logic         alloc_valid;
  logic [5:0]   alloc_idx;
  logic         alloc_take;
  logic         l1_valid;
  logic         l1_own;
  logic [36:0]  l1_line;
  logic [2:0]   l1_writer;
  logic [7:0]   l1_tag;
  logic [5:0]   l1_idx;
  logic         l1_data_error;
  logic [1:0]   l1_op;
  logic         l1_sole;
  logic         l1_conflict;
  logic         l5_hit;
  logic [7:0]   l5_vector;
  logic         own_commit;
  logic [3:0]   ing_corrected;
  logic [3:0]   ing_uncorrectable;

  // staging
  logic         stg_wr_en;
  logic [5:0]   stg_wr_slot;
  logic [639:0] stg_wr_word;
  logic         stg_rd_en;
  logic [5:0]   stg_rd_slot;
  logic [639:0] stg_rd_word;

  // tracker and egress
  logic         dec_valid;
  logic [5:0]   dec_idx;
  logic [7:0]   dec_mask;
  logic         snd_valid;
  logic [5:0]   snd_idx;
  logic [7:0]   snd_mask;
  logic [5:0]   hdr_rd_idx;
  logic [36:0]  hdr_rd_line;
  logic [2:0]   hdr_rd_writer;
  logic         hdr_rd_gen;

  // events, status and configuration
  logic [3:0]   ev_corrected;
  logic [3:0]   ev_uncorrectable;
  logic [1:0]   ev_dropped_acks;
  logic [3:0]   ev_dropped_credits;
  logic         ev_completed;
  logic [6:0]   st_trackers_used;
  logic         st_all_busy;
  logic         st_sweep_done;
  logic         inject_used;
  logic [1:0]   cfg_inject;
  logic [4:0]   cfg_credit_limit;
  logic         cfg_credit_load;
  logic         busy_ingress;
  logic         busy_lookup;
  logic         busy_tracker;
  logic         busy_egress;

  // ring crossing
  logic         access_req;
  logic         access_write;
  logic [7:0]   access_address;
  logic [15:0]  access_wdata;
  logic         access_ack;
  logic [15:0]  access_rdata;
  logic         access_error;
  logic         core_up;

  wue_ingress #(
    .N_TRACKERS (N_TRACKERS)
  ) u_ingress (
    .clk               (clk),
    .root_clk          (clk_root),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_check          (in_check),
    .in_byte_en        (in_byte_en),
    .in_header         (in_header),
    .own_req_valid     (own_req_valid),
    .own_req_ready     (own_req_ready),
    .own_req           (own_req),
    .st_sweep_done     (st_sweep_done),
    .alloc_valid       (alloc_valid),
    .alloc_idx         (alloc_idx),
    .alloc_take        (alloc_take),
    .l1_valid          (l1_valid),
    .l1_own            (l1_own),
    .l1_line           (l1_line),
    .l1_writer         (l1_writer),
    .l1_tag            (l1_tag),
    .l1_idx            (l1_idx),
    .l1_data_error     (l1_data_error),
    .l1_op             (l1_op),
    .l1_sole           (l1_sole),
    .l1_conflict       (l1_conflict),
    .stg_wr_en         (stg_wr_en),
    .stg_wr_slot       (stg_wr_slot),
    .stg_wr_word       (stg_wr_word),
    .ing_corrected     (ing_corrected),
    .ing_uncorrectable (ing_uncorrectable),
    .busy_ingress      (busy_ingress),
    .gate_request      (gate_request[0])
  );

  wue_lookup u_lookup (
    .clk               (clk),
    .root_clk          (clk_root),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .l1_valid          (l1_valid),
    .l1_own            (l1_own),
    .l1_line           (l1_line),
    .l1_writer         (l1_writer),
    .l1_op             (l1_op),
    .l1_sole           (l1_sole),
    .l5_hit            (l5_hit),
    .l5_vector         (l5_vector),
    .own_commit        (own_commit),
    .cfg_inject        (cfg_inject),
    .inject_used       (inject_used),
    .ing_corrected     (ing_corrected),
    .ing_uncorrectable (ing_uncorrectable),
    .ev_corrected      (ev_corrected),
    .ev_uncorrectable  (ev_uncorrectable),
    .st_sweep_done     (st_sweep_done),
    .busy_lookup       (busy_lookup),
    .gate_request      (gate_request[1])
  );

  wue_tracker #(
    .N_TRACKERS (N_TRACKERS)
  ) u_tracker (
    .clk              (clk),
    .root_clk         (clk_root),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_idx        (alloc_idx),
    .alloc_take       (alloc_take),
    .busy_ingress     (busy_ingress),
    .l1_valid         (l1_valid),
    .l1_own           (l1_own),
    .l1_line          (l1_line),
    .l1_writer        (l1_writer),
    .l1_tag           (l1_tag),
    .l1_idx           (l1_idx),
    .l1_data_error    (l1_data_error),
    .l1_op            (l1_op),
    .l1_conflict      (l1_conflict),
    .l5_hit           (l5_hit),
    .l5_vector        (l5_vector),
    .own_commit       (own_commit),
    .own_rsp_valid    (own_rsp_valid),
    .own_rsp          (own_rsp),
    .dec_valid        (dec_valid),
    .dec_idx          (dec_idx),
    .dec_mask         (dec_mask),
    .snd_valid        (snd_valid),
    .snd_idx          (snd_idx),
    .snd_mask         (snd_mask),
    .hdr_rd_idx       (hdr_rd_idx),
    .hdr_rd_line      (hdr_rd_line),
    .hdr_rd_writer    (hdr_rd_writer),
    .hdr_rd_gen       (hdr_rd_gen),
    .ack_q            (ack_q),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .ev_dropped_acks  (ev_dropped_acks),
    .ev_completed     (ev_completed),
    .st_trackers_used (st_trackers_used),
    .st_all_busy      (st_all_busy),
    .busy_tracker     (busy_tracker),
    .gate_request     (gate_request[2])
  );

  wue_staging u_staging (
    .root_clk     (clk_root),
    .scan_en      (scan_en),
    .stg_wr_en    (stg_wr_en),
    .stg_wr_slot  (stg_wr_slot),
    .stg_wr_word  (stg_wr_word),
    .stg_rd_en    (stg_rd_en),
    .stg_rd_slot  (stg_rd_slot),
    .stg_rd_word  (stg_rd_word),
    .gate_request (gate_request[5])
  );

  wue_egress #(
    .N_TRACKERS (N_TRACKERS)
  ) u_egress (
    .clk                (clk),
    .root_clk           (clk_root),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .dec_valid          (dec_valid),
    .dec_idx            (dec_idx),
    .dec_mask           (dec_mask),
    .snd_valid          (snd_valid),
    .snd_idx            (snd_idx),
    .snd_mask           (snd_mask),
    .hdr_rd_idx         (hdr_rd_idx),
    .hdr_rd_line        (hdr_rd_line),
    .hdr_rd_writer      (hdr_rd_writer),
    .hdr_rd_gen         (hdr_rd_gen),
    .stg_rd_en          (stg_rd_en),
    .stg_rd_slot        (stg_rd_slot),
    .stg_rd_word        (stg_rd_word),
    .out_credit         (out_credit),
    .cfg_credit_limit   (cfg_credit_limit),
    .cfg_credit_load    (cfg_credit_load),
    .ev_dropped_credits (ev_dropped_credits),
    .busy_egress        (busy_egress),
    .out_valid          (out_valid),
    .out_dest_mask      (out_dest_mask),
    .out_data           (out_data),
    .out_check          (out_check),
    .out_byte_en        (out_byte_en),
    .out_header         (out_header),
    .gate_request       (gate_request[3])
  );

  wue_regs u_regs (
    .clk                (clk),
    .root_clk           (clk_root),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .access_req         (access_req),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_ack         (access_ack),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .core_up            (core_up),
    .ev_corrected       (ev_corrected),
    .ev_uncorrectable   (ev_uncorrectable),
    .ev_dropped_acks    (ev_dropped_acks),
    .ev_dropped_credits (ev_dropped_credits),
    .ev_completed       (ev_completed),
    .st_trackers_used   (st_trackers_used),
    .st_all_busy        (st_all_busy),
    .st_sweep_done      (st_sweep_done),
    .unit_busy          ({busy_egress, busy_tracker, busy_lookup, busy_ingress}),
    .inject_used        (inject_used),
    .cfg_inject         (cfg_inject),
    .cfg_credit_limit   (cfg_credit_limit),
    .cfg_credit_load    (cfg_credit_load),
    .gate_request       (gate_request[4])
  );

  wue_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_sync_n (ring_rst_sync_n),
    .scan_en         (scan_en),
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

endmodule
