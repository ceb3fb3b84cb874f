`timescale 1ns/1ps

module wue_activity;

  real end_ns;

  // the simulator starts the activity count, and the run ends with the window
  initial begin
    if ($value$plusargs("activity_end_ns=%f", end_ns)) begin
      #(end_ns * 1ns);
      $display("activity: window ends at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule

bind wue_tb wue_activity u_activity ();
