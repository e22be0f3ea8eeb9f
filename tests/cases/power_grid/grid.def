VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 2 ;
    - via67_single + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 500 50 500 50  + ROWCOL 1 1  ;
    - via67_quad + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 500 500 500 500  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 1 ;
    - u_pad_vdd case_pad + FIXED ( 0 60000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * vdd ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE RING ( 50000 20000 ) ( 50000 180000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 45000 100000 ) ( 150000 100000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 15000 80000 ) ( 55000 80000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 60000 50000 ) ( 150000 50000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 100000 ) via67_single
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 80000 ) via67_quad
      NEW TopMetal1 0 + SHAPE STRIPE ( 20000 80000 ) via67_quad ;
    - VSS ( * vss ) + USE GROUND
      + ROUTED TopMetal1 10000 + SHAPE RING ( 65000 20000 ) ( 65000 180000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 60000 110000 ) ( 150000 110000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 65000 110000 ) via67_single ;
END SPECIALNETS
END DESIGN
