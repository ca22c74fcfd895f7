VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 1 ;
    - clk_core ( u_pad_clk p2c ) ( u_core clk )
      + ROUTED Metal4 ( 1000 1000 ) ( 1000 5000 )
      NEW TopMetal2 ( 1000 5000 ) ( 9000 5000 ) + USE SIGNAL ;
END NETS
END DESIGN
