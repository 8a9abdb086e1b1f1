VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 388800 601560 ) ;
COMPONENTS 6 ;
    - u_slice0 rfu_slice + FIRM ( 17280 8640 ) N ;
    - u_slice1 rfu_slice + FIRM ( 17280 166320 ) N ;
    - u_slice2 rfu_slice + FIRM ( 17280 315360 ) FS ;
    - u_slice3 rfu_slice + FIRM ( 17280 464400 ) N ;
    - u_l2.g_bank[0].u_bank.u_tag.u_macro fakeram7_256x34 + FIRM ( 240000 80000 ) S ;
    - u_l2.g_bank[0].u_bank.u_data.u_macro fakeram_256x128 + FIRM ( 251000 80000 ) N ;
END COMPONENTS
PINS 3 ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 388800 50000 ) W ;
    - rsp0_valid + NET rsp0_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 388800 400000 ) W ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M9 ( -12 -12 ) ( 12 12 )
      + PLACED ( 300000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 194400 300780 ) ( 388800 601560 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
