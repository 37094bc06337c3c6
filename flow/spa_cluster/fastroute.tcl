# ROUTING LAYERS
# The floorplan stage stores its layer settings in the database, so these
# are set again just before global routing. Clock nets take M2 to M5, whose
# resistance the tree and its balance steps assume for clock wires (M5's 19
# ohm/um). Free to use M6 and M7 (12 ohm/um), the top of 1480d3e routed 70%
# of its clock wire there and the routed arrivals moved 15 to 85 ps from the
# estimate, by a different amount in each branch.
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# With the platform's 0.25 on every layer, the trial routes of the top left
# one gcell over after their passes, at the foot of the neighbour registers,
# and the resistance-aware 3D stage that follows had not ended when it was
# stopped, 12 to 50 minutes later. The top's upper layers are little used
# (M5 to M7 under 9%), so they keep more of their tracks. M2 and M3 keep the
# platform's value.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

# CLOCK SPACING
# Global routing took the tree's double spacing off one clock net at a time
# (GRT-0273) and started its passes again after each, about ten minutes a
# net. The rule is taken off every clock net here.
set spaced 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr spaced
  }
}
puts "Clock spacing rule taken off $spaced nets"

# PIN ACCESS
# The stage computes pin access points ahead of global routing. In both flow
# runs on trees of this top, the repair of design rules that follows then
# stopped on the first net that it made (GRT-0183, heap underflow during 3D
# maze routing). The same steps without the pin access step passed on one of
# those databases, with and without resistance-aware layers. The detailed
# router computes its own pin access.
if {[info commands ::pin_access_before_route] eq ""} {
  rename ::pin_access ::pin_access_before_route
  proc ::pin_access {args} {
    puts "Pin access left to the detailed router"
  }
}

# CONGESTION LEFT TO DETAILED ROUTING
# The flow's incremental global routes after repair run without
# -allow_congestion, and any overflow that the first route was allowed to
# leave stops the stage there (GRT-0116). They get the same allowance, and
# the detailed router reports what it cannot clear.
if {[info commands ::global_route_strict] eq ""} {
  rename ::global_route ::global_route_strict
  proc ::global_route {args} {
    if {"-end_incremental" ni $args} {
      ::global_route_strict {*}$args
      return
    }
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }

    # The route after hold repair on the tree of cluster-cts-9 stopped in
    # 3D maze routing (GRT-0183, heap underflow). A failed incremental route
    # is replaced by a full route with the first route's settings.
    if {[catch {::global_route_strict {*}$args} message]} {
      puts "Incremental global route failed ($message), routing every net again"
      ::global_route_full
    }
  }
  proc ::global_route_full {} {
    set full [list -congestion_report_file $::global_route_congestion_report \
      {*}$::env(GLOBAL_ROUTE_ARGS)]
    if {$::env(ENABLE_RESISTANCE_AWARE)} {
      lappend full -resistance_aware
    }
    ::global_route_strict {*}$full
  }
}

# DESIGN RULES AFTER TIMING REPAIR
# Setup repair removes buffers and clones drivers, and hold repair adds
# buffers, after the flow's last repair of design rules. On a trial top this
# left 123 pins over the slew limit, 120 of them scan enables in the spine.
# Design rules are repaired again after each timing repair.
#
# HOLD LEFT TO THE ECO
# On the trees of cluster-cts-9 and cluster-cts-11 the router stopped in
# the middle of this stage's hold repair, on a net that the repair had just
# made (GRT-0183, heap underflow during 3D maze routing, net74319 both
# times). A full route after the failed repair stopped as well (GRT-0187).
# The stage repairs setup only. The tree stage has repaired hold with a
# margin, and what is left after detailed routing gets delay cells in the
# top's ECO, judged on extracted parasitics in each mode.
#
# NEIGHBOUR INPUT MARGIN
# From this stage's view on cluster-grt-13 (-10.7 ps) to sign-off after the
# ECO on cluster-eco-4 (-95.8 ps), the paths from the neighbour spill inputs
# to the neighbour registers lost about 85 ps, because detailed routing made
# their select nets longer and moved the routed clock arrivals. The setup
# repair here sees those inputs SPILL_REPAIR_MARGIN_PS later than their
# budget. The SDC is read again after it, which sets the budget back.
if {[info commands ::repair_timing_helper_flow] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_flow
  proc ::repair_timing_helper {args} {
    set ::clock_tree_built 1
    source $::env(FLOW_FUNC_SDC)
    set_propagated_clock [all_clocks]
    set spill_inputs [get_ports {spill_*_in_valid spill_*_in_tag[*] spill_*_in_data[*]}]
    set_input_delay {*}[at_mean_arrival core_clk] -max [expr {560 + $::env(SPILL_REPAIR_MARGIN_PS)}] $spill_inputs
    ::repair_timing_helper_flow -setup {*}$args
    source $::env(FLOW_FUNC_SDC)
    set_propagated_clock [all_clocks]
    repair_design_helper
  }
}
