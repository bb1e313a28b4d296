VERSION 5.8 ;
DESIGN ir_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - u_slice0 qm_slice + FIXED ( 0 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 1000 + SHAPE STRIPE ( 5000 0 ) ( 5000 20000 )
      NEW M8 1000 + SHAPE STRIPE ( 0 15000 ) ( 20000 15000 )
      NEW M9 1000 + SHAPE STRIPE ( 15000 0 ) ( 15000 20000 )
      NEW M6 0 + SHAPE STRIPE ( 5000 5000 ) via6_7_544_288_1_1_78_78
      NEW M7 0 + SHAPE STRIPE ( 5000 15000 ) via7_8_544_1600_1_1_78_78
      NEW M8 0 + SHAPE STRIPE ( 15000 15000 ) via8_9_1600_1600_1_1_114_114 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 1000 + SHAPE STRIPE ( 5000 0 ) ( 5000 20000 )
      NEW M8 1000 + SHAPE STRIPE ( 0 15000 ) ( 20000 15000 )
      NEW M9 1000 + SHAPE STRIPE ( 15000 0 ) ( 15000 20000 )
      NEW M6 0 + SHAPE STRIPE ( 5000 5000 ) via6_7_544_288_1_1_78_78
      NEW M7 0 + SHAPE STRIPE ( 5000 15000 ) via7_8_544_1600_1_1_78_78
      NEW M8 0 + SHAPE STRIPE ( 15000 15000 ) via8_9_1600_1600_1_1_114_114 ;
END SPECIALNETS
END DESIGN
