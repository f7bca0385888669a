VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rc_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 72 + SHAPE STRIPE ( 0 3000 ) ( 60000 * ) ;
END SPECIALNETS
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 31000 * )
      NEW M3 ( 31000 1000 ) ( * 21000 )
      NEW M2 ( 31000 1000 ) VIA23 ;
    - b[0] ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 5000 0 ) ( 21000 * 0 ) RECT ( -9 -9 9 9 )
      NEW M3 ( 21000 5000 ) MASK 1 ( 45000 )
      NEW M2 ( 21000 5000 ) VIA23 ;
    - clk ( u5 Y ) ( u6 CLK ) + USE CLOCK + NONDEFAULTRULE double_width
      + ROUTED M3 ( 50000 1000 ) ( * 41000 ) ;
END NETS
END DESIGN
