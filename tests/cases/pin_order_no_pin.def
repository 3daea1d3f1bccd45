VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_no_pin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
PINS 3 ;
- seg_valid + NET seg_valid + DIRECTION INPUT + USE SIGNAL ;
- word_valid + NET word_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 9916 5000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 5000 0 ) N ;
END PINS
NETS 3 ;
- seg_valid ( PIN seg_valid ) ;
- word_valid ( PIN word_valid ) ;
- core_clk ( PIN core_clk ) ;
END NETS
END DESIGN
