# a repair buffer between a spare tie cell and the input of a spare, where the tie net should be dont_touch
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lulua_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - spare_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 8424 7290 ) FS ;
    - spare_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 8586 7290 ) FS ;
    - spare_inv_0 INVx1_ASAP7_75t_R + PLACED ( 8910 7290 ) FS ;
    - wire12 BUFx2_ASAP7_75t_R + PLACED ( 9072 7290 ) FS ;
END COMPONENTS
NETS 2 ;
    - spare_tie_net_0 ( spare_tie_0 L ) ( spare_nand2_0 A ) ( spare_nand2_0 B ) ( wire12 A ) + USE SIGNAL ;
    - net12 ( wire12 Y ) ( spare_inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
