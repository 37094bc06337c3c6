# HOLD ECO ON THE ROUTED DATABASE
# Hold misses are read in one mode at a time, with its own case analysis, as
# sign-off reads them, on extracted parasitics. Each miss gets a delay cell
# in front of the pin nearest its capturing pin, along its shortest path,
# whose setup slack can pay for the cell, and the cell is placed beside that
# pin. Only the new cells move in legalization, and the nets on them are
# routed again later (eco_route.tcl).
source [file dirname [info script]]/orfs_env.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_cells.tcl

set mode $::env(ECO_MODE)
eco_load_extracted $::env(ECO_HOLD_INPUT) eco_$mode.sdc eco_hold_$mode.spef

puts "Hold ECO ($mode): before"
report_worst_slack -min
report_worst_slack -max

set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# DELAY CELLS
# Each round gives every pin still under the margin the smallest delay cell
# whose delay at FF covers its miss, or the largest if none does, and the
# next round reads the pins again and takes what is left. The cell is paid
# for from the setup slack with its delay at SS, about twice as long. The
# libraries give 12, 19, 27 and 35 ps at FF and 25, 40, 56 and 73 ps at SS
# at a light load, and on cluster-eco-6 an HB3 read 76.6 ps at SS on a
# neighbour input's path, where the step had counted 35 ps. Path slacks are
# read in seconds and pin slacks in the SDC's picoseconds.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set delay_fast_ps {12 19 27 35}
set delay_slow_ps {28 44 62 80}

# SETUP IN THE OTHER MODE
# A cell placed for a hold miss in shift mode also delays the functional
# paths through its pin, whose setup the shift mode cannot see. The
# functional step therefore writes the setup slack of every pin on its
# paths within 200 ps of failing, and the shift step pays its cells from
# the smaller of the two. On cluster-eco-6 a shift-mode cell on a
# neighbour register's data pin added 56.3 ps to a functional path.
set other_setup [dict create]
if {$mode != "func"} {
  set setup_file [open $::env(RESULTS_DIR)/eco_hold_func_setup.txt]
  foreach line [split [read $setup_file] "\n"] {
    if {[llength $line] == 2} {
      dict set other_setup {*}$line
    }
  }
  close $setup_file
}
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  set name [get_full_name $pin]
  if {[dict exists $::other_setup $name]} {
    set other [dict get $::other_setup $name]
    if {$slack eq "" || $other < $slack} {
      set slack $other
    }
  }
  return $slack
}

remove_fillers
set before [eco_instance_names]
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path pin]
    set name [get_full_name $pin]
    if {[dict exists $pins $name]} continue
    if {[$pin is_top_level_port]} continue
    dict set pins $name [list $pin [expr {[$path slack] * 1e12}] [[$path path] pins]]
  }
  puts "Hold ECO ($mode): round $round, [dict size $pins] pins under $margin ps"
  if {![dict size $pins]} break

  # PLACE OF EACH CELL
  # A capturing pin that also ends long setup paths has no slack for a
  # cell. On cluster-eco-5 the data pins of the destination registers missed
  # hold from the near tiles and setup from the far ones, and 72 were left.
  # The path is walked back from its capturing pin over the inputs of its
  # cells, as far as the launching clock pin, and the cell goes in front of
  # the first input whose setup slack covers it, so that only the short
  # paths through that input are delayed.
  set count 0
  set skipped 0
  set upstream 0
  set taken [dict create]
  dict for {name entry} $pins {
    lassign $entry pin slack path_pins
    set need [expr {$margin - $slack}]
    set choice [lindex $delay_cells end]
    set cost [lindex $delay_slow_ps end]
    foreach cell $delay_cells fast $delay_fast_ps slow $delay_slow_ps {
      if {$fast >= $need} {
        set choice $cell
        set cost $slow
        break
      }
    }
    if {[lindex $path_pins 0] ne $pin} {
      set path_pins [lreverse $path_pins]
    }
    set place ""
    foreach candidate $path_pins {
      if {[$candidate is_top_level_port] || [sta::is_clock $candidate]} break
      if {[get_property $candidate direction] != "input"} continue
      set setup [setup_slack $candidate]
      if {$setup eq "" || $setup >= $cost + $setup_margin} {
        set place $candidate
        break
      }
    }
    if {$place == ""} {
      puts [format "Hold ECO ($mode): %s left, hold %.1f ps, setup %.1f ps" $name $slack [setup_slack $pin]]
      incr skipped
      continue
    }
    set place_name [get_full_name $place]
    if {[dict exists $taken $place_name]} continue
    dict set taken $place_name 1
    if {$place_name != $name} {
      incr upstream
    }
    set cell_name hold_eco_${mode}_${round}_$count
    insert_buffer -buffer_cell $choice -load_pins [get_pins $place_name] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    incr count
  }
  puts "Hold ECO ($mode): round $round, $upstream of the cells ahead of the capturing pin"
  puts "Hold ECO ($mode): round $round, $count delay cells added, $skipped pins without setup slack for one"
  if {!$count} break
}

# PLACEMENT
set added [eco_added_instances $before]
eco_legalize $added

# CHANGED NETS
# Every net on a new cell loses its wire, to be routed again.
set changed_file [open $::env(RESULTS_DIR)/eco_hold_changed.txt a]
set changed [eco_unroute_cells $added $changed_file]

# MARKERS LEFT BY THE ROUTE
# The signal nets that the detailed route, or an earlier ECO route, left
# markers on are routed again as well.
if {[info exists ::env(ECO_DRC_REPORT)]} {
  set marked {}
  foreach file $::env(ECO_DRC_REPORT) {
    set report [open $file]
    foreach line [split [read $report] "\n"] {
      if {![regexp {srcs:(.*)} $line -> sources]} continue
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net == "NULL"} {
          error "no net $name from the marker report $file"
        }
        if {[$net getSigType] in {POWER GROUND} || [dict exists $marked $name]} continue
        dict set marked $name 1
        incr changed [eco_unroute $net $changed_file]
      }
    }
    close $report
  }
  puts "Hold ECO ($mode): [dict size $marked] nets with route markers to route again"
}
close $changed_file

# The changed nets keep their extracted parasitics and the new ones have
# none, so these figures are an estimate until the route.
puts "Hold ECO ($mode): after, [llength $added] cells, $changed net ends to route"
report_worst_slack -min
report_worst_slack -max

if {$mode == "func"} {
  set pin_setup [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max 200 -group_path_count 1000000 -endpoint_path_count 10] {
    set slack [expr {[$end slack] * 1e12}]
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
      set name [get_full_name $pin]
      if {![dict exists $pin_setup $name] || $slack < [dict get $pin_setup $name]} {
        dict set pin_setup $name $slack
      }
    }
  }
  set setup_file [open $::env(RESULTS_DIR)/eco_hold_func_setup.txt w]
  dict for {name slack} $pin_setup {
    puts $setup_file [list $name [format %.1f $slack]]
  }
  close $setup_file
  puts "Hold ECO ($mode): setup slack of [dict size $pin_setup] pins written for the shift step"
}

write_db $::env(RESULTS_DIR)/$::env(ECO_HOLD_OUTPUT)
