VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5700 4560 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 105 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 105 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 105 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 105 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 105 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 105 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 105 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 105 BY 1 STEP 54 0 ;
TRACKS Y 18 DO 126 STEP 36 LAYER M2 ;
TRACKS X 18 DO 158 STEP 36 LAYER M3 ;
TRACKS Y 24 DO 95 STEP 48 LAYER M4 ;
TRACKS X 24 DO 118 STEP 48 LAYER M5 ;
TRACKS Y 32 DO 71 STEP 64 LAYER M6 ;
TRACKS X 32 DO 89 STEP 64 LAYER M7 ;
VIAS 1 ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 1 ;
    - g_tile\[0\].u_tile trf_tile + FIXED ( 0 2280 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 5700 0 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 5700 270 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 5700 540 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 5700 810 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 5700 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 5700 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 1620 ) ( 5700 1620 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 1890 ) ( 5700 1890 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 2160 ) ( 5700 2160 )
      NEW M5 120 + SHAPE STRIPE ( 2700 0 ) ( 2700 2280 )
      NEW M4 0 + SHAPE STRIPE ( 2700 540 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 2700 1080 ) VIA45_1_2_58_58 ;
END SPECIALNETS
NETS 2 ;
    - net_a ( g_tile\[0\].u_tile ld_data[0] ) + USE SIGNAL ;
    - net_b ( g_tile\[0\].u_tile ld_data[1] ) + USE SIGNAL ;
END NETS
END DESIGN
