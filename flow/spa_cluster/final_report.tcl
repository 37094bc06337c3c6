# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 none, and the grid's drop analysis stops
# (PSM-0021) on straps there. The values are the extraction rules', in
# kohm per um at minimum width as for the other layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
