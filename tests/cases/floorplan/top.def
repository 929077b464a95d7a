VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpk_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 103248 65340 ) ;
ROW ROW_STRIP core 1080 56430 N DO 1872 BY 29 STEP 54 270 ;
ROW ROW_COLUMN core 1080 1080 N DO 102 BY 205 STEP 54 270 ;
ROW ROW_CHANNEL core 7128 27540 N DO 1760 BY 8 STEP 54 270 ;
COMPONENTS 27 ;
    - u_slice0 fpk_slice + FIXED ( 7128 30080 ) N ;
    - u_slice1 fpk_slice + FIXED ( 32128 30080 ) N ;
    - u_slice2 fpk_slice + FIXED ( 57128 30080 ) N ;
    - u_slice3 fpk_slice + FIXED ( 82128 30080 ) N ;
    - u_slice4 fpk_slice + FIXED ( 7128 1080 ) N ;
    - u_slice5 fpk_slice + FIXED ( 32128 1080 ) N ;
    - u_slice6 fpk_slice + FIXED ( 57128 1080 ) N ;
    - u_slice7 fpk_slice + FIXED ( 82128 1080 ) N ;
    - head_0 SDFHx1 + PLACED ( 1080 56430 ) N ;
    - head_1 SDFHx1 + PLACED ( 3780 56430 ) N ;
    - head_2 SDFHx1 + PLACED ( 6480 56430 ) N ;
    - head_3 SDFHx1 + PLACED ( 9180 56430 ) N ;
    - head_4 SDFHx1 + PLACED ( 11880 56430 ) N ;
    - head_5 SDFHx1 + PLACED ( 14580 56430 ) N ;
    - head_6 SDFHx1 + PLACED ( 17280 56430 ) N ;
    - head_7 SDFHx1 + PLACED ( 19980 56430 ) N ;
    - head_8 SDFHx1 + PLACED ( 22680 56430 ) N ;
    - head_9 SDFHx1 + PLACED ( 25380 56430 ) N ;
    - head_10 SDFHx1 + PLACED ( 28080 56430 ) N ;
    - head_11 SDFHx1 + PLACED ( 30780 56430 ) N ;
    - head_12 SDFHx1 + PLACED ( 33480 56430 ) N ;
    - head_13 SDFHx1 + PLACED ( 36180 56430 ) N ;
    - head_14 SDFHx1 + PLACED ( 38880 56430 ) N ;
    - head_15 SDFHx1 + PLACED ( 41580 56430 ) N ;
    - u_regs.phase_buffer BUFx1 + PLACED ( 2160 19980 ) N ;
    - rebuffer1 BUFx1 + PLACED ( 40014 27540 ) N ;
    - u_dist.valid_gate NAND2x1 + PLACED ( 60000 60210 ) N ;
END COMPONENTS
PINS 46 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -240 -20 ) ( 240 20 )
        + FIXED ( 50000 65320 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -240 -20 ) ( 240 20 )
        + FIXED ( 60000 65320 ) N ;
    - qin_valid[0] + NET qin_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 20016 65305 ) N ;
    - qin_ready + NET qin_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 30016 65305 ) N ;
    - kill_valid[0] + NET kill_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 40016 65305 ) N ;
    - kill_credit[0] + NET kill_credit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 50016 65305 ) N ;
    - wb_valid[0] + NET wb_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 60016 65305 ) N ;
    - vd_valid[0] + NET vd_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 70016 65305 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 62000 ) N ;
    - reg_phase + NET reg_phase + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 61000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 59000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 58000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 57000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 56000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 55000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 54000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 53000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 52000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 51000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 50000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 49000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 48000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 47000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 46000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 45000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 44000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 43000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 42000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 41000 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 40000 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 39000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 38000 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 37000 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 36000 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 35000 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 34000 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 33000 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 32000 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 31000 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 30000 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 29000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 28000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 27000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 26000 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 25000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 480 + SHAPE STRIPE ( 50000 1080 ) ( 50000 65340 )
      NEW M8 480 + SHAPE STRIPE ( 1080 40000 ) ( 102168 40000 )
      NEW M8 0 + SHAPE STRIPE ( 50000 40000 ) VIA89 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 480 + SHAPE STRIPE ( 60000 1080 ) ( 60000 65340 ) ;
