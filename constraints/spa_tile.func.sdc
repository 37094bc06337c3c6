set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The implementation flow sets FLOW_SCAN_EN_FREE, so that its timing repair
# sees the shift paths from QN to SI for hold and buffers scan_en as a data net.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # Scan shift is off in functional mode, so the scan muxes pass D and the
  # clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en holds still in either mode, so the flow leaves its own paths to
  # the SE pins of flops and clock gates untimed. Sign-off sets it constant.
  set_false_path -from [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers, so they follow
# the clock tree once it is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# INSTRUCTION PORT
# The word comes straight from the instruction SRAMs, whose typical-only view
# gives 218 ps from clock to rd_out at every corner. The earliest arrival is
# that less the 10% derate of typical-only views.
set instruction [get_ports {instr_word[*]}]
set_input_delay {*}$outside -max 450 $instruction
set_input_delay {*}$outside -min 196 $instruction

# CONTROL
set control [get_ports {instr_run core_rst_n}]
set_input_delay {*}$outside -max 400 $control
set_input_delay {*}$outside -min 0 $control

# SPILL PORTS
set spill_out [get_ports {spill_out_*}]
set_output_delay {*}$outside -max 850 $spill_out
set_output_delay {*}$outside -min 0 $spill_out

set spill_in [get_ports {spill_in_*}]
set_input_delay {*}$outside -max 350 $spill_in
set_input_delay {*}$outside -min 0 $spill_in

# STATE BANK PORTS
set state_req [get_ports {state_req_*}]
set_output_delay {*}$outside -max 800 $state_req
set_output_delay {*}$outside -min 0 $state_req

set state_rsp [get_ports {state_rsp_*}]
set_input_delay {*}$outside -max 700 $state_rsp
set_input_delay {*}$outside -min 0 $state_rsp

set collision [get_ports write_collision]
set_output_delay {*}$outside -max 800 $collision
set_output_delay {*}$outside -min 0 $collision

# SCAN PORTS
# The chains carry no data in functional mode, but their ports keep the
# budgets of the south-centre control pins so that no port is left open.
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $scan_in
set_input_delay {*}$outside -min 0 $scan_in

set scan_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 800 $scan_out
set_output_delay {*}$outside -min 0 $scan_out
