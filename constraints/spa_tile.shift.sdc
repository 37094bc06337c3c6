set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# In shift mode the scan muxes pass SI and every clock gate is open, so the
# chains shift at each edge of core_clk.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers, so they follow
# the clock tree once it is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# INSTRUCTION PORT
# Earliest arrival as in functional mode, from the SRAMs' clock to rd_out.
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
# The top wires the tile chains to its own scan ports across the south band,
# which is given a quarter of the shift period each way.
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2500 $scan_in
set_input_delay {*}$outside -min 0 $scan_in

set scan_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 2500 $scan_out
set_output_delay {*}$outside -min 0 $scan_out
