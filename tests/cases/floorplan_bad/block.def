VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 4000 270 ) FS ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 6000 270 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -19 ) ( 9 19 ) + FIXED ( 3000 10000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -19 ) ( 9 19 ) + FIXED ( 3500 10000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -9 -19 ) ( 9 19 ) + FIXED ( 4000 10000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -19 ) ( 9 19 ) + FIXED ( 4500 10000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -19 -9 ) ( 19 9 ) + FIXED ( 0 5000 ) N ;
    - data_out + NET flop_c_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -19 ) ( 9 19 ) + FIXED ( 1000 10000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( flop_a D ) ( flop_b D ) ( flop_c D ) + USE SIGNAL ;
    - flop_a_q ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - flop_b_q ( flop_b QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - flop_c_q ( flop_c QN ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
