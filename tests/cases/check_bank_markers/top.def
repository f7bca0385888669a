VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 330480 438480 ) ;
COMPONENTS 2 ;
    - u_slice_0 dmc_slice + FIXED ( 12960 12960 ) N ;
    - u_slice_1 dmc_slice + FIXED ( 160000 12960 ) FN ;
END COMPONENTS
END DESIGN
