`timescale 1ns/1ps

module wue_gating_pin (
  input  logic clk,
  input  logic enable,
  input  logic macro_clk,
  output logic ran
);

  import wue_gating_pkg::*;

  string   name;
  logic    enable_sampled;
  bit      started;
  bit      known;
  int      rises;
  bit      unknown_edge;
  realtime rise_time;
  longint  pin_accesses;
  int      missed;

  initial begin
    pins_checked++;
    started = 1'b0;
    known = 1'b0;
    rises = 0;
    unknown_edge = 1'b0;
    pin_accesses = 0;
    missed = 0;
    ran = 1'b0;
  end

  function automatic void miss(string text);
    missed++;
    misses++;
    if (missed <= SHOWN) begin
      $display("gating: miss, %s %s at %.3f ns", name, text, rise_time);
    end
  endfunction

  always @(posedge macro_clk) begin
    if (macro_clk === 1'b1) begin
      rises++;
    end else begin
      unknown_edge = 1'b1;
    end
  end

  always @(posedge clk) begin
    rise_time = $realtime;
  end

  // Enables are sampled at the falling edge, where they hold the value that the rising edge after it sees, and the
  // clock pin's edges are counted from one falling edge to the next. Cycles before the pin is first known are
  // counted and skipped.
  always @(negedge clk) begin
    if (started) begin
      if ($isunknown(enable_sampled) || unknown_edge) begin
        if (known) begin
          miss("has an unknown enable or clock edge");
        end else begin
          unknown++;
        end
      end else begin
        known = 1'b1;
        if (enable_sampled) begin
          accesses++;
          pin_accesses++;
          if (pin_accesses == 1) begin
            pins_accessed++;
          end
          if (rises == 0) begin
            miss("has no clock edge for an access");
          end else if (rises > 1) begin
            miss($sformatf("has %0d clock edges for one access", rises));
          end
        end else if (rises == 0) begin
          gated_off++;
        end else begin
          miss("has a clock edge with its enable low");
        end
      end
      edges += rises;
    end
    ran = rises != 0;
    enable_sampled = enable;
    rises = 0;
    unknown_edge = 1'b0;
    started = 1'b1;
  end

  final begin
    if (missed > SHOWN) begin
      $display("gating: miss, %s has %0d more misses", name, missed - SHOWN);
    end
  end

endmodule
