# CLOCK BUFFERS AND ARRIVALS
# Shared by the gated branch balance (gate_balance.tcl) and the tile clock
# trunk (tile_clock.tcl), both sourced from post_cts.tcl.

# A buffer of the given master placed at x y, driving a new clock net.
proc clock_buffer {name input x y master} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst == "NULL"} {
    error "clock_buffers: cannot create $name, which may exist already"
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  if {$output == "NULL"} {
    error "clock_buffers: cannot create the net ${name}_clk, which may exist already"
  }
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A chain of buffers ahead of one load pin, placed at x y.
proc buffer_before {load count prefix x y master} {
  set net [$load getNet]
  $load disconnect
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer ${prefix}_$index $net $x $y $master]
  }
  $load connect $net
}

# The latest rising clock arrival at an STA pin, in ps. Arrivals exist only
# once the search has run, which a slack query forces.
proc latest_rise {pin} {
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest == "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest == ""} {
    error "clock_buffers: no clock arrival at [get_full_name $pin]"
  }
  return [expr {$latest * 1e12}]
}

# Clock arrivals are read at the slow corner with the placed wires, clock
# wires at M5's resistance (the route holds clock nets to M2 to M5).
proc estimate_clock_arrivals {} {
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  source $::env(FLOW_FUNC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
