# PLACEMENT
export PLACE_DENSITY = 0.70

# The stock global placement starts every cell at the centre of the core,
# from where the groups in the slice regions converge so slowly that the
# placer stops with GPL-0307 (divergence). The stage's own call is therefore
# left empty and place.tcl runs global placement from a connectivity-driven
# start, with a smaller step coefficient. Timing- and routability-driven
# modes stop the same way, so neither is used.
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place -skip_nesterov_place
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export TILE_PLACE_STEP_COEF = 1.02

export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl
