# SCAN CHAINS BY PLACEMENT
# The scan flops of each clock are cut into vertical bands of equal count,
# west to east, and each chain runs through one band. Inside a band the chain
# climbs the western half and comes down the eastern half in short serpentine
# rows, so that both of its ends lie at the south edge near the scan pins.
# Chains never mix clocks, and each clock gets chains in proportion to its
# flops. SDFHx1 has QN only, so the data inverts at every flop of a chain.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set chain_max $::env(SCAN_CHAIN_MAX)
set first_port [expr {[info exists ::env(SCAN_CHAIN_FIRST)] ? $::env(SCAN_CHAIN_FIRST) : 0}]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Remove a tie, or a port buffer behind a tie, that no longer drives anything.
proc drop_undriven {net} {
  while {$net != "NULL" && ![llength [$net getBTerms]]} {
    set terms [$net getITerms]
    if {[llength $terms] != 1} {
      return
    }
    set inst [[lindex $terms 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      set next "NULL"
    } elseif {[string match BUF* $master]} {
      set next [[$inst findITerm A] getNet]
    } else {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc place_near {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# SCAN FLOPS
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP)_* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root == ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend flops_of $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set roots [lsort [dict keys $flops_of]]
set count 0
foreach root $roots {
  incr count [llength [dict get $flops_of $root]]
}
if {[llength $roots] > $chains} {
  error "scan_stitch: flops on clocks {$roots}, more clocks than $chains chains"
}

# CHAINS PER CLOCK
# One chain for each clock first, then each further chain to the clock with
# the longest chains.
set chains_of [dict create]
foreach root $roots {
  dict set chains_of $root 1
}
for {set given [llength $roots]} {$given < $chains} {incr given} {
  set longest ""
  foreach root $roots {
    set length [expr {double([llength [dict get $flops_of $root]]) / [dict get $chains_of $root]}]
    if {$longest == "" || $length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# CHAIN ORDER
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set serpentine [expr {4 * $row_height}]
set ordered {}
set clock_of_chain {}
foreach root $roots {
  set group [dict get $flops_of $root]
  set group_chains [dict get $chains_of $root]
  set per_chain [expr {int(ceil(double([llength $group]) / $group_chains))}]
  if {$per_chain > $chain_max} {
    error "scan_stitch: [llength $group] flops on $root need chains of $per_chain, over $chain_max"
  }
  set by_x [lsort -integer -index 1 $group]
  for {set band_index 0} {$band_index < $group_chains} {incr band_index} {
    set band [lrange $by_x [expr {$band_index * $per_chain}] [expr {($band_index + 1) * $per_chain - 1}]]
    lappend clock_of_chain $root
    set half [expr {[llength $band] / 2}]
    set climb {}
    foreach flop [lrange $band 0 [expr {$half - 1}]] {
      lassign $flop inst x y
      set level [expr {$y / $serpentine}]
      lappend climb [list $inst $level [expr {$level % 2 ? -$x : $x}]]
    }
    set descend {}
    foreach flop [lrange $band $half end] {
      lassign $flop inst x y
      set level [expr {$y / $serpentine}]
      lappend descend [list $inst $level [expr {$level % 2 ? $x : -$x}]]
    }
    set climb [lsort -integer -index 2 $climb]
    set climb [lsort -integer -index 1 $climb]
    set descend [lsort -integer -index 2 $descend]
    set descend [lsort -integer -decreasing -index 1 $descend]
    set chain_flops {}
    foreach entry [concat $climb $descend] {
      lappend chain_flops [lindex $entry 0]
    }
    lappend ordered $chain_flops
  }
}

# STITCH
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    error "scan_stitch: no scan_in or scan_out port $port for chain $chain"
  }

  # A buffer behind each scan input.
  set pin_net [$scan_in getNet]
  if {$pin_net == "NULL"} {
    set pin_net [odb::dbNet_create $block "scan_in_pin_$chain"]
    $scan_in connect $pin_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $pin_net
  set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
  [$buffer findITerm Y] connect $previous
  place_near $buffer $scan_in

  foreach flop [lindex $ordered $chain] {
    [$flop findITerm SI] connect $previous
    set output [[$flop findITerm QN] getNet]
    if {$output == "NULL"} {
      set output [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $output
    }
    set previous $output
  }

  # The RTL ties every scan output low. The tie goes and a buffer drives
  # the port from the last flop.
  set tied [$scan_out getNet]
  $scan_out disconnect
  drop_undriven $tied
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set pin_net [odb::dbNet_create $block "scan_out_pin_$chain"]
  [$buffer findITerm Y] connect $pin_net
  $scan_out connect $pin_net
  place_near $buffer $scan_out
}

for {set chain 0} {$chain < $chains} {incr chain} {
  puts "Scan: chain [expr {$first_port + $chain}] of [llength [lindex $ordered $chain]] flops on [lindex $clock_of_chain $chain]"
}
puts "Scan: $count flops in $chains chains on {$roots}"
