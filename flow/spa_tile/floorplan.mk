# FLOORPLAN
# Core and die come from the synthesized area (scripts/tile_floorplan.py),
# written beside the build before this stage runs.
-include $(WORK_HOME)/spa_tile.area.mk

# The core is sized for 56% utilization at the end of the flow, with 15% of
# cell growth assumed from the scan netlist on (tree, timing and hold repair).
# Placed utilization must lie in the band, below the final figure because
# that growth is still to come.
export TILE_UTILIZATION = 56
export TILE_GROWTH = 0.15
export TILE_UTILIZATION_BAND = 46 58
export TILE_ASPECT = 1.5
export TILE_MARGIN = 1.08

# Guided strips and the free bands along the edges are sized at these
# densities.
export TILE_GUIDE_DENSITY = 0.55
export TILE_FREE_DENSITY = 0.35

export POST_FLOORPLAN_TCL = $(TILE_DIR)/floorplan.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl

# SCAN
# Timing repair sees scan_en as data, so the shift paths get hold repair and
# the enable its buffer tree. Sign-off holds it constant in each mode.
export FLOW_SCAN_EN_FREE = 1

export SCAN_FLOP = SDFHx1_ASAP7_75t
export SCAN_CHAINS = 5
export SCAN_CHAIN_MAX = 1000
