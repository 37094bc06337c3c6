# ECO CELLS
# Shared by the ECO steps that add cells to a routed database.
set ::eco_cells_dir [file dirname [info script]]

# A routed database with one mode's constraints and its propagated clocks,
# timed on parasitics extracted from its wires. They reach the timer only
# through a SPEF read for each corner. Scan enable is held as the mode's SDC
# has it, not left free as the implementation flow leaves it.
#
# OpenRCX rewrites every wire that it extracts and drops the router's
# minimum-area patches from it. The clock nets keep their wires through the
# ECO's last route, so they lost their patches on cluster-eco-4. The
# parasitics are therefore extracted in a session of its own that writes no
# database.
proc eco_load_extracted {odb sdc spef} {
  unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
  set ::env(ECO_EXTRACT_ODB) $::env(RESULTS_DIR)/$odb
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/$spef
  exec $::env(ECO_OPENROAD) -no_init -exit -threads [ord::thread_count] \
    -log $::env(LOG_DIR)/[file rootname $spef]_extract.log \
    $::eco_cells_dir/eco_extract.tcl >@ stdout 2>@ stderr

  set ::clock_tree_built 1
  load_design $odb $sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef
  }
}

# The instance names of a block, to find the cells that a step adds.
# insert_buffer appends a number to each name that it is given, so new cells
# are found by comparison.
proc eco_instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc eco_added_instances {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Every cell that was there before is locked while the new ones are
# legalized beside their pins.
proc eco_legalize {added} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $added {
    $inst setPlacementStatus PLACED
  }
  if {[llength $added]} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A net that loses its wire is routed again by eco_route.tcl. Its name goes
# into the list that scripts/eco_hold_routes.py reads.
proc eco_unroute {net changed_file} {
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $changed_file [$net getName]
  return 1
}

# Every signal net on the given new cells loses its wire. Returns the count.
proc eco_unroute_cells {added changed_file} {
  set count 0
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      incr count [eco_unroute [$iterm getNet] $changed_file]
    }
  }
  return $count
}
