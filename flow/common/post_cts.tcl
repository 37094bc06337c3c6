# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which only
# exists once the tree is built. The SDC is sourced again for that, and the
# timing repair that the stage skipped runs here.
set ::clock_tree_built 1
source $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Setup first. Hold repair may then use the kit's RVT delay cells (HB*),
# which the platform's list of unused cells bars.
repair_timing_helper -setup
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
# The repair stops with RSZ-0060 at its buffer cap, an error that would end
# the stage. The leftover pass below takes what it leaves.
if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
  puts "Hold repair stopped: $message"
}
source [file dirname [info script]]/hold_leftovers.tcl
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
