# HOLD LEFTOVERS
# repair_timing gives each hold endpoint one delay cell and then leaves those
# that need a second (RSZ-0064). Such scan inputs get a further delay cell in
# front of the SI pin, in rounds, while the setup slack of the shift path
# stays far above it.
set delay_cell HB4xp67_ASAP7_75t_R
set hold_margin $::env(HOLD_SLACK_MARGIN)
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -slack_max $hold_margin] {
    set pin [get_full_name [$path pin]]
    if {[string match */SI $pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  puts "Hold leftovers: round $round, [llength $pins] scan inputs under the margin"
  if {![llength $pins]} break
  set count 0
  foreach pin $pins {
    set name hold_scan_${round}_$count
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  detailed_placement
  estimate_parasitics -placement
}
