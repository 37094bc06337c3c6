# SLEW ECO ON THE ROUTED DATABASE
# A pin still over the slew limit after the faster cells of eco.tcl sits on
# a long wire. The nets of such pins, read on extracted parasitics, are
# split by a buffer halfway along them, and no other cell changes.
source [file dirname [info script]]/orfs_env.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_cells.tcl

eco_load_extracted $::env(ECO_SLEW_INPUT) eco_func.sdc eco_slew.spef

puts "Slew ECO: before"
report_check_types -max_slew -violators

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(ECO_MAX_SLEW_PS) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set targets [dict create]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $limit} continue
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {$db_net == "NULL" || [$db_net getSigType] in {POWER GROUND CLOCK}} continue
  dict set targets [$db_net getName] $net
}
puts "Slew ECO: [dict size $targets] nets with a pin over [format %.0f $limit] ps"
if {![dict size $targets]} {
  write_db $::env(RESULTS_DIR)/$::env(ECO_SLEW_OUTPUT)
  exit
}

# REPAIR
# The resizer reads a Steiner estimate of a net, and the routed wires of
# these nets are longer and partly on thin layers. On cluster-eco-3 it found
# 10 of the 38 nets over the limit on placement estimates, and 6 on the
# extracted parasitics. Here each net gets a buffer halfway between its
# driver and the centre of its far loads (those beyond half its span), and
# the buffer drives those loads. Each of the two wires is then about half
# as long, and its wire delay and slew about a quarter.
proc pin_location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port $pin] getBBox]
  } else {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net that still spans more than twice the shortest split after its
# first buffer is split once more on the buffer's side. On cluster-eco-5
# one split left the scan enable pins of u_state and of the neighbour
# registers at up to 451.7 ps at SS. The buffers are SLVT, as an RVT
# BUFx12f took 116 ps on the top's worst setup path there.
proc split_far {net count depth} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] == "output"} {
      set driver $pin
    } elseif {[get_property $pin direction] == "input"} {
      lappend loads $pin
    }
  }
  foreach port [get_ports -of_objects $net] {
    if {[get_property $port direction] == "input"} {
      set driver $port
    }
  }
  if {$driver == "" || ![llength $loads]} {
    return $count
  }
  lassign [pin_location $driver] driver_x driver_y
  set span 0
  set distances {}
  foreach pin $loads {
    lassign [pin_location $pin] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend distances $distance
    set span [expr {max($span, $distance)}]
  }
  if {$span < $::shortest * ($depth == 0 ? 1 : 2)} {
    if {$depth == 0} {
      puts "Slew ECO: [get_full_name $net] spans [format %.1f [expr {double($span) / $dbu}]] um, left as it is"
      incr ::short
    }
    return $count
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach pin $loads distance $distances {
    if {2 * $distance <= $span} continue
    lappend far $pin
    lassign [pin_location $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {round(($driver_x + double($sum_x) / [llength $far]) / 2.0)}]
  set y [expr {round(($driver_y + double($sum_y) / [llength $far]) / 2.0)}]
  insert_buffer -buffer_cell $::buffer_master -load_pins $far \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name slew_eco_$count -net_name slew_eco_${count}_net
  incr count
  if {$depth < 1} {
    set count [split_far [get_nets -of_objects [lindex $far 0]] $count [expr {$depth + 1}]]
  }
  return $count
}

remove_fillers
set before [eco_instance_names]
set buffer_master BUFx12f_ASAP7_75t_SL
set shortest [expr {round(20.0 * $dbu)}]
set short 0
set count 0
dict for {name net} $targets {
  set count [split_far $net $count 0]
}
puts "Slew ECO: $count buffers on [dict size $targets] nets, $short shorter than 20 um left"

# PLACEMENT AND CHANGED NETS
set added [eco_added_instances $before]
eco_legalize $added
set changed_file [open $::env(RESULTS_DIR)/eco_hold_changed.txt a]
set changed [eco_unroute_cells $added $changed_file]
close $changed_file
puts "Slew ECO: [llength $added] buffers, $changed net ends to route"

write_db $::env(RESULTS_DIR)/$::env(ECO_SLEW_OUTPUT)
