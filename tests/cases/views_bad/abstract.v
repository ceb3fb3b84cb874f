module wue (clk,
    in_valid,
    in_ready,
    out_valid,
    out_data,
    ack_data);
 input clk;
 input in_valid;
 output in_ready;
 output out_valid;
 output [1:0] out_data;
 input [1:0] ack_data;

 wire _000001_;
endmodule
