# good: lane at 54% with few hold buffers and little SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN accel_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 7560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 206 ;
- TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
- TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1890 ) FS ;
- TAP_4 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
- TAP_5 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2430 ) FS ;
- TAP_6 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
- TAP_7 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2970 ) FS ;
- TAP_8 TAPCELL_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
- TAP_9 TAPCELL_ASAP7_75t_L + PLACED ( 1080 3510 ) FS ;
- TAP_10 TAPCELL_ASAP7_75t_L + PLACED ( 1080 3780 ) N ;
- TAP_11 TAPCELL_ASAP7_75t_L + PLACED ( 1080 4050 ) FS ;
- TAP_12 TAPCELL_ASAP7_75t_L + PLACED ( 1080 4320 ) N ;
- TAP_13 TAPCELL_ASAP7_75t_L + PLACED ( 1080 4590 ) FS ;
- TAP_14 TAPCELL_ASAP7_75t_L + PLACED ( 1080 4860 ) N ;
- TAP_15 TAPCELL_ASAP7_75t_L + PLACED ( 1080 5130 ) FS ;
- TAP_16 TAPCELL_ASAP7_75t_L + PLACED ( 1080 5400 ) N ;
- TAP_17 TAPCELL_ASAP7_75t_L + PLACED ( 1080 5670 ) FS ;
- TAP_18 TAPCELL_ASAP7_75t_L + PLACED ( 1080 5940 ) N ;
- TAP_19 TAPCELL_ASAP7_75t_L + PLACED ( 1080 6210 ) FS ;
- register_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
- register_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1350 ) FS ;
- register_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1620 ) N ;
- register_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1890 ) FS ;
- register_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 2160 ) N ;
- register_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 2430 ) FS ;
- register_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 2700 ) N ;
- register_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 2970 ) FS ;
- register_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 3240 ) N ;
- register_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 3510 ) FS ;
- register_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 3780 ) N ;
- register_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 4050 ) FS ;
- register_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 4320 ) N ;
- register_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 4590 ) FS ;
- register_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 4860 ) N ;
- register_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 5130 ) FS ;
- register_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 5400 ) N ;
- register_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 5670 ) FS ;
- register_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 5940 ) N ;
- register_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 6210 ) FS ;
- register_20 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1080 ) N ;
- register_21 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1350 ) FS ;
- register_22 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1620 ) N ;
- register_23 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1890 ) FS ;
- register_24 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 2160 ) N ;
- register_25 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 2430 ) FS ;
- register_26 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 2700 ) N ;
- register_27 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 2970 ) FS ;
- register_28 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 3240 ) N ;
- register_29 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 3510 ) FS ;
- register_30 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 3780 ) N ;
- register_31 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 4050 ) FS ;
- register_32 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 4320 ) N ;
- register_33 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 4590 ) FS ;
- register_34 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 4860 ) N ;
- register_35 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 5130 ) FS ;
- register_36 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 5400 ) N ;
- register_37 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 5670 ) FS ;
- register_38 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 5940 ) N ;
- register_39 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 6210 ) FS ;
- register_40 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1080 ) N ;
- register_41 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1350 ) FS ;
- register_42 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1620 ) N ;
- register_43 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1890 ) FS ;
- register_44 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 2160 ) N ;
- register_45 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 2430 ) FS ;
- register_46 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 2700 ) N ;
- register_47 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 2970 ) FS ;
- register_48 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 3240 ) N ;
- register_49 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 3510 ) FS ;
- register_50 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 3780 ) N ;
- register_51 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 4050 ) FS ;
- register_52 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 4320 ) N ;
- register_53 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 4590 ) FS ;
- register_54 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 4860 ) N ;
- register_55 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 5130 ) FS ;
- register_56 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 5400 ) N ;
- register_57 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 5670 ) FS ;
- register_58 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 5940 ) N ;
- register_59 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 6210 ) FS ;
- register_60 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 1080 ) N ;
- register_61 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 1350 ) FS ;
- register_62 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 1620 ) N ;
- register_63 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 1890 ) FS ;
- register_64 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 2160 ) N ;
- register_65 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 2430 ) FS ;
- register_66 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 2700 ) N ;
- register_67 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 2970 ) FS ;
- register_68 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 3240 ) N ;
- register_69 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 3510 ) FS ;
- register_70 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 3780 ) N ;
- register_71 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 4050 ) FS ;
- register_72 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 4320 ) N ;
- register_73 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 4590 ) FS ;
- register_74 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 4860 ) N ;
- register_75 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 5130 ) FS ;
- register_76 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 5400 ) N ;
- register_77 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 5670 ) FS ;
- register_78 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 5940 ) N ;
- register_79 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 6210 ) FS ;
- register_80 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 1080 ) N ;
- register_81 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 1350 ) FS ;
- register_82 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 1620 ) N ;
- register_83 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 1890 ) FS ;
- register_84 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 2160 ) N ;
- register_85 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 2430 ) FS ;
- register_86 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 2700 ) N ;
- register_87 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 2970 ) FS ;
- register_88 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 3240 ) N ;
- register_89 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 3510 ) FS ;
- register_90 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 3780 ) N ;
- register_91 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 4050 ) FS ;
- register_92 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 4320 ) N ;
- register_93 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 4590 ) FS ;
- register_94 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 4860 ) N ;
- register_95 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 5130 ) FS ;
- inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 5508 5400 ) N ;
- inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 5508 5670 ) FS ;
- inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 5508 5940 ) N ;
- inverter_3 INVx1_ASAP7_75t_SL + PLACED ( 5508 6210 ) FS ;
- inverter_4 INVx1_ASAP7_75t_SL + PLACED ( 6588 1080 ) N ;
- inverter_5 INVx1_ASAP7_75t_SL + PLACED ( 6588 1350 ) FS ;
- inverter_6 INVx1_ASAP7_75t_SL + PLACED ( 6588 1620 ) N ;
- inverter_7 INVx1_ASAP7_75t_SL + PLACED ( 6588 1890 ) FS ;
- inverter_8 INVx1_ASAP7_75t_SL + PLACED ( 6588 2160 ) N ;
- inverter_9 INVx1_ASAP7_75t_SL + PLACED ( 6588 2430 ) FS ;
- inverter_10 INVx1_ASAP7_75t_SL + PLACED ( 6588 2700 ) N ;
- inverter_11 INVx1_ASAP7_75t_SL + PLACED ( 6588 2970 ) FS ;
- inverter_12 INVx1_ASAP7_75t_SL + PLACED ( 6588 3240 ) N ;
- inverter_13 INVx1_ASAP7_75t_SL + PLACED ( 6588 3510 ) FS ;
- inverter_14 INVx1_ASAP7_75t_SL + PLACED ( 6588 3780 ) N ;
- inverter_15 INVx1_ASAP7_75t_SL + PLACED ( 6588 4050 ) FS ;
- inverter_16 INVx1_ASAP7_75t_SL + PLACED ( 6588 4320 ) N ;
- inverter_17 INVx1_ASAP7_75t_SL + PLACED ( 6588 4590 ) FS ;
- inverter_18 INVx1_ASAP7_75t_SL + PLACED ( 6588 4860 ) N ;
- inverter_19 INVx1_ASAP7_75t_SL + PLACED ( 6588 5130 ) FS ;
- inverter_20 INVx1_ASAP7_75t_SL + PLACED ( 5670 5400 ) N ;
- inverter_21 INVx1_ASAP7_75t_SL + PLACED ( 5670 5670 ) FS ;
- inverter_22 INVx1_ASAP7_75t_SL + PLACED ( 5670 5940 ) N ;
- inverter_23 INVx1_ASAP7_75t_SL + PLACED ( 5670 6210 ) FS ;
- inverter_24 INVx1_ASAP7_75t_SL + PLACED ( 6750 1080 ) N ;
- inverter_25 INVx1_ASAP7_75t_SL + PLACED ( 6750 1350 ) FS ;
- inverter_26 INVx1_ASAP7_75t_SL + PLACED ( 6750 1620 ) N ;
- inverter_27 INVx1_ASAP7_75t_SL + PLACED ( 6750 1890 ) FS ;
- inverter_28 INVx1_ASAP7_75t_SL + PLACED ( 6750 2160 ) N ;
- inverter_29 INVx1_ASAP7_75t_SL + PLACED ( 6750 2430 ) FS ;
- hold0 BUFx2_ASAP7_75t_R + PLACED ( 6750 2700 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 6750 2970 ) FS ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 6750 3240 ) N ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 6750 3510 ) FS ;
- hold4 BUFx2_ASAP7_75t_R + PLACED ( 6750 3780 ) N ;
- hold5 BUFx2_ASAP7_75t_R + PLACED ( 6750 4050 ) FS ;
- hold6 BUFx2_ASAP7_75t_R + PLACED ( 6750 4320 ) N ;
- hold7 BUFx2_ASAP7_75t_R + PLACED ( 6750 4590 ) FS ;
- hold8 BUFx2_ASAP7_75t_R + PLACED ( 6750 4860 ) N ;
- hold9 BUFx2_ASAP7_75t_R + PLACED ( 6750 5130 ) FS ;
- hold10 BUFx2_ASAP7_75t_R + PLACED ( 5832 5400 ) N ;
- hold11 BUFx2_ASAP7_75t_R + PLACED ( 5832 5670 ) FS ;
- hold12 BUFx2_ASAP7_75t_R + PLACED ( 5832 5940 ) N ;
- hold13 BUFx2_ASAP7_75t_R + PLACED ( 5832 6210 ) FS ;
- hold14 BUFx2_ASAP7_75t_R + PLACED ( 6912 1080 ) N ;
- hold15 BUFx2_ASAP7_75t_R + PLACED ( 6912 1350 ) FS ;
- hold16 BUFx2_ASAP7_75t_R + PLACED ( 6912 1620 ) N ;
- hold17 BUFx2_ASAP7_75t_R + PLACED ( 6912 1890 ) FS ;
- hold18 BUFx2_ASAP7_75t_R + PLACED ( 6912 2160 ) N ;
- hold19 BUFx2_ASAP7_75t_R + PLACED ( 6912 2430 ) FS ;
- FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 7020 2700 ) N ;
- FILLER_1 FILLERxp5_ASAP7_75t_L + PLACED ( 7020 2970 ) FS ;
- FILLER_2 FILLERxp5_ASAP7_75t_L + PLACED ( 7020 3240 ) N ;
- FILLER_3 FILLERxp5_ASAP7_75t_L + PLACED ( 7020 3510 ) FS ;
- FILLER_4 FILLERxp5_ASAP7_75t_L + PLACED ( 7020 3780 ) N ;
- FILLER_5 FILLERxp5_ASAP7_75t_L + PLACED ( 7020 4050 ) FS ;
- FILLER_6 FILLERxp5_ASAP7_75t_L + PLACED ( 7020 4320 ) N ;
- FILLER_7 FILLERxp5_ASAP7_75t_L + PLACED ( 7020 4590 ) FS ;
- FILLER_8 FILLERxp5_ASAP7_75t_L + PLACED ( 7020 4860 ) N ;
- FILLER_9 FILLERxp5_ASAP7_75t_L + PLACED ( 7020 5130 ) FS ;
- FILLER_10 FILLERxp5_ASAP7_75t_L + PLACED ( 6102 5400 ) N ;
- FILLER_11 FILLERxp5_ASAP7_75t_L + PLACED ( 6102 5670 ) FS ;
- FILLER_12 FILLERxp5_ASAP7_75t_L + PLACED ( 6102 5940 ) N ;
- FILLER_13 FILLERxp5_ASAP7_75t_L + PLACED ( 6102 6210 ) FS ;
- FILLER_14 FILLERxp5_ASAP7_75t_L + PLACED ( 7182 1080 ) N ;
- FILLER_15 FILLERxp5_ASAP7_75t_L + PLACED ( 7182 1350 ) FS ;
- FILLER_16 FILLERxp5_ASAP7_75t_L + PLACED ( 7182 1620 ) N ;
- FILLER_17 FILLERxp5_ASAP7_75t_L + PLACED ( 7182 1890 ) FS ;
- FILLER_18 FILLERxp5_ASAP7_75t_L + PLACED ( 7182 2160 ) N ;
- FILLER_19 FILLERxp5_ASAP7_75t_L + PLACED ( 7182 2430 ) FS ;
- FILLER_20 FILLERxp5_ASAP7_75t_L + PLACED ( 7074 2700 ) N ;
- FILLER_21 FILLERxp5_ASAP7_75t_L + PLACED ( 7074 2970 ) FS ;
- FILLER_22 FILLERxp5_ASAP7_75t_L + PLACED ( 7074 3240 ) N ;
- FILLER_23 FILLERxp5_ASAP7_75t_L + PLACED ( 7074 3510 ) FS ;
- FILLER_24 FILLERxp5_ASAP7_75t_L + PLACED ( 7074 3780 ) N ;
- FILLER_25 FILLERxp5_ASAP7_75t_L + PLACED ( 7074 4050 ) FS ;
- FILLER_26 FILLERxp5_ASAP7_75t_L + PLACED ( 7074 4320 ) N ;
- FILLER_27 FILLERxp5_ASAP7_75t_L + PLACED ( 7074 4590 ) FS ;
- FILLER_28 FILLERxp5_ASAP7_75t_L + PLACED ( 7074 4860 ) N ;
- FILLER_29 FILLERxp5_ASAP7_75t_L + PLACED ( 7074 5130 ) FS ;
- FILLER_30 FILLERxp5_ASAP7_75t_L + PLACED ( 6156 5400 ) N ;
- FILLER_31 FILLERxp5_ASAP7_75t_L + PLACED ( 6156 5670 ) FS ;
- FILLER_32 FILLERxp5_ASAP7_75t_L + PLACED ( 6156 5940 ) N ;
- FILLER_33 FILLERxp5_ASAP7_75t_L + PLACED ( 6156 6210 ) FS ;
- FILLER_34 FILLERxp5_ASAP7_75t_L + PLACED ( 7236 1080 ) N ;
- FILLER_35 FILLERxp5_ASAP7_75t_L + PLACED ( 7236 1350 ) FS ;
- FILLER_36 FILLERxp5_ASAP7_75t_L + PLACED ( 7236 1620 ) N ;
- FILLER_37 FILLERxp5_ASAP7_75t_L + PLACED ( 7236 1890 ) FS ;
- FILLER_38 FILLERxp5_ASAP7_75t_L + PLACED ( 7236 2160 ) N ;
- FILLER_39 FILLERxp5_ASAP7_75t_L + PLACED ( 7236 2430 ) FS ;
END COMPONENTS
END DESIGN
