# CHANNELS BETWEEN TILES
# The 10 um channels between tiles carry the wires between the south band and
# the spine, and no cell belongs in them. The first top global route
# overflowed 5,921 times in the channel between tiles 3 and 4, where the
# placer had left state arbiter and host spill cells. Blockages placed before
# global placement made it diverge (GPL-0305), so the channels are cleared
# here instead: each cell found in one moves to the nearer mouth. The
# blockages left over the channels are soft, since repair still puts
# repeaters on the wires that cross a channel, and a hard blockage left 27
# of them that the detailed placer could not move 37 um (DPL-0036).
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
set moved 0
for {set column 0} {$column < 7} {incr column} {
  set west [lindex $tiles $column]
  set east [lindex $tiles [expr {$column + 1}]]
  set x_min [$west xMax]
  set x_max [$east xMin]
  set y_min [$west yMin]
  set y_max [$west yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    if {[$box xMax] <= $x_min || [$box xMin] >= $x_max} continue
    if {[$box yMax] <= $y_min || [$box yMin] >= $y_max} continue
    if {$y - $y_min < $y_max - $y} {
      $inst setLocation $x [expr {$y_min - $mouth_gap - [$box getDY]}]
    } else {
      $inst setLocation $x [expr {$y_max + $mouth_gap}]
    }
    incr moved
  }
  set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
  $blockage setSoft
}
puts "Channels between tiles: $moved cells moved to the mouths, 7 soft blockages"

# SCAN CHAINS
source [file dirname [info script]]/../common/scan_stitch.tcl

# The guides have done their work. Repair and clock buffers join no group, so
# the groups are dissolved before they are added, and the region boxes stay.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
