module wue_regs (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        access_req,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [15:0] access_wdata,
  output logic        access_ack,
  output logic [15:0] access_rdata,
  output logic        access_error,
  output logic        core_up,

  input  logic [3:0]  ev_corrected,
  input  logic [3:0]  ev_uncorrectable,
  input  logic [1:0]  ev_dropped_acks,
  input  logic [3:0]  ev_dropped_credits,
  input  logic        ev_completed,
  input  logic [6:0]  st_trackers_used,
  input  logic        st_all_busy,
  input  logic        st_sweep_done,
  input  logic [3:0]  unit_busy,
  input  logic        inject_used,

  output logic [1:0]  cfg_inject,
  output logic [4:0]  cfg_credit_limit,
  output logic        cfg_credit_load,
  output logic        gate_request
);

  localparam int ADDR_ID              = 'h00;
  localparam int ADDR_STATUS          = 'h01;
  localparam int ADDR_CREDIT_LIMIT    = 'h02;
  localparam int ADDR_SCRATCH         = 'h03;
  localparam int ADDR_DROPPED_ACKS    = 'h04;
  localparam int ADDR_DROPPED_CREDITS = 'h05;
  localparam int ADDR_CORRECTED       = 'h06;
  localparam int ADDR_UNCORRECTABLE   = 'h07;
  localparam int ADDR_INJECT          = 'h08;
  localparam int ADDR_COMPLETED       = 'h09;
  localparam logic [15:0] ID_VALUE     = 16'h5745;
  localparam logic [4:0]  CREDIT_RESET = 5'd16;

  // local reset, core state for the ring node
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q   <= rst_sync_n;
    core_up <= rst_q & st_sweep_done;
  end

  // request from the ring domain
  logic request;
  logic request_q;
  logic access;
  logic write_access;

  wue_sync #(.WIDTH(1)) u_sync_request (
    .clk      (clk),
    .async_in (access_req),
    .sync_out (request)
  );

  // access gate
  logic clk_access;

  // The register block's gates stand under the root gate, which is open while any of them is.
  logic access_enable;
  logic events_enable;
  logic [4:0] counter_enable;

  assign access_enable = !rst_q | request | request_q | access_ack | inject_used;
  assign gate_request = access_enable | events_enable | (|counter_enable);

  wue_clock_gate u_gate_access (
    .clk         (root_clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_access)
  );

  // the ring node holds address and data stable while its request is high, so the address is
  // decoded into a register one cycle after the synchronizer and the access follows from it
  localparam int NR = 10;

  logic [NR-1:0] select_q;
  logic          write_q;

  always_ff @(posedge clk_access) begin
    if (!rst_q) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request;
    end
    write_q <= access_write;
    for (int r = 0; r < NR; r++) begin
      select_q[r] <= access_address == 8'(r);
    end
  end

  assign access       = request_q & !access_ack & core_up;
  assign write_access = access & write_q;

  // counters
  localparam int NC = 5;
  localparam int COUNTER_ADDR [NC] = '{
    ADDR_DROPPED_ACKS, ADDR_DROPPED_CREDITS, ADDR_CORRECTED, ADDR_UNCORRECTABLE, ADDR_COMPLETED
  };

  logic [3:0]  increment [NC];
  logic [15:0] counter [NC];
  logic [14:0] events;
  logic [14:0] events_q;
  logic        clk_events;

  // events are registered here first, since they come from every unit
  assign events = {ev_completed, ev_uncorrectable, ev_corrected, ev_dropped_credits, ev_dropped_acks};

  assign events_enable = !rst_q | (|events) | (|events_q);

  wue_clock_gate u_gate_events (
    .clk         (root_clk),
    .enable      (events_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_events)
  );

  always_ff @(posedge clk_events) begin
    if (!rst_q) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  assign increment[0] = {2'd0, events_q[1:0]};
  assign increment[1] = events_q[5:2];
  assign increment[2] = events_q[9:6];
  assign increment[3] = events_q[13:10];
  assign increment[4] = {3'd0, events_q[14]};

  for (genvar c = 0; c < NC; c++) begin : g_counter
    logic        clear;
    logic        clk_counter;
    logic [16:0] sum;
    logic [15:0] value;

    assign clear      = write_access & select_q[COUNTER_ADDR[c]];
    assign sum        = {1'b0, value} + {13'd0, increment[c]};
    assign counter[c] = value;

    assign counter_enable[c] = !rst_q | clear | (|increment[c]);

    wue_clock_gate u_gate_counter (
      .clk         (root_clk),
      .enable      (counter_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (clk_counter)
    );

    // a clear keeps the events of its own cycle
    always_ff @(posedge clk_counter) begin
      if (!rst_q) begin
        value <= '0;
      end else if (clear) begin
        value <= {12'd0, increment[c]};
      end else if (sum[16]) begin
        value <= 16'hFFFF;
      end else begin
        value <= sum[15:0];
      end
    end
  end

  // configuration
  logic [15:0] scratch;

  always_ff @(posedge clk_access) begin
    if (!rst_q) begin
      cfg_credit_limit <= CREDIT_RESET;
      cfg_credit_load  <= 1'b0;
      cfg_inject       <= '0;
      scratch          <= '0;
    end else begin
      cfg_credit_load <= 1'b0;
      if (write_access && select_q[ADDR_CREDIT_LIMIT]) begin
        cfg_credit_limit <= (access_wdata[4:0] == 5'd0) ? 5'd1 : access_wdata[4:0];
        cfg_credit_load  <= 1'b1;
      end
      if (write_access && select_q[ADDR_SCRATCH]) begin
        scratch <= access_wdata;
      end
      if (write_access && select_q[ADDR_INJECT]) begin
        cfg_inject <= access_wdata[1:0];
      end else if (inject_used) begin
        cfg_inject <= '0;
      end
    end
  end

  // read data and acknowledge, held while the acknowledge is high
  logic [15:0] read_value;
  logic        unmapped;

  // idle detector, on the free clock
  logic engine_idle;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= !(|unit_busy);
    end
  end

  always_comb begin
    read_value = ({16{select_q[ADDR_ID]}}              & ID_VALUE)
               | ({16{select_q[ADDR_STATUS]}}          & {6'd0, engine_idle, st_all_busy, st_trackers_used, st_sweep_done})
               | ({16{select_q[ADDR_CREDIT_LIMIT]}}    & {11'd0, cfg_credit_limit})
               | ({16{select_q[ADDR_SCRATCH]}}         & scratch)
               | ({16{select_q[ADDR_DROPPED_ACKS]}}    & counter[0])
               | ({16{select_q[ADDR_DROPPED_CREDITS]}} & counter[1])
               | ({16{select_q[ADDR_CORRECTED]}}       & counter[2])
               | ({16{select_q[ADDR_UNCORRECTABLE]}}   & counter[3])
               | ({16{select_q[ADDR_INJECT]}}          & {14'd0, cfg_inject})
               | ({16{select_q[ADDR_COMPLETED]}}       & counter[4]);
    unmapped   = !(|select_q);
  end

  always_ff @(posedge clk_access) begin
    if (!rst_q) begin
      access_ack <= 1'b0;
    end else if (access) begin
      access_ack <= 1'b1;
    end else if (!request) begin
      access_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_access) begin
    if (access) begin
      access_rdata <= read_value;
      access_error <= unmapped;
    end
  end

endmodule
