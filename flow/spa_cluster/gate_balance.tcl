# GATED BRANCH BALANCE
# The tree builder balances the clock gates' branches by the delay that it
# estimates under each gate. On the routed top of 1480d3e the gated branches
# of core_clk spread over 200 ps at the slow corner, the east half's (spill
# destinations, state requests and responses of tiles 4 to 7) clocked about
# 150 ps after the west half's, and the spread was there already in the
# estimate after the tree (564 to 980 ps over 136 branches). Here each branch
# is delayed ahead of its gate, so that the mean arrival at its registers
# comes within half a buffer of a common target. A gate then sees its clock no
# earlier than its own tree needs, which also gives its enable path the time
# that the delay adds. Registers of core_clk under no gate are balanced a
# leaf at a time: on the routed top, sign-off's port skew check found the
# sequencer's ungated port registers 117 ps before the mean. link_clk is
# left as built.
#
# Each SRAM is a branch of its own, delayed at its clock pin. post_cts.tcl
# hangs it on the nearest leaf net, and an instruction SRAM beside the clock
# port then sat on a leaf clocked at 424 ps, some 400 ps before the tile's
# registers that take its read data: hold missed by 152 ps and its repair
# ran out of buffers on the read buses (RSZ-0060).
#
# The target is the arrival that 95% of the registers and SRAMs reach,
# counted by branch, so that no single late branch sets the whole top's
# insertion.
set block [ord::get_db_block]
set ::pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$::pad_master == "NULL"} {
  error "gate_balance: no BUFx4_ASAP7_75t_L"
}

# The branch of a register's clock pin: up through buffers and inverters to
# the clock gate that drives it, or, under no gate, the tree's buffer
# nearest to it, or the copy of it that the slew repair made (repair's
# buffers on clock nets, such as wire* and max_length*, stand above and below
# the tree's and are passed). Returns
# {gate inst}, {leaf inst} or {} for a clock other than core_clk and for a
# register under none of the tree's buffers.
proc branch_of {iterm} {
  set net [$iterm getNet]
  set leaf ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      if {[$net getName] != "core_clk" || $leaf == ""} {
        return {}
      }
      return [list leaf $leaf]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[lindex [gate_root $inst] 0] != "core_clk"} {
        return {}
      }
      return [list gate $inst]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "gate_balance: [$inst getName] ($master) drives a clock net"
    }
    if {$leaf == "" && ([string match clkbuf_* [$inst getName]] || [string match clock_split_* [$inst getName]])} {
      set leaf $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "gate_balance: no clock root within 64 cells of [[$iterm getInst] getName]"
}

# The root net above a clock gate and the gates in between.
proc gate_root {gate} {
  set net [[$gate findITerm CLK] getNet]
  set gates 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return [list [$net getName] $gates]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  error "gate_balance: no clock root within 64 cells of [$gate getName]"
}

# The tree's buffers above a buffer, up to the root.
proc buffers_above {inst} {
  set found {}
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return $found
    }
    set inst [$driver getInst]
    lappend found $inst
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  error "gate_balance: no clock root within 64 cells of [$inst getName]"
}

# Mean arrival of each branch's registers, and each SRAM's arrival.
proc branch_means {} {
  set sums [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell == "spa_tile" || [string match ICG* $cell]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      if {[branch_of $iterm] == {}} continue
      set branch [list sram [$iterm getInst]]
    } else {
      set branch [branch_of $iterm]
      if {$branch == {}} continue
    }
    dict lappend sums $branch [latest_rise $pin]
  }
  # A leaf that drives another leaf's buffer as well is left out, so that
  # no delay is counted twice.
  set above [dict create]
  dict for {branch arrivals} $sums {
    if {[lindex $branch 0] == "leaf"} {
      foreach inst [buffers_above [lindex $branch 1]] {
        dict set above $inst 1
      }
    }
  }
  dict for {branch arrivals} $sums {
    if {[lindex $branch 0] == "leaf" && [dict exists $above [lindex $branch 1]]} {
      dict unset sums $branch
    }
  }
  set means [dict create]
  set ::branch_sizes [dict create]
  dict for {branch arrivals} $sums {
    dict set ::branch_sizes $branch [llength $arrivals]
    dict set means $branch [expr {[tcl::mathfunc::sum {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# The mean below which the given share of the registers lies.
proc weighted_percentile {means sizes share} {
  set total [tcl::mathfunc::sum {*}[dict values $sizes]]
  set counted 0.0
  foreach entry [lsort -real -index 1 [lmap {branch mean} $means {list $branch $mean}]] {
    lassign $entry branch mean
    set counted [expr {$counted + [dict get $sizes $branch]}]
    if {$counted >= $share * $total} {
      return $mean
    }
  }
  return $mean
}

proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return $total
}

# Nested gates would take their parent's delay as well; the top has none.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lindex [gate_root $inst] 1] > 0} {
    error "gate_balance: [$inst getName] sits below another clock gate"
  }
}

# The target is set before any delay is added. A buffer's gain is measured
# after each round, from the branches that it moved; the first guess is a
# BUFx4 driving the next at the slow corner.
estimate_clock_arrivals
set step 45.0
set means [branch_means]
set target [weighted_percentile $means $::branch_sizes 0.95]
for {set round 0} {$round < 4} {incr round} {
  puts [format "Gate balance round %d: %d branches, means %.1f to %.1f ps, target %.1f ps, %.1f ps a buffer" \
    $round [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
    [tcl::mathfunc::max {*}[dict values $means]] $target $step]
  set padded [dict create]
  dict for {branch mean} $means {
    lassign $branch kind inst
    set pads [expr {int(round(($target - $mean) / $step))}]
    if {$pads <= 0} continue
    set pin [$inst findITerm [dict get {gate CLK sram clk leaf A} $kind]]
    set box [expr {$kind == "sram" ? [$pin getBBox] : [$inst getBBox]}]
    regsub -all {[^A-Za-z0-9]+} [$inst getName] _ label
    buffer_before $pin $pads gate_pad_${round}_$label [$box xMin] [$box yMin] $::pad_master
    dict set padded $branch $pads
  }
  set count [tcl::mathfunc::sum {*}[dict values $padded]]
  puts [format "Gate balance round %d: %d buffers on %d branches" $round [expr {int($count)}] [dict size $padded]]
  if {![dict size $padded]} break
  global_connect
  estimate_parasitics -placement
  set before $means
  set means [branch_means]
  set gain 0.0
  dict for {branch pads} $padded {
    set gain [expr {$gain + [dict get $means $branch] - [dict get $before $branch]}]
  }
  if {$gain > 0} {
    set step [expr {$gain / $count}]
  }
}
puts [format "Gate balance: %d branches, means %.1f to %.1f ps against %.1f ps" [dict size $means] \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]
