# Picture of a routed block for the README: cells, macros, signal and clock wires, no supply nets
# Run offscreen in the GUI (QT_QPA_PLATFORM=offscreen openroad -gui), with ODB_FILE, IMAGE_FILE and
# IMAGE_WIDTH set.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
