# Ring macros of the capture partition
# The three macros stand in one row against the inner (east) edge, top aligned, so the inner edge below
# them is free for the top interface pins. All fakeram pins are on the macro's left edge, so R0 faces
# them west, toward the logic. From the edge inwards: header_hi, header_lo, descriptor. Each channel in
# front of a pin edge leaves rows for the hold buffers that the macro inputs need.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]

set channel 8.0

# Bottom edges on a multiple of both the row height and the M4 pitch keep the macro pins on M4 tracks.
set row_dbu [$site getHeight]
set pitch_dbu [[[[ord::get_db] getTech] findLayer M4] getPitch]
set a $row_dbu
set b $pitch_dbu
while {$b} {
  lassign [list $b [expr {$a % $b}]] a b
}
set y_grid [expr {double($row_dbu * $pitch_dbu / $a) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
foreach name {u_header_hi u_header_lo u_descriptor} {
  set matches [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*$name*"]
  if {[llength $matches] != 1} {
    utl::error FLW 911 "capture_macros: expected one macro under $name, found [llength $matches]"
  }
  set inst [$block findInst [lindex $matches 0]]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {floor(($right - $width) / $site_width) * $site_width}]
  set y [expr {floor(($top - $height) / $y_grid) * $y_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set right [expr {$x - $channel}]
}
