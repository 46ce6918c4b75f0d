VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3294 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 118260 FS DO 3294 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - lookup_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
    - lookup_drive INVx1_ASAP7_75t_SL + PLACED ( 42000 1080 ) N ;
    - verdict_drive INVx1_ASAP7_75t_SL + PLACED ( 60000 118260 ) FS ;
    - clock_drive BUFx2_ASAP7_75t_R + PLACED ( 90000 1080 ) N ;
END COMPONENTS
END DESIGN
