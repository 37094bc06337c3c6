PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_DIR = $(PROJECT_ROOT)/flow/spa_tile
COMMON_DIR = $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = spa_tile
export DESIGN_NICKNAME = spa_tile

include $(TILE_DIR)/rtl.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(SPA_TILE_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/spa_tile.func.sdc

# The SDC is sourced again once the clock tree is built, when ORFS has
# already dropped SDC_FILE.
export FLOW_FUNC_SDC = $(PROJECT_ROOT)/constraints/spa_tile.func.sdc
export FLOW_SHIFT_SDC = $(PROJECT_ROOT)/constraints/spa_tile.shift.sdc

# LIBRARIES AND CORNERS
# The first threshold named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(TILE_DIR)/synth.mk
include $(TILE_DIR)/floorplan.mk
include $(TILE_DIR)/place.mk
include $(TILE_DIR)/cts.mk
include $(TILE_DIR)/route.mk
