set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name link_clk -period 1600 [get_ports link_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks link_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk link_clk}]

# MODE
# The implementation flow sets FLOW_SCAN_EN_FREE, so that its timing repair
# sees the shift paths for hold and buffers scan_en as a data net.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # Scan shift is off in functional mode, so the scan muxes pass D and the
  # clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their instances carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers, so they follow
# the clock tree once it is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]

# LINK
set link_inputs [get_ports {link_in_valid link_in_data[*] link_out_ready}]
set_input_delay {*}$link_outside -max 640 $link_inputs
set_input_delay {*}$link_outside -min 0 $link_inputs

set link_outputs [get_ports {link_in_ready link_out_valid link_out_data[*]}]
set_output_delay {*}$link_outside -max 640 $link_outputs
set_output_delay {*}$link_outside -min 0 $link_outputs

# NEIGHBOUR SPILL
set spill_inputs [get_ports {spill_*_in_valid spill_*_in_tag[*] spill_*_in_data[*] spill_*_out_ready}]
set_input_delay {*}$core_outside -max 560 $spill_inputs
set_input_delay {*}$core_outside -min 0 $spill_inputs

set spill_outputs [get_ports {spill_*_out_valid spill_*_out_tag[*] spill_*_out_data[*] spill_*_in_ready}]
set_output_delay {*}$core_outside -max 560 $spill_outputs
set_output_delay {*}$core_outside -min 0 $spill_outputs

# SCHEDULE START
set_input_delay {*}$core_outside -max 560 [get_ports sched_start]
set_input_delay {*}$core_outside -min 0 [get_ports sched_start]

# SCAN PORTS
# Chains 0 to 46 hold core_clk flops and chain 47 the link_clk flops. The
# chains carry no data in functional mode, and their ports keep the budget of
# the other south pins, each against the clock of its own chain.
set core_scan_in [get_ports {scan_in[0:46]}]
set link_scan_in [get_ports {scan_in[47]}]
set_input_delay {*}$core_outside -max 560 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$link_outside -max 560 $link_scan_in
set_input_delay {*}$link_outside -min 0 $link_scan_in

set core_scan_out [get_ports {scan_out[0:46]}]
set link_scan_out [get_ports {scan_out[47]}]
set_output_delay {*}$core_outside -max 560 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$link_outside -max 560 $link_scan_out
set_output_delay {*}$link_outside -min 0 $link_scan_out

# SCAN ENABLE
# Sign-off holds scan_en by case analysis. Where the flow leaves it free, it
# changes a whole shift cycle ahead of the next capture edge, so it is given
# the full period to reach every scan flop and clock gate.
set_input_delay {*}$core_outside 0 [get_ports scan_en]

# RESETS
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$link_outside 0 [get_ports link_rst_n]

# Both resets are asynchronous at the pins and reach only reset synchronizers,
# which release them a few edges later. Each is bounded to one period of its
# own clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] ;# one core_clk period
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous pin, no removal check
set_max_delay 1600 -ignore_clock_latency -from [get_ports link_rst_n] ;# one link_clk period
set_false_path -hold -from [get_ports link_rst_n] ;# asynchronous pin, no removal check

# CLOCK CROSSINGS
# core_clk and link_clk are asynchronous. Data crosses only through the link
# FIFOs, whose Gray pointers pass two-flop synchronizers before they are
# used, and through the reset synchronizers. Each direction is bounded to the
# shorter period, so that the bits of a pointer land within one cycle of
# each other.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk] ;# core to link
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk] ;# unrelated edges
set_max_delay 1250 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk] ;# link to core
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk] ;# unrelated edges
