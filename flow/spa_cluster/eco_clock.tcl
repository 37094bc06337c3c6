# CLOCK BALANCE ON THE ROUTED TOP
# The tree stage balances core_clk's branches and the tiles' pins on
# placement estimates (gate_balance.tcl, tile_clock.tcl). On the routed top
# of cluster-route-6 the branches spread from 632 to 830 ps at SS, against
# 673 to 720 ps in the estimate. Nets of the ungated registers' tree that
# cross the tile row go round to the channels between the tiles (150 um of
# wire for a 79 um placed distance), and the tile trunk's nets in the open
# band under the tiles carry less capacitance than the estimate gives, so
# the tiles were clocked 20 to 90 ps early. Here every branch is balanced
# again on extracted parasitics. A late branch loses delay buffers from the
# end of its chain, an early one gets more beside its own pin, so only short
# nets change. A late branch may lose every buffer of its chain. On
# cluster-eco-5 the branch of clkbuf_leaf_7_core_clk_regs, with neighbour
# registers on it, kept the first buffer of its chain at the end of a long
# wire of the tree and failed port skew by 20.5 ps.
source [file dirname [info script]]/../common/orfs_env.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/../common/eco_cells.tcl
source [file dirname [info script]]/clock_buffers.tcl

eco_load_extracted $::env(ECO_CLOCK_INPUT) eco_func.sdc eco_clock.spef

puts "Clock ECO: before"
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BRANCHES
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver == ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  error "eco_clock: no clock root within 64 cells of [$net getName]"
}

# The pin that heads a register's branch: the clock gate above it, or under
# no gate the input of the tree's buffer nearest to it. An SRAM heads its own
# branch.
proc branch_head {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return $iterm
  }
  set net [$iterm getNet]
  set leaf ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver == ""} {
      return [expr {$leaf == "" ? "" : [$leaf findITerm A]}]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {$leaf == "" && ([string match clkbuf_* [$inst getName]] || [string match clock_split_* [$inst getName]])} {
      set leaf $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco_clock: no clock root within 64 cells of [[$iterm getInst] getName]"
}

proc head_name {head} {
  return "[[$head getInst] getName]/[[$head getMTerm] getName]"
}

# Mean arrival of each branch's registers, an SRAM's own arrival, and a
# tile's pin arrival with the tile's insertion. Kinds are gate, leaf, sram
# and tile.
proc measure {insertion} {
  set arrivals [dict create]
  set ::skewed [dict create]
  set ::members [dict create]
  set ::heads [dict create]
  set ::kinds [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell == "spa_tile" || [string match ICG* $cell]} continue
    set head [branch_head [sta::sta_to_db_pin $pin]]
    if {$head == "" || [root_net [$head getNet]] != "core_clk"} continue
    set name [head_name $head]
    dict set ::heads $name $head
    dict lappend ::members $name $pin
    dict lappend arrivals $name [latest_rise $pin]
    if {[string match $::env(ECO_CLOCK_SKEW_PATTERN) [get_full_name [$pin instance]]]} {
      dict incr ::skewed $name
    }
    set master [[$head getInst] getMaster]
    dict set ::kinds $name [expr {[$master isBlock] ? "sram" : ([string match ICG* [$master getName]] ? "gate" : "leaf")}]
  }
  set means [dict create]
  set ::sizes [dict create]
  dict for {name values} $arrivals {
    dict set means $name [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    dict set ::sizes $name [llength $values]
  }
  foreach pin [get_pins -hierarchical */core_clk] {
    if {[[[$pin instance] cell] name] != "spa_tile"} continue
    set head [sta::sta_to_db_pin $pin]
    set name [head_name $head]
    dict set ::heads $name $head
    dict set ::kinds $name tile
    dict set means $name [expr {[latest_rise $pin] + $insertion}]
  }
  return $means
}

# The tiles' registers see the tile's own insertion after its pin, taken from
# its timing model as the middle of its shortest and longest clock tree path.
set model [open $::env(WORK_HOME)/views/spa_tile_slow.lib]
set text [read $model]
close $model
set paths {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    error "eco_clock: no $type in the tile's slow model"
  }
  lappend paths $value
}
set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]

