# SETUP REPAIR BEFORE THE TREE
# Global placement runs without its timing-driven mode, so setup is repaired
# here on placement parasitics, mostly by sizing and threshold swaps, and the
# result is legalized again. Hold waits for the tree. The stage's script sets
# no dont-use list, so it is set here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

# SUPPLIES
# Port, scan and repair buffers are added after the grid is built. The
# connection rules are kept in the database, so applying them again ties
# their supply pins to VDD and VSS.
global_connect
