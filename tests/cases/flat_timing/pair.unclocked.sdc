set_units -time ps -capacitance fF

# The clock is virtual, so no flop is clocked and none is timed.
create_clock -name core_clk -period 30
set_input_delay -clock core_clk 0 [get_ports {d enable}]
set_output_delay -clock core_clk 0 [get_ports q]
