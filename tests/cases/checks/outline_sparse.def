VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 91800 133920 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1620 BY 480 STEP 54 270 ;
COMPONENTS 9 ;
    - u_bank_0 fakeram_256x128 + FIXED ( 2160 24840 ) FN ;
    - u_bank_1 fakeram_256x128 + FIXED ( 37540 24840 ) N ;
    - u_bank_2 fakeram_256x128 + FIXED ( 72920 24840 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 3510 2160 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 2376 2430 ) FS ;
    - u_inv_2 INVx1_ASAP7_75t_R + PLACED ( 2592 2430 ) FS ;
    - u_inv_3 INVx1_ASAP7_75t_R + PLACED ( 2808 2430 ) FS ;
END COMPONENTS
END DESIGN
