VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - u_0 INVx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_2 BUFx4_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - u_3 INVx2_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - u_4 AND2x2_ASAP7_75t_L + PLACED ( 3240 2160 ) FS ;
    - u_5 SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) FS ;
    - u_6 AO21x1_ASAP7_75t_R + PLACED ( 6480 2160 ) FS ;
    - u_7 INVx1_ASAP7_75t_R + PLACED ( 7560 2160 ) FS ;
END COMPONENTS
END DESIGN
