VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 200000 ) ( 208000 200000 ) ( 208000 110000 ) ( 320000 110000 ) ( 320000 0 ) ;
COMPONENTS 5 ;
    - u_chan_state/u_bank/u_macro fakeram7_256x256 + FIXED ( 2000 112000 ) N ;
    - u_capture/valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 150012 50220 ) N ;
    - u_capture/valid_n INVx1_ASAP7_75t_R + PLACED ( 151200 50220 ) N ;
    - u_output/ch_valid_buf BUFx2_ASAP7_75t_R + PLACED ( 10044 50220 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 50220 ) N ;
END COMPONENTS
END DESIGN
