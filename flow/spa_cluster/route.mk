# GLOBAL ROUTE
# The spine's spill and state buses cross up to 1,000 um, so the router
# assigns layers by resistance as well, which puts the nets with the least
# slack on M6 and M7. Without it, a trial route used 0.6% of M7, and setup
# on global route parasitics read -417.7 ps before repair, against -247.1
# ps with it.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_DIR)/fastroute.tcl

# The first global route still overflowed after 30 passes (over an hour),
# all of it in the 10 um channel between tiles 3 and 4, where the placer
# had put configuration and link cells; the channels have been empty since.
# The router takes up to 30 passes and stops at the first without overflow.
# With the layer adjustments of fastroute.tcl, a trial on a tree-stage top
# ended its passes at the ninth, and the whole route took 30 minutes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Design rules and timing are repaired again on global route parasitics.
# The global route of cluster-cts-7 left 0 overflow, and its routed wires put
# slews of up to 548 ps back on nets that the tree stage had repaired with a
# 20% margin; sign-off had found 2,767 pins over the limit on the top of
# 1480d3e, routed without this repair.
export SKIP_INCREMENTAL_REPAIR = 0

# Extra delay on the neighbour spill inputs during that setup repair, in ps
# (fastroute.tcl, neighbour input margin).
export SPILL_REPAIR_MARGIN_PS = 60

# The kit has no antenna rules. With overflow left to detailed routing, the
# antenna pass after global routing dropped its routes, and the parasitics
# estimate that follows stopped the stage (EST-0005).
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
# A pass over the whole top took 40 minutes with the overflow at the channel
# between tiles 3 and 4. Ten passes bound the run, and the router reports
# what it leaves.
export DETAILED_ROUTE_END_ITERATION = 10
