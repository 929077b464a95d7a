# 7 SLVT cells of 25 (28.0%); the fillers, the tap, the macro and the block are not counted
VERSION 5.8 ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 31 ;
    - u_macro fakeregfile_64x64 + FIXED ( 1000 1000 ) N ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 0 10000 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 216 10000 ) N ;
    - fast_2 INVx1_ASAP7_75t_SL + PLACED ( 432 10000 ) N ;
    - fast_3 INVx1_ASAP7_75t_SL + PLACED ( 648 10000 ) N ;
    - fast_4 INVx1_ASAP7_75t_SL + PLACED ( 864 10000 ) N ;
    - fast_5 INVx1_ASAP7_75t_SL + PLACED ( 1080 10000 ) N ;
    - fast_6 INVx1_ASAP7_75t_SL + PLACED ( 1296 10000 ) N ;
    - low_0 NAND2xp5_ASAP7_75t_L + PLACED ( 0 10270 ) FS ;
    - low_1 NAND2xp5_ASAP7_75t_L + PLACED ( 324 10270 ) FS ;
    - low_2 NAND2xp5_ASAP7_75t_L + PLACED ( 648 10270 ) FS ;
    - low_3 NAND2xp5_ASAP7_75t_L + PLACED ( 972 10270 ) FS ;
    - low_4 NAND2xp5_ASAP7_75t_L + PLACED ( 1296 10270 ) FS ;
    - low_5 NAND2xp5_ASAP7_75t_L + PLACED ( 1620 10270 ) FS ;
    - low_6 NAND2xp5_ASAP7_75t_L + PLACED ( 1944 10270 ) FS ;
    - low_7 NAND2xp5_ASAP7_75t_L + PLACED ( 2268 10270 ) FS ;
    - low_8 NAND2xp5_ASAP7_75t_L + PLACED ( 2592 10270 ) FS ;
    - low_9 NAND2xp5_ASAP7_75t_L + PLACED ( 2916 10270 ) FS ;
    - regular_0 BUFx2_ASAP7_75t_R + PLACED ( 0 10540 ) N ;
    - regular_1 BUFx2_ASAP7_75t_R + PLACED ( 324 10540 ) N ;
    - regular_2 BUFx2_ASAP7_75t_R + PLACED ( 648 10540 ) N ;
    - regular_3 BUFx2_ASAP7_75t_R + PLACED ( 972 10540 ) N ;
    - regular_4 BUFx2_ASAP7_75t_R + PLACED ( 1296 10540 ) N ;
    - regular_5 BUFx2_ASAP7_75t_R + PLACED ( 1620 10540 ) N ;
    - regular_6 BUFx2_ASAP7_75t_R + PLACED ( 1944 10540 ) N ;
    - regular_7 BUFx2_ASAP7_75t_R + PLACED ( 2268 10540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 0 10810 ) FS ;
    - FILLER_1 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 108 10810 ) FS ;
    - FILLER_2 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 216 10810 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 11080 ) N ;
    - u_slice fpk_slice + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
