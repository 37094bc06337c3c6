set_units -time ps -capacitance fF

# other_clk carries no clock, so the flop behind d_in has no clock arrival.
create_clock -name core_clk -period 1250 [get_ports clk]
