# trk_ready moved from the west edge to the south edge, 100 um along it
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name trk_ready -layer M5 -location [list 100.0 [ord::dbu_to_microns [$die yMin]]] -pin_size {0.024 0.2}
