`timescale 1ns/1ps

module wue_latency_monitor (
  input logic         clk,
  input logic         reset,

  input logic         in_push,
  input logic [1:0]   in_bank,
  input logic [7:0]   in_tag,
  input logic         own_push,
  input logic [1:0]   own_bank,
  input logic [7:0]   own_tag,

  input logic         write_grant,
  input logic         own_grant,
  input logic [5:0]   alloc_idx,

  input logic         write_decide,
  input logic         own_decide,
  input logic [5:0]   decide_idx,
  input logic [7:0]   decide_tag,

  input logic         stg_wr_en,
  input logic [5:0]   stg_wr_slot,
  input logic [639:0] stg_wr_word,
  input logic         stg_rd_en,
  input logic [5:0]   stg_rd_slot,

  input logic         out_valid,
  input logic [5:0]   out_tracker,
  input logic [511:0] out_data,
  input logic [63:0]  out_check,
  input logic [63:0]  out_byte_en
);

  typedef struct {
    bit       own;
    int       captured;
    int       granted;
    int       bank;
    bit [7:0] tag;
    bit [5:0] tracker;
  } request_t;

  typedef struct {
    int       read;
    bit [5:0] slot;
  } read_t;

  localparam int AT_ONCE = 0;
  localparam int LOADED = 1;
  localparam int PIPELINE = 2;
  localparam int STAGING = 3;
  localparam int MEASURES = 4;

  // Events are read from the values before each edge, which names the edge that loads the register holding
  // the event. A latency counts the edges from the register that starts a path to the one that ends it.
  int edge_count;
  int mismatches;
  request_t write_waiting[$];
  request_t own_waiting[$];
  request_t in_lookup[$];
  read_t reads[$];
  logic [639:0] staged [64];

  int samples [MEASURES];
  int lowest [MEASURES];
  int highest [MEASURES];
  longint total [MEASURES];
  int bank_samples [MEASURES][4];
  int bank_highest [MEASURES][4];
  int own_samples;

  initial begin
    edge_count = 0;
    mismatches = 0;
    own_samples = 0;
    for (int m = 0; m < MEASURES; m++) begin
      samples[m] = 0;
      lowest[m] = 0;
      highest[m] = 0;
      total[m] = 0;
      for (int b = 0; b < 4; b++) begin
        bank_samples[m][b] = 0;
        bank_highest[m][b] = 0;
      end
    end
  end

  function automatic void record(int measure, int bank, int cycles);
    if (samples[measure] == 0 || cycles < lowest[measure]) begin
      lowest[measure] = cycles;
    end
    if (samples[measure] == 0 || cycles > highest[measure]) begin
      highest[measure] = cycles;
    end
    samples[measure]++;
    total[measure] += longint'(cycles);
    if (bank >= 0) begin
      if (bank_samples[measure][bank] == 0 || cycles > bank_highest[measure][bank]) begin
        bank_highest[measure][bank] = cycles;
      end
      bank_samples[measure][bank]++;
    end
  endfunction

  function automatic void mismatch(string message);
    mismatches++;
    if (mismatches <= 5) begin
      $display("latency: mismatch at edge %0d: %s", edge_count, message);
    end
  endfunction

  task automatic decided(bit own);
    request_t r;
    if (in_lookup.size() == 0) begin
      mismatch("decision with no request in the lookup");
      return;
    end
    r = in_lookup.pop_front();
    if (r.own != own || r.tag != decide_tag || (!own && r.tracker != decide_idx)) begin
      mismatch($sformatf("decision of tag %h tracker %0d, oldest request in the lookup has tag %h tracker %0d",
                         decide_tag, decide_idx, r.tag, r.tracker));
      return;
    end
    if (r.granted == r.captured + 1) begin
      record(AT_ONCE, r.bank, edge_count - r.captured);
    end
    record(LOADED, r.bank, edge_count - r.captured);
    // from the edge before L1, where a request taken at once is captured
    record(PIPELINE, r.bank, edge_count - r.granted + 1);
    if (own) begin
      own_samples++;
    end
  endtask

  task automatic granted(bit own);
    request_t r;
    if ((own ? own_waiting.size() : write_waiting.size()) == 0) begin
      mismatch($sformatf("grant of the %s port with no request waiting", own ? "ownership" : "inbound"));
      return;
    end
    r = own ? own_waiting.pop_front() : write_waiting.pop_front();
    r.granted = edge_count;
    r.tracker = alloc_idx;
    in_lookup.push_back(r);
  endtask

  task automatic presented();
    read_t r;
    if (reads.size() == 0) begin
      mismatch("outbound flit with no staging read");
      return;
    end
    r = reads.pop_front();
    if (out_tracker !== r.slot || {out_byte_en, out_check, out_data} !== staged[r.slot]) begin
      mismatch($sformatf("flit of tracker %0d does not carry staging slot %0d", out_tracker, r.slot));
      return;
    end
    // the port register took the flit one edge earlier
    record(STAGING, -1, edge_count - 1 - r.read);
  endtask

  always @(posedge clk) begin
    edge_count++;
    if (reset) begin
      write_waiting.delete();
      own_waiting.delete();
      in_lookup.delete();
      reads.delete();
    end else begin
      // lookup, oldest event first
      if (write_decide) begin
        decided(1'b0);
      end
      if (own_decide) begin
        decided(1'b1);
      end
      if (write_grant) begin
        granted(1'b0);
      end
      if (own_grant) begin
        granted(1'b1);
      end
      if (in_push) begin
        write_waiting.push_back('{own: 1'b0, captured: edge_count, granted: 0, bank: int'(in_bank), tag: in_tag,
                                  tracker: '0});
      end
      if (own_push) begin
        own_waiting.push_back('{own: 1'b1, captured: edge_count, granted: 0, bank: int'(own_bank), tag: own_tag,
                                tracker: '0});
      end

      // staging read to the outbound port register
      if (out_valid) begin
        presented();
      end
      if (stg_rd_en) begin
        reads.push_back('{read: edge_count, slot: stg_rd_slot});
      end
      if (stg_wr_en) begin
        staged[stg_wr_slot] = stg_wr_word;
      end
    end
  end

  function automatic string summary(int measure);
    if (samples[measure] == 0) begin
      return "no samples";
    end
    return $sformatf("%0d samples, min %0d, mean %.2f, max %0d cycles", samples[measure], lowest[measure],
                     real'(total[measure]) / real'(samples[measure]), highest[measure]);
  endfunction

  function automatic string per_bank(int measure);
    string text;
    text = "";
    for (int b = 0; b < 4; b++) begin
      text = {text, (b == 0) ? "" : ",", $sformatf(" bank %0d max %0d (%0d samples)", b, bank_highest[measure][b],
                                                    bank_samples[measure][b])};
    end
    return text;
  endfunction

  // A figure without samples, or after a mismatch, is left out, and the latency script fails on its absence.
  function automatic void figure(string name, int measure);
    if (mismatches > 0) begin
      $display("latency: %s not given, %0d events did not match", name, mismatches);
    end else if (samples[measure] == 0) begin
      $display("latency: %s not given, no samples", name);
    end else begin
      $display("FIGURE %s %0d", name, highest[measure]);
    end
  endfunction

  final begin
    $display("latency: lookup taken at once, %s", summary(AT_ONCE));
    $display("latency: lookup taken at once by bank:%s", per_bank(AT_ONCE));
    $display("latency: lookup with waits, %s (%0d ownership requests)", summary(LOADED), own_samples);
    $display("latency: lookup with waits by bank:%s", per_bank(LOADED));
    $display("latency: lookup from the grant, %s", summary(PIPELINE));
    $display("latency: staging read to outbound port, %s", summary(STAGING));
    figure("lookup_latency_cycles", AT_ONCE);
    figure("lookup_latency_loaded_cycles", LOADED);
    figure("lookup_pipeline_cycles", PIPELINE);
    figure("staging_read_latency_cycles", STAGING);
  end

endmodule

// The engine's own nets are read where they are, so this monitor is bound in by the latency check alone. The
// sign-off bench stays at the ports because it also runs on netlists.
bind wue wue_latency_monitor u_latency_monitor (
  .clk          (clk),
  .reset        (u_ingress.unit_reset),
  .in_push      (in_valid && in_ready),
  .in_bank      (in_header[3:2]),
  .in_tag       (in_header[47:40]),
  .own_push     (own_req_valid && own_req_ready),
  .own_bank     (own_req[8:7]),
  .own_tag      (own_req[49:42]),
  .write_grant  (u_ingress.write_grant),
  .own_grant    (u_ingress.own_grant),
  .alloc_idx    (alloc_idx),
  .write_decide (u_tracker.write_decide),
  .own_decide   (u_tracker.own_decide),
  .decide_idx   (u_tracker.l5_idx),
  .decide_tag   (u_tracker.l5_tag),
  .stg_wr_en    (stg_wr_en),
  .stg_wr_slot  (stg_wr_slot),
  .stg_wr_word  (stg_wr_word),
  .stg_rd_en    (stg_rd_en),
  .stg_rd_slot  (stg_rd_slot),
  .out_valid    (out_valid),
  .out_tracker  (out_header[45:40]),
  .out_data     (out_data),
  .out_check    (out_check),
  .out_byte_en  (out_byte_en)
);
