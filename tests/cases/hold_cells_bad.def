VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 4 ;
    - u_a SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_b SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_a CLK ) ( u_b CLK ) + USE SIGNAL ;
    - n1 ( u_a QN ) ( hold1 A ) ( hold2 A ) + USE SIGNAL ;
    - n2 ( hold1 Y ) ( u_b D ) + USE SIGNAL ;
    - n3 ( hold2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
