# SETUP REPAIR
# The top's paths are mostly long wires between units, so they get their
# repeaters and sizes before the clock tree, on placement parasitics. Hold
# waits for the built tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns

# SUPPLIES
# Port and repair buffers came after the grid, so their supply pins are
# joined here.
global_connect
