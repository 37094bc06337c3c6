# PLACEMENT GUIDES
# Drawn around the placed macros: each column's staging, BIST and PC replica
# in the south band under its SRAM pair and in the pair's inner channel; the
# destination and response registers of each tile in the spine right above
# it; the neighbour registers at the spine centre; the east and west output
# registers at the ends of the spine; the link
# between the SRAM pairs of columns 3 and 4, next to its pins. The global
# placer keeps each group inside its region, and place.tcl dissolves the
# groups once global placement is done.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set spine_band [expr {round(20.0 * $dbu)}]
set end_band [expr {round(25.0 * $dbu)}]
set end_reach [expr {round(40.0 * $dbu)}]

proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "guides: no macro $name"
  }
  return [$inst getBBox]
}

proc guide {name pattern boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value)}}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "guides: no instance matches $pattern for $name"
  }
  puts "Guide $name: $count instances"
}

# COLUMNS AND SPINE
for {set column 0} {$column < 8} {incr column} {
  set tile [macro_box "column\\\[$column\\\].u_tile"]
  set west [macro_box "column\\\[$column\\\].u_instr/half\\\[0\\\].u_sram/u_macro"]
  set east [macro_box "column\\\[$column\\\].u_instr/half\\\[1\\\].u_sram/u_macro"]
  set tiles($column) $tile

  set south_band [list [$west xMin] [$core yMin] [$east xMax] [expr {[$west yMin] - $halo}]]
  set channel [list [expr {[$west xMax] + $halo}] [$west yMin] [expr {[$east xMin] - $halo}] [expr {[$tile yMin] - $halo}]]
  guide column_$column "^column\\\\\\\[$column\\\\\\\]\\.u_(instr|replica)/" [list $south_band $channel]

  set above [list [$tile xMin] [expr {[$tile yMax] + $halo}] [$tile xMax] [expr {[$tile yMax] + $spine_band}]]
  guide destination_$column \
    "^(u_spill/destination\\\\\\\[$column\\\\\\\]\\.u_register/|u_state/response\\\\\\\[$column\\\\\\\]\\.)" \
    [list $above]

  set pairs($column) [list [$west xMin] [$east xMax]]
}

# NEIGHBOUR REGISTERS
# At the spine centre, above the destination registers of tiles 3 and 4, so
# that the east and west pins and the farthest tile are each about half the
# row away.
set spine [expr {[$tiles(0) yMax] + $spine_band}]
set centre_west [expr {([$tiles(3) xMin] + [$tiles(3) xMax]) / 2}]
set centre_east [expr {([$tiles(4) xMin] + [$tiles(4) xMax]) / 2}]
guide neighbour {^u_spill/destination\\\[[0-7]\\\]\.u_neighbour/} \
  [list [list $centre_west $spine $centre_east [expr {$spine + $end_band}]]]

# HOST REGISTER
# Right above the neighbour registers, in the spine's free upper part. Left
# to the placer, its data flops went to the band under tile 4, next to the
# link that reads them, and the select's grant wires then crossed 350 ps of
# wire inside the register (setup -180.1 ps in cluster-trial-cts-3), while
# the path on to the output FIFO kept 778 ps. Guided into the band beside
# the neighbour registers, it crowded the destination registers' selects.
guide host {^u_spill/u_host/} \
  [list [list $centre_west [expr {$spine + $end_band}] $centre_east [expr {$spine + $end_band + $spine_band}]]]

# OUTPUT REGISTERS
guide west_out {^u_spill/u_west_out/} \
  [list [list [$core xMin] $spine [expr {[$tiles(0) xMin] + $end_reach}] [expr {$spine + $end_band}]]]
guide east_out {^u_spill/u_east_out/} \
  [list [list [expr {[$tiles(7) xMax] - $end_reach}] $spine [$core xMax] [expr {$spine + $end_band}]]]

# LINK
set link_west [expr {[lindex $pairs(3) 1] + $halo}]
set link_east [expr {[lindex $pairs(4) 0] - $halo}]
guide link {^u_link/} [list [list $link_west [$core yMin] $link_east [expr {[$tiles(3) yMin] - $halo}]]]
