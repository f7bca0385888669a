VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 330480 438480 ) ;
COMPONENTS 4 ;
    - u_slice_0 dmc_slice + FIXED ( 12960 224640 ) N ;
    - u_slice_1 dmc_slice + FIXED ( 162216 224640 ) N ;
    - u_slice_2 dmc_slice + FIXED ( 12960 12960 ) N ;
    - u_slice_3 dmc_slice + FIXED ( 158976 12960 ) N ;
END COMPONENTS
END DESIGN
