VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN konini_bpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184120 131520 ) ;
COMPONENTS 3 ;
    - FILLER_0_1000 FILLER_ASAP7_75t_L + PLACED ( 54000 270 ) N ;
    - _60713_ INVx1_ASAP7_75t_L + PLACED ( 60264 83700 ) N ;
    - _60716_ NAND2x2_ASAP7_75t_L + PLACED ( 60588 84240 ) FS ;
END COMPONENTS
NETS 1 ;
    - _27819_ ( _60716_ B ) ( _60713_ Y ) + USE SIGNAL
      + ROUTED M3 ( 60489 83781 ) ( * 84393 )
      NEW M2 ( 60489 84393 ) ( 60777 * )
      NEW M2 ( 60489 84393 ) VIA23
      NEW M2 ( 60777 84393 ) VIA23
      NEW M3 ( 60777 84393 ) ( * 84555 ) ;
END NETS
END DESIGN
