SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all
MAKEFLAGS += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
NUM_CORES ?= 8
BUILD := $(CURDIR)/build

DESIGNS :=

# ORFS
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  $(2)

results = $(BUILD)/$(1)/results/asap7/$(1)/base
# The final database of a level: the tile's comes from its functional ECO,
# the top's from its ECO.
final_results = $(BUILD)/$(1)/results/asap7/$(1)/$(if $(filter spa_tile,$(1)),functional_eco,eco)

# CONTENT STAMPS
# A stage runs when the digest of its inputs differs from the one stored with
# its result. Each digest includes the previous stage's, so a change restarts
# the flow at the stage that it touches.
stamp = $(PYTHON) scripts/stamp.py $(1) \
  --dir $(BUILD)/$(2)/stamps \
  --stage $(3) \
  --after '$(4)' \
  --later $(5) \
  --output $($(2)_$(3)_output) \
  --flow-home $(FLOW_HOME) \
  --setting 'NUM_CORES=$(NUM_CORES)' \
  --setting 'DONT_USE_CELLS=$(DONT_USE_CELLS)' \
  $(foreach setting,$($(2)_settings) $($(2)_$(3)_settings),--setting '$(setting)=$($(setting))') \
  $($(2)_$(3)_inputs)

# $(1) design, $(2) stage, $(3) previous stage, $(4) later stages
# The stamp is written on a line of its own. Make runs a line that calls
# $(MAKE) even under -n, and a dry run must not mark a stage as current.
define flow_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3))
	@$$(call stamp,check,$(1),$(2),$(3),$(4)) || \
	  $$(MAKE) --no-print-directory $(1)-$(2)-run
	@$$(call stamp,write,$(1),$(2),$(3),$(4))
endef

define flow_stages
$(eval $(call flow_stage,$(1),synth,,floorplan place cts route final))
$(eval $(call flow_stage,$(1),floorplan,synth,place cts route final))
$(eval $(call flow_stage,$(1),place,floorplan,cts route final))
$(eval $(call flow_stage,$(1),cts,place,route final))
$(eval $(call flow_stage,$(1),route,cts,final))
$(eval $(call flow_stage,$(1),final,route,))
endef

include flow/spa_tile.mk
-include flow/spa_cluster.mk

# Checks of the final databases that sign-off does not make.
-include $(sort $(wildcard flow/checks/*.mk))

# A level with stages of its own defines them in its file.
$(foreach design,$(DESIGNS),$(if $($(design)_own_stages),,$(call flow_stages,$(design))))

.PHONY: all
all: $(foreach design,$(DESIGNS),$(design)-$($(design)_last_stage))

# SIGN-OFF
# Both levels from the committed files to GDS, then the sign-off command on
# each level and the project's own checks of the final databases. Each step
# runs whatever the one before gave, and the tally at the end fails if any
# step did.
SIGNOFF_CHECKS ?= spa_tile-scan-sim spa_cluster-scan-sim spa_cluster-xcheck spa_cluster-powerup metrics \
  spa_tile-ir-maps spa_cluster-ir-maps spa_cluster-idle-power spa_cluster-sram-power

.PHONY: signoff
signoff:
	scripts/signoff_all.sh $(SIGNOFF_CHECKS)

# CI
# Sign-off of function at both levels, the tile through global placement with
# its checks, and the early sign-off of each level. scripts/ci.sh tallies them.
.PHONY: ci
ci:
	scripts/ci.sh

# The floorplan check must reject a settings file that breaks the plan.
.PHONY: spa_tile-check-bad
spa_tile-check-bad: spa_tile-place
	if $(OPENROAD) -python scripts/check_floorplan.py \
	  --odb $(call results,spa_tile)/3_place.odb \
	  --settings flow/spa_tile/config.mk flow/spa_tile/floorplan.mk tests/cases/floorplan/tile_bad.mk \
	  > $(BUILD)/spa_tile/check_bad.log 2>&1; then \
	  echo "floorplan check passed a bad input"; exit 1; fi
	grep -q "MAX_ROUTING_LAYER is 'M7'" $(BUILD)/spa_tile/check_bad.log
	grep -q "holds .* flops, over 400" $(BUILD)/spa_tile/check_bad.log
