source [file dirname [info script]]/clock_buffers.tcl
set block [ord::get_db_block]

# TREE BUILDER DELAY BUFFERS
# The tree builder delays each gated branch and the register tree to its own
# estimate of the slowest gated path: 114 delay buffers in cluster-cts-8,
# about 200 ps on every path of core_clk, which left the branches 619 to
# 862 ps apart. The balance below does that work again from the timer's
# arrivals, so the builder's buffers are taken out first and each branch is
# delayed once. -delay_buffer_derate 0 does not stop the builder from
# inserting them.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && ![string match *link_clk* [$inst getName]]} {
    lappend delay_buffers $inst
  }
}
foreach inst $delay_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] == $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "Tree builder delay buffers taken out: [llength $delay_buffers]"

# The builder's first delay buffer stood beside the port and kept the wire to
# the tree's roots, 107 um north, off the port. A BUFx16f takes its place.
set port [$block findBTerm core_clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set index 0
foreach iterm [[$port getNet] getITerms] {
  buffer_before $iterm 1 top_clock_root_$index [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {[[$block getCoreArea] yMin] + round(18.0 * [$block getDbUnitsPerMicron])}] $root_master
  incr index
}

# SRAM CLOCK PINS
# Each SRAM gets a buffer beside its clock pin, fed from the nearest of the
# tree's buffers that repeat its own clock net. Hung on the nearest leaf net
# itself, a state SRAM sat 123 um of wire from the leaf's driver, and its
# clock pin saw 376 ps of slew and an arrival 170 ps after the registers.
set sram_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The net that a tree net repeats: back through the tree's buffers to the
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

set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net == "NULL"} continue
  lappend taps [list $net {*}[pin_centre $output] [clock_source $net]]
}

foreach entry $::sram_clocks {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set source [clock_source [$block findNet $old_net]]
  lassign [pin_centre $pin] x y
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y tap_source
    if {$tap_source != $source} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "post_cts: no tree net of $source for $name"
  }
  regsub -all {[^A-Za-z0-9]+} $name _ label
  set local [clock_buffer sram_clock_$label $best $x $y $sram_master]
  $pin connect $local
  puts "SRAM clock: $name on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# CLOCK GATES
# The gates stand near the tree's root, often some hundreds of um from the
# registers that they gate. In a tree-stage trial 7 of core_clk's 103 gates
# missed enable setup by up to 65.5 ps at SS: the synthesized ICGx1 in RVT
# took 81 ps of setup and up to 145 ps to drive its branch. Each gate of
# core_clk is taken to ICGx4 in LVT where it stands. Its setup falls to about
# 60 ps, and the balance below puts what the gate no longer takes ahead of
# it, so the enable gains that too.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[clock_source [[$inst findITerm CLK] getNet]] != "core_clk"} continue
  $inst swapMaster $gate_master
  incr gates
}
puts "Clock gates of core_clk taken to ICGx4_ASAP7_75t_L: $gates"

# The builder's leaf nets are repaired for slew before the balance, so that
# the balance sees their final delay. Without the builder's delay buffers,
# a gate at the west edge shared a leaf net with two others 200 um apart.
estimate_clock_arrivals
repair_clock_slew

source [file dirname [info script]]/gate_balance.tcl
source [file dirname [info script]]/tile_clock.tcl
repair_clock_slew

# MACRO INPUT SLEW
# The tile's timing model sets no slew limit on its inputs, so repair saw no
# fault where a spill merge gate at the spine centre drove 375 um of wire to
# tile 0's spill_in_valid: 1,043 ps of slew and setup -155.9 ps in
# cluster-trial-cts-2. The kit's 320 ps is set on the whole design, and the
# stage's SDC carries it to global route. Tried on that database, the repair
# buffered 26 such nets and the path read -63.3 ps.
set_max_transition 320 [current_design]

# Timing and design-rule repair leave the clock nets alone, here and at
# global route, where the flag is read from the database. In
# cluster-trial-cts-1 repair put a wire buffer on a leaf net, and its
# register saw 258 ps of clock slew.
puts "Clock nets held from repair: [hold_clock_nets 1]"
source [file dirname [info script]]/../common/post_cts.tcl

# SLEW AND CAPACITANCE AFTER REPAIR
# Setup repair after the tree clones drivers and buffers nets. After the tree
# of run cluster-cts-5, 186 pins were over the 320 ps limit, the scan
# enable's loads among them, and sign-off found 2,767 over on the routed top
# of 1480d3e (cluster-route-4). Design rules are repaired here with a margin
# for routed wires that run longer than placed ones.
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
hold_clock_nets 0
repair_clock_slew
hold_clock_nets 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
