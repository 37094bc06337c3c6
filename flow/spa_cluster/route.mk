# GLOBAL ROUTE
# The spine's spill and state buses cross up to 1,000 um, so the router
# assigns layers by resistance as well, which puts the nets with the least
# slack on M6 and M7.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_DIR)/fastroute.tcl

# The first global route still overflowed after 30 passes (over an hour),
# all of it in the 10 um channel between tiles 3 and 4, where the placer
# had put configuration and link cells. The router now stops after ten
# passes and leaves the rest to detailed routing, which reports what it
# cannot clear.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# The top's setup misses come from its clock gates, which see their clock
# 100 to 200 ps ahead of their registers, and repair at global route does
# not reach them. It is skipped until the clock structure is changed, so that
# the top gets its layout and its sign-off verdict.
export SKIP_INCREMENTAL_REPAIR = 1

# The kit has no antenna rules. With overflow left to detailed routing, the
# antenna pass after global routing dropped its routes, and the parasitics
# estimate that follows stopped the stage (EST-0005).
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
# A pass over the whole top took 40 minutes with the overflow at the channel
# between tiles 3 and 4. Ten passes bound the run, and the router reports
# what it leaves.
export DETAILED_ROUTE_END_ITERATION = 10
