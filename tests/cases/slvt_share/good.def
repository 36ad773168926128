VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN good_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 540 2700 ) N ;
    - u_update.acc\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_update.acc\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_SL + PLACED ( 4860 540 ) N ;
    - _102_ INVx1_ASAP7_75t_SL + PLACED ( 5400 540 ) N ;
    - u_candidate.best\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5940 540 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_L + PLACED ( 8100 540 ) N ;
    - pivot_word\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 8640 540 ) N ;
    - output_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 11340 540 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 11448 540 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 11556 540 ) N ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 11664 540 ) N ;
END COMPONENTS
PINS 2 ;
    - xin + NET xin + DIRECTION INPUT + USE SIGNAL ;
    - xout + NET xout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - xin ( PIN xin ) ( _102_ A ) ( rebuffer7 A ) + USE SIGNAL ;
    - n1 ( _102_ Y ) ( _101_ A ) + USE SIGNAL ;
    - n2 ( _101_ Y ) ( u_update.acc\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n3 ( rebuffer7 Y ) ( u_candidate.best\[0\]$_DFF_P_ D ) ( pivot_word\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - xout ( output_buffer3 Y ) ( PIN xout ) + USE SIGNAL ;
END NETS
END DESIGN
