VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 30000 ) ;
COMPONENTS 4 ;
    - edge_register DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 10800 ) N ;
    - inner_register DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
    - clkbuf_leaf_0 BUFx8_ASAP7_75t_SL + PLACED ( 55000 10800 ) N ;
    - clkbuf_leaf_1 BUFx8_ASAP7_75t_SL + PLACED ( 12000 10800 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 60000 96 ) N ;
    - fcr_valid + NET fcr_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 11000 ) N ;
    - cr_valid + NET cr_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 119904 11000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0 A ) ( clkbuf_leaf_1 A ) + USE CLOCK ;
    - clk_leaf_0 ( clkbuf_leaf_0 Y ) ( edge_register CLK ) + USE CLOCK ;
    - clk_leaf_1 ( clkbuf_leaf_1 Y ) ( inner_register CLK ) + USE CLOCK ;
    - fcr_valid ( PIN fcr_valid ) ( edge_register D ) + USE SIGNAL ;
    - edge_q ( edge_register QN ) ( inner_register D ) + USE SIGNAL ;
    - cr_valid ( PIN cr_valid ) ( inner_register QN ) + USE SIGNAL ;
END NETS
END DESIGN
