# TILE VIEWS
# One session per corner, because with several corners loaded every timing
# model gets the slow corner's clock-to-output. The SDC has no driving cell,
# which write_timing_model would count into every arc.
source [file dirname [info script]]/../common/orfs_env.tcl

set corner $::env(VIEW_CORNER)
set library_variable [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library $::env($library_variable) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# A tile with its clock tree is modelled with propagated clocks, so that
# its arcs and its clock tree path count the same insertion delay.
if {!$::env(VIEW_IDEAL_CLOCK)} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {!$::env(VIEW_IDEAL_CLOCK)} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# A tile from its floorplan has no placement yet, and its model then has
# ideal wires.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [[$inst getMaster] getType] == "CORE"} {
    set placed 1
    break
  }
}
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} elseif {$placed} {
  estimate_parasitics -placement
}

write_timing_model -library_name spa_tile_$corner -cell_name spa_tile $::env(VIEW_LIB)

# IDEAL CLOCK
# Before the tile has a clock tree, its arcs are written with an ideal clock,
# but the model's clock tree path is still the delay of one unbuffered net to
# every flop, several nanoseconds, and an ideal-clock top shifts every tile
# arc by it. Such a provisional model leaves that path out.
if {$::env(VIEW_IDEAL_CLOCK)} {
  set model [open $::env(VIEW_LIB)]
  set lines [split [read $model] "\n"]
  close $model
  set kept {}
  set block {}
  set depth 0
  foreach line $lines {
    if {!$depth && [regexp {^\s*timing\(\) \{} $line]} {
      set block [list $line]
      set depth 1
      continue
    }
    if {$depth} {
      lappend block $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {!$depth && ![regexp {clock_tree_path} [join $block]]} {
        lappend kept {*}$block
      }
      continue
    }
    lappend kept $line
  }
  set model [open $::env(VIEW_LIB) w]
  puts -nonewline $model [join $kept "\n"]
  close $model
}
puts "Tile view: $corner model from [file tail $::env(VIEW_ODB)], placed $placed, ideal clock $::env(VIEW_IDEAL_CLOCK), parasitics [expr {[info exists ::env(VIEW_SPEF)] ? [file tail $::env(VIEW_SPEF)] : "estimated"}]"
