VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN over_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_update.acc\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_update.acc\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - u_update.acc\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4860 540 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_SL + PLACED ( 7020 540 ) N ;
    - _102_ INVx1_ASAP7_75t_SL + PLACED ( 7560 540 ) N ;
    - _103_ AO21x1_ASAP7_75t_SL + PLACED ( 8100 540 ) N ;
    - _104_ INVx1_ASAP7_75t_L + PLACED ( 8640 540 ) N ;
    - _105_ INVx1_ASAP7_75t_L + PLACED ( 9180 540 ) N ;
    - _106_ INVx1_ASAP7_75t_R + PLACED ( 9720 540 ) N ;
    - _107_ INVx1_ASAP7_75t_R + PLACED ( 10260 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 10800 540 ) N ;
END COMPONENTS
END DESIGN
