VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 4 ;
    - clkbuf_leaf_0_clk BUFx8_ASAP7_75t_SL + PLACED ( 10000 10000 ) N ;
    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - u_logic AO32x1_ASAP7_75t_R + PLACED ( 20000 5000 ) FS ;
    - FILLER_0_1 DECAPx4_ASAP7_75t_R + PLACED ( 25000 15000 ) N ;
END COMPONENTS
NETS 2 ;
    - clk_leaf ( clkbuf_leaf_0_clk Y ) ( u_reg CLK ) + USE CLOCK
      + ROUTED M2 ( 10100 10100 ) ( 12100 * ) ;
    - d ( u_logic Y ) ( u_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
