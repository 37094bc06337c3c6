# CHANNELS BETWEEN TILES
# The 10 um channels between tiles carry the wires between the south band and
# the spine, and no cell belongs in them. Their rows, taps and row ends are
# taken out before the grid is built, so that the grid puts no rails and no
# M2 to M5 via stacks there, and the placers see no sites in them. Blockages
# placed before global placement made it diverge (GPL-0305).
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "spa_tile"} {
    lappend tiles [$inst getBBox]
  }
}
set tiles [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tiles]
if {[llength $tiles] != 8} {
  error "channels: found [llength $tiles] tiles, not 8"
}

proc inside {box x_min y_min x_max y_max} {
  expr {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max}
}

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
    if {[inside [$inst getBBox] $x_min $y_min $x_max $y_max]} {
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
}
if {!$removed_rows} {
  error "channels: no row found between the tiles"
}
puts "Channels between tiles: $removed_rows rows and $removed_cells taps and row ends taken out"
