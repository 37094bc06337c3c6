# PIN PLAN
# The sites come from the data flow, worked out by script from the netlist's
# ports and the outline.
set pin_commands $::env(OBJECTS_DIR)/cluster_pins.tcl
exec $::env(OPENROAD_EXE) -python -exit $::env(CLUSTER_SCRIPTS)/place_pins_cluster.py \
  $::env(RESULTS_DIR)/1_synth.odb $pin_commands >@ stdout
source $pin_commands