# CLOCK PIN SLEW
# Sign-off holds clock pins to 60 ps at TT, about 14% below their slew at
# SS. On cluster-eco-3 a BUFx16f drove four registers of u_state over a long
# wire, at 80.2 ps at SS and 70.3 ps at TT. Clock pins over
# ECO_CLOCK_SLEW_PS at SS move to a buffer at their centre that repeats
# their driver's output, before the branches are measured, so that the
# balance below counts its delay. A tile's pin keeps its own chain. The
# tree stage holds the clock nets from repair, and the hold is taken off
# here and back at the end, for the ECO steps that follow.
#
# The pins of one driver are grouped by place first, each within
# ECO_CLOCK_GROUP_UM of its group's centre, and each group gets its own
# buffer. On cluster-eco-4 one buffer served two groups 176 um apart and
# drove both over 88 um of wire.
hold_clock_nets 0
remove_fillers
set before [eco_instance_names]
set ::changed [dict create]
set far [dict create]
foreach pin [clock_sink_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_PS)} continue
  if {[[[$pin instance] cell] name] == "spa_tile"} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [driver_of [$iterm getNet]]
  if {$driver == ""} continue
  dict lappend far [$driver getInst] $iterm
}

# {x y sinks} for each group
proc pin_groups {sinks radius} {
  set groups {}
  foreach sink $sinks {
    set box [$sink getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set found -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {hypot($x - $group_x, $y - $group_y) <= $radius} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend groups [list $x $y [list $sink]]
      continue
    }
    set count [llength $members]
    set group_x [expr {($group_x * $count + $x) / ($count + 1)}]
    set group_y [expr {($group_y * $count + $y) / ($count + 1)}]
    lset groups $found [list $group_x $group_y [concat $members [list $sink]]]
  }
  return $groups
}

set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set group_radius [expr {$::env(ECO_CLOCK_GROUP_UM) * [[ord::get_db_block] getDbUnitsPerMicron]}]
dict for {driver sinks} $far {
  set output [[driver_of [[lindex $sinks 0] getNet]] getNet]
  regsub -all {[^A-Za-z0-9]+} [$driver getName] _ label
  set groups [pin_groups $sinks $group_radius]
  set index 0
  foreach group $groups {
    lassign $group x y members
    set name clock_split_eco_$label
    if {[llength $groups] > 1} {
      append name _$index
    }
    set net [clock_buffer $name $output $x $y $split_master]
    foreach sink $members {
      $sink disconnect
      $sink connect $net
    }
    dict set ::changed [$net getName] 1
    puts "Clock ECO: [llength $members] clock pins of [$output getName] moved to $name"
    incr index
  }
  dict set ::changed [$output getName] 1
}

set means [measure $insertion]

# A leaf that also drives another leaf's buffer is left as it is, so that
# the other's delay does not change with it.
set above [dict create]
dict for {name head} $::heads {
  set net [$head getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver == ""} break
    set inst [$driver getInst]
    dict set above "[$inst getName]/A" 1
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
}
set heads $::heads
set kinds $::kinds
set all_means $means
dict for {name head} $heads {
  if {[dict exists $above $name]} {
    dict unset heads $name
    dict unset means $name
  }
}

