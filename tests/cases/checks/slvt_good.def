VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 4860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 160 BY 2 STEP 54 270 ;
COMPONENTS 13 ;
    - u_cell_0 INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_cell_1 INVx1_ASAP7_75t_R + PLACED ( 2592 2160 ) N ;
    - u_cell_2 INVx1_ASAP7_75t_R + PLACED ( 3024 2160 ) N ;
    - u_cell_3 INVx1_ASAP7_75t_R + PLACED ( 3456 2160 ) N ;
    - u_cell_4 NAND2xp5_ASAP7_75t_L + PLACED ( 3888 2160 ) N ;
    - u_cell_5 NAND2xp5_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - u_cell_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 4752 2160 ) N ;
    - u_cell_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 5184 2160 ) N ;
    - u_cell_8 INVx1_ASAP7_75t_SL + PLACED ( 5616 2160 ) N ;
    - u_cell_9 BUFx2_ASAP7_75t_SL + PLACED ( 6048 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 8640 2160 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 8748 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2430 ) FS ;
END COMPONENTS
END DESIGN
