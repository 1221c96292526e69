VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2052 2160 ) N ;
    - u_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 9018 2160 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 2052 5400 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_gate CLK ) + USE SIGNAL ;
END NETS
END DESIGN
