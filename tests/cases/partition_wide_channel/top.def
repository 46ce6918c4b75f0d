VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fernbird_ctc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 330000 ) ;
COMPONENTS 5 ;
    - g_bank\[0\].u_bank ctc_bank + FIXED ( 4000 206000 ) N ;
    - g_bank\[1\].u_bank ctc_bank + FIXED ( 204000 206000 ) N ;
    - g_bank\[2\].u_bank ctc_bank + FIXED ( 4000 4000 ) FS ;
    - g_bank\[3\].u_bank ctc_bank + FIXED ( 186000 4000 ) FS ;
    - spine_drive INVx1_ASAP7_75t_R + PLACED ( 300000 165000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -24 0 ) ( 24 500 ) + PLACED ( 300000 329500 ) N ;
    - lookup0_valid + NET lookup0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -24 ) ( 500 24 ) + PLACED ( 599500 165000 ) N ;
    - ft_out_valid + NET ft_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -24 ) ( 500 24 ) + PLACED ( 599500 170000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - lookup0_valid ( PIN lookup0_valid ) ;
    - ft_out_valid ( PIN ft_out_valid ) ;
END NETS
END DESIGN
