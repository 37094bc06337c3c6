set_units -time ps -capacitance fF

# A 30 ps period is shorter than any flop's clock to output, so every path
# between the flops misses setup.
create_clock -name core_clk -period 30 [get_ports clk]

# Functional mode: the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

set_input_delay -clock core_clk -max 0 [get_ports {d enable}]
set_input_delay -clock core_clk -min 40 [get_ports {d enable}]
set_output_delay -clock core_clk 0 [get_ports q]
