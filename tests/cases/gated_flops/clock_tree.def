VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;

COMPONENTS 9 ;
- u_gate ICGx1_ASAP7_75t_R ;
- u_buffer BUFx2_ASAP7_75t_R ;
- u_invert_a INVx1_ASAP7_75t_L ;
- u_invert_b INVx1_ASAP7_75t_L ;
- u_root BUFx2_ASAP7_75t_R ;
- u_and AND2x2_ASAP7_75t_R ;
- u_gated DFFHQNx1_ASAP7_75t_R ;
- u_free DFFHQNx1_ASAP7_75t_R ;
- u_anded DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS

PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
- d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 9 ;
- clk ( PIN clk ) ( u_gate CLK ) ( u_root A ) ( u_and A ) ;
- enable ( PIN enable ) ( u_gate ENA ) ( u_and B ) ;
- gated ( u_gate GCLK ) ( u_buffer A ) ;
- buffered ( u_buffer Y ) ( u_invert_a A ) ;
- inverted ( u_invert_a Y ) ( u_invert_b A ) ;
- leaf ( u_invert_b Y ) ( u_gated CLK ) ;
- root ( u_root Y ) ( u_free CLK ) ;
- anded ( u_and Y ) ( u_anded CLK ) ;
- d ( PIN d ) ( u_gated D ) ( u_free D ) ( u_anded D ) ;
END NETS

END DESIGN
