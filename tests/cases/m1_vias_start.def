VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u1 NAND2x1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 11080 10000 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( u1 A ) ( u2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
