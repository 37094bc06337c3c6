# CLUSTER TIMING MODEL AND ABSTRACT
# One session per corner: with several corners loaded, the fast model took
# the slow corner's clock-to-output. The SDC has no driving cell, which
# write_timing_model would add to every arc.
source [file dirname [info script]]/../common/orfs_env.tcl

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name spa_cluster_$::env(HANDOFF_CORNER) -cell_name spa_cluster $::env(HANDOFF_LIB)
puts "Hand-off view: $::env(HANDOFF_CORNER) model of spa_cluster"
