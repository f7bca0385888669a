VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 330480 438480 ) ;
COMPONENTS 1 ;
    - u_slice_0 dmc_slice + FIXED ( 12960 224640 ) N ;
END COMPONENTS
END DESIGN
