# SLEW ECO ON THE ROUTED DATABASE
# A pin still over the slew limit after the faster cells of eco.tcl sits on
# a long wire. The nets of such pins, read on extracted parasitics, are
# buffered by the resizer while every other net is held, and cells keep
# their size. The resizer sees placement estimates, which read lower than
# the routed wires, so it repairs these nets to a tighter limit.
source [file dirname [info script]]/orfs_env.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_cells.tcl

eco_load_extracted $::env(ECO_SLEW_INPUT) eco_func.sdc eco_slew.spef

puts "Slew ECO: before"
report_check_types -max_slew -violators

set block [ord::get_db_block]
set limit [expr {$::env(ECO_MAX_SLEW_PS) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set targets [dict create]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $limit} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  dict set targets [$net getName] $net
}
puts "Slew ECO: [dict size $targets] nets with a pin over [format %.0f $limit] ps"
if {![dict size $targets]} {
  write_db $::env(RESULTS_DIR)/$::env(ECO_SLEW_OUTPUT)
  exit
}

# REPAIR
remove_fillers
set before [eco_instance_names]
set held_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $targets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
set_max_transition [expr {$::env(ECO_SLEW_REPAIR_PS)}] [current_design]
repair_design -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}

# A cell that the repair resized would move its pins under the routing, so it
# goes back to its own size. A change of threshold voltage alone stays.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old == $new} continue
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_size
  regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_size
  if {$old_size != $new_size} {
    $inst swapMaster [[ord::get_db] findMaster $old]
    incr restored
  }
}
puts "Slew ECO: $restored resized cells restored to their own size"

# PLACEMENT AND CHANGED NETS
set added [eco_added_instances $before]
eco_legalize $added
set changed_file [open $::env(RESULTS_DIR)/eco_hold_changed.txt a]
set changed [eco_unroute_cells $added $changed_file]
close $changed_file
puts "Slew ECO: [llength $added] buffers, $changed net ends to route"

write_db $::env(RESULTS_DIR)/$::env(ECO_SLEW_OUTPUT)
