# Supplies of new cells
# global_connect passes over dont_touch cells (ODB-0383), so their supply pins are joined here by
# signal type, with the mark lifted for the moment of the connection.
global_connect

set supply_block [ord::get_db_block]
set supply_nets [dict create POWER [$supply_block findNet VDD] GROUND [$supply_block findNet VSS]]
foreach inst [$supply_block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      $inst setDoNotTouch 0
      $iterm connect [dict get $supply_nets $type]
      $inst setDoNotTouch 1
    }
  }
}
