# Picture of the placed partition for the README: cells, macros and pins, no wires
# Run offscreen in the GUI (QT_QPA_PLATFORM=offscreen openroad -gui), with ODB_FILE and IMAGE_FILE set.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 420 $::env(IMAGE_FILE)
exit
