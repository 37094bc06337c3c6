VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unclocked ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 540 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- u_input DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_output DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 2160 0 ) N ;
- other_clk + NET other_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 500 0 ) N ;
- d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 100 0 ) N ;
- q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 4000 0 ) N ;
END PINS

NETS 5 ;
- clk ( PIN clk ) ( u_output CLK ) ;
- other_clk ( PIN other_clk ) ( u_input CLK ) ;
- d_in ( PIN d_in ) ( u_input D ) ;
- middle ( u_input QN ) ( u_output D ) ;
- q_out ( u_output QN ) ( PIN q_out ) ;
END NETS

END DESIGN
