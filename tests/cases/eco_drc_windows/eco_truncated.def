VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN konini_bpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184120 131520 ) ;
COMPONENTS 4 ;
    - FILLER_0_1000 FILLER_ASAP7_75t_L + PLACED ( 54000 270 ) N ;
    - _60713_ INVx1_ASAP7_75t_L + PLACED ( 60264 83700 ) N ;
    - _60716_ NAND2x2_ASAP7_75t_L + PLACED ( 60588 84240 ) FS ;
    - eco1_clear_status_cell INVx1_ASAP7_75t_L + PLACED ( 44118 79650 ) N ;
END COMPONENTS
NETS 2 ;
    - _27819_ ( _60716_ B ) ( _60713_ Y ) + USE SIGNAL
      + ROUTED M4 ( 60489 84396 ) ( 60777 * )
      NEW M3 ( 60489 83781 ) ( * 84396 )
      NEW M3 ( 60489 84396 ) VIA34
