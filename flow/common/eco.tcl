# ECO ON THE ROUTED DATABASE
# Sign-off's last misses on a routed level (setup at a few endpoints, slew at
# a few pins) are repaired on its final database by swapping cells to a
# faster threshold voltage. The flavours share their layout and pins, so the
# routing stays as it is. A first version added cells and routed the changed
# nets again, but the detailed router took up every net from fresh guides
# (523,065 markers at 30% of its first pass) and then crashed.
source [file dirname [info script]]/orfs_env.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc

set ::clock_tree_built 1
source $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics reach the timer only through a SPEF read for each
# corner. Extracted alone, the slow corner timed the cells with pin loads,
# and read 340 ps more slack than sign-off at one endpoint.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
}

puts "ECO: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# The global router watches every cell swap and crashes (addDirtyNet) when
# it holds no routes, so it is started in incremental mode. Its routes are
# never written back, and the detailed routes stay as they are.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental -allow_congestion

# SETUP
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# The repair still sizes a few cells up, which would move their pins under
# the routing. Each goes back to its own size in the fastest flavour.
proc fastest_flavour {name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {_ASAP7_75t_SL} name
  return [[ord::get_db] findMaster $name]
}
set restored 0
foreach inst [$block getInsts] {
  set old [[ord::get_db] findMaster [dict get $before [$inst getName]]]
  if {[$old getWidth] != [[$inst getMaster] getWidth]} {
    $inst swapMaster [fastest_flavour [$old getName]]
    incr restored
  }
}
puts "ECO: $restored sized cells restored to their own size"

# SLEW
# The driver of each pin over the kit's slew limit (its libraries' default
# max_transition), less the margin, takes the fastest flavour of its cell.
set limit [expr {$::env(ECO_MAX_SLEW_PS) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set swapped 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] != "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $limit} continue
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    set faster [fastest_flavour [[$inst getMaster] getName]]
    if {$faster != "NULL" && $faster != [$inst getMaster]} {
      $inst swapMaster $faster
      incr swapped
    }
  }
}
puts "ECO: $swapped drivers of slow slews swapped to SLVT"

# HOLD
# A swap that leaves a hold check under the margin is taken back. The first
# ECO sped up core_rst_n into spill_out_valid, which then missed hold at FF
# by 4 ps.
set reverted 0
for {set round 0} {$round < 3} {incr round} {
  set undone 0
  foreach end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
                 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set old [dict get $before [$inst getName]]
      if {$old != [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        incr undone
      }
    }
  }
  incr reverted $undone
  if {!$undone} break
}
puts "ECO: $reverted swaps taken back for hold"

puts "ECO: after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# SWAP LIST
# The global router drops the wires of every net on a swapped cell, so this
# session's database is not kept. The swaps are written out and applied to
# the routed database by scripts/eco_apply.py, which keeps every wire.
set swaps [open $::env(RESULTS_DIR)/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  if {$old != [[$inst getMaster] getName]} {
    puts $swaps "[$inst getName] $old [[$inst getMaster] getName]"
  }
}
close $swaps
