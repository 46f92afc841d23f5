VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 40500 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37260 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 37530 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 37800 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 38070 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 38340 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 38610 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 38880 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 39150 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 39420 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 39690 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 39960 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 40230 FS DO 1120 BY 1 STEP 54 0 ;
TRACKS X 12 DO 1260 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 633 STEP 64 LAYER M6 ;
TRACKS X 16 DO 945 STEP 64 LAYER M7 ;
COMPONENTS 7 ;
- u_bank0 stq_bank + FIXED ( 2160 8640 ) N ;
- u_bank1 stq_bank + FIXED ( 21600 8640 ) FN ;
- u_bank2 stq_bank + FIXED ( 41040 8928 ) FS ;
- buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 19980 2160 ) N ;
- gate_0 ICGx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
- fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 5292 1080 ) N ;
- flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -50 -12 ) ( 50 12 ) + PLACED ( 50 2172 ) N ;
- rp_clk + NET rp_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -50 -12 ) ( 50 12 ) + PLACED ( 50 1212 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE STRIPE ( 0 0 ) ( 60480 0 )
  NEW M1 18 + SHAPE STRIPE ( 0 540 ) ( 60480 540 )
  NEW M1 18 + SHAPE STRIPE ( 0 1080 ) ( 60480 1080 )
  NEW M1 18 + SHAPE STRIPE ( 0 1620 ) ( 60480 1620 )
  NEW M1 18 + SHAPE STRIPE ( 0 2160 ) ( 60480 2160 )
  NEW M1 18 + SHAPE STRIPE ( 0 2700 ) ( 60480 2700 )
  NEW M1 18 + SHAPE STRIPE ( 0 3240 ) ( 60480 3240 )
  NEW M1 18 + SHAPE STRIPE ( 0 3780 ) ( 60480 3780 )
  NEW M1 18 + SHAPE STRIPE ( 0 4320 ) ( 60480 4320 )
  NEW M1 18 + SHAPE STRIPE ( 0 4860 ) ( 60480 4860 )
  NEW M1 18 + SHAPE STRIPE ( 0 5400 ) ( 60480 5400 )
  NEW M1 18 + SHAPE STRIPE ( 0 5940 ) ( 60480 5940 )
  NEW M1 18 + SHAPE STRIPE ( 0 6480 ) ( 60480 6480 )
  NEW M1 18 + SHAPE STRIPE ( 0 7020 ) ( 60480 7020 )
  NEW M1 18 + SHAPE STRIPE ( 0 7560 ) ( 60480 7560 )
  NEW M1 18 + SHAPE STRIPE ( 0 8100 ) ( 60480 8100 )
  NEW M1 18 + SHAPE STRIPE ( 0 8640 ) ( 60480 8640 )
  NEW M1 18 + SHAPE STRIPE ( 0 9180 ) ( 60480 9180 )
  NEW M1 18 + SHAPE STRIPE ( 0 9720 ) ( 60480 9720 )
  NEW M1 18 + SHAPE STRIPE ( 0 10260 ) ( 60480 10260 )
  NEW M1 18 + SHAPE STRIPE ( 0 10800 ) ( 60480 10800 )
  NEW M1 18 + SHAPE STRIPE ( 0 11340 ) ( 60480 11340 )
  NEW M1 18 + SHAPE STRIPE ( 0 11880 ) ( 60480 11880 )
  NEW M1 18 + SHAPE STRIPE ( 0 12420 ) ( 60480 12420 )
  NEW M1 18 + SHAPE STRIPE ( 0 12960 ) ( 60480 12960 )
  NEW M1 18 + SHAPE STRIPE ( 0 13500 ) ( 60480 13500 )
  NEW M1 18 + SHAPE STRIPE ( 0 14040 ) ( 60480 14040 )
  NEW M1 18 + SHAPE STRIPE ( 0 14580 ) ( 60480 14580 )
  NEW M1 18 + SHAPE STRIPE ( 0 15120 ) ( 60480 15120 )
  NEW M1 18 + SHAPE STRIPE ( 0 15660 ) ( 60480 15660 )
  NEW M1 18 + SHAPE STRIPE ( 0 16200 ) ( 60480 16200 )
  NEW M1 18 + SHAPE STRIPE ( 0 16740 ) ( 60480 16740 )
  NEW M1 18 + SHAPE STRIPE ( 0 17280 ) ( 60480 17280 )
  NEW M1 18 + SHAPE STRIPE ( 0 17820 ) ( 60480 17820 )
  NEW M1 18 + SHAPE STRIPE ( 0 18360 ) ( 60480 18360 )
  NEW M1 18 + SHAPE STRIPE ( 0 18900 ) ( 60480 18900 )
  NEW M1 18 + SHAPE STRIPE ( 0 19440 ) ( 60480 19440 )
  NEW M1 18 + SHAPE STRIPE ( 0 19980 ) ( 60480 19980 )
  NEW M1 18 + SHAPE STRIPE ( 0 20520 ) ( 60480 20520 )
  NEW M1 18 + SHAPE STRIPE ( 0 21060 ) ( 60480 21060 )
  NEW M1 18 + SHAPE STRIPE ( 0 21600 ) ( 60480 21600 )
  NEW M1 18 + SHAPE STRIPE ( 0 22140 ) ( 60480 22140 )
  NEW M1 18 + SHAPE STRIPE ( 0 22680 ) ( 60480 22680 )
  NEW M1 18 + SHAPE STRIPE ( 0 23220 ) ( 60480 23220 )
  NEW M1 18 + SHAPE STRIPE ( 0 23760 ) ( 60480 23760 )
  NEW M1 18 + SHAPE STRIPE ( 0 24300 ) ( 60480 24300 )
  NEW M1 18 + SHAPE STRIPE ( 0 24840 ) ( 60480 24840 )
  NEW M1 18 + SHAPE STRIPE ( 0 25380 ) ( 60480 25380 )
  NEW M1 18 + SHAPE STRIPE ( 0 25920 ) ( 60480 25920 )
  NEW M1 18 + SHAPE STRIPE ( 0 26460 ) ( 60480 26460 )
  NEW M1 18 + SHAPE STRIPE ( 0 27000 ) ( 60480 27000 )
  NEW M1 18 + SHAPE STRIPE ( 0 27540 ) ( 60480 27540 )
  NEW M1 18 + SHAPE STRIPE ( 0 28080 ) ( 60480 28080 )
  NEW M1 18 + SHAPE STRIPE ( 0 28620 ) ( 60480 28620 )
  NEW M1 18 + SHAPE STRIPE ( 0 29160 ) ( 60480 29160 )
  NEW M1 18 + SHAPE STRIPE ( 0 29700 ) ( 60480 29700 )
  NEW M1 18 + SHAPE STRIPE ( 0 30240 ) ( 60480 30240 )
  NEW M1 18 + SHAPE STRIPE ( 0 30780 ) ( 60480 30780 )
  NEW M1 18 + SHAPE STRIPE ( 0 31320 ) ( 60480 31320 )
  NEW M1 18 + SHAPE STRIPE ( 0 31860 ) ( 60480 31860 )
  NEW M1 18 + SHAPE STRIPE ( 0 32400 ) ( 60480 32400 )
  NEW M1 18 + SHAPE STRIPE ( 0 32940 ) ( 60480 32940 )
  NEW M1 18 + SHAPE STRIPE ( 0 33480 ) ( 60480 33480 )
  NEW M1 18 + SHAPE STRIPE ( 0 34020 ) ( 60480 34020 )
  NEW M1 18 + SHAPE STRIPE ( 0 34560 ) ( 60480 34560 )
  NEW M1 18 + SHAPE STRIPE ( 0 35100 ) ( 60480 35100 )
  NEW M1 18 + SHAPE STRIPE ( 0 35640 ) ( 60480 35640 )
  NEW M1 18 + SHAPE STRIPE ( 0 36180 ) ( 60480 36180 )
  NEW M1 18 + SHAPE STRIPE ( 0 36720 ) ( 60480 36720 )
  NEW M1 18 + SHAPE STRIPE ( 0 37260 ) ( 60480 37260 )
  NEW M1 18 + SHAPE STRIPE ( 0 37800 ) ( 60480 37800 )
  NEW M1 18 + SHAPE STRIPE ( 0 38340 ) ( 60480 38340 )
  NEW M1 18 + SHAPE STRIPE ( 0 38880 ) ( 60480 38880 )
  NEW M1 18 + SHAPE STRIPE ( 0 39420 ) ( 60480 39420 )
  NEW M1 18 + SHAPE STRIPE ( 0 39960 ) ( 60480 39960 )
  NEW M1 18 + SHAPE STRIPE ( 0 40500 ) ( 60480 40500 )
  NEW M7 32 + SHAPE STRIPE ( 13264 0 ) ( 13264 40500 )
  ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M1 18 + SHAPE STRIPE ( 0 270 ) ( 60480 270 )
  NEW M1 18 + SHAPE STRIPE ( 0 810 ) ( 60480 810 )
  NEW M1 18 + SHAPE STRIPE ( 0 1350 ) ( 60480 1350 )
  NEW M1 18 + SHAPE STRIPE ( 0 1890 ) ( 60480 1890 )
  NEW M1 18 + SHAPE STRIPE ( 0 2430 ) ( 60480 2430 )
  NEW M1 18 + SHAPE STRIPE ( 0 2970 ) ( 60480 2970 )
  NEW M1 18 + SHAPE STRIPE ( 0 3510 ) ( 60480 3510 )
  NEW M1 18 + SHAPE STRIPE ( 0 4050 ) ( 60480 4050 )
  NEW M1 18 + SHAPE STRIPE ( 0 4590 ) ( 60480 4590 )
  NEW M1 18 + SHAPE STRIPE ( 0 5130 ) ( 60480 5130 )
  NEW M1 18 + SHAPE STRIPE ( 0 5670 ) ( 60480 5670 )
  NEW M1 18 + SHAPE STRIPE ( 0 6210 ) ( 60480 6210 )
  NEW M1 18 + SHAPE STRIPE ( 0 6750 ) ( 60480 6750 )
  NEW M1 18 + SHAPE STRIPE ( 0 7290 ) ( 60480 7290 )
  NEW M1 18 + SHAPE STRIPE ( 0 7830 ) ( 60480 7830 )
  NEW M1 18 + SHAPE STRIPE ( 0 8370 ) ( 60480 8370 )
  NEW M1 18 + SHAPE STRIPE ( 0 8910 ) ( 60480 8910 )
  NEW M1 18 + SHAPE STRIPE ( 0 9450 ) ( 60480 9450 )
  NEW M1 18 + SHAPE STRIPE ( 0 9990 ) ( 60480 9990 )
  NEW M1 18 + SHAPE STRIPE ( 0 10530 ) ( 60480 10530 )
  NEW M1 18 + SHAPE STRIPE ( 0 11070 ) ( 60480 11070 )
  NEW M1 18 + SHAPE STRIPE ( 0 11610 ) ( 60480 11610 )
  NEW M1 18 + SHAPE STRIPE ( 0 12150 ) ( 60480 12150 )
  NEW M1 18 + SHAPE STRIPE ( 0 12690 ) ( 60480 12690 )
  NEW M1 18 + SHAPE STRIPE ( 0 13230 ) ( 60480 13230 )
  NEW M1 18 + SHAPE STRIPE ( 0 13770 ) ( 60480 13770 )
  NEW M1 18 + SHAPE STRIPE ( 0 14310 ) ( 60480 14310 )
  NEW M1 18 + SHAPE STRIPE ( 0 14850 ) ( 60480 14850 )
  NEW M1 18 + SHAPE STRIPE ( 0 15390 ) ( 60480 15390 )
  NEW M1 18 + SHAPE STRIPE ( 0 15930 ) ( 60480 15930 )
  NEW M1 18 + SHAPE STRIPE ( 0 16470 ) ( 60480 16470 )
  NEW M1 18 + SHAPE STRIPE ( 0 17010 ) ( 60480 17010 )
  NEW M1 18 + SHAPE STRIPE ( 0 17550 ) ( 60480 17550 )
  NEW M1 18 + SHAPE STRIPE ( 0 18090 ) ( 60480 18090 )
  NEW M1 18 + SHAPE STRIPE ( 0 18630 ) ( 60480 18630 )
  NEW M1 18 + SHAPE STRIPE ( 0 19170 ) ( 60480 19170 )
  NEW M1 18 + SHAPE STRIPE ( 0 19710 ) ( 60480 19710 )
  NEW M1 18 + SHAPE STRIPE ( 0 20250 ) ( 60480 20250 )
  NEW M1 18 + SHAPE STRIPE ( 0 20790 ) ( 60480 20790 )
  NEW M1 18 + SHAPE STRIPE ( 0 21330 ) ( 60480 21330 )
  NEW M1 18 + SHAPE STRIPE ( 0 21870 ) ( 60480 21870 )
  NEW M1 18 + SHAPE STRIPE ( 0 22410 ) ( 60480 22410 )
  NEW M1 18 + SHAPE STRIPE ( 0 22950 ) ( 60480 22950 )
  NEW M1 18 + SHAPE STRIPE ( 0 23490 ) ( 60480 23490 )
  NEW M1 18 + SHAPE STRIPE ( 0 24030 ) ( 60480 24030 )
  NEW M1 18 + SHAPE STRIPE ( 0 24570 ) ( 60480 24570 )
  NEW M1 18 + SHAPE STRIPE ( 0 25110 ) ( 60480 25110 )
  NEW M1 18 + SHAPE STRIPE ( 0 25650 ) ( 60480 25650 )
  NEW M1 18 + SHAPE STRIPE ( 0 26190 ) ( 60480 26190 )
  NEW M1 18 + SHAPE STRIPE ( 0 26730 ) ( 60480 26730 )
  NEW M1 18 + SHAPE STRIPE ( 0 27270 ) ( 60480 27270 )
  NEW M1 18 + SHAPE STRIPE ( 0 27810 ) ( 60480 27810 )
  NEW M1 18 + SHAPE STRIPE ( 0 28350 ) ( 60480 28350 )
  NEW M1 18 + SHAPE STRIPE ( 0 28890 ) ( 60480 28890 )
  NEW M1 18 + SHAPE STRIPE ( 0 29430 ) ( 60480 29430 )
  NEW M1 18 + SHAPE STRIPE ( 0 29970 ) ( 60480 29970 )
  NEW M1 18 + SHAPE STRIPE ( 0 30510 ) ( 60480 30510 )
  NEW M1 18 + SHAPE STRIPE ( 0 31050 ) ( 60480 31050 )
  NEW M1 18 + SHAPE STRIPE ( 0 31590 ) ( 60480 31590 )
  NEW M1 18 + SHAPE STRIPE ( 0 32130 ) ( 60480 32130 )
  NEW M1 18 + SHAPE STRIPE ( 0 32670 ) ( 60480 32670 )
  NEW M1 18 + SHAPE STRIPE ( 0 33210 ) ( 60480 33210 )
  NEW M1 18 + SHAPE STRIPE ( 0 33750 ) ( 60480 33750 )
  NEW M1 18 + SHAPE STRIPE ( 0 34290 ) ( 60480 34290 )
  NEW M1 18 + SHAPE STRIPE ( 0 34830 ) ( 60480 34830 )
  NEW M1 18 + SHAPE STRIPE ( 0 35370 ) ( 60480 35370 )
  NEW M1 18 + SHAPE STRIPE ( 0 35910 ) ( 60480 35910 )
  NEW M1 18 + SHAPE STRIPE ( 0 36450 ) ( 60480 36450 )
  NEW M1 18 + SHAPE STRIPE ( 0 36990 ) ( 60480 36990 )
  NEW M1 18 + SHAPE STRIPE ( 0 37530 ) ( 60480 37530 )
  NEW M1 18 + SHAPE STRIPE ( 0 38070 ) ( 60480 38070 )
  NEW M1 18 + SHAPE STRIPE ( 0 38610 ) ( 60480 38610 )
  NEW M1 18 + SHAPE STRIPE ( 0 39150 ) ( 60480 39150 )
  NEW M1 18 + SHAPE STRIPE ( 0 39690 ) ( 60480 39690 )
  NEW M1 18 + SHAPE STRIPE ( 0 40230 ) ( 60480 40230 )
  ;
END SPECIALNETS
NETS 5 ;
- clk ( PIN clk ) ( buffer_0 A )
  + USE CLOCK
  + ROUTED M4 ( 50 2172 ) ( 300 2172 )
  NEW M4 ( 300 2172 ) VIA45
  NEW M5 ( 300 2172 ) VIA56
  NEW M6 ( 300 2172 ) ( 20016 2172 )
  NEW M5 ( 20016 2172 ) VIA56
  NEW M1 ( 20016 2295 ) VIA12
  NEW M2 ( 20016 2295 ) VIA23
  NEW M3 ( 20016 2295 ) VIA34
  NEW M4 ( 20016 2295 ) VIA45
  NEW M5 ( 20016 2172 ) ( 20016 2295 )
  ;
- clock_trunk ( buffer_0 Y ) ( u_bank0 clk ) ( u_bank1 clk ) ( u_bank2 clk )
  + USE CLOCK
  + ROUTED M1 ( 20328 2295 ) VIA12
  NEW M2 ( 20328 2295 ) VIA23
  NEW M3 ( 20328 2295 ) VIA34
  NEW M4 ( 20328 2295 ) VIA45
  NEW M5 ( 20328 2295 ) VIA56
  NEW M6 ( 20112 2295 ) ( 20328 2295 )
  NEW M6 ( 20112 2295 ) VIA67
  NEW M7 ( 20112 2295 ) ( 20112 22836 )
  NEW M6 ( 20112 20652 ) VIA67
  NEW M6 ( 19390 20652 ) ( 20112 20652 )
  NEW M4 ( 19390 20652 ) VIA45
  NEW M5 ( 19390 20652 ) VIA56
  NEW M6 ( 20112 20652 ) VIA67
  NEW M6 ( 20112 20652 ) ( 21650 20652 )
  NEW M4 ( 21650 20652 ) VIA45
  NEW M5 ( 21650 20652 ) VIA56
  NEW M6 ( 20112 22836 ) VIA67
  NEW M6 ( 20112 22836 ) ( 58270 22836 )
  NEW M4 ( 58270 22836 ) VIA45
  NEW M5 ( 58270 22836 ) VIA56
  ;
- rp_clk ( PIN rp_clk ) ( gate_0 CLK )
  + USE CLOCK
  + ROUTED M4 ( 50 1212 ) ( 300 1212 )
  NEW M4 ( 300 1212 ) VIA45
  NEW M5 ( 300 1212 ) VIA56
  NEW M6 ( 300 1212 ) ( 4752 1212 )
  NEW M2 ( 4752 1233 ) VIA23
  NEW M3 ( 4752 1233 ) VIA34
  NEW M4 ( 4752 1233 ) VIA45
  NEW M5 ( 4752 1233 ) VIA56
  ;
- rp_gated ( gate_0 GCLK ) ( flop_0 CLK )
  + USE CLOCK
  + ROUTED M1 ( 5265 1215 ) VIA12
  NEW M2 ( 5265 1215 ) ( 6588 1215 )
  NEW M1 ( 6588 1215 ) VIA12
  ;
- bus_0 ( flop_0 QN )
  + ROUTED M1 ( 7767 1215 ) VIA12
  NEW M2 ( 7767 1215 ) VIA23
  NEW M3 ( 7767 1215 ) VIA34
  NEW M4 ( 7767 1215 ) VIA45
  NEW M5 ( 7767 1215 ) VIA56
  NEW M6 ( 7767 1215 ) ( 12816 1215 )
  NEW M6 ( 12816 1215 ) VIA67
  NEW M7 ( 12816 1215 ) ( 12816 36000 )
  ;
END NETS
END DESIGN
