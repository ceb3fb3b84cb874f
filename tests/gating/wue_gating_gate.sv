`timescale 1ns/1ps

module wue_gating_gate #(
  parameter bit UNDER_ROOT = 1'b1
) (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  import wue_gating_pkg::*;

  string   name;
  logic    enable_sampled;
  bit      started;
  int      rises;
  realtime rise_time;
  longint  requests;
  int      missed;

  initial begin
    gates_checked++;
    if (UNDER_ROOT) begin
      gates_under_root++;
    end
    started = 1'b0;
    rises = 0;
    requests = 0;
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

  always @(negedge clk) begin
    if (started && enable_sampled === 1'b1) begin
      gate_requests++;
      requests++;
      if (requests == 1) begin
        gates_enabled++;
      end
      if (rises == 0) begin
        miss("has its enable high and no clock edge");
      end else if (rises > 1) begin
        miss($sformatf("has %0d clock edges in one cycle", rises));
      end
    end
    enable_sampled = enable;
    rises = 0;
    started = 1'b1;
  end

  final begin
    if (missed > SHOWN) begin
      $display("gating: miss, gate %s has %0d more misses", name, missed - SHOWN);
    end
  end

endmodule
