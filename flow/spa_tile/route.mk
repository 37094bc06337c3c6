# GLOBAL ROUTE
# The floorplan stage stores the platform's layer settings in the database,
# so the tile's own are set again just before global routing. Clock nets
# keep M2 to M6: held to M5 and M6 with the tree's double spacing, the
# router kept dropping their spacing rule one net at a time to clear the
# overflow next to the flops.
export PRE_GLOBAL_ROUTE_TCL = $(TILE_DIR)/fastroute.tcl

# With M2 and M3 kept freer, 30 passes left an overflow of 2 on M5, which
# the detailed router clears.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# DETAILED ROUTE
# Each pass over the tile takes about 20 minutes while thousands of
# violations remain, so the router stops after twelve passes and what is
# left is reported.
export DETAILED_ROUTE_END_ITERATION = 12
