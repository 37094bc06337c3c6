source [file dirname [info script]]/orfs_env.tcl
source $::env(SCRIPTS_DIR)/util.tcl
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# DESIGN AND LIBRARIES
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The committed SDC of the mode is read as sign-off reads it, without the
# flow's free scan enable, and every object query in it must find something.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [format {
    set found [unchecked_%1$s {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $command]
}
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
source $::env(CHECK_SDC)
foreach query $unmatched {
  fail "$::env(CHECK_SDC): '$query' matches nothing"
}

estimate_parasitics -placement

# Shift mode holds every clock gate open by its SE pin, and OpenSTA then
# passes no clock edge through the gates, so every gated register would be
# listed as unclocked and unconstrained. Shift mode is checked for the rest.
set checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
if {$::env(CHECK_MODE) == "func"} {
  lappend checks -no_clock -unconstrained_endpoints
}
sta::redirect_string_begin
check_setup -verbose {*}$checks
set report [sta::redirect_string_end]
if {[regexp {Warning} $report]} {
  puts $report
  fail "check_setup reports problems in mode $::env(CHECK_MODE)"
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "check_power_grid -net [$net getName]: $message"
  }
}

puts "Checked [llength $macros] macros and the supplies of [llength [$block getInsts]] instances"
if {[llength $failures]} {
  puts "CI CHECKS FAILED in mode $::env(CHECK_MODE): [llength $failures]"
  exit 1
}
puts "CI CHECKS PASSED in mode $::env(CHECK_MODE)"
