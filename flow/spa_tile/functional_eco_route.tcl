# ECO ROUTE
# Every net but the changed ones comes in held as special wiring
# (scripts/eco_hold_routes.py), so that the detailed router routes only the
# changed nets and keeps the rest as it is.
source [file dirname [info script]]/../common/orfs_env.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design functional_eco_held.odb functional_eco_input.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion -verbose

# The router destroys the wires of special nets when it writes its result
# back, so the held nets' own wires are detached from them for the run.
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    $wire detach
    lappend held $net $wire
  }
}
puts "ECO route: [expr {[llength $held] / 2}] nets held"

detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/functional_eco_drc.rpt

foreach {net wire} $held {
  $wire attach $net
  $net destroySWires
  $net clearSpecial
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
