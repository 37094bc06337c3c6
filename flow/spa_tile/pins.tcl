# PIN PLAN
# South edge, west to east: the slice fields of slices 0 to 7, the centre
# group (tile field, clock, reset, run and scan), the slice fields of slices 8
# to 15. Each slice's 30 bits lie under its own column, as the placement
# guides set it. North edge: the four 64-bit buses in byte lanes, byte k
# midway between columns k and 8 + k because its bytes come from or go to both
# of those slices, with the spill controls west of the lanes and the state
# controls east of them. All pins are on M5.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set pin_layer [$tech findLayer M5]
set pin_width 0.024
set pin_length 0.192

set die [$block getDieArea]
set die_south [expr {[$die yMin] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]
set tracks [lsort -integer [[$block findTrackGrid $pin_layer] getGridX]]

# The slice columns come from the placement guides.
proc region_span {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region == "NULL"} {
    error "pins: no region $name"
  }
  set box [lindex [$region getBoundaries] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    set name "${bus}\[$bit\]"
    if {[[ord::get_db_block] findBTerm $name] == "NULL"} {
      error "pins: no port $name"
    }
    lappend names $name
  }
  return $names
}

# Spread names evenly over [west, east] on M5 tracks, west to east, each on its
# own track. Returns the list of {name x} in microns.
proc spread {names west east} {
  upvar tracks tracks dbu dbu
  set count [llength $names]
  set step [expr {($east - $west) / $count}]
  set placed {}
  set last -1
  set index 0
  foreach name $names {
    set target [expr {round(($west + ($index + 0.5) * $step) * $dbu)}]
    set best ""
    foreach track $tracks {
      if {$track <= $last} continue
      if {$best == "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      } elseif {$track > $target} {
        break
      }
    }
    if {$best == ""} {
      error "pins: no free M5 track for $name"
    }
    lappend placed [list $name [expr {$best / double($dbu)}]]
    set last $best
    incr index
  }
  return $placed
}

proc place_on_edge {placed y} {
  upvar pin_width pin_width pin_length pin_length
  foreach entry $placed {
    lassign $entry name x
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
  }
}

# SOUTH EDGE
# Slices 7 and 8 give the inner third of their field width to the centre
# group.
lassign [region_span slice_7] west_7 east_7
lassign [region_span slice_8] west_8 east_8
set centre_west [expr {$east_7 - ($east_7 - $west_7) / 3}]
set centre_east [expr {$west_8 + ($east_8 - $west_8) / 3}]

set south {}
for {set slice 0} {$slice < 16} {incr slice} {
  set first [expr {$slice < 8 ? 30 * $slice : 30 * $slice + 32}]
  set bits [bus_bits instr_word $first [expr {$first + 29}]]
  lassign [region_span slice_$slice] west east
  if {$slice == 7} {
    set east $centre_west
  } elseif {$slice == 8} {
    set west $centre_east
  }
  lappend south {*}[spread $bits $west $east]
}

set centre_group [concat \
  [bus_bits instr_word 240 255] \
  [bus_bits scan_in 0 4] \
  instr_run core_rst_n core_clk scan_en \
  [bus_bits scan_out 0 4] \
  [bus_bits instr_word 256 271]]
lappend south {*}[spread $centre_group $centre_west $centre_east]
place_on_edge $south $die_south

# NORTH EDGE
set lanes {}
for {set byte 0} {$byte < 8} {incr byte} {
  set lane {}
  foreach bus {spill_out_data spill_in_data state_req_data state_rsp_data} {
    lappend lane {*}[bus_bits $bus [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  }
  lappend lanes $lane
}

set north {}
for {set byte 0} {$byte < 8} {incr byte} {
  lassign [region_span slice_$byte] low_west low_east
  lassign [region_span slice_[expr {$byte + 8}]] high_west high_east
  set lane_width [expr {($low_east - $low_west) * 7 / 8}]
  set centre [expr {($low_west + $low_east + $high_west + $high_east) / 4}]
  set lane_west($byte) [expr {$centre - $lane_width / 2}]
  set lane_east($byte) [expr {$centre + $lane_width / 2}]
  lappend north {*}[spread [lindex $lanes $byte] $lane_west($byte) $lane_east($byte)]
}

set lanes_west $lane_west(0)
set lanes_east $lane_east(7)
set column [expr {$low_east - $low_west}]
set spill_controls [concat \
  spill_out_valid [port_names {spill_out_tag*}] \
  spill_in_valid [port_names {spill_in_tag*}]]
set state_controls [concat \
  state_req_valid state_req_write [port_names {state_req_bank*}] \
  [port_names {state_req_addr*}] state_rsp_valid write_collision]
lappend north {*}[spread $spill_controls [expr {$lanes_west - 2 * $column}] $lanes_west]
lappend north {*}[spread $state_controls $lanes_east [expr {$lanes_east + 2 * $column}]]
place_on_edge $north $die_north

# Every port must have been placed by the plan above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] in {PLACED FIRM FIXED LOCKED COVER}} {
      set placed 1
    }
  }
  if {!$placed} {
    error "pins: port [$bterm getName] is not in the pin plan"
  }
}
puts "Pins: [llength $south] on the south edge, [llength $north] on the north edge"
