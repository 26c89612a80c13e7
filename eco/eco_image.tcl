# Picture of an ECO'd level for the README and the ECO's record: cells and macros without wires, the
# ECO's added cells highlighted (cone cells, registers, buffers and repair cells in one colour, spare
# cells in another). Run offscreen in the GUI (QT_QPA_PLATFORM=offscreen openroad -gui) with ODB_FILE,
# IMAGE_FILE, IMAGE_WIDTH and ECO_CELLS (the ECO's cell lists, whose "added" lines name the cells).

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

set added 0
set spares 0
foreach path $::env(ECO_CELLS) {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] ne "added"} continue
    set name [lindex $line 1]
    if {[$block findInst $name] eq "NULL"} continue
    if {[string match spare_* $name]} {
      gui::highlight_inst $name 1
      incr spares
    } else {
      gui::highlight_inst $name 0
      incr added
    }
  }
  close $file
}
puts "eco_image: $added ECO cells and $spares spare cells highlighted"
if {!$added} {
  puts "eco_image: no ECO cell found"
  exit 1
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
