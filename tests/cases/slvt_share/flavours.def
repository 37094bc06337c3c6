VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flavours ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;

COMPONENTS 10 ;
- u_slvt_a INVx1_ASAP7_75t_SL ;
- u_slvt_b BUFx2_ASAP7_75t_SL ;
- u_lvt INVx1_ASAP7_75t_L ;
- u_rvt AND2x2_ASAP7_75t_R ;
- u_tap_a TAPCELL_ASAP7_75t_SL ;
- u_tap_b TAPCELL_ASAP7_75t_SL ;
- u_fill_a FILLERxp5_ASAP7_75t_SL ;
- u_fill_b FILLERxp5_ASAP7_75t_SL ;
- u_decap_a DECAPx1_ASAP7_75t_SL ;
- u_decap_b DECAPx1_ASAP7_75t_SL ;
END COMPONENTS

END DESIGN
