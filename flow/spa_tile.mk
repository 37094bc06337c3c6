DESIGNS += spa_tile
CI_DESIGNS += spa_tile
spa_tile_last_stage := functional_eco

include flow/spa_tile/rtl.mk

STATE_ENTRIES ?= 12

# Synthesis maps to LVT and RVT only. ABC otherwise takes SLVT for a third of
# the cells, over the limit of a quarter, and timing repair adds SLVT only
# where a path needs it.
SPA_TILE_SYNTH_DONT_USE := $(DONT_USE_CELLS) *_ASAP7_75t_SL

spa_tile_settings := STATE_ENTRIES SPA_TILE_SYNTH_DONT_USE
spa_tile_orfs = $(call orfs,spa_tile,STATE_ENTRIES=$(STATE_ENTRIES) $(1))
spa_tile_results := $(call results,spa_tile)
spa_tile_eco_results := $(BUILD)/spa_tile/results/asap7/spa_tile/eco
spa_tile_functional_eco_results := $(BUILD)/spa_tile/results/asap7/spa_tile/functional_eco

# STAGE INPUTS
spa_tile_synth_inputs := $(SPA_TILE_RTL) \
  constraints/spa_tile.func.sdc \
  flow/spa_tile/rtl.mk flow/spa_tile/config.mk flow/spa_tile/synth.mk \
  flow/common/synth_keep_gates.tcl
spa_tile_floorplan_inputs := flow/spa_tile/floorplan.mk \
  flow/spa_tile/floorplan.tcl flow/spa_tile/pins.tcl flow/spa_tile/guides.tcl \
  flow/spa_tile/pdn.tcl flow/common/scan_replace.tcl scripts/tile_floorplan.py
spa_tile_place_inputs := flow/spa_tile/place.mk \
  flow/spa_tile/place.tcl flow/common/scan_stitch.tcl flow/common/place_repair.tcl
spa_tile_cts_inputs := flow/spa_tile/cts.mk flow/common/hold_leftovers.tcl \
  flow/common/pre_cts.tcl flow/common/post_cts.tcl \
  constraints/spa_tile.func.sdc constraints/spa_tile.shift.sdc
spa_tile_route_inputs := flow/spa_tile/route.mk flow/spa_tile/fastroute.tcl
spa_tile_final_inputs :=
spa_tile_eco_inputs := flow/common/eco.tcl flow/spa_tile/eco.mk scripts/eco_apply.py
spa_tile_functional_eco_inputs = $(ECO_PATCHES) flow/spa_tile/functional_eco.tcl \
  flow/spa_tile/functional_eco_route.tcl scripts/eco_hold_routes.py

spa_tile_synth_output := $(spa_tile_results)/1_synth.odb
spa_tile_floorplan_output := $(spa_tile_results)/2_floorplan.odb
spa_tile_place_output := $(spa_tile_results)/3_place.odb
spa_tile_cts_output := $(spa_tile_results)/4_cts.odb
spa_tile_route_output := $(spa_tile_results)/5_route.odb
spa_tile_final_output := $(spa_tile_results)/6_final.gds
spa_tile_eco_output := $(spa_tile_eco_results)/6_final.gds
spa_tile_functional_eco_output := $(spa_tile_functional_eco_results)/6_final.gds

