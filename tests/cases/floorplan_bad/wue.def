VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1760 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 117570 FS DO 1760 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_lookup.g_bank\[0\].u_bank.g_macro\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 10000 2160 ) N ;
    - u_lookup.g_bank\[0\].u_bank.g_macro\[1\].u_sram.u_macro fakeram_256x128 + PLACED ( 31720 2160 ) N ;
    - crowding BUFx2_ASAP7_75t_SL + PLACED ( 27000 40000 ) N ;
    - first SDFHx1_ASAP7_75t_SL + PLACED ( 60000 50000 ) N ;
    - second SDFHx1_ASAP7_75t_SL + PLACED ( 62000 50000 ) N ;
    - last SDFHx1_ASAP7_75t_SL + PLACED ( 64000 50000 ) N ;
    - stray SDFHx1_ASAP7_75t_R + PLACED ( 66000 50000 ) N ;
    - gate ICGx1_ASAP7_75t_R + PLACED ( 68000 50000 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 50000 120000 ) S ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 52000 120000 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 54000 120000 ) S ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 56000 120000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 58000 120000 ) S ;
    - scan_out[0] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 60000 120000 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 64000 120000 ) S ;
    - scan_out[1] + NET stray_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 62000 120000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M8 ( -800 -800 ) ( 800 800 ) + FIXED ( 5000 60000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 60000 ) ( 100000 60000 )
      NEW M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 120000 ) ;
END SPECIALNETS
NETS 11 ;
    - clk ( PIN clk ) ( gate CLK ) ( last CLK ) ( stray CLK ) ;
    - gated ( gate GCLK ) ( first CLK ) ;
    - ring_clk ( PIN ring_clk ) ( second CLK ) ;
    - rst_n ( PIN rst_n ) ( crowding A ) ;
    - reset_buffered ( crowding Y ) ( last D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - first_q ( first QN ) ( last SI ) ;
    - chain_end ( last QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( second SI ) ;
    - second_q ( second QN ) ( stray SI ) ;
    - stray_q ( stray QN ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
