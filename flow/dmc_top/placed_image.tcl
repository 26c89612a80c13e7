# Pictures of the placed top: cells and macros, placement density (cells show at a small size only this
# way) and estimated congestion
# Run in the GUI (openroad -gui), with ODB_FILE and IMAGE_DIR set.

read_db $::env(ODB_FILE)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
save_image -area $area -width 1600 $::env(IMAGE_DIR)/dmc_top_placed.png

gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 600 $::env(IMAGE_DIR)/dmc_top_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 1200 $::env(IMAGE_DIR)/dmc_top_congestion.png
exit