proc spread {means kinds kind} {
  set values {}
  dict for {name mean} $means {
    if {$kind == "" || [dict get $kinds $name] == $kind} {
      lappend values $mean
    }
  }
  return [format "%d from %.1f to %.1f ps" [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach kind {gate leaf sram tile} {
  puts "Clock ECO: before, $kind branches [spread $means $kinds $kind]"
}

# TARGET
# Port budgets count from the mean clock arrival at the top's registers, so
# the top's branches are brought to one arrival, and the tiles to it. A late
# branch comes down only as far as its chain of delay buffers allows, so the
# target is the register-weighted mean that the branches can reach. The tiles
# can be delayed at their pins but not made earlier, so it is no earlier than
# the latest tile's register arrival. With the latest tile as the target, the
# register at the mean, which the budgets count from, stayed at 742 ps, the
# spill registers came down to about 650 ps, and the neighbour inputs missed
# by 168.6 ps.
set pad_ps 27.0
proc removable_pads {head} {
  set count 0
  set net [$head getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver == "" || ![is_pad [$driver getInst]]} break
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}
proc is_pad {inst} {
  set name [$inst getName]
  return [expr {[string match gate_pad_* $name] || [string match tile_clock_pad_* $name] || [string match clock_eco_* $name]}]
}

set latest_tile 0.0
dict for {name mean} $means {
  if {[dict get $kinds $name] == "tile"} {
    set latest_tile [expr {max($latest_tile, $mean)}]
  }
}
set target $latest_tile
for {set round 0} {$round < 20} {incr round} {
  set total 0.0
  set count 0
  dict for {name mean} $all_means {
    if {[dict get $::kinds $name] == "tile"} continue
    set reached $mean
    if {[dict exists $heads $name]} {
      set floor [expr {$mean - $pad_ps * [removable_pads [dict get $heads $name]]}]
      set reached [expr {max($target, $floor)}]
    }
    set size [dict get $::sizes $name]
    set total [expr {$total + $reached * $size}]
    incr count $size
  }
  set next [expr {max($latest_tile, $total / $count)}]
  if {abs($next - $target) < 1.0} break
  set target $next
}
puts [format "Clock ECO: tile insertion %.1f ps, latest tile %.1f ps, target %.1f ps" \
  $insertion $latest_tile $target]

# A delay buffer of the tree stage's chains adds about 27 ps at SS (BUFx4),
# and one ahead of a tile's pin about 24 ps (BUFx12).
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tile_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tile_ps 24.0

# Takes out up to count buffers from the end of the chain ahead of head.
proc remove_pads {head count} {
  set removed 0
  while {$removed < $count} {
    set net [$head getNet]
    set driver [driver_of $net]
    if {$driver == "" || ![is_pad [$driver getInst]]} break
    set pad [$driver getInst]
    set input [[$pad findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] == $pad} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    dict set ::changed [$input getName] 1
    incr removed
  }
  return $removed
}

set moves [dict create]
set removed 0
set added 0
# USEFUL SKEW AT THE NEIGHBOUR REGISTERS
# The neighbour registers take the east and west spill inputs, whose budget
# counts from the mean arrival, and drive the tiles' spill_in pins. On
# cluster-eco-3 the inputs missed setup by 71.5 ps while the paths on to the
# tiles kept 45.2 ps, so a branch made mostly of these registers is clocked
# later than the target by ECO_CLOCK_SKEW_PS. They are port registers, so
# this and the branches' spread must stay within sign-off's port skew.
set late [dict create]
dict for {name count} $::skewed {
  if {[dict exists $heads $name] && 2 * $count > [dict get $::sizes $name]} {
    dict set late $name 1
  }
}
puts "Clock ECO: [dict size $late] branches of $::env(ECO_CLOCK_SKEW_PATTERN) clocked $::env(ECO_CLOCK_SKEW_PS) ps late"

dict for {name head} $heads {
  set kind [dict get $kinds $name]
  set step [expr {$kind == "tile" ? $tile_ps : $pad_ps}]
  set delta [expr {$target - [dict get $means $name]}]
  if {[dict exists $late $name]} {
    set delta [expr {$delta + $::env(ECO_CLOCK_SKEW_PS)}]
  }
  set count [expr {$kind == "tile" ? int(floor($delta / $step)) : int(round($delta / $step))}]
  if {$count < 0} {
    set done [remove_pads $head [expr {-$count}]]
    incr removed $done
    set count [expr {-$done}]
  } elseif {$count > 0} {
    set box [$head getBBox]
    set y [expr {$kind == "tile" ? [$box yMin] - round(8.0 * $dbu) : [$box yMin]}]
    set master [expr {$kind == "tile" ? $tile_master : $pad_master}]
    dict set ::changed [[$head getNet] getName] 1
    regsub -all {[^A-Za-z0-9]+} $name _ label
    buffer_before $head $count clock_eco_$label [$box xMin] $y $master
    incr added $count
  }
  dict set moves $name $count
}
puts "Clock ECO: $removed delay buffers taken out, $added added"

# USEFUL SKEW AT THE TILES AND DESTINATION REGISTERS
# A tile launches its spills from registers at the late end of its own
# tree, and the top's select to the destination register beside a far tile
# takes most of the cycle. On cluster-eco-5 tile 0's spills to the
# registers beside tiles 7, 0 and 6 missed by up to 158.6 ps, while the
# paths into tile 0 and out of those registers kept 5 to 70 ps. Each tile's
# pin and each destination register's clock gate (ECO_SKEW_GATE_PATTERN) is
# therefore moved by half the difference between the worst setup slack of
# the paths that its registers launch and of those that they capture, in
# whole buffers, so that the two come out about equal. Two passes let the
# tiles and the registers settle against each other. The new buffers' nets
# have no parasitics yet, and their wires are short.
#
# The setup step speeds up paths with faster cells afterwards, so the worst
# path on either side first takes the SLVT cells of the same size, as that
# step would, until it has none left to swap. On a first run of this step
# the paths into tile 0 read -61.0 ps before the setup step and +48.7 ps
# after it, and the tile moved by one buffer only.
# {slack pins} of the worst path, read at once, because the timer frees its
# paths at the next search
proc worst_path {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return [list 1e9 {}]
  }
  set end [lindex $ends 0]
  return [list [expr {[$end slack] * 1e12}] [[$end path] pins]]
}
proc speed_up {pins} {
  set count 0
  foreach pin $pins {
    if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(S?DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
    if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} faster]} continue
    set faster [[ord::get_db] findMaster $faster]
    if {$faster == "NULL"} continue
    $inst swapMaster $faster
    incr count
  }
  return $count
}

