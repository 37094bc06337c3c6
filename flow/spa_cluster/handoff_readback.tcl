foreach name {VARS_TCL READBACK_TOP READBACK_NETLIST READBACK_SPEF READBACK_SDC READBACK_CONDITIONS
    READBACK_INPUTS READBACK_OUTPUTS READBACK_SCAN_EN_FREE READBACK_PATHS} {
  if {![info exists ::env($name)]} {
    puts "ERROR $name is not set"
    exit 1
  }
}
if {$::env(READBACK_CONDITIONS) ni {model signoff}} {
  puts "ERROR READBACK_CONDITIONS is '$::env(READBACK_CONDITIONS)', not model or signoff"
  exit 1
}
file delete -force $::env(READBACK_PATHS)

source $::env(VARS_TCL)
set blocks [expr {[info exists ::env(READBACK_LEFS)] ? $::env(READBACK_LEFS) : ""}]
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $blocks]
set models [expr {[info exists ::env(READBACK_LIBS)] ? $::env(READBACK_LIBS) : ""}]
set libraries [concat $::env(WC_NLDM_LIB_FILES) $models]
foreach path [concat $lefs $libraries $::env(READBACK_NETLIST) $::env(READBACK_SPEF) $::env(READBACK_SDC)] {
  if {![file exists $path]} {
    puts "ERROR $path is missing"
    exit 1
  }
}

# MODE
# Sign-off holds scan_en at 0 by case analysis. The models are written with
# the flow's settings, which leave scan_en free, and READBACK_SCAN_EN_FREE
# says so for the model conditions.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
if {$::env(READBACK_CONDITIONS) eq "model" && $::env(READBACK_SCAN_EN_FREE)} {
  set ::env(FLOW_SCAN_EN_FREE) 1
}

# DESIGN
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READBACK_SPEF)
# write_timing_model writes its arcs without the OCV derates, so the model
# conditions drop them.
if {$::env(READBACK_CONDITIONS) eq "model"} {
  unset_timing_derate
}

set output [open $::env(READBACK_PATHS) w]
puts $output "conditions $::env(READBACK_CONDITIONS) [file tail $::env(READBACK_NETLIST)] [file tail $::env(READBACK_SPEF)] [file tail $::env(READBACK_SDC)]"

# INPUT ARCS
# Each arc is the worst over every register that the port reaches, for each
# capture clock, as in the model.
foreach port $::env(READBACK_INPUTS) {
  if {![llength [get_ports -quiet $port]]} {
    puts "ERROR no port $port in $::env(READBACK_TOP)"
    exit 1
  }
  foreach edge {rise fall} {
    foreach delay {max min} {
      set check [dict get {max setup min hold} $delay]
      set worst {}
      foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_check]} {
          continue
        }
        set clock [get_name [$end target_clk]]
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set value [expr {1e12 * ($delay eq "max" ? $data - $latency + $margin : $latency - $data + $margin)}]
        if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $value [get_full_name [$end pin]]]
        }
      }
      if {![dict size $worst]} {
        puts $output "none $check $port $edge"
      }
      dict for {clock found} $worst {
        lassign $found value endpoint
        puts $output [format "%s %s %s %s %.3f %s" $check $port $edge $clock $value $endpoint]
      }
    }
  }
}

# OUTPUT ARCS
# Each arc is read at the SDC's load, in fF. Once parasitics are read, a new
# set_load leaves the delays unchanged, so no sweep is made. The net's own
# wire and pins, the total less that load, are what the model gives as the
# pin's capacitance. Paths from input ports are left out, because the model
# gives them arcs of their own.
foreach port $::env(READBACK_OUTPUTS) {
  if {![llength [get_ports -quiet $port]]} {
    puts "ERROR no port $port in $::env(READBACK_TOP)"
    exit 1
  }
  set external [expr {1e15 * [sta::port_ext_pin_cap [get_ports $port] max]}]
  sta::redirect_string_begin
  set failed [catch {report_net -digits 4 $port} message]
  set net [sta::redirect_string_end]
  if {$failed || ![regexp {Total capacitance: *(\S+)} $net -> total]} {
    puts "ERROR no net $port at the port $port: $message"
    exit 1
  }
  foreach edge {rise fall} {
    set worst {}
    foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
                   -group_path_count 100 -endpoint_path_count 100] {
      if {[[[[$end path] start_path] pin] is_top_level_port]} {
        continue
      }
      set clock [get_name [$end target_clk]]
      set value [expr {1e12 * [$end data_arrival_time]}]
      if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
        dict set worst $clock $value
      }
    }
    if {![dict size $worst]} {
      puts $output "none output $port $edge"
    }
    dict for {clock value} $worst {
      puts $output [format "output %s %s %s %.3f %.4f %s" $port $edge $clock $value $external $total]
    }
  }
}

puts $output "end of paths"
close $output
puts "Hand-off readback: [llength $::env(READBACK_INPUTS)] inputs, [llength $::env(READBACK_OUTPUTS)] outputs, $::env(READBACK_CONDITIONS) conditions, $::env(READBACK_PATHS)"
