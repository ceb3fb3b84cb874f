`timescale 1ns/1ps

module wue_gating_monitor #(
  parameter int N_TRACKERS = 60
) (
  input logic clk
);

  import wue_gating_pkg::*;

  // the ring node's gate, on the ring clock
  localparam int OTHER_CLOCK_GATES = 1;

  logic [7:0] bank_ran;
  logic [9:0] write_ran;
  logic [9:0] read_ran;

  // enables of the gates under the root and the lookup's unit gate
  logic [3:0] bank_gate_enable;
  logic [4:0] counter_gate_enable;
  logic [9:0] write_gate_enable;
  logic [9:0] read_gate_enable;

  // Checker instances take names that no path below the engine starts with, because a path is first looked for
  // inside this monitor and only then in the engine around it.

  // bank macros, one port each
  for (genvar b = 0; b < 4; b++) begin : g_bank_macro
    for (genvar m = 0; m < 2; m++) begin : g_macro
      wue_gating_pin u_pin (
        .clk       (clk),
        .enable    (u_lookup.g_bank[b].u_bank.g_macro[m].u_sram.u_macro.ce_in),
        .macro_clk (u_lookup.g_bank[b].u_bank.g_macro[m].u_sram.u_macro.clk),
        .ran       (bank_ran[2*b+m])
      );

      initial begin
        macros_checked++;
        u_pin.name = $sformatf("u_lookup.g_bank[%0d].u_bank.g_macro[%0d].u_sram clk", b, m);
      end
    end
  end

  // staging macros, write and read port
  for (genvar m = 0; m < 10; m++) begin : g_staging_macro
    wue_gating_pin u_write (
      .clk       (clk),
      .enable    (u_staging.g_lane[m].u_sram.u_macro.wen_in),
      .macro_clk (u_staging.g_lane[m].u_sram.u_macro.wclk),
      .ran       (write_ran[m])
    );

    wue_gating_pin u_read (
      .clk       (clk),
      .enable    (u_staging.g_lane[m].u_sram.u_macro.ren_in),
      .macro_clk (u_staging.g_lane[m].u_sram.u_macro.rclk),
      .ran       (read_ran[m])
    );

    initial begin
      macros_checked++;
      u_write.name = $sformatf("u_staging.g_lane[%0d].u_sram wclk", m);
      u_read.name = $sformatf("u_staging.g_lane[%0d].u_sram rclk", m);
    end
  end

  // gates on the free clock
  wue_gating_gate #(.UNDER_ROOT(1'b0)) u_root (
    .clk       (clk),
    .enable    (u_gate_root.enable),
    .gated_clk (u_gate_root.gated_clk)
  );
  wue_gating_gate #(.UNDER_ROOT(1'b0)) u_ack (.clk(clk), .enable(u_gate_ack.enable), .gated_clk(u_gate_ack.gated_clk));

  initial begin
    u_root.name = "u_gate_root";
    u_ack.name = "u_gate_ack";
  end

  for (genvar k = 0; k < 3; k++) begin : g_ingress_leaf
    wue_gating_gate #(.UNDER_ROOT(1'b0)) u_in (
      .clk       (clk),
      .enable    (u_ingress.g_in_entry[k].u_leaf_gate.enable),
      .gated_clk (u_ingress.g_in_entry[k].u_leaf_gate.gated_clk)
    );

    wue_gating_gate #(.UNDER_ROOT(1'b0)) u_own (
      .clk       (clk),
      .enable    (u_ingress.g_own_entry[k].u_leaf_gate.enable),
      .gated_clk (u_ingress.g_own_entry[k].u_leaf_gate.gated_clk)
    );

    initial begin
      u_in.name = $sformatf("u_ingress.g_in_entry[%0d].u_leaf_gate", k);
      u_own.name = $sformatf("u_ingress.g_own_entry[%0d].u_leaf_gate", k);
    end
  end

  // ingress
  wue_gating_gate u_ingress_unit (
    .clk       (clk),
    .enable    (u_ingress.u_unit_gate.enable),
    .gated_clk (u_ingress.u_unit_gate.gated_clk)
  );
  wue_gating_gate u_ingress_staging (
    .clk       (clk),
    .enable    (u_ingress.u_staging_gate.enable),
    .gated_clk (u_ingress.u_staging_gate.gated_clk)
  );

  initial begin
    u_ingress_unit.name = "u_ingress.u_unit_gate";
    u_ingress_staging.name = "u_ingress.u_staging_gate";
  end

  // lookup, banks and their stages and macros
  wue_gating_gate u_lookup_unit (
    .clk       (clk),
    .enable    (u_lookup.u_unit_gate.enable),
    .gated_clk (u_lookup.u_unit_gate.gated_clk)
  );

  initial begin
    u_lookup_unit.name = "u_lookup.u_unit_gate";
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_gate
    wue_gating_gate u_bank (
      .clk       (clk),
      .enable    (u_lookup.g_bank[b].u_bank.u_bank_gate.enable),
      .gated_clk (u_lookup.g_bank[b].u_bank.u_bank_gate.gated_clk)
    );
    wue_gating_gate u_l4 (
      .clk       (clk),
      .enable    (u_lookup.g_bank[b].u_bank.u_l4_gate.enable),
      .gated_clk (u_lookup.g_bank[b].u_bank.u_l4_gate.gated_clk)
    );
    wue_gating_gate u_l5 (
      .clk       (clk),
      .enable    (u_lookup.g_bank[b].u_bank.u_l5_gate.enable),
      .gated_clk (u_lookup.g_bank[b].u_bank.u_l5_gate.gated_clk)
    );
    wue_gating_gate u_l6 (
      .clk       (clk),
      .enable    (u_lookup.g_bank[b].u_bank.u_l6_gate.enable),
      .gated_clk (u_lookup.g_bank[b].u_bank.u_l6_gate.gated_clk)
    );
    wue_gating_gate u_l7 (
      .clk       (clk),
      .enable    (u_lookup.g_bank[b].u_bank.u_l7_gate.enable),
      .gated_clk (u_lookup.g_bank[b].u_bank.u_l7_gate.gated_clk)
    );

    initial begin
      u_bank.name = $sformatf("u_lookup.g_bank[%0d].u_bank.u_bank_gate", b);
      u_l4.name = $sformatf("u_lookup.g_bank[%0d].u_bank.u_l4_gate", b);
      u_l5.name = $sformatf("u_lookup.g_bank[%0d].u_bank.u_l5_gate", b);
      u_l6.name = $sformatf("u_lookup.g_bank[%0d].u_bank.u_l6_gate", b);
      u_l7.name = $sformatf("u_lookup.g_bank[%0d].u_bank.u_l7_gate", b);
    end

    assign bank_gate_enable[b] = u_lookup.g_bank[b].u_bank.u_bank_gate.enable;

    for (genvar m = 0; m < 2; m++) begin : g_macro
      wue_gating_gate u_macro (
        .clk       (clk),
        .enable    (u_lookup.g_bank[b].u_bank.g_macro[m].u_macro_gate.enable),
        .gated_clk (u_lookup.g_bank[b].u_bank.g_macro[m].u_macro_gate.gated_clk)
      );

      initial begin
        u_macro.name = $sformatf("u_lookup.g_bank[%0d].u_bank.g_macro[%0d].u_macro_gate", b, m);
      end
    end
  end

  // tracker, stages and entries
  wue_gating_gate u_tracker_unit (
    .clk       (clk),
    .enable    (u_tracker.u_unit_gate.enable),
    .gated_clk (u_tracker.u_unit_gate.gated_clk)
  );
  wue_gating_gate u_tracker_l2 (
    .clk       (clk),
    .enable    (u_tracker.u_l2_gate.enable),
    .gated_clk (u_tracker.u_l2_gate.gated_clk)
  );
  wue_gating_gate u_tracker_l3 (
    .clk       (clk),
    .enable    (u_tracker.u_l3_gate.enable),
    .gated_clk (u_tracker.u_l3_gate.gated_clk)
  );
  wue_gating_gate u_tracker_l4 (
    .clk       (clk),
    .enable    (u_tracker.u_l4_gate.enable),
    .gated_clk (u_tracker.u_l4_gate.gated_clk)
  );
  wue_gating_gate u_tracker_l5 (
    .clk       (clk),
    .enable    (u_tracker.u_l5_gate.enable),
    .gated_clk (u_tracker.u_l5_gate.gated_clk)
  );

  initial begin
    u_tracker_unit.name = "u_tracker.u_unit_gate";
    u_tracker_l2.name = "u_tracker.u_l2_gate";
    u_tracker_l3.name = "u_tracker.u_l3_gate";
    u_tracker_l4.name = "u_tracker.u_l4_gate";
    u_tracker_l5.name = "u_tracker.u_l5_gate";
  end

  for (genvar i = 0; i < N_TRACKERS; i++) begin : g_tracker_entry
    wue_gating_gate u_entry (
      .clk       (clk),
      .enable    (u_tracker.g_entry[i].u_entry_gate.enable),
      .gated_clk (u_tracker.g_entry[i].u_entry_gate.gated_clk)
    );

    initial begin
      u_entry.name = $sformatf("u_tracker.g_entry[%0d].u_entry_gate", i);
    end
  end

  // egress, fifo entries and port lanes
  wue_gating_gate u_egress_dec (
    .clk       (clk),
    .enable    (u_egress.u_gate_dec.enable),
    .gated_clk (u_egress.u_gate_dec.gated_clk)
  );
  wue_gating_gate u_egress_unit (
    .clk       (clk),
    .enable    (u_egress.u_gate_unit.enable),
    .gated_clk (u_egress.u_gate_unit.gated_clk)
  );
  wue_gating_gate u_egress_header (
    .clk       (clk),
    .enable    (u_egress.u_gate_port_header.enable),
    .gated_clk (u_egress.u_gate_port_header.gated_clk)
  );

  initial begin
    u_egress_dec.name = "u_egress.u_gate_dec";
    u_egress_unit.name = "u_egress.u_gate_unit";
    u_egress_header.name = "u_egress.u_gate_port_header";
  end

  for (genvar d = 0; d < 8; d++) begin : g_egress_fifo
    wue_gating_gate u_entry (
      .clk       (clk),
      .enable    (u_egress.g_fifo[d].u_gate_entry.enable),
      .gated_clk (u_egress.g_fifo[d].u_gate_entry.gated_clk)
    );

    initial begin
      u_entry.name = $sformatf("u_egress.g_fifo[%0d].u_gate_entry", d);
    end
  end

  for (genvar m = 0; m < 10; m++) begin : g_egress_port
    wue_gating_gate u_lane (
      .clk       (clk),
      .enable    (u_egress.g_port[m].u_gate_port.enable),
      .gated_clk (u_egress.g_port[m].u_gate_port.gated_clk)
    );

    initial begin
      u_lane.name = $sformatf("u_egress.g_port[%0d].u_gate_port", m);
    end
  end

  // register block
  wue_gating_gate u_regs_access (
    .clk       (clk),
    .enable    (u_regs.u_gate_access.enable),
    .gated_clk (u_regs.u_gate_access.gated_clk)
  );
  wue_gating_gate u_regs_events (
    .clk       (clk),
    .enable    (u_regs.u_gate_events.enable),
    .gated_clk (u_regs.u_gate_events.gated_clk)
  );

  initial begin
    u_regs_access.name = "u_regs.u_gate_access";
    u_regs_events.name = "u_regs.u_gate_events";
  end

  for (genvar c = 0; c < 5; c++) begin : g_regs_counter
    wue_gating_gate u_counter (
      .clk       (clk),
      .enable    (u_regs.g_counter[c].u_gate_counter.enable),
      .gated_clk (u_regs.g_counter[c].u_gate_counter.gated_clk)
    );

    initial begin
      u_counter.name = $sformatf("u_regs.g_counter[%0d].u_gate_counter", c);
    end

    assign counter_gate_enable[c] = u_regs.g_counter[c].u_gate_counter.enable;
  end

  // staging port gates
  for (genvar m = 0; m < 10; m++) begin : g_staging_gate
    wue_gating_gate u_write (
      .clk       (clk),
      .enable    (u_staging.g_lane[m].u_gate_write.enable),
      .gated_clk (u_staging.g_lane[m].u_gate_write.gated_clk)
    );
    wue_gating_gate u_read (
      .clk       (clk),
      .enable    (u_staging.g_lane[m].u_gate_read.enable),
      .gated_clk (u_staging.g_lane[m].u_gate_read.gated_clk)
    );

    initial begin
      u_write.name = $sformatf("u_staging.g_lane[%0d].u_gate_write", m);
      u_read.name = $sformatf("u_staging.g_lane[%0d].u_gate_read", m);
    end

    assign write_gate_enable[m] = u_staging.g_lane[m].u_gate_write.enable;
    assign read_gate_enable[m] = u_staging.g_lane[m].u_gate_read.enable;
  end

  // The root and the lookup's unit gate clock only gates, so an edge of theirs in a cycle in which none of the
  // gates they clock is enabled costs power alone. It is judged from those gates' own enable pins.
  wue_gating_parent #(.CHILDREN(33)) u_root_children (
    .clk          (clk),
    .child_enable ({u_ingress.u_unit_gate.enable, u_ingress.u_staging_gate.enable, u_lookup.u_unit_gate.enable,
                    u_tracker.u_unit_gate.enable, u_egress.u_gate_dec.enable, u_egress.u_gate_unit.enable,
                    u_regs.u_gate_access.enable, u_regs.u_gate_events.enable, counter_gate_enable,
                    write_gate_enable, read_gate_enable}),
    .gated_clk    (u_gate_root.gated_clk)
  );
  wue_gating_parent #(.CHILDREN(4)) u_lookup_children (
    .clk          (clk),
    .child_enable (bank_gate_enable),
    .gated_clk    (u_lookup.u_unit_gate.gated_clk)
  );

  initial begin
    u_root_children.name = "u_gate_root";
    u_lookup_children.name = "u_lookup.u_unit_gate";
  end

  // bank macro clocks cycle by cycle, for the share of the workload's windows in which each runs
  int      trace;
  string   trace_path;
  longint  cycles;
  realtime judged_at;

  initial begin
    trace = 0;
    cycles = 0;
    if ($value$plusargs("gating_trace=%s", trace_path)) begin
      trace = $fopen(trace_path, "w");
      if (trace == 0) begin
        $error("gating: cannot write %s", trace_path);
      end
    end
  end

  always @(negedge clk) begin
    cycles++;
    judged_at = $realtime;
  end

  // the pins set their bits at the falling edge, so they are read half a cycle later
  always @(posedge clk) begin
    if (trace != 0 && cycles > 1) begin
      $fdisplay(trace, "%.3f %02h", judged_at, bank_ran);
    end
  end

  final begin
    int unchecked;
    unchecked = gates_in_design - gates_checked - OTHER_CLOCK_GATES;
    if (unchecked != 0) begin
      misses++;
      $display("gating: miss, clock gates of the design left unchecked: %0d", unchecked);
    end
    if (pins_accessed != pins_checked) begin
      misses++;
      $display("gating: miss, macro clock pins without an access in the run: %0d", pins_checked - pins_accessed);
    end
    if (trace != 0) begin
      $fclose(trace);
    end
    $display("gating: macros %0d (%0d clock pins), accesses %0d, clock edges %0d, gated-off cycles %0d, unknown cycles %0d",
             macros_checked, pins_checked, accesses, edges, gated_off, unknown);
    $display("gating: gates checked %0d of %0d (%0d under the root, %0d enabled in the run), enabled gate cycles %0d",
             gates_checked, gates_in_design, gates_under_root, gates_enabled, gate_requests);
    $display("gating: parent gates %0d (%0d child gates), clock edges %0d, edges with unknown child enables %0d",
             parents_checked, children_checked, parent_edges, unknown_parent_edges);
    $display("gating: summary, %0d cycles, %0d misses", cycles, misses);
    if (misses > 0) begin
      $error("gating: %0d misses", misses);
    end
  end

endmodule

bind wue wue_gating_monitor #(.N_TRACKERS(N_TRACKERS)) u_gating_monitor (.clk(clk));