set skew_heads {}
dict for {name head} $heads {
  set kind [dict get $kinds $name]
  if {$kind == "tile" || ($kind == "gate" && [string match $::env(ECO_SKEW_GATE_PATTERN) $name])} {
    lappend skew_heads $name
  }
}
set tile_pins [dict create]
foreach pin [get_pins -hierarchical */core_clk] {
  if {[[[$pin instance] cell] name] == "spa_tile"} {
    dict set tile_pins [head_name [sta::sta_to_db_pin $pin]] $pin
  }
}
set skew_moves [dict create]
set skew_swaps 0
for {set pass 0} {$pass < 2} {incr pass} {
  foreach name $skew_heads {
    set head [dict get $heads $name]
    set kind [dict get $kinds $name]
    if {$kind == "tile"} {
      set outputs {}
      set inputs {}
      foreach port_pin [get_pins -of_objects [[dict get $tile_pins $name] instance]] {
        set port [lindex [split [get_full_name $port_pin] /] end]
        if {[string match spill_out_* $port] || [string match state_req_* $port]} {
          lappend outputs $port_pin
        } elseif {[string match spill_in_* $port] || [string match instr_* $port] \
                    || [string match state_rsp_* $port] || $port == "core_rst_n"} {
          lappend inputs $port_pin
        }
      }
      set launch_args [list -through $outputs]
      set capture_args [list -to $inputs]
    } else {
      set clock_pins [dict get $::members $name]
      set launch_args [list -from $clock_pins]
      set capture_args [list -to [lmap pin $clock_pins {$pin instance}]]
    }
    for {set round 0} {$round < 8} {incr round} {
      set launched [worst_path {*}$launch_args]
      set captured [worst_path {*}$capture_args]
      set worse [expr {[lindex $launched 0] < [lindex $captured 0] ? $launched : $captured}]
      if {[lindex $worse 0] > 0} break
      set swapped [speed_up [lindex $worse 1]]
      incr skew_swaps $swapped
      if {!$swapped} break
    }
    set launched [lindex [worst_path {*}$launch_args] 0]
    set captured [lindex [worst_path {*}$capture_args] 0]
    if {$launched >= 1e9 || $captured >= 1e9} {
      error "eco_clock: no timed path on one side of $name"
    }
    set step [expr {$kind == "tile" ? $tile_ps : $pad_ps}]
    set done [expr {[dict exists $skew_moves $name] ? [dict get $skew_moves $name] : 0}]
    # A branch moves towards the balance of its two sides, but only as far as
    # its worse side needs to reach the setup margin: every step also takes
    # hold slack from the short paths on the other side. On cluster-eco-6,
    # which moved every branch to the balance, destination 3 took two
    # buffers with 0.8 ps of capture slack, tile 2 lost two with 16.2 ps of
    # launch slack, and the hold step put 1,045 delay cells into the spine.
    set balance [expr {int(round(($launched - $captured) / 2.0 / $step))}]
    set worse [expr {min($launched, $captured)}]
    if {$worse >= $::env(ECO_SETUP_MARGIN)} {
      set count 0
    } else {
      set needed [expr {int(ceil(($::env(ECO_SETUP_MARGIN) - $worse) / $step))}]
      set count [expr {$balance < 0 ? max($balance, -$needed) : min($balance, $needed)}]
    }
    set count [expr {max(-$::env(ECO_SKEW_STEPS) - $done, min($::env(ECO_SKEW_STEPS) - $done, $count))}]
    if {$count < 0} {
      set count [expr {-[remove_pads $head [expr {-$count}]]}]
      incr removed [expr {-$count}]
    } elseif {$count > 0} {
      set box [$head getBBox]
      set y [expr {$kind == "tile" ? [$box yMin] - round(8.0 * $dbu) : [$box yMin]}]
      set master [expr {$kind == "tile" ? $tile_master : $pad_master}]
      dict set ::changed [[$head getNet] getName] 1
      regsub -all {[^A-Za-z0-9]+} $name _ label
      buffer_before $head $count clock_eco_skew_${pass}_$label [$box xMin] $y $master
      incr added $count
    }
    dict set skew_moves $name [expr {$done + $count}]
    dict set moves $name [expr {[dict get $moves $name] + $count}]
    puts [format "Clock ECO: pass %d, %s launches at %.1f ps and captures at %.1f ps of setup slack, %+d buffers" \
      $pass $name $launched $captured $count]
  }
}
puts "Clock ECO: [llength $skew_heads] branches given useful skew, $skew_swaps cells swapped to SLVT on their paths"

# Each branch's arrival on the routed top and the buffers that it gains
# (negative: loses), in the reports folder.
set report [open $::env(REPORTS_DIR)/eco_clock_branches.rpt w]
puts $report [format "%-6s %9s %7s  %s" kind "mean ps" buffers branch]
foreach entry [lsort -real -index 2 [lmap {name mean} $means {list $name [dict get $kinds $name] $mean}]] {
  lassign $entry name kind mean
  puts $report [format "%-6s %9.1f %7d  %s" $kind $mean [dict get $moves $name] $name]
}
close $report

set new_cells [eco_added_instances $before]
eco_legalize $new_cells
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::changed [$net getName] 1
    }
  }
}

hold_clock_nets 1

# CHANGED NETS
set changed_file [open $::env(RESULTS_DIR)/eco_clock_changed.txt w]
set count 0
foreach name [dict keys $::changed] {
  set net [$block findNet $name]
  if {$net == "NULL"} continue
  incr count [eco_unroute $net $changed_file]
}
close $changed_file
puts "Clock ECO: $count nets to route"

# The branches are read again on the routed nets, by eco.tcl.
write_db $::env(RESULTS_DIR)/$::env(ECO_CLOCK_OUTPUT)
