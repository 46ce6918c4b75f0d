# Bad input for the SLVT share check: 4 of the 10 logic cells are SLVT (40%).
# Counted with the two taps it would read 33%, which is why taps are left out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_macro fakeram_256x64 + FIXED ( 5000 5000 ) N ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 3500 0 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1000 270 ) FS ;
    - u_xor_0 XOR2x2_ASAP7_75t_SL + PLACED ( 2000 270 ) FS ;
    - u_xor_1 XOR2x2_ASAP7_75t_SL + PLACED ( 3000 270 ) FS ;
    - u_ao_0 AO21x1_ASAP7_75t_SL + PLACED ( 4000 270 ) FS ;
    - u_buf_1 BUFx4f_ASAP7_75t_SL + PLACED ( 4500 270 ) FS ;
END COMPONENTS
END DESIGN
