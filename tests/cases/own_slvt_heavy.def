# Layout with too many SLVT cells: three of four instances are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN own_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_first INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_second INVx1_ASAP7_75t_SL + PLACED ( 1404 1080 ) N ;
    - u_third NAND2x1_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - u_fourth INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
END COMPONENTS
END DESIGN
