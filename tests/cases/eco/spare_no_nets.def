VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 11 ;
    - spare_0_tie_low_0 TIELOx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - spare_0_tie_high_0 TIEHIx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - spare_0_sdfh_0 SDFHx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - spare_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1404 1350 ) FS ;
    - spare_1_tie_low_0 TIELOx1_ASAP7_75t_R + PLACED ( 12080 1080 ) N ;
    - spare_1_tie_high_0 TIEHIx1_ASAP7_75t_R + PLACED ( 12296 1080 ) N ;
    - spare_1_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 12512 1080 ) N ;
    - spare_1_inv_0 INVx1_ASAP7_75t_R + PLACED ( 12080 1350 ) FS ;
    - spare_1_inv_1 INVx1_ASAP7_75t_R + PLACED ( 12296 1350 ) FS ;
    - u_core.count\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
END DESIGN
