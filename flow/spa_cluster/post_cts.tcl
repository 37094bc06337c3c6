# SRAM CLOCK PINS
# Each SRAM joins the leaf net, among those that repeat its own clock net,
# whose driver is nearest to the SRAM's clock pin, so that it is clocked with
# the registers around it.
set block [ord::get_db_block]
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The net that a leaf net repeats: back through the tree's buffers to the
# port, clock gate or other driver that the tree was built from.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "post_cts: no clock source within 64 buffers of [$net getName]"
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net == "NULL"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {!$flops} continue
  lappend leaves [list $net {*}[pin_centre $output] [clock_source $net]]
}

foreach entry $::sram_clocks {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set source [clock_source [$block findNet $old_net]]
  lassign [pin_centre $pin] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_source
    if {$leaf_source != $source} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "post_cts: no leaf net of $source for $name"
  }
  $pin connect $best
  puts "SRAM clock: $name on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

source [file dirname [info script]]/clock_buffers.tcl
source [file dirname [info script]]/gate_balance.tcl
source [file dirname [info script]]/tile_clock.tcl
source [file dirname [info script]]/../common/post_cts.tcl

# SLEW AND CAPACITANCE AFTER REPAIR
# Setup repair after the tree clones drivers and buffers nets, and global
# route runs no repair on the top (route.mk), so nothing mended the slews
# that it left. After the tree of run cluster-cts-5, 186 pins were over the
# 320 ps limit, the scan enable's loads among them, and sign-off found 2,767
# over on the routed top of 1480d3e (cluster-route-4). Design rules are repaired here with a
# margin for routed wires that run longer than placed ones, before the
# database goes to routing.
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
estimate_parasitics -placement

# HOLD AFTER DESIGN RULES
# The design-rule repair resizes and buffers clock-to-data paths that hold
# repair had already met: after the tree of cluster-cts-7, hold read -25.6 ps
# where it had been -7.2 ps before that repair. One more hold pass mends them.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
if {[catch {repair_timing_helper -hold -max_buffer_percent 1} message]} {
  puts "Hold repair after design rules stopped: $message"
}
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
