# CHANNELS BETWEEN TILES
# The 10 um channels between tiles carry the wires between the south band and
# the spine, and no cell belongs in them. The first top global route
# overflowed 5,921 times in the channel between tiles 3 and 4, where the
# placer had left state arbiter and host spill cells. Blockages placed before
# global placement made it diverge (GPL-0305), a soft blockage after it let
# the detailed placer put 300 cells back (15,809 overflows), and a hard one
# failed the placement check on the taps and row ends under it. So the rows
# in each channel are taken out here, with their taps and row ends, and
# every cell that global placement left there moves to the nearer mouth.
set block [ord::get_db_block]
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
set removed_rows 0
set removed_cells 0
for {set column 0} {$column < 7} {incr column} {
  set west [lindex $tiles $column]
  set east [lindex $tiles [expr {$column + 1}]]
  set x_min [$west xMax]
  set x_max [$east xMin]
  set y_min [$west yMin]
  set y_max [$west yMax]
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $x_min $y_min $x_max $y_max]} {
      odb::dbRow_destroy $row
      incr removed_rows
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![inside $box $x_min $y_min $x_max $y_max]} continue
    if {[$inst isFixed]} {
      odb::dbInst_destroy $inst
      incr removed_cells
      continue
    }
    lassign [$inst getLocation] x y
    if {$y - $y_min < $y_max - $y} {
      $inst setLocation $x [expr {$y_min - $mouth_gap - [$box getDY]}]
    } else {
      $inst setLocation $x [expr {$y_max + $mouth_gap}]
    }
    incr moved
  }
}
puts "Channels between tiles: $removed_rows rows and $removed_cells taps and row ends taken out, $moved cells moved to the mouths"

# SCAN CHAINS
source [file dirname [info script]]/../common/scan_stitch.tcl

# The guides have done their work. Repair and clock buffers join no group, so
# the groups are dissolved before they are added, and the region boxes stay.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
