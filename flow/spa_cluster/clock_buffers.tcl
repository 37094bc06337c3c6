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

# A chain of buffers ahead of one load pin, in a row centred on x y.
# Stacked at one spot, a chain draws its current through one or two of the
# grid's via stacks. On the routed top of 1480d3e the worst VDD drop sat at
# clock buffers in the 8 um band under the tiles, where the tile trunk's
# delay chains stood, so the buffers stand half an M5 strap pitch apart.
proc buffer_before {load count prefix x y master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {2.7 * $dbu}]
  set net [$load getNet]
  $load disconnect
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {($index - ($count - 1) / 2.0) * $step}]
    set net [clock_buffer ${prefix}_$index $net [expr {$x + $offset}] $y $master]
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

# Nets of the clock network, by the signal type that the tree builder and
# clock_buffer give them, held from or freed for repair.
proc hold_clock_nets {held} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] == "CLOCK"} {
      $net setDoNotTouch $held
      incr count
    }
  }
  return $count
}

# Every clock pin that the tree ends on. OpenSTA counts the macros among the
# registers but no clock gate, and a gate at the west edge that shared a leaf
# net with two others saw 105.6 ps at TT in a tree-stage trial.
proc clock_sink_pins {} {
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
  return [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"]]
}

# CLOCK PIN SLEW
# Sign-off holds clock pins to 60 ps at the typical corner, about 10 to 20%
# below the slow corner's slew. In cluster-trial-cts-1, 50 pins were over it:
# SRAM clock pins at the end of a delay chain, and gated branches whose
# leaves spread along the spine. The driver of each net with a clock pin
# over the limit at the slow corner is taken one size up, in rounds.
proc repair_clock_slew {{limit 55.0} {rounds 3}} {
  set call [incr ::clock_slew_calls]
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set drivers [dict create]
    set over 0
    foreach pin [clock_sink_pins] {
      set slew [get_property $pin slew_max]
      if {$slew <= $limit} continue
      incr over
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [$iterm getInst] 1
        }
      }
    }
    set resized 0
    set largest 0
    foreach inst [dict keys $drivers] {
      set index [lsearch $sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        incr largest
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr resized
    }
    puts "Clock slew round $round: $over clock pins over $limit ps, $resized drivers resized, $largest left as they are"
    if {!$resized} break
  }

  # A long net stays over the limit with the largest buffer. Its pins over
  # the limit move to a copy of the driver, placed at their centre and fed
  # from the driver's own input, so that they keep the driver's level. Where
  # the pins lie more than 40 um from the driver, as the clock gates on the
  # tree's leaf nets along the spine do, that input's wire would reach them
  # too (365 ps of slew at a copy's input in a tree-stage trial), so the copy
  # hangs on the driver's output instead and repeats it.
  estimate_parasitics -placement
  set far [dict create]
  foreach pin [clock_sink_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
        dict lappend far [$candidate getInst] $iterm
      }
    }
  }
  set count 0
  dict for {driver sinks} $far {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      set box [$sink getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $sinks]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $sinks]}]
    }
    regsub -all {[^A-Za-z0-9]+} [$driver getName] _ label
    set box [$driver getBBox]
    set reach [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set feed [$driver findITerm [expr {$reach > 40.0 * $dbu ? "Y" : "A"}]]
    set net [clock_buffer clock_split_${call}_$label [$feed getNet] $x $y [$driver getMaster]]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    incr count [llength $sinks]
  }
  puts "Clock slew: $count clock pins moved to [dict size $far] copies of their drivers"
  estimate_parasitics -placement
}
