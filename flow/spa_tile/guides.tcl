# PLACEMENT GUIDES
# From south to north: a free band for the instruction register and the port
# buffers, sixteen slice columns with a free column for the lookahead in the
# middle of each group, the crossbar strip, and a free band for the port
# registers, the group value select and their port buffers.
#
# The global placer keeps every other cell out of a region, so the free bands
# and columns take what belongs to no group: the instruction register settles
# by its pins, and the lookahead between the slices it serves. Small regions
# for these stopped the placer with GPL-0307. The groups are dissolved once
# global placement is done (place.tcl), and the region boxes stay as a record
# of the plan for the floorplan check.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [$core xMin]
set east [$core xMax]
set width [expr {$east - $west}]
set density $::env(TILE_GUIDE_DENSITY)
set free_density $::env(TILE_FREE_DENSITY)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_slice\\\[([0-9]+)\\\]\.u_(slice|state_file)/} $name -> slice]} {
    dict lappend members slice_$slice $inst
  } elseif {[regexp {^(slice|tile)_instr} $name]} {
    dict lappend members instruction $inst
  } elseif {[regexp {^u_crossbar/} $name]} {
    dict lappend members crossbar $inst
  } else {
    dict lappend members free $inst
  }
}

set keys {crossbar instruction free}
for {set slice 0} {$slice < 16} {incr slice} {
  lappend keys slice_$slice
}
foreach key $keys {
  if {![dict exists $members $key]} {
    error "guides: no instance found for $key"
  }
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc rows_for {area span density} {
  upvar row_height row_height
  return [expr {int(ceil($area / $density / $span / $row_height)) * $row_height}]
}

proc guide {name insts x0 y0 x1 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0)}] [expr {round($y0)}] \
    [expr {round($x1)}] [expr {round($y1)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# COLUMNS
# The lookahead column between the fourth and fifth slice of each group is
# eight rows wide, far more than its cells need, so that the wires to its
# eight slices and the repair buffers have room.
set lookahead_width [expr {8 * $row_height}]
set column [expr {($width - 2 * $lookahead_width) / 16.0}]
for {set slice 0} {$slice < 16} {incr slice} {
  set x0 [expr {$west + $slice * $column + ($slice >= 4) * $lookahead_width + ($slice >= 12) * $lookahead_width}]
  set column_west($slice) $x0
  set column_east($slice) [expr {$x0 + $column}]
}

# BAND HEIGHTS
# Port buffers are counted as one BUFx2 a port, split by edge. The free bands
# are sized at a lower density because repair buffers gather there too.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set south_ports 0
set north_ports 0
foreach bterm [$block getBTerms] {
  if {[string match {instr_*} [$bterm getName]] || [string match {scan_*} [$bterm getName]] ||
      [$bterm getName] in {core_rst_n}} {
    incr south_ports
  } elseif {[$bterm getSigType] ni {POWER GROUND CLOCK}} {
    incr north_ports
  }
}
set free_area [cell_area [dict get $members free]]
set instruction_area [cell_area [dict get $members instruction]]
set south_free [rows_for [expr {$free_area / 4 + $instruction_area + $south_ports * $buffer_area}] $width $free_density]
set north_free [rows_for [expr {3 * $free_area / 4 + $north_ports * $buffer_area}] $width $free_density]
set crossbar_height [rows_for [cell_area [dict get $members crossbar]] $width $density]

set columns_bottom [expr {[$core yMin] + $south_free}]
set crossbar_top [expr {[$core yMax] - $north_free}]
set columns_top [expr {$crossbar_top - $crossbar_height}]

# SLICES
for {set slice 0} {$slice < 16} {incr slice} {
  guide slice_$slice [dict get $members slice_$slice] \
    $column_west($slice) $columns_bottom $column_east($slice) $columns_top
}

# CROSSBAR
guide crossbar [dict get $members crossbar] $west $columns_top $east $crossbar_top

puts [format "Guides: columns %.2f um wide and %.2f um tall, crossbar strip %.2f um,\
  free bands %.2f um south and %.2f um north" \
  [expr {$column / $dbu}] [expr {($columns_top - $columns_bottom) / double($dbu)}] \
  [expr {$crossbar_height / double($dbu)}] \
  [expr {$south_free / double($dbu)}] [expr {$north_free / double($dbu)}]]
