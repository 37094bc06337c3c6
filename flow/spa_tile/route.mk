# GLOBAL ROUTE
# Clock nets take M5 and M6, the layers that the tree's wire estimate assumes.
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(TILE_DIR)/fastroute.tcl

# DETAILED ROUTE
# Each pass over the tile takes about 20 minutes while thousands of
# violations remain, so the router stops after twelve passes and what is
# left is reported.
export DETAILED_ROUTE_END_ITERATION = 12
