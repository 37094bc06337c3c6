# PORT BUFFERS
# Global placement leaves a port's buffer where its wires are shortest. An
# output whose driver also feeds the spine centre then has its buffer at the
# centre: on the placed top of 1480d3e and in a later trial, the buffer of
# spill_east_in_ready drove half the row of wire to its pin (487 ps, with
# 1.47 ns of slew), which no repair reaches, since the net is the port's own. Each port's buffer goes beside its pin
# here, so that repair buffers the wire on the inside.
proc clamp {value low high} {
  return [expr {max($low, min($value, $high))}]
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL"} continue
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[regexp {^(input|output)[0-9]+$} [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer == ""} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set box [$buffer getBBox]
  set x [clamp [expr {([$pin xMin] + [$pin xMax]) / 2}] [$core xMin] [expr {[$core xMax] - [$box getDX]}]]
  set y [clamp [expr {([$pin yMin] + [$pin yMax]) / 2}] [$core yMin] [expr {[$core yMax] - [$box getDY]}]]
  $buffer setLocation $x $y
  incr port_buffers
}
if {!$port_buffers} {
  error "place: no port buffer found"
}
puts "Port buffers beside their pins: $port_buffers"

# CHANNELS BETWEEN TILES
# The channels between tiles have no rows (channels.tcl). A cell that global
# placement still leaves in one moves to the nearer mouth, and detailed
# placement takes it from there.
set dbu [$block getDbUnitsPerMicron]
set mouth_gap [expr {round(2.0 * $dbu)}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "spa_tile"} {
    lappend tiles [$inst getBBox]
  }
}
set tiles [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tiles]
if {[llength $tiles] != 8} {
  error "place: found [llength $tiles] tiles, not 8"
}

proc inside {box x_min y_min x_max y_max} {
  expr {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max}
}

set moved 0
for {set column 0} {$column < 7} {incr column} {
  set west [lindex $tiles $column]
  set east [lindex $tiles [expr {$column + 1}]]
  set x_min [$west xMax]
  set x_max [$east xMin]
  set y_min [$west yMin]
  set y_max [$west yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![inside $box $x_min $y_min $x_max $y_max]} continue
    lassign [$inst getLocation] x y
    if {$y - $y_min < $y_max - $y} {
      $inst setLocation $x [expr {$y_min - $mouth_gap - [$box getDY]}]
    } else {
      $inst setLocation $x [expr {$y_max + $mouth_gap}]
    }
    incr moved
  }
}
puts "Channels between tiles: $moved cells moved to the mouths"

# SCAN CHAINS
source [file dirname [info script]]/../common/scan_stitch.tcl

# The guides have done their work. Repair and clock buffers join no group, so
# the groups are dissolved before they are added, and the region boxes stay.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
