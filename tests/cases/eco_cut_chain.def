VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_cut_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 4 ;
- scan_buffer BUFx2_ASAP7_75t_L ;
- flop_0 SDFHx1_ASAP7_75t_L ;
- tie TIELOx1_ASAP7_75t_L ;
- flop_1 SDFHx1_ASAP7_75t_L ;
END COMPONENTS
PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
- core_clk ( PIN core_clk ) ( flop_0 CLK ) ( flop_1 CLK ) ;
- scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ;
- scan_in ( PIN scan_in[0] ) ( scan_buffer A ) ;
- scan_in_buffered ( scan_buffer Y ) ( flop_0 SI ) ;
- q_0 ( flop_0 QN ) ( flop_1 D ) ;
- cut ( tie L ) ( flop_1 SI ) ( flop_0 D ) ;
- scan_out ( flop_1 QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
