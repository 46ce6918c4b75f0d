VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fernbird_ctc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 60000 ) ;
COMPONENTS 4 ;
    - g_bank\[0\].u_bank ctc_bank + FIXED ( 4000 36000 ) N ;
    - g_bank\[1\].u_bank ctc_bank + FIXED ( 4000 4000 ) FS ;
    - block_clock_driver_0 BUFx12_ASAP7_75t_SL + PLACED ( 40000 30000 ) N ;
    - u_spine_reg SDFHx1_ASAP7_75t_R + PLACED ( 50000 28000 ) N ;
END COMPONENTS
NETS 1 ;
    - clk_bank0 ( block_clock_driver_0 Y ) ( g_bank\[0\].u_bank clk ) + USE CLOCK ;
END NETS
END DESIGN
