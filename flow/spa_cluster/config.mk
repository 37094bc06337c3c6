PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
CLUSTER_DIR = $(PROJECT_ROOT)/flow/spa_cluster
COMMON_DIR = $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = spa_cluster
export DESIGN_NICKNAME = spa_cluster

include $(CLUSTER_DIR)/rtl.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(SPA_CLUSTER_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/spa_cluster.func.sdc
export FLOW_FUNC_SDC = $(PROJECT_ROOT)/constraints/spa_cluster.func.sdc
export FLOW_SHIFT_SDC = $(PROJECT_ROOT)/constraints/spa_cluster.shift.sdc
export CLUSTER_SCRIPTS = $(PROJECT_ROOT)/scripts

# MACRO VIEWS
# The tile's abstract and timing models are written from its own build
# (flow/spa_cluster.mk, target spa_cluster-views). The SRAM views are the
# kit's, typical only.
CLUSTER_VIEWS = $(WORK_HOME)/views
SRAM_VIEWS = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(CLUSTER_VIEWS)/spa_tile.lef \
  $(SRAM_VIEWS)/lef/fakeram7_256x256.lef \
  $(SRAM_VIEWS)/lef/fakeram_256x64.lef
SRAM_LIBS = $(SRAM_VIEWS)/lib/NLDM/fakeram7_256x256.lib \
  $(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(CLUSTER_VIEWS)/spa_tile_slow.lib $(SRAM_LIBS)

# The tile's own layout goes into the top's GDS. The fakerams have no
# layout, which the platform allows (GDS_ALLOW_EMPTY).
export ADDITIONAL_GDS = $(WORK_HOME)/../spa_tile/results/asap7/spa_tile/functional_eco/6_final.gds

# LIBRARIES AND CORNERS
# The first threshold named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CLUSTER_VIEWS)/spa_tile_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CLUSTER_VIEWS)/spa_tile_fast.lib $(SRAM_LIBS)

# ROUTING LAYERS
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SYNTHESIS
# The tile and the SRAMs are black boxes, taken from their Liberty views.
# Hierarchy is kept so that the eight PC replicas stay apart and the
# placement guides can find each unit by name.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(COMMON_DIR)/synth_keep_gates.tcl

# FLOORPLAN
# Die and core follow from the tile's abstract (scripts/spa_cluster_floorplan.py),
# written beside the build before this stage runs, with the strap offsets
# that follow the bump lattice (scripts/bumps.py).
-include $(WORK_HOME)/spa_cluster.area.mk
export CLUSTER_GRID_TCL = $(WORK_HOME)/spa_cluster.grid.tcl

export POST_FLOORPLAN_TCL = $(CLUSTER_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_DIR)/macros.tcl
export POST_TAPCELL_TCL = $(CLUSTER_DIR)/channels.tcl
export PDN_TCL = $(CLUSTER_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# SCAN
export FLOW_SCAN_EN_FREE = 1
export SCAN_FLOP = SDFHx1_ASAP7_75t
# The tiles' 40 chains take scan ports 0 to 39. The top's own flops get the
# last eight ports, split between core_clk and link_clk.
export SCAN_CHAINS = 8
export SCAN_CHAIN_FIRST = 40
export SCAN_CHAIN_MAX = 1000

# PLACEMENT
# The outline is set by the tile row, so the top's own cells fill only a few
# percent of the free area and gather by the pins that they serve. The
# routability mode then has nothing to spread, and its inflate-and-revert
# cycles tripled the placement time.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl

# CLOCK TREE
# Port budgets follow the tree, so timing repair runs in the hook after the
# SDC is sourced again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CLUSTER_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(CLUSTER_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(CLUSTER_DIR)/final_report.tcl

include $(CLUSTER_DIR)/route.mk
