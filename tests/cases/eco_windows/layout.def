VERSION 5.8 ;
DESIGN die ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 2 ;
    - eco_1_ INVx1_ASAP7_75t_R + PLACED ( 12000 3000 ) N ;
    - old_2_ INVx1_ASAP7_75t_R + PLACED ( 25000 15000 ) N ;
END COMPONENTS
NETS 2 ;
    - eco_n1 ( eco_1_ Y ) ( old_2_ A ) + USE SIGNAL
      + ROUTED M2 ( 12000 3000 ) ( 25000 * ) VIA23
      NEW M3 ( 25000 3000 ) ( * 15000 ) ;
    - old_net ( old_2_ Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
END NETS
END DESIGN
