VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 100000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2757 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 52380 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 97200 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - g_mem[0].u_macro fakeram_256x64 + FIXED ( 5000 10000 ) N ;
    - g_mem[1].u_macro fakeram_256x64 + FIXED ( 29720 10000 ) N ;
    - g_mem[2].u_macro fakeram_256x64 + FIXED ( 54440 10000 ) N ;
    - g_mem[3].u_macro fakeram_256x64 + FIXED ( 79160 10000 ) N ;
    - g_mem[4].u_macro fakeram_256x64 + FIXED ( 5000 55000 ) N ;
    - g_mem[5].u_macro fakeram_256x64 + FIXED ( 29720 55000 ) N ;
    - g_mem[6].u_macro fakeram_256x64 + FIXED ( 54440 55000 ) N ;
    - g_mem[7].u_macro fakeram_256x64 + FIXED ( 79160 55000 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 110000 540 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 112000 540 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 114000 540 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 116000 540 ) N ;
    - p0 DFFHQNx1_ASAP7_75t_R + PLACED ( 118000 540 ) N ;
    - b0 BUFx2_ASAP7_75t_R + PLACED ( 120000 540 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 122000 540 ) N ;
    - b1 BUFx2_ASAP7_75t_R + PLACED ( 20000 52380 ) N ;
END COMPONENTS
PINS 14 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 75000 99976 ) S ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 149976 60000 ) W ;
    - cmd_op[0] + NET cmd_op[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 149976 5500 ) W ;
    - xout_valid + NET xout_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 149976 6000 ) W ;
    - xin_data[0] + NET xin_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 -12 ) ( 24 12 )
        + FIXED ( 149976 5000 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 149976 6500 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 149976 8000 ) W ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 149976 8200 ) W ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 149976 8400 ) W ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 149976 8600 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 149976 9000 ) W ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 149976 9200 ) W ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + FIXED ( 149976 9400 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -50000 ) ( 60 50000 )
        + FIXED ( 140000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 149460 * )
      NEW M7 288 + SHAPE STRIPE ( 540 20000 ) ( 149460 * ) ;
END SPECIALNETS
NETS 10 ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
    - n0 ( f0 QN ) ( b0 A ) ;
    - n1 ( b0 Y ) ( f1 SI ) ;
    - scan_out[0] ( f1 QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) ;
    - n2 ( f2 QN ) ( p0 D ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( f3 SI ) ;
    - scan_out[3] ( f3 QN ) ( PIN scan_out[3] ) ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( p0 CLK ) ;
END NETS
END DESIGN
