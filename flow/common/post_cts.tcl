# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which only
# exists once the tree is built. The SDC is sourced again for that, and the
# timing repair that the stage skipped runs here.
set ::clock_tree_built 1
source $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
