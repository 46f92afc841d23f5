VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stq_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8100 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 200 BY 1 STEP 54 0 ;
TRACKS X 12 DO 225 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 127 STEP 64 LAYER M6 ;
TRACKS X 16 DO 169 STEP 64 LAYER M7 ;
COMPONENTS 12 ;
- decap_0 DECAPx1_ASAP7_75t_L + PLACED ( 864 1080 ) N ;
- flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- fill_1 FILLERxp5_ASAP7_75t_L + PLACED ( 2106 1620 ) N ;
- gate_0 ICGx1_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
- fill_2 FILLER_ASAP7_75t_L + PLACED ( 3132 1620 ) N ;
- logic_0 AOI22xp5_ASAP7_75t_L + PLACED ( 3294 1620 ) N ;
- buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
- flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 4320 3780 ) N ;
- buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 6480 3240 ) N ;
- flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 7020 3240 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) N ;
- inverter_0 INVx1_ASAP7_75t_L + PLACED ( 2430 1080 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -50 -12 ) ( 50 12 ) + PLACED ( 50 2172 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -50 -12 ) ( 50 12 ) + PLACED ( 50 5004 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE STRIPE ( 0 0 ) ( 10800 0 )
  NEW M1 18 + SHAPE STRIPE ( 0 540 ) ( 10800 540 )
  NEW M1 18 + SHAPE STRIPE ( 0 1080 ) ( 10800 1080 )
  NEW M1 18 + SHAPE STRIPE ( 0 1620 ) ( 10800 1620 )
  NEW M1 18 + SHAPE STRIPE ( 0 2160 ) ( 10800 2160 )
  NEW M1 18 + SHAPE STRIPE ( 0 2700 ) ( 10800 2700 )
  NEW M1 18 + SHAPE STRIPE ( 0 3240 ) ( 10800 3240 )
  NEW M1 18 + SHAPE STRIPE ( 0 3780 ) ( 10800 3780 )
  NEW M1 18 + SHAPE STRIPE ( 0 4320 ) ( 10800 4320 )
  NEW M1 18 + SHAPE STRIPE ( 0 4860 ) ( 10800 4860 )
  NEW M1 18 + SHAPE STRIPE ( 0 5400 ) ( 10800 5400 )
  NEW M1 18 + SHAPE STRIPE ( 0 5940 ) ( 10800 5940 )
  NEW M1 18 + SHAPE STRIPE ( 0 6480 ) ( 10800 6480 )
  NEW M1 18 + SHAPE STRIPE ( 0 7020 ) ( 10800 7020 )
  NEW M1 18 + SHAPE STRIPE ( 0 7560 ) ( 10800 7560 )
  NEW M1 18 + SHAPE STRIPE ( 0 8100 ) ( 10800 8100 )
  NEW M6 32 + SHAPE STRIPE ( 0 1936 ) ( 10800 1936 )
  ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M1 18 + SHAPE STRIPE ( 0 270 ) ( 10800 270 )
  NEW M1 18 + SHAPE STRIPE ( 0 810 ) ( 10800 810 )
  NEW M1 18 + SHAPE STRIPE ( 0 1350 ) ( 10800 1350 )
  NEW M1 18 + SHAPE STRIPE ( 0 1890 ) ( 10800 1890 )
  NEW M1 18 + SHAPE STRIPE ( 0 2430 ) ( 10800 2430 )
  NEW M1 18 + SHAPE STRIPE ( 0 2970 ) ( 10800 2970 )
  NEW M1 18 + SHAPE STRIPE ( 0 3510 ) ( 10800 3510 )
  NEW M1 18 + SHAPE STRIPE ( 0 4050 ) ( 10800 4050 )
  NEW M1 18 + SHAPE STRIPE ( 0 4590 ) ( 10800 4590 )
  NEW M1 18 + SHAPE STRIPE ( 0 5130 ) ( 10800 5130 )
  NEW M1 18 + SHAPE STRIPE ( 0 5670 ) ( 10800 5670 )
  NEW M1 18 + SHAPE STRIPE ( 0 6210 ) ( 10800 6210 )
  NEW M1 18 + SHAPE STRIPE ( 0 6750 ) ( 10800 6750 )
  NEW M1 18 + SHAPE STRIPE ( 0 7290 ) ( 10800 7290 )
  NEW M1 18 + SHAPE STRIPE ( 0 7830 ) ( 10800 7830 )
  NEW M6 32 + SHAPE STRIPE ( 0 2000 ) ( 10800 2000 )
  ;
END SPECIALNETS
NETS 6 ;
- clk ( PIN clk ) ( buffer_0 A )
  + USE CLOCK
  + ROUTED M4 ( 50 2172 ) ( 300 2172 )
  NEW M4 ( 300 2172 ) VIA45
  NEW M5 ( 300 2172 ) ( 300 2256 )
  NEW M5 ( 300 2256 ) VIA56
  NEW M6 ( 300 2256 ) ( 5436 2256 )
  NEW M5 ( 5436 2256 ) VIA56
  NEW M5 ( 5436 2256 ) ( 5436 2295 )
  NEW M1 ( 5436 2295 ) VIA12
  NEW M2 ( 5436 2295 ) VIA23
  NEW M3 ( 5436 2295 ) VIA34
  NEW M4 ( 5436 2295 ) VIA45
  ;
- clock_trunk ( buffer_0 Y ) ( gate_0 CLK ) ( buffer_1 A )
  + USE CLOCK
  + ROUTED M1 ( 5748 2320 ) VIA12
  NEW M2 ( 5748 2320 ) VIA23
  NEW M3 ( 5748 2320 ) VIA34
  NEW M4 ( 5748 2320 ) VIA45
  NEW M5 ( 5748 2320 ) VIA56
  NEW M6 ( 2604 2320 ) ( 6492 2320 )
  NEW M5 ( 2604 2320 ) VIA56
  NEW M5 ( 2604 2320 ) ( 2604 1773 )
  NEW M2 ( 2604 1773 ) VIA23
  NEW M3 ( 2604 1773 ) VIA34
  NEW M4 ( 2604 1773 ) VIA45
  NEW M5 ( 6492 2320 ) VIA56
  NEW M5 ( 6492 2320 ) ( 6492 3375 )
  NEW M1 ( 6492 3375 ) VIA12
  NEW M2 ( 6492 3375 ) VIA23
  NEW M3 ( 6492 3375 ) VIA34
  NEW M4 ( 6492 3375 ) VIA45
  ;
- gated_clock ( gate_0 GCLK ) ( flop_0 CLK ) ( flop_1 CLK )
  + USE CLOCK
  + ROUTED M1 ( 3105 1755 ) VIA12
  NEW M2 ( 1188 1755 ) ( 3105 1755 )
  NEW M1 ( 1188 1290 ) VIA12
  NEW M2 ( 1188 1290 ) ( 1188 3990 )
  NEW M2 ( 1188 3990 ) ( 4428 3990 )
  NEW M1 ( 4428 3990 ) VIA12
  ;
- leaf_clock ( buffer_1 Y ) ( flop_2 CLK )
  + USE CLOCK
  + ROUTED M1 ( 6723 3450 ) VIA12
  NEW M2 ( 6723 3450 ) ( 7128 3450 )
  NEW M1 ( 7128 3450 ) VIA12
  ;
- data_0 ( flop_0 QN ) ( logic_0 A1 )
  + ROUTED M1 ( 2403 1215 ) VIA12
  NEW M2 ( 2403 1215 ) VIA23
  NEW M3 ( 2403 1215 ) VIA34
  NEW M4 ( 2403 1215 ) VIA45
  NEW M5 ( 2403 1215 ) ( 2403 2576 )
  NEW M5 ( 2403 2576 ) VIA56
  NEW M6 ( 2403 2576 ) ( 3324 2576 )
  NEW M5 ( 3324 2576 ) VIA56
  NEW M5 ( 3324 2576 ) ( 3324 1755 )
  NEW M1 ( 3324 1755 ) VIA12
  NEW M2 ( 3324 1755 ) VIA23
  NEW M3 ( 3324 1755 ) VIA34
  NEW M4 ( 3324 1755 ) VIA45
  ;
- scan_en ( PIN scan_en ) ( flop_0 SE ) ( gate_0 SE )
  + ROUTED M4 ( 50 5004 ) ( 1500 5004 )
  NEW M3 ( 1500 5004 ) VIA34
  NEW M3 ( 1500 5004 ) ( 1500 1125 )
  NEW M2 ( 1500 1125 ) VIA23
  ;
END NETS
END DESIGN
