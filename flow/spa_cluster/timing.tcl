# Setup timing of the placed cluster at the slow corner alone, on placement
# parasitics, with the committed functional SDC as sign-off reads it.
source [file dirname [info script]]/../common/orfs_env.tcl

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc cells_matching {pattern} {
  set found {}
  foreach cell [get_cells *] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "timing: no cell matches $pattern"
  }
  return $found
}

proc pins_matching {cells pattern} {
  set found {}
  foreach pin [get_pins -of_objects $cells] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "timing: no pin matches $pattern"
  }
  return $found
}

# SLACK BY CLOCK
foreach clock {core_clk link_clk} {
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "CLUSTER SLACK %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints of %d" \
    $clock $worst $total $failing [llength $paths]]
}
report_worst_slack -min

# FAILING ENDPOINTS BY UNIT
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  regsub {\[[0-9]+\]} [join [lrange [split $pin /] 0 1] /] {[*]} unit
  dict incr units $unit
}
dict for {unit count} $units {
  puts [format "CLUSTER FAILING %-50s %5d" $unit $count]
}

# WORST PATHS BY CLOCK
foreach clock {core_clk link_clk} {
  puts "\nWORST $clock PATHS"
  report_checks -path_delay max -path_group $clock -group_path_count 5 -endpoint_path_count 1 \
    -format end
  report_checks -path_delay max -path_group $clock -fields {slew cap fanout} -digits 1
}

# TOP SPILL STAGE
# The register beside each tile takes every tile's spill_out, so the far
# ends of the row are the longest paths.
set tiles [cells_matching {column*u_tile}]
set west_tile_out [pins_matching [cells_matching {column\[0\].u_tile}] {*/spill_out_*}]
set east_tile_out [pins_matching [cells_matching {column\[7\].u_tile}] {*/spill_out_*}]
set west_register [cells_matching {u_spill/destination\[0\].u_register/*}]
set east_register [cells_matching {u_spill/destination\[7\].u_register/*}]

puts "\nSPILL: ANY TILE TO ANY DESTINATION REGISTER"
report_checks -path_delay max -through [pins_matching $tiles {*/spill_out_*}] \
  -to [cells_matching {u_spill/destination*}] -fields {slew cap fanout} -digits 1
puts "\nSPILL: TILE 0 TO THE REGISTER OF TILE 7"
report_checks -path_delay max -through $west_tile_out -to $east_register -fields {slew cap fanout} -digits 1
puts "\nSPILL: TILE 7 TO THE REGISTER OF TILE 0"
report_checks -path_delay max -through $east_tile_out -to $west_register -fields {slew cap fanout} -digits 1
puts "\nSPILL: TILE 0 TO THE EAST OUTPUT REGISTER"
report_checks -path_delay max -through $west_tile_out -to [cells_matching {u_spill/u_east_out/*}] \
  -fields {slew cap fanout} -digits 1

# NEIGHBOUR INPUTS
# Unregistered at the pin, they reach the neighbour registers at the spine
# centre, and those reach the tiles' spill_in through the merge.
set neighbour_registers [cells_matching {u_spill/destination*u_neighbour/*}]
puts "\nNEIGHBOUR: INPUT PINS TO THE NEIGHBOUR REGISTERS AND THEIR GATES"
report_checks -path_delay max -from [get_ports {spill_west_in_* spill_east_in_*}] -to $neighbour_registers \
  -fields {slew cap fanout} -digits 1
puts "\nNEIGHBOUR: NEIGHBOUR REGISTERS TO TILE 0 AND TILE 7"
report_checks -path_delay max -from $neighbour_registers \
  -through [pins_matching [cells_matching {column\[0\].u_tile}] {*/spill_in_*}] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from $neighbour_registers \
  -through [pins_matching [cells_matching {column\[7\].u_tile}] {*/spill_in_*}] -fields {slew cap fanout} -digits 1

report_check_types -max_slew -max_capacitance -max_fanout -violators
