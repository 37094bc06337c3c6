# Clock gates come from the RTL wrapper and must reach the netlist one for one.
setattr -set keep 1 t:ICG*
