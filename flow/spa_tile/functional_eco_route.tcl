# ECO ROUTE
# Every net but the changed ones comes in held as special wiring
# (scripts/eco_hold_routes.py), so that the detailed router routes only the
# changed nets and keeps the rest as it is.
source [file dirname [info script]]/../common/orfs_env.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design functional_eco_held.odb functional_eco_input.sdc

# The router missed a corner spacing (the CORNERONLY rules of M4 and up)
# between a changed net and a held wire, so the changed nets keep to M2 and
# M3.
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_routing_layers -signal M2-M3 -clock M2-M3
global_route -allow_congestion -verbose

# The router destroys the wires of special nets when it writes its result
# back, so the held nets' own wires are detached from them for the run.
set block [ord::get_db_block]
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

detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/functional_eco_drc.rpt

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
write_db $::env(RESULTS_DIR)/6_1_fill.odb
