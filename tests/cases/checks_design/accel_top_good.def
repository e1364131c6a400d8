# good: partitions 10 um apart, joined only through top registers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN accel_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 13 ;
- u_lane0 accel_lane + PLACED ( 10000 150000 ) FS ;
- u_lane1 accel_lane + PLACED ( 40000 150000 ) FS ;
- u_lane2 accel_lane + PLACED ( 120000 10000 ) N ;
- u_lane3 accel_lane + PLACED ( 150000 10000 ) N ;
- u_sum accel_sum + PLACED ( 80000 10000 ) N ;
- u_bank0 fakeregfile_64x64 + PLACED ( 70000 100000 ) N ;
- hub_reg0 DFFHQNx1_ASAP7_75t_L + PLACED ( 80000 120000 ) N ;
- hub_reg1 DFFHQNx1_ASAP7_75t_L + PLACED ( 82000 120000 ) N ;
- hub_reg2 DFFHQNx1_ASAP7_75t_L + PLACED ( 84000 120000 ) N ;
- hub_reg3 DFFHQNx1_ASAP7_75t_L + PLACED ( 86000 120000 ) N ;
- hub_reg4 DFFHQNx1_ASAP7_75t_L + PLACED ( 88000 120000 ) N ;
- hold0 BUFx2_ASAP7_75t_R + PLACED ( 90000 120000 ) N ;
- repeater BUFx2_ASAP7_75t_R + PLACED ( 92000 120000 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -50 -50 ) ( 50 50 )
  + PLACED ( 100000 0 ) N ;
END PINS
NETS 11 ;
- clk ( PIN clk ) ( u_lane0 clk ) ( u_lane1 clk ) ( u_lane2 clk ) ( u_lane3 clk ) ( u_sum clk ) ( hub_reg0 CLK ) ( hub_reg1 CLK ) ( hub_reg2 CLK ) ( hub_reg3 CLK ) ( hub_reg4 CLK ) ;
- scan_u_lane0 ( u_lane0 scan_out[0] ) ( u_lane1 scan_in[0] ) ;
- scan_u_lane1 ( u_lane1 scan_out[0] ) ( u_lane2 scan_in[0] ) ;
- scan_u_lane2 ( u_lane2 scan_out[0] ) ( u_lane3 scan_in[0] ) ;
- scan_u_lane3 ( u_lane3 scan_out[0] ) ( u_sum scan_in[0] ) ;
- lane0_q ( u_lane0 q ) ( hub_reg0 D ) ;
- lane0_q_registered ( hub_reg0 QN ) ( hold0 A ) ;
- lane0_q_held ( hold0 Y ) ( u_lane1 d ) ;
- lane2_q ( u_lane2 q ) ( repeater A ) ;
- lane2_q_buffered ( repeater Y ) ( hub_reg1 D ) ;
- sum_d ( hub_reg1 QN ) ( u_sum d ) ;
END NETS
END DESIGN
