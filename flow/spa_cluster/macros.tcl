# MACRO SITES
# The macros are found by query and placed by script. Each is then fixed, so
# the stock macro placer that runs after this hook has nothing left to place.
set macro_commands $::env(OBJECTS_DIR)/cluster_macros.tcl
exec $::env(OPENROAD_EXE) -python -exit $::env(CLUSTER_SCRIPTS)/place_macros.py \
  $::env(RESULTS_DIR)/2_1_floorplan.odb $macro_commands >@ stdout
source $macro_commands

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

source [file dirname [info script]]/guides.tcl
