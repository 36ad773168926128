VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN good_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 9 ;
    - u_bank0 lu_bank + FIXED ( 0 20010 ) N ;
    - u_bank1 lu_bank + FIXED ( 36000 20010 ) FN ;
    - u_bank2 lu_bank + FIXED ( 0 12 ) FS ;
    - u_bank3 lu_bank + FIXED ( 36000 12 ) S ;
    - u_buffers.g_buffer\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 25002 27000 ) FN ;
    - u_buffers.g_buffer\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 25002 0 ) FN ;
    - u_sequencer.held\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 24300 18090 ) N ;
    - _201_ NAND2xp5_ASAP7_75t_R + PLACED ( 25380 18090 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 24030 18090 ) N ;
END COMPONENTS
END DESIGN
