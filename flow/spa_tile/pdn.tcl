# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# M1 and M2 rails, M5 straps, and M6 straps that are the tile's supply pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set strap_pitch 5.4
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# DENSE GRID
# The lookahead, with the two slices beside it, and the crossbar strip draw
# the most current, so they get a second strap pair halfway between the
# regular ones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region == "NULL"} {
    error "pdn: no region $name"
  }
  return [lindex [$region getBoundaries] 0]
}

foreach group {0 1} {
  set west_box [region_box slice_[expr {8 * $group + 3}]]
  set east_box [region_box slice_[expr {8 * $group + 4}]]
  set from [expr {([$west_box xMin] - [$core xMin]) / double($dbu)}]
  set to [expr {([$east_box xMax] - [$core xMin]) / double($dbu)}]
  set first [expr {int(ceil(($from - 0.3 - $strap_pitch / 2) / $strap_pitch))}]
  set last [expr {int(floor(($to - 0.3 - $strap_pitch / 2) / $strap_pitch))}]
  set count [expr {max(1, $last - $first + 1)}]
  add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {0.3 + $strap_pitch / 2 + $first * $strap_pitch}] -number_of_straps $count
}

set box [region_box crossbar]
set from [expr {([$box yMin] - [$core yMin]) / double($dbu)}]
set to [expr {([$box yMax] - [$core yMin]) / double($dbu)}]
set first [expr {int(ceil(($from - 0.513 - $strap_pitch / 2) / $strap_pitch))}]
set last [expr {int(floor(($to - 0.513 - $strap_pitch / 2) / $strap_pitch))}]
if {$last >= $first} {
  add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset [expr {0.513 + $strap_pitch / 2 + $first * $strap_pitch}] \
    -number_of_straps [expr {$last - $first + 1}]
}

# VIAS
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