# STAGES
.PHONY: spa_tile-synth-run
spa_tile-synth-run:
	rm -f $(spa_tile_results)/clock_period.txt
	$(call spa_tile_orfs,DONT_USE_CELLS='$(SPA_TILE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth)
	$(call spa_tile_orfs,do-synth-report)

.PHONY: spa_tile-floorplan-run
spa_tile-floorplan-run:
	$(OPENROAD) -python scripts/tile_floorplan.py \
	  --odb $(spa_tile_results)/1_synth.odb \
	  --utilization $$(sed -n 's/^export TILE_UTILIZATION = //p' flow/spa_tile/floorplan.mk) \
	  --growth $$(sed -n 's/^export TILE_GROWTH = //p' flow/spa_tile/floorplan.mk) \
	  --aspect $$(sed -n 's/^export TILE_ASPECT = //p' flow/spa_tile/floorplan.mk) \
	  --margin $$(sed -n 's/^export TILE_MARGIN = //p' flow/spa_tile/floorplan.mk) \
	  --output $(BUILD)/spa_tile/spa_tile.area.mk
	$(call spa_tile_orfs,do-floorplan)

.PHONY: spa_tile-place-run
spa_tile-place-run:
	$(call spa_tile_orfs,do-place)

.PHONY: spa_tile-cts-run
spa_tile-cts-run:
	$(call spa_tile_orfs,do-cts)

.PHONY: spa_tile-route-run
spa_tile-route-run:
	$(call spa_tile_orfs,do-route)

.PHONY: spa_tile-final-run
spa_tile-final-run:
	$(call spa_tile_orfs,do-finish)
	$(call spa_tile_orfs,do-gds)

# The last misses of the routed tile are repaired by ECO in a variant of its
# own, so that the routed database stays as the flow left it.
include flow/spa_tile/eco.mk
$(eval $(call flow_stage,spa_tile,eco,final,functional_eco))

.PHONY: spa_tile-eco-run
spa_tile-eco-run:
	$(call spa_tile_orfs,FLOW_VARIANT=eco vars)
	mkdir -p $(spa_tile_eco_results) $(BUILD)/spa_tile/logs/asap7/spa_tile/eco \
	  $(BUILD)/spa_tile/reports/asap7/spa_tile/eco
	cp $(spa_tile_results)/6_final.odb $(spa_tile_eco_results)/eco_input.odb
	cp $(spa_tile_results)/6_final.sdc $(spa_tile_eco_results)/eco_input.sdc
	cp $(spa_tile_results)/5_route.sdc $(spa_tile_eco_results)/5_route.sdc
	VARS_TCL=$(BUILD)/spa_tile/objects/asap7/spa_tile/eco/vars.tcl \
	ECO_MAX_SLEW_PS=$(ECO_MAX_SLEW_PS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	    -log $(BUILD)/spa_tile/logs/asap7/spa_tile/eco/eco.log flow/common/eco.tcl
	$(OPENROAD) -python -exit scripts/eco_apply.py --odb $(spa_tile_eco_results)/eco_input.odb \
	  --swaps $(spa_tile_eco_results)/eco_swaps.txt --output $(spa_tile_eco_results)/6_1_fill.odb
	cp $(spa_tile_eco_results)/eco_input.sdc $(spa_tile_eco_results)/6_1_fill.sdc
	$(call spa_tile_orfs,FLOW_VARIANT=eco do-6_final.sdc do-6_report)
	$(call spa_tile_orfs,FLOW_VARIANT=eco do-gds)

# FUNCTIONAL ECO
# Late RTL changes are patches in eco/, which eco-rtl applies to a copy of
# the RTL in build/eco, with a tile design file that names the copy. The
# cluster's design file names the patched tile itself. The frozen RTL
# still builds the routed tile, and this stage takes each change into the
# database after the timing ECO by script. The patched RTL is synthesized on
# its own as the reference for equivalence.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco_dir := $(BUILD)/eco

.PHONY: eco-rtl
eco-rtl:
	rm -rf $(eco_dir).new
	mkdir -p $(eco_dir).new/designs $(eco_dir)
	cp -r rtl $(eco_dir).new/rtl
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(eco_dir).new < $$patch; \
	done
	sed 's|"rtl/|"build/eco/rtl/|' designs/spa_tile.json > $(eco_dir).new/designs/spa_tile.json
	rsync -rc --delete $(eco_dir).new/ $(eco_dir)/
	rm -rf $(eco_dir).new

$(eval $(call flow_stage,spa_tile,functional_eco,eco,))

.PHONY: spa_tile-functional_eco-run
spa_tile-functional_eco-run: eco-rtl
	$(call spa_tile_orfs,FLOW_VARIANT=functional_eco vars)
	mkdir -p $(spa_tile_functional_eco_results) $(BUILD)/spa_tile/logs/asap7/spa_tile/functional_eco \
	  $(BUILD)/spa_tile/reports/asap7/spa_tile/functional_eco
	$(call spa_tile_orfs,FLOW_VARIANT=functional_eco DONT_USE_CELLS='$(SPA_TILE_SYNTH_DONT_USE)' \
	  VERILOG_FILES='$(addprefix $(eco_dir)/,$(SPA_TILE_RTL))' do-yosys-canonicalize do-yosys)
	cp $(spa_tile_eco_results)/6_final.odb $(spa_tile_functional_eco_results)/functional_eco_input.odb
	cp $(spa_tile_eco_results)/6_final.sdc $(spa_tile_functional_eco_results)/functional_eco_input.sdc
	cp $(spa_tile_eco_results)/6_final.sdc $(spa_tile_functional_eco_results)/6_1_fill.sdc
	cp $(spa_tile_eco_results)/5_route.sdc $(spa_tile_functional_eco_results)/5_route.sdc
	VARS_TCL=$(BUILD)/spa_tile/objects/asap7/spa_tile/functional_eco/vars.tcl \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	    -log $(BUILD)/spa_tile/logs/asap7/spa_tile/functional_eco/functional_eco.log \
	    flow/spa_tile/functional_eco.tcl
	$(OPENROAD) -python -exit scripts/eco_hold_routes.py \
	  --odb $(spa_tile_functional_eco_results)/functional_eco_placed.odb \
	  --changed $(spa_tile_functional_eco_results)/functional_eco_changed.txt \
	  --output $(spa_tile_functional_eco_results)/functional_eco_held.odb
	VARS_TCL=$(BUILD)/spa_tile/objects/asap7/spa_tile/functional_eco/vars.tcl \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	    -log $(BUILD)/spa_tile/logs/asap7/spa_tile/functional_eco/functional_eco_route.log \
	    flow/spa_tile/functional_eco_route.tcl
	$(call spa_tile_orfs,FLOW_VARIANT=functional_eco do-6_final.sdc do-6_report)
	$(call spa_tile_orfs,FLOW_VARIANT=functional_eco do-gds)

# CHECKS
# CI holds the placed tile to its constraints in both modes, its placement,
# its supplies and the floorplan and scan targets.
spa_tile_objects := $(BUILD)/spa_tile/objects/asap7/spa_tile/base

.PHONY: spa_tile-ci
spa_tile-ci: spa_tile-place
	$(call spa_tile_orfs,vars)
	for mode in func shift; do \
	  VARS_TCL=$(spa_tile_objects)/vars.tcl \
	  CHECK_ODB=$(spa_tile_results)/3_place.odb \
	  CHECK_MODE=$$mode CHECK_SDC=constraints/spa_tile.$$mode.sdc \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	    -log $(BUILD)/spa_tile/ci_checks.$$mode.log flow/common/ci_checks.tcl; \
	done
	$(OPENROAD) -python scripts/check_floorplan.py \
	  --odb $(spa_tile_results)/3_place.odb \
	  --settings flow/spa_tile/config.mk flow/spa_tile/floorplan.mk

# REPORTS
.PHONY: spa_tile-report
spa_tile-report: spa_tile-place
	$(call spa_tile_orfs,vars)
	$(OPENROAD) -python scripts/cell_report.py $(spa_tile_results)/1_synth.odb \
	  > $(BUILD)/spa_tile/cells_synth.rpt
	$(OPENROAD) -python scripts/cell_report.py $(spa_tile_results)/3_place.odb \
	  > $(BUILD)/spa_tile/cells_place.rpt
	VARS_TCL=$(spa_tile_objects)/vars.tcl REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/common/timing_report.tcl \
	  > $(BUILD)/spa_tile/timing_place.rpt
	cat $(BUILD)/spa_tile/cells_synth.rpt $(BUILD)/spa_tile/cells_place.rpt
	grep -E '^(tns|wns|worst slack)' $(BUILD)/spa_tile/timing_place.rpt

# PICTURES
spa_tile_images := $(BUILD)/spa_tile/images

.PHONY: spa_tile-images
spa_tile-images: spa_tile-place
	$(call spa_tile_orfs,vars)
	mkdir -p $(spa_tile_images)
	DEF_ODB=$(spa_tile_results)/3_place.odb DEF_OUT=$(spa_tile_images)/3_place.def \
	  $(OPENROAD) -no_init -exit flow/common/write_def.tcl
	source $(spa_tile_objects)/vars.sh && \
	  $(KLAYOUT_PYTHON) scripts/layout_images.py --def $(spa_tile_images)/3_place.def \
	    --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --out $(spa_tile_images)
