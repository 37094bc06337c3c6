# ECO ROUTE
# Every net but the changed ones comes in held as special wiring
# (scripts/eco_hold_routes.py), so that the detailed router routes only the
# changed nets and keeps the rest as it is. With ECO_ROUTE_REROUTED, only
# the clock nets are held, and the other signal nets are routed again from
# the guides of the first global route.
source [file dirname [info script]]/orfs_env.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_INPUT) $::env(ECO_ROUTE_SDC)
set block [ord::get_db_block]

# With no changed net there is nothing to route, and only the fill goes back.
if {[file size $::env(ECO_ROUTE_CHANGED)] == 0} {
  puts "ECO route: no changed net"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUTPUT)
  exit
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
set_routing_layers -signal $::env(ECO_ROUTE_LAYERS) -clock $::env(ECO_ROUTE_LAYERS)
global_route -allow_congestion -verbose

# Signal nets routed again from their first guides are regular from here.
set rerouted 0
if {[info exists ::env(ECO_ROUTE_REROUTED)]} {
  set names [open $::env(ECO_ROUTE_REROUTED)]
  foreach name [split [string trim [read $names]] "\n"] {
    if {$name == ""} continue
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "eco_route: net $name to route again not found"
    }
    $net clearSpecial
    incr rerouted
  }
  close $names
}
puts "ECO route: $rerouted signal nets routed again from their guides"

# The router destroys the wires of special nets when it writes its result
# back, so the held nets' own wires are detached from them for the run.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      $wire detach
    }
    lappend held $net $wire
  }
}
puts "ECO route: [expr {[llength $held] / 2}] nets held"

set passes $::env(DETAILED_ROUTE_END_ITERATION)
if {[info exists ::env(ECO_ROUTE_PASSES)]} {
  set passes $::env(ECO_ROUTE_PASSES)
}
detailed_route -droute_end_iter $passes -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUTE_REPORT)

set replaced 0
foreach {net wire} $held {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr replaced
  }
  if {$wire != "NULL"} {
    $wire attach $net
  }
  $net destroySWires
  $net clearSpecial
}
puts "ECO route: held nets restored, $replaced wires of the router's on them removed"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUTPUT)
