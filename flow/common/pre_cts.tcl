# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, where the resistance is 19 ohm/um.
set_wire_rc -clock -layer M5
