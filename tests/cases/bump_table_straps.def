VERSION 5.8 ;
DESIGN ssm_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 80000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 23020 5160 ) ( 23020 77160 )
      NEW M9 2000 + SHAPE STRIPE ( 31420 5160 ) ( 31420 77160 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 18820 5160 ) ( 18820 77160 )
      NEW M9 2000 + SHAPE STRIPE ( 27220 5160 ) ( 27220 77160 ) ;
END SPECIALNETS
END DESIGN
