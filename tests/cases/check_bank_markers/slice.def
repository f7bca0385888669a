VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 135216 200880 ) ;
COMPONENTS 1 ;
    - u_bank fakeram_256x128 + FIXED ( 2160 58320 ) FN ;
END COMPONENTS
END DESIGN
