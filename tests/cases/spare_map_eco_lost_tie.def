# the ECO's patch takes a free spare inverter off its tie and onto a net of the new logic, and
# its table lists only the NAND2 that it used
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lulua_d2d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - spare_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 8424 7290 ) FS ;
    - spare_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 8586 7290 ) FS ;
    - spare_inv_0 INVx1_ASAP7_75t_R + PLACED ( 8910 7290 ) FS ;
    - u_csr/write_gate AND2x2_ASAP7_75t_R + PLACED ( 9072 7290 ) FS ;
    - u_csr/clear_gate OR2x2_ASAP7_75t_R + PLACED ( 9396 7290 ) FS ;
END COMPONENTS
NETS 4 ;
    - spare_tie_net_0 ( spare_tie_0 L ) + USE SIGNAL ;
    - u_csr/ctrl_write ( u_csr/write_gate Y ) ( spare_nand2_0 A ) ( spare_inv_0 A ) + USE SIGNAL ;
    - u_csr/write_data[3] ( u_csr/clear_gate Y ) ( spare_nand2_0 B ) + USE SIGNAL ;
    - eco_ctrl_clear_n ( spare_nand2_0 Y ) ( u_csr/clear_gate A ) + USE SIGNAL ;
END NETS
END DESIGN
