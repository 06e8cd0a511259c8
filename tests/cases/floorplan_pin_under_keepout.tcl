set case_level lulua_fec

# a link pin in the 20 um at the west end of the north edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {lk_tx_data[0]} -layer M5 -location [list 5.0 [um [$die yMax]]] -force_to_die_boundary
