`timescale 1ns/1ps

module wue_gating_parent #(
  parameter int CHILDREN = 1
) (
  input logic                clk,
  input logic [CHILDREN-1:0] child_enable,
  input logic                gated_clk
);

  import wue_gating_pkg::*;

  string   name;
  logic    child_sampled;
  bit      started;
  bit      known;
  int      rises;
  realtime rise_time;
  int      missed;

  initial begin
    parents_checked++;
    children_checked += CHILDREN;
    started = 1'b0;
    known = 1'b0;
    rises = 0;
    missed = 0;
  end

  function automatic void miss(string text);
    missed++;
    misses++;
    if (missed <= SHOWN) begin
      $display("gating: miss, gate %s %s at %.3f ns", name, text, rise_time);
    end
  endfunction

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      rises++;
    end
  end

  always @(posedge clk) begin
    rise_time = $realtime;
  end

  // The children's enables are sampled at the falling edge like every other enable, and this gate's edges are
  // judged against them. Edges before the enables are first known are counted and skipped.
  always @(negedge clk) begin
    if (started && rises != 0) begin
      parent_edges++;
      if ($isunknown(child_sampled)) begin
        if (known) begin
          miss("has a clock edge with unknown child gate enables");
        end else begin
          unknown_parent_edges++;
        end
      end else if (!child_sampled) begin
        miss("has a clock edge with no child gate enabled");
      end
    end
    if (started && !$isunknown(child_sampled)) begin
      known = 1'b1;
    end
    child_sampled = |child_enable;
    rises = 0;
    started = 1'b1;
  end

  final begin
    if (missed > SHOWN) begin
      $display("gating: miss, gate %s has %0d more misses", name, missed - SHOWN);
    end
  end

endmodule
