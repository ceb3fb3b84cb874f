VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 17 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R ;
    - clkbuf_1_clk BUFx2_ASAP7_75t_R ;
    - clkbuf_2_clk BUFx2_ASAP7_75t_R ;
    - clkbuf_3_clk BUFx4_ASAP7_75t_R ;
    - u_ref DFFHQNx1_ASAP7_75t_R ;
    - input1 BUFx2_ASAP7_75t_R ;
    - input2 BUFx2_ASAP7_75t_R ;
    - input3 BUFx2_ASAP7_75t_R ;
    - u_reg0 DFFHQNx1_ASAP7_75t_R ;
    - u_reg1 DFFHQNx1_ASAP7_75t_R ;
    - u_reg2 DFFHQNx1_ASAP7_75t_R ;
    - u_out0 DFFHQNx1_ASAP7_75t_R ;
    - u_out1 DFFHQNx1_ASAP7_75t_R ;
    - u_out2 DFFHQNx1_ASAP7_75t_R ;
    - output1 BUFx2_ASAP7_75t_R ;
    - output2 BUFx2_ASAP7_75t_R ;
    - output3 BUFx2_ASAP7_75t_R ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 22 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ;
    - clk_0 ( clkbuf_0_clk Y ) ( clkbuf_1_clk A ) ;
    - clk_1 ( clkbuf_1_clk Y ) ( clkbuf_2_clk A ) ;
    - clk_2 ( clkbuf_2_clk Y ) ( clkbuf_3_clk A ) ;
    - clk_3 ( clkbuf_3_clk Y ) ( u_ref CLK ) ( u_reg0 CLK ) ( u_reg1 CLK ) ( u_reg2 CLK ) ( u_out0 CLK ) ( u_out1 CLK ) ( u_out2 CLK ) ;
    - ref_q ( u_ref QN ) ( u_ref D ) ;
    - in_valid ( PIN in_valid ) ( input1 A ) ;
    - in_data[0] ( PIN in_data[0] ) ( input2 A ) ;
    - in_data[1] ( PIN in_data[1] ) ( input3 A ) ;
    - valid_d ( input1 Y ) ( u_reg0 D ) ;
    - data0_d ( input2 Y ) ( u_reg1 D ) ;
    - data1_d ( input3 Y ) ( u_reg2 D ) ;
    - valid_q ( u_reg0 QN ) ( u_out0 D ) ;
    - data0_q ( u_reg1 QN ) ( u_out1 D ) ;
    - data1_q ( u_reg2 QN ) ( u_out2 D ) ;
    - out0_q ( u_out0 QN ) ( output1 A ) ;
    - out1_q ( u_out1 QN ) ( output2 A ) ;
    - out2_q ( u_out2 QN ) ( output3 A ) ;
    - out_valid ( output1 Y ) ( PIN out_valid ) ;
    - out_data[0] ( output2 Y ) ( PIN out_data[0] ) ;
    - out_data[1] ( output3 Y ) ( PIN out_data[1] ) ;
    - scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
