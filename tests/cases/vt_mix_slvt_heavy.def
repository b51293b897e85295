# Bad input for check_vt_mix.py: 3 of 5 cells are SLVT, but 3 of 13 if taps, fillers and decaps counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_mix_slvt_heavy ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 14 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - \u_data\[2\] DFFHQNx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u3 BUFx2_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - u4 BUFx2_ASAP7_75t_L
      + PLACED ( 2160 2160 ) FS ;
    - u_macro fakeram_256x128 + FIXED ( 20000 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 2160 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 4320 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 4320 2160 ) FS ;
    - FILLER_2 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 4536 1080 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 4536 2160 ) FS ;
    - DECAP_0 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 4752 1080 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 4752 2160 ) FS ;
END COMPONENTS
END DESIGN
