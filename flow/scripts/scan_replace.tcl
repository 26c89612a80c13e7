# Scan flop swap: every DFFHQN flop becomes the SDFH flop of the same drive and threshold flavour

set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  utl::error FLW 920 "scan_replace: no scan_en port"
}

# Scan enable
# The flops' SE pins hang on a net of their own behind one buffer, apart from the clock gates' test
# enables. Should those gates be dont_touch, the resizer could not buffer a net that has them as loads
# (RSZ-3006). Until the tree is built after placement, the net is left out of placement and repair like
# the tie below: the resizer otherwise strings its loads on a chain of some 60 buffers (3 ns). The net
# being dont_touch also keeps remove_buffers from merging it with scan_en again. The buffer itself must
# not be dont_touch, for the same RSZ-3006 on the long scan_en net of the top.
set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] scan_enable_buffer]
set scan_enable [odb::dbNet_create $block scan_enable_flops]
[$buffer findITerm A] connect [$scan_port getNet]
[$buffer findITerm Y] connect $scan_enable

# Scan input tie
# Every SI waits on one tie cell until the chains are stitched after placement. The net is typed as a
# tie-off, which global placement leaves out, so the placer is not pulled toward one point, and it is
# dont_touch, so that the resizer does not buffer it meanwhile.
lassign {TIELOx1_ASAP7_75t_R L} tie_cell tie_pin
if {[info exists ::env(TIELO_CELL_AND_PORT)]} {
  lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
}
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
$tie_net setSigType TIEOFF
[$tie findITerm $tie_pin] connect $tie_net

# Swap
set swapped 0
set area_before 0
set area_after 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "scan_replace: no SDFH${drive}_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  if {[$inst isPlaced]} {
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }

  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
  set area_after [expr {$area_after + [$scan_master getWidth] * [$scan_master getHeight]}]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# A flop without a scan twin would leave a hole in the chains.
if {[llength $others]} {
  utl::error FLW 922 "scan_replace: [llength $others] flops or latches have no scan twin: [lrange $others 0 9]"
}
if {!$swapped} {
  utl::error FLW 923 "scan_replace: no DFFHQN flop found"
}
$tie_net setDoNotTouch 1
$scan_enable setSigType SCAN
$scan_enable setDoNotTouch 1

set dbu [$block getDbUnitsPerMicron]
set area_scale [expr {double($dbu) * $dbu}]
utl::info FLW 924 [format "scan_replace: %d flops swapped, flop area %.1f -> %.1f um2 (+%.1f um2)" $swapped \
  [expr {$area_before / $area_scale}] [expr {$area_after / $area_scale}] \
  [expr {($area_after - $area_before) / $area_scale}]]
