VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfu_bank_old ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 50000 ) ;
COMPONENTS 1 ;
    - u_data fakeram_256x64 + FIXED ( 2000 2000 ) N ;
END COMPONENTS
END DESIGN
