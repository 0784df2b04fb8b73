VERSION 5.8 ;
DESIGN vt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- u1 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u2 INVx1_ASAP7_75t_L + PLACED ( 216 0 ) N ;
- u3 NAND2xp5_ASAP7_75t_L + PLACED ( 432 0 ) N ;
- u4 NOR2xp33_ASAP7_75t_L + PLACED ( 864 0 ) N ;
- u5 BUFx2_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
- u6 AND2x2_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- u7 OR2x2_ASAP7_75t_L + PLACED ( 540 270 ) FS ;
- u8 INVx1_ASAP7_75t_SL + PLACED ( 1080 270 ) FS ;
- u9 BUFx2_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
- u10 AND2x2_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
- tap1 TAPCELL_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
- fill1 FILLER_ASAP7_75t_SL + PLACED ( 216 810 ) FS ;
END COMPONENTS
END DESIGN
