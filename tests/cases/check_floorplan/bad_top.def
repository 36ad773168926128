# Hand-written bad input for scripts/check_floorplan.py, a top level that breaks its floorplan and scan plan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aksu_luf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 310176 380000 ) ;
ROW ROW_0 asap7sc7p5t 140000 40000 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 100000 240000 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 170000 60000 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 160000 20000 N DO 100 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via6_7_bad + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 48 48  + ENCLOSURE 11 0 16 11  + ROWCOL 1 7  ;
END VIAS
COMPONENTS 25 ;
    - u_bank0 lu_bank + FIXED ( 0 249860 ) N ;
    - u_bank1 lu_bank + FIXED ( 180090 249860 ) N ;
    - u_bank2 lu_bank + FIXED ( 5000 100000 ) FS ;
    - u_bank3 lu_bank + FIXED ( 180090 0 ) S ;
    - u_buffers.g_buffer\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 135086 296000 ) FN ;
    - u_buffers.g_buffer\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 135086 110000 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 140000 40000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 141620 40000 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 143240 40000 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 144860 40000 ) N ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 146480 40000 ) N ;
    - f5 SDFHx1_ASAP7_75t_R + PLACED ( 148100 40000 ) N ;
    - f_off SDFHx1_ASAP7_75t_R + PLACED ( 149720 40000 ) N ;
    - l0 DLLx1_ASAP7_75t_R + PLACED ( 151340 40000 ) N ;
    - l2 DLLx1_ASAP7_75t_R + PLACED ( 152420 40000 ) N ;
    - l3 DLLx1_ASAP7_75t_R + PLACED ( 153500 40000 ) N ;
    - l5 DLLx1_ASAP7_75t_R + PLACED ( 154580 40000 ) N ;
    - b0 BUFx2_ASAP7_75t_R + PLACED ( 155660 40000 ) N ;
    - u_core_reset.u_sync.stage1$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 156200 40000 ) N ;
    - p0 DFFHQNx1_ASAP7_75t_R + PLACED ( 157820 40000 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 159440 40000 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 100000 240000 ) N ;
    - tap2 TAPCELL_ASAP7_75t_R + PLACED ( 160000 20000 ) N ;
    - b_inside BUFx2_ASAP7_75t_R + PLACED ( 185000 60000 ) N ;
    - tap3 TAPCELL_ASAP7_75t_R + PLACED ( 170000 60000 ) N ;
END COMPONENTS
PINS 34 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -190000 ) ( 272 190000 )
        + FIXED ( 300000 190000 ) N ;
    - ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 240000 ) N ;
    - ld_ready + NET ld_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 240480 ) N ;
    - ld_data[0] + NET ld_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 241040 ) N ;
    - ul_valid + NET ul_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 100016 ) N ;
    - ul_ready + NET ul_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60012 42 ) N ;
    - opnd_in[0] + NET opnd_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150012 379958 ) N ;
    - opnd_in[1] + NET opnd_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 60016 379965 ) N ;
    - opnd_out[0] + NET opnd_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150012 42 ) N ;
    - opnd_out[1] + NET opnd_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 310134 200016 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 310134 140016 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 310141 141016 ) N ;
    - axil_clk + NET axil_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 310134 142016 ) N ;
    - axil_rst_n + NET axil_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 310141 143016 ) N ;
    - axil_irq + NET axil_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -80 -80 ) ( 80 80 )
        + FIXED ( 310096 150000 ) N ;
    - axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 245040 ) N ;
    - axil_bready + NET axil_bready + DIRECTION INPUT + USE SIGNAL ;
    - debug_state + NET debug_state + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 310134 146016 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 310134 144016 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 310141 300016 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 310134 160016 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 310141 161016 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 310134 162016 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 310141 163016 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 310134 164016 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 310141 165016 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 310134 170016 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 310141 171016 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 310134 172016 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 310141 173016 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 310134 174016 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 310141 175016 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 310134 176016 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 140000 40000 ) ( 167000 40000 )
      NEW M7 544 + SHAPE STRIPE ( 150000 0 ) ( 150000 380000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 100000 ) ( 310176 100000 )
      NEW M4 288 + SHAPE STRIPE ( 0 245000 ) ( 120000 245000 )
      NEW M6 0 + SHAPE STRIPE ( 250000 200000 ) via6_7_bad DO 3 BY 1 STEP 1000 0 ;
END SPECIALNETS
NETS 26 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) ( f_off CLK )
      ( l0 CLK ) ( l2 CLK ) ( l5 CLK ) ( u_bank0 clk ) ( u_bank1 clk ) ( u_bank2 clk ) ( u_bank3 clk )
      ( u_core_reset.u_sync.stage1$_DFF_P_ CLK ) ( p0 CLK ) + USE SIGNAL ;
    - axil_clk ( PIN axil_clk ) ( l3 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - n_f0 ( f0 QN ) ( l0 D ) + USE SIGNAL ;
    - n_l0 ( l0 Q ) ( u_bank0 scan_in[0] ) + USE SIGNAL ;
    - n_b0 ( u_bank0 scan_out[0] ) ( b0 A ) + USE SIGNAL ;
    - scan_out[0] ( b0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f1 SI ) + USE SIGNAL ;
    - n_f1 ( f1 QN ) ( u_bank0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_bank0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f2 SI ) + USE SIGNAL ;
    - n_f2 ( f2 QN ) ( l2 D ) + USE SIGNAL ;
    - n_l2 ( l2 Q ) ( u_bank1 scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f3 SI ) + USE SIGNAL ;
    - n_f3 ( f3 QN ) ( l3 D ) + USE SIGNAL ;
    - n_l3 ( l3 Q ) ( u_bank0 scan_in[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( f4 SI ) + USE SIGNAL ;
    - scan_out[4] ( f4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( f5 SI ) + USE SIGNAL ;
    - n_f5 ( f5 QN ) ( l5 D ) + USE SIGNAL ;
    - n_l5 ( l5 Q ) ( u_bank1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[6] ( u_bank1 scan_out[1] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - n_p0 ( u_core_reset.u_sync.stage1$_DFF_P_ QN ) ( p0 D ) + USE SIGNAL ;
    - debug_state ( p0 QN ) ( PIN debug_state ) + USE SIGNAL
      + ROUTED M9 ( 300000 146016 ) ( 310134 146016 ) ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ( f4 SE ) ( f5 SE ) ( f_off SE )
      ( u_bank0 scan_en ) ( u_bank1 scan_en ) ( u_bank2 scan_en ) ( u_bank3 scan_en ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_bank0 test_mode ) ( u_bank1 test_mode ) ( u_bank2 test_mode ) ( u_bank3 test_mode ) + USE SIGNAL ;
END NETS
END DESIGN
