# Power grid of dmc_top
# Rails on M1 and M2 and straps on M5 and M6 where the top has cells, M7 over the whole die down to the
# partitions' M6 supply pins, and M8 and M9 for the bumps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and top straps
# The M9 straps are the supply pins, where the bumps land. pdngen's V6 cuts stand 34 nm apart and the deck wants 45, and its V8 arrays break the GDS rules,
# so both connections get an explicit cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The vertical straps stand mirror-symmetric about the die's center line, so that both edge strips have
# their pair in the middle and the same room beside the partitions' drop pins. With a fixed offset the
# east strip had its M5 pair 0.25 um from the east partitions' pins, and the router broke M4 and M6
# spacing there while the west was clean.
proc symmetric_offset {width spacing pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
  set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set pair [expr {2 * $width + $spacing}]
  # The offset places the first strap's center line
  set offset [expr {fmod(($die_width - $pair) / 2 - $core_left + $width / 2, $pitch / 2)}]
  return [format %.3f $offset]
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [symmetric_offset 0.12 0.072 5.4]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 \
  -offset [symmetric_offset 0.544 0.48 10.8]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

proc masters_of {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [regexp $pattern [$master getName]] && [$master getName] ni $names} {
      lappend names [$master getName]
    }
  }
  return $names
}

# Partitions
# Their supply pins are the M6 straps, which the top's M7 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [masters_of {^dmc_capture$}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs
# Their supply bars run on M4 across the whole macro, and the M5 straps that pass over them take them down.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [masters_of {^fakeram}] -halo {1 1 1 1}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Thermal sensor
# Fed from M6 straps over it, down to its M5 pins.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells [masters_of {^thermal_sensor$}]
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.078 0.078}
