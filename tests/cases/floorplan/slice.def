VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpk_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 49842 64800 ) ;
ROW ROW_BAND core 11448 1080 N DO 498 BY 212 STEP 54 270 ;
ROW ROW_TOP core 1080 58320 N DO 883 BY 20 STEP 54 270 ;
TRACKS X 12 DO 1038 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1350 STEP 48 LAYER M4 ;
VIAS 1 ;
    - via45_stripe + VIARULE M5_M4 + CUTSIZE 24 24 + LAYERS M4 V4 M5 + CUTSPACING 24 24 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 21 ;
    - u_claim.g_bank\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 1080 1080 ) FN ;
    - u_claim.g_bank\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 1080 29080 ) FN ;
    - u_claim.g_bank\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 40392 1080 ) N ;
    - u_claim.g_bank\[3\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 40392 29080 ) N ;
    - tap_band_west TAPx1 + SOURCE DIST + FIXED ( 11448 1080 ) N ;
    - tap_band_east TAPx1 + SOURCE DIST + FIXED ( 38232 1080 ) N ;
    - tap_top_west TAPx1 + SOURCE DIST + FIXED ( 1080 58320 ) N ;
    - tap_top_east TAPx1 + SOURCE DIST + FIXED ( 48654 58320 ) N ;
    - fill_0 FILLx1 + SOURCE DIST + PLACED ( 11556 1080 ) N ;
    - decap_0 DECAPx10 + SOURCE DIST + PLACED ( 11610 1080 ) N ;
    - u_in0 BUFx1 + PLACED ( 2160 60210 ) N ;
    - chain0\[0\]$_DFF_P_ SDFHx1 + PLACED ( 3240 60210 ) N ;
    - chain0\[1\]$_DFF_P_ SDFHx1 + PLACED ( 5400 60210 ) N ;
    - chain0\[2\]$_DFF_P_ SDFHx1 + PLACED ( 7560 60210 ) N ;
    - u_inv INVx1 + PLACED ( 9720 60210 ) N ;
    - chain1\[0\]$_DFF_P_ SDFHx1 + PLACED ( 3240 59940 ) FS ;
    - chain1\[1\]$_DFF_P_ SDFHx1 + PLACED ( 5400 59940 ) FS ;
    - chain1\[2\]$_DFF_P_ SDFHx1 + PLACED ( 7560 59940 ) FS ;
    - u_out1 BUFx1 + PLACED ( 9720 59940 ) FS ;
    - u_nand NAND2x1 + PLACED ( 16848 30240 ) N ;
    - u_spare INVx1 + PLACED ( 17064 30240 ) N ;
END COMPONENTS
PINS 12 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -12 ) ( 60 12 )
        + FIXED ( 20000 64788 ) N
      + PORT
        + LAYER M5 ( -60 -12 ) ( 60 12 )
        + FIXED ( 30000 64788 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -12 ) ( 60 12 )
        + FIXED ( 25000 64788 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2124 64758 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3124 64758 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4124 64758 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5124 64758 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6124 64758 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7124 64758 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8124 64758 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9124 64758 ) N ;
    - quad_valid[0] + NET quad_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30124 64758 ) N ;
    - kill_valid[0] + NET kill_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31124 64758 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 58320 ) ( 48762 58320 )
      NEW M5 120 + SHAPE STRIPE ( 20000 1080 ) ( 20000 64800 )
      NEW M4 96 + SHAPE STRIPE ( 1580 2080 ) ( 8940 2080 )
      NEW M5 0 + SHAPE STRIPE ( 5000 2080 ) via45_stripe ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 58590 ) ( 48762 58590 )
      NEW M5 120 + SHAPE STRIPE ( 25000 1080 ) ( 25000 64800 ) ;
END SPECIALNETS
NETS 15 ;
    - clk ( PIN clk ) ( chain0\[0\]$_DFF_P_ CLK ) ( chain0\[1\]$_DFF_P_ CLK ) ( chain0\[2\]$_DFF_P_ CLK )
      ( chain1\[0\]$_DFF_P_ CLK ) ( chain1\[1\]$_DFF_P_ CLK ) ( chain1\[2\]$_DFF_P_ CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_nand A ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_nand B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0\[0\]$_DFF_P_ SE ) ( chain0\[1\]$_DFF_P_ SE ) ( chain0\[2\]$_DFF_P_ SE )
      ( chain1\[0\]$_DFF_P_ SE ) ( chain1\[1\]$_DFF_P_ SE ) ( chain1\[2\]$_DFF_P_ SE ) + USE SIGNAL ;
    - quad_valid[0] ( PIN quad_valid[0] ) ( chain0\[0\]$_DFF_P_ D ) ( chain1\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_in0 A ) + USE SIGNAL ;
    - net1 ( u_in0 Y ) ( chain0\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _001_ ( chain0\[0\]$_DFF_P_ QN ) ( chain0\[1\]$_DFF_P_ SI ) ( u_inv A ) ( chain0\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - kill_valid[0] ( u_inv Y ) ( PIN kill_valid[0] ) + USE SIGNAL ;
    - _002_ ( chain0\[1\]$_DFF_P_ QN ) ( chain0\[2\]$_DFF_P_ SI ) ( chain0\[2\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_out[0] ( chain0\[2\]$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _003_ ( chain1\[0\]$_DFF_P_ QN ) ( chain1\[1\]$_DFF_P_ SI ) ( chain1\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _004_ ( chain1\[1\]$_DFF_P_ QN ) ( chain1\[2\]$_DFF_P_ SI ) ( chain1\[2\]$_DFF_P_ D ) + USE SIGNAL ;
    - _005_ ( chain1\[2\]$_DFF_P_ QN ) ( u_out1 A ) + USE SIGNAL ;
    - scan_out[1] ( u_out1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
