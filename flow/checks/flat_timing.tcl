# REPORT
set lines {}

proc line {{text ""}} {
  global lines
  puts $text
  lappend lines $text
}

proc write_report {} {
  global lines
  file mkdir [file dirname $::env(FLAT_REPORT)]
  set output [open $::env(FLAT_REPORT) w]
  puts $output [join $lines "\n"]
  close $output
}

proc stop {message} {
  line "ERROR $message"
  write_report
  exit 2
}

# Elapsed time of each step, in the log only.
set started [clock seconds]

proc step {name} {
  puts "STEP $name at [expr {[clock seconds] - $::started}] s"
}

proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    stop "$command: $message"
  }
  return [string trimright $text]
}

# A crash must leave no earlier report behind.
if {[info exists ::env(FLAT_REPORT)]} {
  file delete -force $::env(FLAT_REPORT)
}
foreach name {VARS_TCL FLAT_TOP FLAT_BLOCK FLAT_COPIES FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_REPORT
    FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST FLAT_TOP_SPEF FLAT_BLOCK_SPEF} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set inputs [list $::env(VARS_TCL) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_BLOCK_NETLIST)]
set parasitics [expr {$::env(FLAT_TOP_SPEF) ne "none" || $::env(FLAT_BLOCK_SPEF) ne "none"}]
if {$parasitics} {
  lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF)
}
foreach path $inputs {
  if {![file exists $path]} {
    stop "$path does not exist"
  }
}

# LIBRARIES
# The platform's list of the corner and the SRAM views, never the tile's
# timing model: the tile is its own netlist here.
if {$::env(FLAT_CORNER) ni {slow fast}} {
  stop "FLAT_CORNER is '$::env(FLAT_CORNER)', not slow or fast"
}
source $::env(VARS_TCL)
set corner $::env(FLAT_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) [expr {[info exists ::env(FLAT_LIBS)] ? $::env(FLAT_LIBS) : ""}]] {
  if {![file exists $library]} {
    stop "$library does not exist"
  }
  read_liberty $library
}

# NETLISTS
step "netlists"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
if {[catch {link_design $::env(FLAT_TOP)} message]} {
  stop "$::env(FLAT_TOP) does not link: $message"
}
set copies [get_cells * -filter "ref_name == $::env(FLAT_BLOCK)"]
if {[llength $copies] != $::env(FLAT_COPIES)} {
  stop "$::env(FLAT_TOP) holds [llength $copies] instances of $::env(FLAT_BLOCK), not $::env(FLAT_COPIES)"
}

# PARASITICS
# The top's SPEF, then the tile's in each copy.
step "parasitics"
if {$parasitics} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(FLAT_BLOCK_SPEF)
  }
}

# CONSTRAINTS
# The top's SDC of the mode, as sign-off reads it, with every clock
# propagated through the tiles' own trees.
step "constraints"
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  stop "$::env(FLAT_SDC) does not set the time unit to ps"
}

# CLOCK GATES HELD OPEN
# An ICG whose SE is held at 1 passes no clock edge in OpenSTA, so in shift
# mode every flop behind a gate would go untimed. The constant of such a
# port is moved onto the loads of its buffer tree other than the gates,
# each at the value that it had there, so that the gates pass the clock
# and every other pin keeps its mode.
proc tree_loads {port} {
  set gates {}
  set others {}
  set drivers [list [sta::get_port_pin $port]]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {![$pin is_leaf] || ![$pin is_load]} continue
      set inst [$pin instance]
      set cell [$inst liberty_cell]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
          set output [$pins next]
          if {[$output is_driver]} {
            lappend drivers $output
          }
        }
        $pins finish
      } elseif {$cell ne "NULL" && [string match ICG* [$cell name]]} {
        lappend gates $pin
      } else {
        lappend others $pin
      }
    }
    $connected finish
  }
  return [list $gates $others]
}

set moved {}
foreach port [get_ports *] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ni {0 1}} continue
  lassign [tree_loads $port] gates others
  set open 0
  foreach pin $gates {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      incr open
    }
  }
  if {!$open} continue
  set held {0 {} 1 {}}
  foreach pin $others {
    set level [sta::pin_sim_logic_value $pin]
    if {$level in {0 1}} {
      dict lappend held $level $pin
    }
  }
  unset_case_analysis $port
  dict for {level pins} $held {
    if {[llength $pins]} {
      set_case_analysis $level $pins
    }
  }
  lappend moved "[get_full_name $port]=$value onto [llength $others] loads, $open clock gates left free"
}

line "flat timing of $::env(FLAT_TOP), mode $::env(FLAT_MODE), corner $corner"
line "top netlist   $::env(FLAT_TOP_NETLIST)"
line "block netlist $::env(FLAT_BLOCK_NETLIST), in [llength $copies] instances of $::env(FLAT_BLOCK):"
foreach copy $copies {
  line "  [get_full_name $copy]"
}
line "top SPEF      $::env(FLAT_TOP_SPEF)"
line "block SPEF    $::env(FLAT_BLOCK_SPEF), read with -path for each instance"
line "sdc           $::env(FLAT_SDC), clocks propagated"
foreach entry $moved {
  line "case analysis $entry"
}
line "times in ps"
line

# ANNOTATION
# Every loaded net must carry parasitics, or the figures are not flat
# sign-off timing. A driver whose net has no load, such as the output of a
# clock tree's dummy load cell, needs none. A run without SPEF is for
# development and never passes.
step "annotation"
proc has_load {pin} {
  set connected [$pin connected_pin_iterator]
  set loaded 0
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set loaded 1
    }
  }
  $connected finish
  return $loaded
}

