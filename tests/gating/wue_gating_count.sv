`timescale 1ns/1ps

module wue_gating_count;

  initial begin
    wue_gating_pkg::gates_in_design++;
  end

endmodule

bind wue_clock_gate wue_gating_count u_gating_count ();
