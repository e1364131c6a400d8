# bad: lane over its utilization, SLVT and hold-buffer limits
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
COMPONENTS 318 ;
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
- register_96 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 5400 ) N ;
- register_97 DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 5670 ) FS ;
- inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 5508 5940 ) N ;
- inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 5508 6210 ) FS ;
- inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 6588 1080 ) N ;
- inverter_3 INVx1_ASAP7_75t_SL + PLACED ( 6588 1350 ) FS ;
- inverter_4 INVx1_ASAP7_75t_SL + PLACED ( 6588 1620 ) N ;
- inverter_5 INVx1_ASAP7_75t_SL + PLACED ( 6588 1890 ) FS ;
- inverter_6 INVx1_ASAP7_75t_SL + PLACED ( 6588 2160 ) N ;
- inverter_7 INVx1_ASAP7_75t_SL + PLACED ( 6588 2430 ) FS ;
- inverter_8 INVx1_ASAP7_75t_SL + PLACED ( 6588 2700 ) N ;
- inverter_9 INVx1_ASAP7_75t_SL + PLACED ( 6588 2970 ) FS ;
- inverter_10 INVx1_ASAP7_75t_SL + PLACED ( 6588 3240 ) N ;
- inverter_11 INVx1_ASAP7_75t_SL + PLACED ( 6588 3510 ) FS ;
- inverter_12 INVx1_ASAP7_75t_SL + PLACED ( 6588 3780 ) N ;
- inverter_13 INVx1_ASAP7_75t_SL + PLACED ( 6588 4050 ) FS ;
- inverter_14 INVx1_ASAP7_75t_SL + PLACED ( 6588 4320 ) N ;
- inverter_15 INVx1_ASAP7_75t_SL + PLACED ( 6588 4590 ) FS ;
- inverter_16 INVx1_ASAP7_75t_SL + PLACED ( 6588 4860 ) N ;
- inverter_17 INVx1_ASAP7_75t_SL + PLACED ( 6588 5130 ) FS ;
- inverter_18 INVx1_ASAP7_75t_SL + PLACED ( 6588 5400 ) N ;
- inverter_19 INVx1_ASAP7_75t_SL + PLACED ( 6588 5670 ) FS ;
- inverter_20 INVx1_ASAP7_75t_SL + PLACED ( 5670 5940 ) N ;
- inverter_21 INVx1_ASAP7_75t_SL + PLACED ( 5670 6210 ) FS ;
- inverter_22 INVx1_ASAP7_75t_SL + PLACED ( 6750 1080 ) N ;
- inverter_23 INVx1_ASAP7_75t_SL + PLACED ( 6750 1350 ) FS ;
- inverter_24 INVx1_ASAP7_75t_SL + PLACED ( 6750 1620 ) N ;
- inverter_25 INVx1_ASAP7_75t_SL + PLACED ( 6750 1890 ) FS ;
- inverter_26 INVx1_ASAP7_75t_SL + PLACED ( 6750 2160 ) N ;
- inverter_27 INVx1_ASAP7_75t_SL + PLACED ( 6750 2430 ) FS ;
- inverter_28 INVx1_ASAP7_75t_SL + PLACED ( 6750 2700 ) N ;
- inverter_29 INVx1_ASAP7_75t_SL + PLACED ( 6750 2970 ) FS ;
- inverter_30 INVx1_ASAP7_75t_SL + PLACED ( 6750 3240 ) N ;
- inverter_31 INVx1_ASAP7_75t_SL + PLACED ( 6750 3510 ) FS ;
- inverter_32 INVx1_ASAP7_75t_SL + PLACED ( 6750 3780 ) N ;
- inverter_33 INVx1_ASAP7_75t_SL + PLACED ( 6750 4050 ) FS ;
- inverter_34 INVx1_ASAP7_75t_SL + PLACED ( 6750 4320 ) N ;
- inverter_35 INVx1_ASAP7_75t_SL + PLACED ( 6750 4590 ) FS ;
- inverter_36 INVx1_ASAP7_75t_SL + PLACED ( 6750 4860 ) N ;
- inverter_37 INVx1_ASAP7_75t_SL + PLACED ( 6750 5130 ) FS ;
- inverter_38 INVx1_ASAP7_75t_SL + PLACED ( 6750 5400 ) N ;
- inverter_39 INVx1_ASAP7_75t_SL + PLACED ( 6750 5670 ) FS ;
- inverter_40 INVx1_ASAP7_75t_SL + PLACED ( 5832 5940 ) N ;
- inverter_41 INVx1_ASAP7_75t_SL + PLACED ( 5832 6210 ) FS ;
- inverter_42 INVx1_ASAP7_75t_SL + PLACED ( 6912 1080 ) N ;
- inverter_43 INVx1_ASAP7_75t_SL + PLACED ( 6912 1350 ) FS ;
- inverter_44 INVx1_ASAP7_75t_SL + PLACED ( 6912 1620 ) N ;
- inverter_45 INVx1_ASAP7_75t_SL + PLACED ( 6912 1890 ) FS ;
- inverter_46 INVx1_ASAP7_75t_SL + PLACED ( 6912 2160 ) N ;
- inverter_47 INVx1_ASAP7_75t_SL + PLACED ( 6912 2430 ) FS ;
- inverter_48 INVx1_ASAP7_75t_SL + PLACED ( 6912 2700 ) N ;
- inverter_49 INVx1_ASAP7_75t_SL + PLACED ( 6912 2970 ) FS ;
- inverter_50 INVx1_ASAP7_75t_SL + PLACED ( 6912 3240 ) N ;
- inverter_51 INVx1_ASAP7_75t_SL + PLACED ( 6912 3510 ) FS ;
- inverter_52 INVx1_ASAP7_75t_SL + PLACED ( 6912 3780 ) N ;
- inverter_53 INVx1_ASAP7_75t_SL + PLACED ( 6912 4050 ) FS ;
- inverter_54 INVx1_ASAP7_75t_SL + PLACED ( 6912 4320 ) N ;
- inverter_55 INVx1_ASAP7_75t_SL + PLACED ( 6912 4590 ) FS ;
- inverter_56 INVx1_ASAP7_75t_SL + PLACED ( 6912 4860 ) N ;
- inverter_57 INVx1_ASAP7_75t_SL + PLACED ( 6912 5130 ) FS ;
- inverter_58 INVx1_ASAP7_75t_SL + PLACED ( 6912 5400 ) N ;
- inverter_59 INVx1_ASAP7_75t_SL + PLACED ( 6912 5670 ) FS ;
- inverter_60 INVx1_ASAP7_75t_SL + PLACED ( 5994 5940 ) N ;
- inverter_61 INVx1_ASAP7_75t_SL + PLACED ( 5994 6210 ) FS ;
- inverter_62 INVx1_ASAP7_75t_SL + PLACED ( 7074 1080 ) N ;
- inverter_63 INVx1_ASAP7_75t_SL + PLACED ( 7074 1350 ) FS ;
- inverter_64 INVx1_ASAP7_75t_SL + PLACED ( 7074 1620 ) N ;
- inverter_65 INVx1_ASAP7_75t_SL + PLACED ( 7074 1890 ) FS ;
- inverter_66 INVx1_ASAP7_75t_SL + PLACED ( 7074 2160 ) N ;
- inverter_67 INVx1_ASAP7_75t_SL + PLACED ( 7074 2430 ) FS ;
- inverter_68 INVx1_ASAP7_75t_SL + PLACED ( 7074 2700 ) N ;
- inverter_69 INVx1_ASAP7_75t_SL + PLACED ( 7074 2970 ) FS ;
- inverter_70 INVx1_ASAP7_75t_SL + PLACED ( 7074 3240 ) N ;
- inverter_71 INVx1_ASAP7_75t_SL + PLACED ( 7074 3510 ) FS ;
- inverter_72 INVx1_ASAP7_75t_SL + PLACED ( 7074 3780 ) N ;
- inverter_73 INVx1_ASAP7_75t_SL + PLACED ( 7074 4050 ) FS ;
- inverter_74 INVx1_ASAP7_75t_SL + PLACED ( 7074 4320 ) N ;
- inverter_75 INVx1_ASAP7_75t_SL + PLACED ( 7074 4590 ) FS ;
- inverter_76 INVx1_ASAP7_75t_SL + PLACED ( 7074 4860 ) N ;
- inverter_77 INVx1_ASAP7_75t_SL + PLACED ( 7074 5130 ) FS ;
- inverter_78 INVx1_ASAP7_75t_SL + PLACED ( 7074 5400 ) N ;
- inverter_79 INVx1_ASAP7_75t_SL + PLACED ( 7074 5670 ) FS ;
- inverter_80 INVx1_ASAP7_75t_SL + PLACED ( 6156 5940 ) N ;
- inverter_81 INVx1_ASAP7_75t_SL + PLACED ( 6156 6210 ) FS ;
- inverter_82 INVx1_ASAP7_75t_SL + PLACED ( 7236 1080 ) N ;
- inverter_83 INVx1_ASAP7_75t_SL + PLACED ( 7236 1350 ) FS ;
- inverter_84 INVx1_ASAP7_75t_SL + PLACED ( 7236 1620 ) N ;
- inverter_85 INVx1_ASAP7_75t_SL + PLACED ( 7236 1890 ) FS ;
- inverter_86 INVx1_ASAP7_75t_SL + PLACED ( 7236 2160 ) N ;
- inverter_87 INVx1_ASAP7_75t_SL + PLACED ( 7236 2430 ) FS ;
- inverter_88 INVx1_ASAP7_75t_SL + PLACED ( 7236 2700 ) N ;
- inverter_89 INVx1_ASAP7_75t_SL + PLACED ( 7236 2970 ) FS ;
- hold0 BUFx2_ASAP7_75t_R + PLACED ( 7236 3240 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 7236 3510 ) FS ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 7236 3780 ) N ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 7236 4050 ) FS ;
- hold4 BUFx2_ASAP7_75t_R + PLACED ( 7236 4320 ) N ;
- hold5 BUFx2_ASAP7_75t_R + PLACED ( 7236 4590 ) FS ;
- hold6 BUFx2_ASAP7_75t_R + PLACED ( 7236 4860 ) N ;
- hold7 BUFx2_ASAP7_75t_R + PLACED ( 7236 5130 ) FS ;
- hold8 BUFx2_ASAP7_75t_R + PLACED ( 7236 5400 ) N ;
- hold9 BUFx2_ASAP7_75t_R + PLACED ( 7236 5670 ) FS ;
- hold10 BUFx2_ASAP7_75t_R + PLACED ( 6318 5940 ) N ;
- hold11 BUFx2_ASAP7_75t_R + PLACED ( 6318 6210 ) FS ;
- hold12 BUFx2_ASAP7_75t_R + PLACED ( 7398 1080 ) N ;
- hold13 BUFx2_ASAP7_75t_R + PLACED ( 7398 1350 ) FS ;
- hold14 BUFx2_ASAP7_75t_R + PLACED ( 7398 1620 ) N ;
- hold15 BUFx2_ASAP7_75t_R + PLACED ( 7398 1890 ) FS ;
- hold16 BUFx2_ASAP7_75t_R + PLACED ( 7398 2160 ) N ;
- hold17 BUFx2_ASAP7_75t_R + PLACED ( 7398 2430 ) FS ;
- hold18 BUFx2_ASAP7_75t_R + PLACED ( 7398 2700 ) N ;
- hold19 BUFx2_ASAP7_75t_R + PLACED ( 7398 2970 ) FS ;
- hold20 BUFx2_ASAP7_75t_R + PLACED ( 7506 3240 ) N ;
- hold21 BUFx2_ASAP7_75t_R + PLACED ( 7506 3510 ) FS ;
- hold22 BUFx2_ASAP7_75t_R + PLACED ( 7506 3780 ) N ;
- hold23 BUFx2_ASAP7_75t_R + PLACED ( 7506 4050 ) FS ;
- hold24 BUFx2_ASAP7_75t_R + PLACED ( 7506 4320 ) N ;
- hold25 BUFx2_ASAP7_75t_R + PLACED ( 7506 4590 ) FS ;
- hold26 BUFx2_ASAP7_75t_R + PLACED ( 7506 4860 ) N ;
- hold27 BUFx2_ASAP7_75t_R + PLACED ( 7506 5130 ) FS ;
- hold28 BUFx2_ASAP7_75t_R + PLACED ( 7506 5400 ) N ;
- hold29 BUFx2_ASAP7_75t_R + PLACED ( 7506 5670 ) FS ;
- hold30 BUFx2_ASAP7_75t_R + PLACED ( 6588 5940 ) N ;
- hold31 BUFx2_ASAP7_75t_R + PLACED ( 6588 6210 ) FS ;
- hold32 BUFx2_ASAP7_75t_R + PLACED ( 7668 1080 ) N ;
- hold33 BUFx2_ASAP7_75t_R + PLACED ( 7668 1350 ) FS ;
- hold34 BUFx2_ASAP7_75t_R + PLACED ( 7668 1620 ) N ;
- hold35 BUFx2_ASAP7_75t_R + PLACED ( 7668 1890 ) FS ;
- hold36 BUFx2_ASAP7_75t_R + PLACED ( 7668 2160 ) N ;
- hold37 BUFx2_ASAP7_75t_R + PLACED ( 7668 2430 ) FS ;
- hold38 BUFx2_ASAP7_75t_R + PLACED ( 7668 2700 ) N ;
- hold39 BUFx2_ASAP7_75t_R + PLACED ( 7668 2970 ) FS ;
- hold40 BUFx2_ASAP7_75t_R + PLACED ( 7776 3240 ) N ;
- hold41 BUFx2_ASAP7_75t_R + PLACED ( 7776 3510 ) FS ;
- hold42 BUFx2_ASAP7_75t_R + PLACED ( 7776 3780 ) N ;
- hold43 BUFx2_ASAP7_75t_R + PLACED ( 7776 4050 ) FS ;
- hold44 BUFx2_ASAP7_75t_R + PLACED ( 7776 4320 ) N ;
- hold45 BUFx2_ASAP7_75t_R + PLACED ( 7776 4590 ) FS ;
- hold46 BUFx2_ASAP7_75t_R + PLACED ( 7776 4860 ) N ;
- hold47 BUFx2_ASAP7_75t_R + PLACED ( 7776 5130 ) FS ;
- hold48 BUFx2_ASAP7_75t_R + PLACED ( 7776 5400 ) N ;
- hold49 BUFx2_ASAP7_75t_R + PLACED ( 7776 5670 ) FS ;
- hold50 BUFx2_ASAP7_75t_R + PLACED ( 6858 5940 ) N ;
- hold51 BUFx2_ASAP7_75t_R + PLACED ( 6858 6210 ) FS ;
- hold52 BUFx2_ASAP7_75t_R + PLACED ( 7938 1080 ) N ;
- hold53 BUFx2_ASAP7_75t_R + PLACED ( 7938 1350 ) FS ;
- hold54 BUFx2_ASAP7_75t_R + PLACED ( 7938 1620 ) N ;
- hold55 BUFx2_ASAP7_75t_R + PLACED ( 7938 1890 ) FS ;
- hold56 BUFx2_ASAP7_75t_R + PLACED ( 7938 2160 ) N ;
- hold57 BUFx2_ASAP7_75t_R + PLACED ( 7938 2430 ) FS ;
- hold58 BUFx2_ASAP7_75t_R + PLACED ( 7938 2700 ) N ;
- hold59 BUFx2_ASAP7_75t_R + PLACED ( 7938 2970 ) FS ;
- hold60 BUFx2_ASAP7_75t_R + PLACED ( 8046 3240 ) N ;
- hold61 BUFx2_ASAP7_75t_R + PLACED ( 8046 3510 ) FS ;
- hold62 BUFx2_ASAP7_75t_R + PLACED ( 8046 3780 ) N ;
- hold63 BUFx2_ASAP7_75t_R + PLACED ( 8046 4050 ) FS ;
- hold64 BUFx2_ASAP7_75t_R + PLACED ( 8046 4320 ) N ;
- hold65 BUFx2_ASAP7_75t_R + PLACED ( 8046 4590 ) FS ;
- hold66 BUFx2_ASAP7_75t_R + PLACED ( 8046 4860 ) N ;
- hold67 BUFx2_ASAP7_75t_R + PLACED ( 8046 5130 ) FS ;
- hold68 BUFx2_ASAP7_75t_R + PLACED ( 8046 5400 ) N ;
- hold69 BUFx2_ASAP7_75t_R + PLACED ( 8046 5670 ) FS ;
- FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 7128 5940 ) N ;
- FILLER_1 FILLERxp5_ASAP7_75t_L + PLACED ( 7128 6210 ) FS ;
- FILLER_2 FILLERxp5_ASAP7_75t_L + PLACED ( 8208 1080 ) N ;
- FILLER_3 FILLERxp5_ASAP7_75t_L + PLACED ( 8208 1350 ) FS ;
- FILLER_4 FILLERxp5_ASAP7_75t_L + PLACED ( 8208 1620 ) N ;
- FILLER_5 FILLERxp5_ASAP7_75t_L + PLACED ( 8208 1890 ) FS ;
- FILLER_6 FILLERxp5_ASAP7_75t_L + PLACED ( 8208 2160 ) N ;
- FILLER_7 FILLERxp5_ASAP7_75t_L + PLACED ( 8208 2430 ) FS ;
- FILLER_8 FILLERxp5_ASAP7_75t_L + PLACED ( 8208 2700 ) N ;
- FILLER_9 FILLERxp5_ASAP7_75t_L + PLACED ( 8208 2970 ) FS ;
- FILLER_10 FILLERxp5_ASAP7_75t_L + PLACED ( 8316 3240 ) N ;
- FILLER_11 FILLERxp5_ASAP7_75t_L + PLACED ( 8316 3510 ) FS ;
- FILLER_12 FILLERxp5_ASAP7_75t_L + PLACED ( 8316 3780 ) N ;
- FILLER_13 FILLERxp5_ASAP7_75t_L + PLACED ( 8316 4050 ) FS ;
- FILLER_14 FILLERxp5_ASAP7_75t_L + PLACED ( 8316 4320 ) N ;
- FILLER_15 FILLERxp5_ASAP7_75t_L + PLACED ( 8316 4590 ) FS ;
- FILLER_16 FILLERxp5_ASAP7_75t_L + PLACED ( 8316 4860 ) N ;
- FILLER_17 FILLERxp5_ASAP7_75t_L + PLACED ( 8316 5130 ) FS ;
- FILLER_18 FILLERxp5_ASAP7_75t_L + PLACED ( 8316 5400 ) N ;
- FILLER_19 FILLERxp5_ASAP7_75t_L + PLACED ( 8316 5670 ) FS ;
- FILLER_20 FILLERxp5_ASAP7_75t_L + PLACED ( 7182 5940 ) N ;
- FILLER_21 FILLERxp5_ASAP7_75t_L + PLACED ( 7182 6210 ) FS ;
- FILLER_22 FILLERxp5_ASAP7_75t_L + PLACED ( 8262 1080 ) N ;
- FILLER_23 FILLERxp5_ASAP7_75t_L + PLACED ( 8262 1350 ) FS ;
- FILLER_24 FILLERxp5_ASAP7_75t_L + PLACED ( 8262 1620 ) N ;
- FILLER_25 FILLERxp5_ASAP7_75t_L + PLACED ( 8262 1890 ) FS ;
- FILLER_26 FILLERxp5_ASAP7_75t_L + PLACED ( 8262 2160 ) N ;
- FILLER_27 FILLERxp5_ASAP7_75t_L + PLACED ( 8262 2430 ) FS ;
- FILLER_28 FILLERxp5_ASAP7_75t_L + PLACED ( 8262 2700 ) N ;
- FILLER_29 FILLERxp5_ASAP7_75t_L + PLACED ( 8262 2970 ) FS ;
- FILLER_30 FILLERxp5_ASAP7_75t_L + PLACED ( 8370 3240 ) N ;
- FILLER_31 FILLERxp5_ASAP7_75t_L + PLACED ( 8370 3510 ) FS ;
- FILLER_32 FILLERxp5_ASAP7_75t_L + PLACED ( 8370 3780 ) N ;
- FILLER_33 FILLERxp5_ASAP7_75t_L + PLACED ( 8370 4050 ) FS ;
- FILLER_34 FILLERxp5_ASAP7_75t_L + PLACED ( 8370 4320 ) N ;
- FILLER_35 FILLERxp5_ASAP7_75t_L + PLACED ( 8370 4590 ) FS ;
- FILLER_36 FILLERxp5_ASAP7_75t_L + PLACED ( 8370 4860 ) N ;
- FILLER_37 FILLERxp5_ASAP7_75t_L + PLACED ( 8370 5130 ) FS ;
- FILLER_38 FILLERxp5_ASAP7_75t_L + PLACED ( 8370 5400 ) N ;
- FILLER_39 FILLERxp5_ASAP7_75t_L + PLACED ( 8370 5670 ) FS ;
END COMPONENTS
END DESIGN