set failures {}
line "PARASITIC ANNOTATION"
if {$parasitics} {
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  set counts {}
  set listed {}
  set group ""
  foreach text [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $text -> count group]} {
      dict set counts $group $count
      dict set listed $group {}
    } elseif {[regexp {^\s+(\S+)$} $text -> name] && $group ne ""} {
      dict lappend listed $group $name
    } elseif {[string trim $text] ne ""} {
      stop "report_parasitic_annotation: unparsed line '$text'"
    }
  }
  foreach group {unannotated "partially unannotated"} {
    if {![dict exists $counts $group] || [dict get $counts $group] != [llength [dict get $listed $group]]} {
      stop "report_parasitic_annotation: no count or list of $group drivers"
    }
  }
  set loaded {}
  foreach name [dict get $listed unannotated] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      stop "report_parasitic_annotation names $name, which is not one pin"
    }
    if {[has_load $pin]} {
      lappend loaded $name
    }
  }
  set partial [dict get $listed "partially unannotated"]
  line "[dict get $counts unannotated] drivers without parasitics, [llength $loaded] of them with loads"
  line "[llength $partial] drivers with parasitics on part of their net"
  foreach name [lrange [concat $loaded $partial] 0 9] {
    line "  $name"
  }
  if {[llength $loaded] || [llength $partial]} {
    lappend failures "[expr {[llength $loaded] + [llength $partial]}] loaded nets lack parasitics"
  }
} else {
  line "none read: a development run, not a result"
  lappend failures "no parasitics were read"
}
line

# SLACK
# Setup at the slow corner, hold at both.
step "slack"
set sides [expr {$corner eq "slow" ? "max min" : "min"}]
line "SLACK"
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e9 || ![string is double -strict $total]} {
    line "$check no path is timed"
    lappend failures "no $check path is timed at $corner in mode $::env(FLAT_MODE)"
    continue
  }
  line [format "%-6s WNS %9.1f  TNS %11.1f" $check $worst $total]
  if {$worst < 0} {
    lappend failures [format "%s WNS %.1f ps at %s in mode %s" $check $worst $corner $::env(FLAT_MODE)]
  }
}
line

# UNCLOCKED FLOPS
# A flop that its clock's active edge does not reach is not timed, so it
# fails the check. A blocked clock gate can still pass the other edge.
step "unclocked flops"
proc active_edge {pin} {
  set active {rise fall}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocked 0
  if {[llength [get_property $pin clocks]]} {
    foreach edge [active_edge $pin] {
      set arrival [get_property $pin arrival_max_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        set clocked 1
      }
    }
  }
  if {!$clocked} {
    lappend unclocked [get_full_name $pin]
  }
}
line "UNCLOCKED FLOPS"
line "[llength $unclocked] clock pins of registers without a clock arrival"
foreach pin [lrange [lsort -dictionary $unclocked] 0 9] {
  line "  $pin"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] registers have no clock arrival and go untimed"
}
line

# ACROSS THE TILE BOUNDARY
# A path crosses the boundary where it reaches a load on the far side of a
# tile pin: inside the tile behind an input, outside it behind an output.
# The slack of such a load is that of the worst path through it, so the
# tile pins are ranked by it, and the worst of each side and
# direction is traced in full. A report_checks -through every tile pin at
# once takes minutes for each search at the cluster's size.
step "boundary pins"
set crossings {}
foreach copy $copies {
  set inside "[get_full_name $copy]/"
  foreach pin [get_pins -of_objects $copy] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set leaf [$connected next]
      if {![$leaf is_load] || !([$leaf is_leaf] || [$leaf is_top_level_port])} continue
      if {[string equal -length [string length $inside] $inside [get_full_name $leaf]] != ($direction eq "input")} continue
      if {[sta::is_clock $leaf]} continue
      dict lappend crossings $direction [list $pin $leaf]
    }
    $connected finish
  }
}
foreach direction {input output} {
  if {![dict exists $crossings $direction]} {
    stop "no data pin of the tiles is an $direction"
  }
}

foreach side $sides {
  set check [dict get {max setup min hold} $side]
  foreach {direction label} {input "into the tiles" output "out of the tiles"} {
    step "$check paths $label"
    set worst_by_pin {}
    foreach crossing [dict get $crossings $direction] {
      lassign $crossing pin leaf
      set slack [get_property $leaf slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e9} continue
      set name [get_full_name $pin]
      if {![dict exists $worst_by_pin $name] || $slack < [lindex [dict get $worst_by_pin $name] 0]} {
        dict set worst_by_pin $name [list $slack $leaf]
      }
    }
    line "WORST $check SLACK $label, by tile pin"
    line [format "%-44s %-60s %9s" "tile pin" "load beyond it" slack]
    if {![dict size $worst_by_pin]} {
      line "no timed path"
      line
      continue
    }
    set ranked [lsort -real -index 1 [lmap {name value} $worst_by_pin {list $name [lindex $value 0] [lindex $value 1]}]]
    foreach entry [lrange $ranked 0 9] {
      lassign $entry name slack leaf
      line [format "%-44s %-60s %9.1f" $name [get_full_name $leaf] $slack]
    }
    line [captured {report_checks -path_delay $side -through [lindex $ranked 0 2] -fields {slew cap fanout} -digits 1}]
    line
  }
}

step "result"
line "RESULT"
foreach failure $failures {
  line "FAIL $failure"
}
line [expr {[llength $failures] ? "result FAIL" : "result PASS"}]
line "end of report"
write_report
exit [expr {[llength $failures] ? 1 : 0}]
