# TILE CLOCK TRUNK
# The tiles' clock pins hang on a trunk of their own from the core_clk port:
# one root buffer beside the port, a chain west and a chain east along the
# south band with a tap under each tile, and a leg up the SRAM pair's inner
# channel to the tile's pin. The trunk is then balanced so that each tile's
# registers, which see the tile's own insertion after its pin, are clocked
# with the top's registers.
#
# The tile is the top's longest branch: its pin at the row's ends is some
# 540 um of wire from the port, and its own insertion comes on top, so every
# other branch is delayed to match it. The trunk is built from BUFx16f, which
# took the end tiles' pins from 412 to 366 ps at SS on the tree of
# cluster-cts-8 against BUFx12. The delays ahead of the pins and of the top's
# tree stay BUFx12, whose step the balance below assumes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set trunk_y [expr {[$core yMin] + round(12.0 * $dbu)}]

proc trunk_buffer {name input x y} {
  return [clock_buffer $name $input $x $y $::trunk_master]
}

set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

set tiles {}
foreach entry $::tile_clocks {
  set inst [$block findInst [lindex $entry 0]]
  set box [[$inst findITerm core_clk] getBBox]
  lappend tiles [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $inst]
}
set tiles [lsort -real -index 0 $tiles]

# TRUNK
set root [trunk_buffer tile_clock_root $port_net $port_x $trunk_y]
set west {}
set east {}
foreach tile $tiles {
  if {[lindex $tile 0] < $port_x} {
    set west [linsert $west 0 $tile]
  } else {
    lappend east $tile
  }
}
set legs {}
foreach {side chain} [list west $west east $east] {
  set net $root
  set index 0
  foreach tile $chain {
    lassign $tile x pin_y inst
    set net [trunk_buffer tile_clock_${side}_$index $net $x $trunk_y]
    set middle [trunk_buffer tile_clock_${side}_${index}_leg $net $x [expr {($trunk_y + $pin_y) / 2}]]
    set last [trunk_buffer tile_clock_${side}_${index}_pin $middle $x [expr {$pin_y - round(4.0 * $dbu)}]]
    [$inst findITerm core_clk] connect $last
    lappend legs [list $inst $x $trunk_y]
    incr index
  }
}
global_connect
puts "Tile clock trunk: [llength $tiles] tiles, [expr {[llength $west] + [llength $east]}] taps"

# BALANCE
# Latencies are read at the slow corner with the trunk's placed wires. A tile
# is in step when its pin leads the mean register arrival by the tile's own
# insertion, taken from its timing model as the middle of its shortest and
# longest clock tree path.
estimate_clock_arrivals

# Only core_clk's registers count. On the routed top of 1480d3e, 698
# link_clk registers at a mean of 193 ps pulled the mean of all registers to
# 728 ps, against 788 ps for core_clk's.
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell == "spa_tile" || [string match ICG* $cell]} continue
    set total [expr {$total + [latest_rise $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc tile_insertion {} {
  set model [open [lindex [glob $::env(WORK_HOME)/views/spa_tile_slow.lib] 0]]
  set text [read $model]
  close $model
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "tile_clock: no $type in the tile's slow model"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set insertion [tile_insertion]
# A BUFx12 in a chain adds 24 ps at SS. Pads are rounded down, so that a
# tile never ends up late and the top's root is not delayed for it again.
set step 24.0
for {set round 0} {$round < 3} {incr round} {
  set mean [register_mean]
  set target [expr {$mean - $insertion}]
  set arrivals {}
  foreach leg $legs {
    lappend arrivals [latest_rise [get_pins [[lindex $leg 0] getName]/core_clk]]
  }
  set late [expr {max(0.0, [tcl::mathfunc::max {*}$arrivals] - $target)}]
  puts [format "Tile clock round %d: register mean %.1f ps, tile insertion %.1f ps, tile pins %.1f to %.1f ps, latest %.1f ps late" \
    $round $mean $insertion [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $late]

  # The tiles cannot be clocked earlier than the trunk allows, so the top's
  # tree is delayed at its root instead.
  set root_buffers [expr {int(round($late / $step))}]
  if {$root_buffers > 0} {
    set index 0
    foreach iterm [$port_net getITerms] {
      if {[[$iterm getInst] getName] != "tile_clock_root"} {
        buffer_before $iterm $root_buffers tile_clock_delay_${round}_$index $port_x [expr {$trunk_y + round(6.0 * $dbu)}] \
          $::delay_master
        incr index
      }
    }
    estimate_parasitics -placement
    set mean [register_mean]
    set target [expr {$mean - $insertion}]
  }

  set padded 0
  foreach leg $legs {
    lassign $leg inst x y
    set pin [$inst findITerm core_clk]
    set early [expr {$target - [latest_rise [get_pins [$inst getName]/core_clk]]}]
    set pads [expr {int(floor($early / $step))}]
    if {$pads > 0} {
      regsub -all {[^A-Za-z0-9]+} [$inst getName] _ label
      buffer_before $pin $pads tile_clock_pad_${round}_$label $x [expr {[[$pin getBBox] yMin] - round(8.0 * $dbu)}] \
        $::delay_master
      incr padded $pads
    }
  }
  global_connect
  estimate_parasitics -placement
  if {!$root_buffers && !$padded} break
}

set mean [register_mean]
foreach leg $legs {
  set inst [lindex $leg 0]
  puts [format "Tile clock: %s pin at %.1f ps, registers at %.1f ps against the top's mean %.1f ps" \
    [$inst getName] [latest_rise [get_pins [$inst getName]/core_clk]] \
    [expr {[latest_rise [get_pins [$inst getName]/core_clk]] + $insertion}] $mean]
}
