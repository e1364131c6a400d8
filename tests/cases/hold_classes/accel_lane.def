# one hold buffer of each class: a scan hop, an input port, an output port, a functional
# pair, and a chain of two on a scan hop
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN accel_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 7560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- flop_a SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- flop_b SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
- flop_c SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
- flop_d SDFHx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
- hold0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
- hold4 BUFx2_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
- hold5 BUFx2_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
END COMPONENTS
PINS 3 ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
- data_out + NET out_held + DIRECTION OUTPUT + USE SIGNAL ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 12 ;
- clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ( flop_d CLK ) + USE CLOCK ;
- data_in ( PIN data_in ) ( hold0 A ) ;
- in_held ( hold0 Y ) ( flop_a D ) ;
- a_q ( flop_a QN ) ( hold1 A ) ( hold3 A ) ;
- a_hop ( hold1 Y ) ( flop_b SI ) ;
- a_func ( hold3 Y ) ( flop_c D ) ;
- b_q ( flop_b QN ) ( hold4 A ) ;
- b_hop1 ( hold4 Y ) ( hold5 A ) ;
- b_hop2 ( hold5 Y ) ( flop_c SI ) ;
- c_q ( flop_c QN ) ( hold2 A ) ( flop_d SI ) ( flop_d D ) ;
- out_held ( hold2 Y ) ( PIN data_out ) ;
END NETS
END DESIGN