END SPECIALNETS
NETS 54 ;
    - clk ( PIN clk ) ( head_0 CLK ) ( head_1 CLK ) ( head_2 CLK ) ( head_3 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( head_0 SE ) ( head_1 SE ) + USE SIGNAL ;
    - qin_valid[0] ( PIN qin_valid[0] ) ( u_dist.valid_gate A ) + USE SIGNAL ;
    - wb_valid[0] ( PIN wb_valid[0] ) ( u_dist.valid_gate B ) + USE SIGNAL ;
    - dist_valid ( u_dist.valid_gate Y ) ( u_slice0 quad_valid[0] ) + USE SIGNAL ;
    - axi_awvalid ( PIN axi_awvalid ) ( u_regs.phase_buffer A ) + USE SIGNAL ;
    - reg_phase ( u_regs.phase_buffer Y ) ( PIN reg_phase ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( head_0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( head_1 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( head_2 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( head_3 SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( head_4 SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( head_5 SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( head_6 SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( head_7 SI ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( head_8 SI ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( head_9 SI ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( head_10 SI ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( head_11 SI ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( head_12 SI ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( head_13 SI ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( head_14 SI ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( head_15 SI ) + USE SIGNAL ;
    - head_qn_0 ( head_0 QN ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - head_qn_1 ( head_1 QN ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - head_qn_2 ( head_2 QN ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - head_qn_3 ( head_3 QN ) ( u_slice1 scan_in[1] ) + USE SIGNAL ;
    - head_qn_4 ( head_4 QN ) ( u_slice2 scan_in[0] ) + USE SIGNAL ;
    - head_qn_5 ( head_5 QN ) ( u_slice2 scan_in[1] ) + USE SIGNAL ;
    - head_qn_6 ( head_6 QN ) ( u_slice3 scan_in[0] ) + USE SIGNAL ;
    - head_qn_7 ( head_7 QN ) ( u_slice3 scan_in[1] ) + USE SIGNAL ;
    - head_qn_8 ( head_8 QN ) ( u_slice4 scan_in[0] ) + USE SIGNAL ;
    - head_qn_9 ( head_9 QN ) ( u_slice4 scan_in[1] ) + USE SIGNAL ;
    - head_qn_10 ( head_10 QN ) ( u_slice5 scan_in[0] ) + USE SIGNAL ;
    - head_qn_11 ( head_11 QN ) ( u_slice5 scan_in[1] ) + USE SIGNAL ;
    - head_qn_12 ( head_12 QN ) ( u_slice6 scan_in[0] ) + USE SIGNAL ;
    - head_qn_13 ( head_13 QN ) ( u_slice6 scan_in[1] ) + USE SIGNAL ;
    - head_qn_14 ( head_14 QN ) ( u_slice7 scan_in[0] ) + USE SIGNAL ;
    - head_qn_15 ( head_15 QN ) ( u_slice7 scan_in[1] ) + USE SIGNAL ;
    - scan_out[0] ( u_slice0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( u_slice0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( u_slice1 scan_out[0] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_link_3 ( u_slice1 scan_out[1] ) ( rebuffer1 A ) + USE SIGNAL ;
    - scan_out[3] ( rebuffer1 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( u_slice2 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( u_slice2 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( u_slice3 scan_out[0] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( u_slice3 scan_out[1] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_out[8] ( u_slice4 scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_out[9] ( u_slice4 scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_out[10] ( u_slice5 scan_out[0] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_out[11] ( u_slice5 scan_out[1] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_out[12] ( u_slice6 scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_out[13] ( u_slice6 scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_out[14] ( u_slice7 scan_out[0] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_out[15] ( u_slice7 scan_out[1] ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
