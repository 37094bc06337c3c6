# FUNCTIONAL ECO ON THE ROUTED TILE
# eco/spa_tile_state_request_reset.patch gives state_req_write a synchronous
# reset. Synthesis of the patched RTL turns it into an AND of the old data
# and the reset ahead of the flop, as it does for state_req_valid, so the same
# gate goes into the routed database here.
source [file dirname [info script]]/../common/orfs_env.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design functional_eco_input.odb functional_eco_input.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# RESET COPY
# The new gate takes its reset from the buffered copy that resets
# state_req_valid, a register of the same gate group.
set reset_nets {}
set queue [list [[$block findBTerm core_rst_n] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  dict set reset_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}

set valid_flop [$block findInst {state_req_valid$_SDFF_PN0_}]
set valid_logic ""
foreach iterm [[[$valid_flop findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set valid_logic [$iterm getInst]
  }
}
set reset_net ""
foreach iterm [$valid_logic getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net != "NULL" && [dict exists $reset_nets [$net getName]]} {
    set reset_net $net
  }
}
if {$reset_net == ""} {
  error "no reset copy found at [$valid_logic getName]"
}

# GATE
set flop [$block findInst {state_req_write$_DFF_P_}]
set data_pin [$flop findITerm D]
set data_net [$data_pin getNet]
set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] state_req_write_reset]
set next_net [odb::dbNet_create $block state_req_write_next]
$next_net setSigType SIGNAL

$data_pin disconnect
$data_pin connect $next_net
[$gate findITerm A] connect $data_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $next_net
global_connect
puts "Functional ECO: [$gate getName] on [$flop getName]/D, data [$data_net getName], reset [$reset_net getName]"

# PLACEMENT
# Fill comes out, the gate goes beside the flop, and only the gate may move
# while it is legalized.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {$inst != $gate && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
$gate setLocation {*}[$flop getLocation]
$gate setPlacementStatus PLACED
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "Functional ECO: gate placed at [$gate getLocation], flop at [$flop getLocation]"

# CHANGED NETS
# The three changed nets lose their wires, to be routed again while every
# other net is held (scripts/eco_hold_routes.py).
set changed [list $data_net $reset_net $next_net]
set names [open $::env(RESULTS_DIR)/functional_eco_changed.txt w]
foreach net $changed {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $names [$net getName]
}
close $names

write_db $::env(RESULTS_DIR)/functional_eco_placed.odb
