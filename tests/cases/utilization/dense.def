VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dense ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 540 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
- u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- u_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
- u_flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- u_flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- u_flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- u_fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 3348 0 ) N ;
- u_fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 3402 0 ) N ;
- u_fill_2 FILLERxp5_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
- u_fill_3 FILLERxp5_ASAP7_75t_R + PLACED ( 3294 270 ) FS ;
END COMPONENTS

END DESIGN
