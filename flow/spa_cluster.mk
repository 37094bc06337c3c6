DESIGNS += spa_cluster
spa_cluster_last_stage := eco

include flow/spa_cluster/rtl.mk
include flow/spa_cluster/place.mk
include flow/spa_cluster/eco.mk

spa_cluster_settings := STATE_ENTRIES
spa_cluster_orfs = $(call orfs,spa_cluster,$(1))
spa_cluster_results := $(call results,spa_cluster)
spa_cluster_objects := $(BUILD)/spa_cluster/objects/asap7/spa_cluster/base
spa_cluster_views := $(BUILD)/spa_cluster/views

# TILE VIEWS
# The tile's abstract and timing models come from its database at
# TILE_VIEW_STAGE, by default the routed tile after its last ECO, with its
# extracted parasitics.
# CI takes them from the placed tile (TILE_VIEW_STAGE=place), which gives the
# same outline and pins, with ideal clocks and no routing obstructions.
# Views from before the tile's clock tree leave out its clock tree path.
TILE_VIEW_STAGE ?= $(spa_tile_last_stage)
tile_view_variant = $(if $(filter eco functional_eco,$(TILE_VIEW_STAGE)),$(TILE_VIEW_STAGE),base)
tile_view_results = $(BUILD)/spa_tile/results/asap7/spa_tile/$(tile_view_variant)
tile_view_odb = $(if $(filter final eco functional_eco,$(TILE_VIEW_STAGE)),$(tile_view_results)/6_final.odb,$(spa_tile_$(TILE_VIEW_STAGE)_output))
tile_view_ideal = $(if $(filter floorplan place,$(TILE_VIEW_STAGE)),1,0)
tile_view_spef = $(if $(filter final eco functional_eco,$(TILE_VIEW_STAGE)),$(tile_view_results)/6_final.spef)
spa_tile_objects_dir := $(BUILD)/spa_tile/objects/asap7/spa_tile/base

spa_cluster_views_inputs := $(tile_view_odb) $(tile_view_spef) constraints/spa_tile.func.sdc \
  flow/spa_cluster/tile_views.tcl flow/common/orfs_env.tcl
spa_cluster_views_output := $(spa_cluster_views)/spa_tile_fast.lib

# The views stage invalidates nothing by itself. Synthesis and the floorplan
# follow the abstract, which keeps its outline and pins from placement to the
# routed tile, and the clock tree and later stages follow the timing models.
# Placement keeps the models that it was run with.
$(eval $(call flow_stage,spa_cluster,views,,))
spa_cluster-views: spa_tile-$(TILE_VIEW_STAGE)
spa_cluster-synth: spa_cluster-views

.PHONY: spa_cluster-views-run
spa_cluster-views-run:
	$(call spa_tile_orfs,vars)
	mkdir -p $(spa_cluster_views)
	grep -v '^set_driving_cell' constraints/spa_tile.func.sdc > $(spa_cluster_views)/spa_tile.views.sdc
	for corner in slow typical fast; do \
	  env VARS_TCL=$(spa_tile_objects_dir)/vars.tcl FLOW_SCAN_EN_FREE=1 VIEW_IDEAL_CLOCK=$(tile_view_ideal) \
	    VIEW_CORNER=$$corner VIEW_ODB=$(tile_view_odb) $(if $(tile_view_spef),VIEW_SPEF=$(tile_view_spef)) \
	    VIEW_SDC=$(spa_cluster_views)/spa_tile.views.sdc \
	    VIEW_LIB=$(spa_cluster_views)/spa_tile_$$corner.lib \
	    $$([ $$corner = slow ] && echo VIEW_LEF=$(spa_cluster_views)/spa_tile.lef) \
	    $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	      -log $(spa_cluster_views)/spa_tile_$$corner.log flow/spa_cluster/tile_views.tcl; \
	done

# STAGE INPUTS
spa_cluster_synth_inputs := $(SPA_CLUSTER_RTL) \
  constraints/spa_cluster.func.sdc \
  flow/spa_cluster/rtl.mk flow/spa_cluster/config.mk \
  flow/common/synth_keep_gates.tcl \
  $(spa_cluster_views)/spa_tile.lef
spa_cluster_floorplan_inputs := flow/spa_cluster/floorplan.tcl flow/spa_cluster/pins.tcl \
  flow/spa_cluster/guides.tcl flow/spa_cluster/macros.tcl flow/spa_cluster/channels.tcl \
  flow/spa_cluster/pdn.tcl \
  flow/common/scan_replace.tcl scripts/spa_cluster_floorplan.py scripts/place_macros.py \
  scripts/place_pins_cluster.py scripts/bumps.py
spa_cluster_place_inputs := flow/spa_cluster/place.mk flow/spa_cluster/place.tcl flow/common/place_repair.tcl \
  flow/common/scan_stitch.tcl
spa_cluster_cts_inputs := flow/common/pre_cts.tcl flow/common/post_cts.tcl \
  flow/spa_cluster/pre_cts.tcl flow/spa_cluster/post_cts.tcl flow/spa_cluster/tile_clock.tcl \
  flow/spa_cluster/clock_buffers.tcl flow/spa_cluster/gate_balance.tcl \
  flow/common/hold_leftovers.tcl \
  constraints/spa_cluster.func.sdc constraints/spa_cluster.shift.sdc \
  $(spa_cluster_views)/spa_tile_slow.lib $(spa_cluster_views)/spa_tile_fast.lib \
  $(spa_cluster_views)/spa_tile_typical.lib
spa_cluster_grt_inputs := flow/spa_cluster/route.mk flow/spa_cluster/fastroute.tcl
spa_cluster_route_inputs := flow/spa_cluster/route.mk
spa_cluster_final_inputs := flow/spa_cluster/final_report.tcl

spa_cluster_synth_output := $(spa_cluster_results)/1_synth.odb
spa_cluster_floorplan_output := $(spa_cluster_results)/2_floorplan.odb
spa_cluster_place_output := $(spa_cluster_results)/3_place.odb
spa_cluster_cts_output := $(spa_cluster_results)/4_cts.odb
spa_cluster_grt_output := $(spa_cluster_results)/5_1_grt.odb
spa_cluster_route_output := $(spa_cluster_results)/5_route.odb
spa_cluster_final_output := $(spa_cluster_results)/6_final.gds

# STAGES
# Global and detailed routing are stages of their own, so that a detailed
# route that was stopped starts again from the saved global route.
spa_cluster_own_stages := 1
$(eval $(call flow_stage,spa_cluster,synth,,floorplan place cts grt route final))
$(eval $(call flow_stage,spa_cluster,floorplan,synth,place cts grt route final))
$(eval $(call flow_stage,spa_cluster,place,floorplan,cts grt route final))
$(eval $(call flow_stage,spa_cluster,cts,place,grt route final))
$(eval $(call flow_stage,spa_cluster,grt,cts,route final))
$(eval $(call flow_stage,spa_cluster,route,grt,final))
$(eval $(call flow_stage,spa_cluster,final,route,))

.PHONY: spa_cluster-synth-run
spa_cluster-synth-run:
	rm -f $(spa_cluster_results)/clock_period.txt
	$(call spa_cluster_orfs,do-yosys-canonicalize do-yosys do-1_synth)
	$(call spa_cluster_orfs,do-synth-report)

# The outline follows the tile's abstract, and the grid's strap offsets and
# sign-off's supply points follow the bump lattice on that outline. Sign-off
# reads the points from a committed copy, which must match.
.PHONY: spa_cluster-floorplan-run
spa_cluster-floorplan-run:
	sizes="$(spa_cluster_views)/spa_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef"; \
	{ echo "# Written by scripts/spa_cluster_floorplan.py from the tile's abstract."; \
	  echo "export DIE_AREA = $$($(PYTHON) scripts/spa_cluster_floorplan.py $$sizes die)"; \
	  echo "export CORE_AREA = $$($(PYTHON) scripts/spa_cluster_floorplan.py $$sizes core)"; \
	} > $(BUILD)/spa_cluster/spa_cluster.area.mk; \
	$(PYTHON) scripts/bumps.py $$sizes $(BUILD)/spa_cluster/spa_cluster.grid.tcl \
	  $(BUILD)/spa_cluster/spa_cluster.power_sources.toml
	diff -q $(BUILD)/spa_cluster/spa_cluster.power_sources.toml signoff/spa_cluster.power_sources.toml || \
	  { echo "signoff/spa_cluster.power_sources.toml differs from the floorplan's bumps: copy $(BUILD)/spa_cluster/spa_cluster.power_sources.toml over it"; exit 1; }
	$(call spa_cluster_orfs,do-floorplan)

.PHONY: spa_cluster-place-run
spa_cluster-place-run:
	$(call spa_cluster_orfs,DETAIL_PLACEMENT_ARGS='$(SPA_CLUSTER_DETAIL_PLACEMENT_ARGS)' \
	  GPL_KEEP_OVERFLOW=$(SPA_CLUSTER_GPL_KEEP_OVERFLOW) do-place)

.PHONY: spa_cluster-cts-run
spa_cluster-cts-run:
	$(call spa_cluster_orfs,do-cts)

# The top routes after the tile is built, with the machine to itself, and
# its ten detailed routing passes took five hours on eight threads. The
# detailed route runs on a thread count of its own, which its stamp records.
SPA_CLUSTER_ROUTE_CORES ?= 12
spa_cluster_route_settings := SPA_CLUSTER_ROUTE_CORES

.PHONY: spa_cluster-grt-run
spa_cluster-grt-run:
	$(call spa_cluster_orfs,do-5_1_grt)

.PHONY: spa_cluster-route-run
spa_cluster-route-run:
	$(call spa_cluster_orfs,NUM_CORES=$(SPA_CLUSTER_ROUTE_CORES) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

.PHONY: spa_cluster-final-run
spa_cluster-final-run:
	$(call spa_cluster_orfs,do-finish)
	$(call spa_cluster_orfs,do-gds)

# CHECKS
.PHONY: spa_cluster-ci
spa_cluster-ci: spa_cluster-place
	$(call spa_cluster_orfs,vars)
	for mode in func shift; do \
	  VARS_TCL=$(spa_cluster_objects)/vars.tcl \
	  CHECK_ODB=$(spa_cluster_results)/3_place.odb \
	  CHECK_MODE=$$mode CHECK_SDC=constraints/spa_cluster.$$mode.sdc \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	    -log $(BUILD)/spa_cluster/ci_checks.$$mode.log flow/common/ci_checks.tcl; \
	done
	$(OPENROAD) -python -exit scripts/spa_cluster_check_floorplan.py \
	  --odb $(spa_cluster_results)/3_place.odb \
	  --settings flow/spa_cluster/config.mk

# REPORTS
.PHONY: spa_cluster-timing
spa_cluster-timing: spa_cluster-place
	$(call spa_cluster_orfs,vars)
	VARS_TCL=$(spa_cluster_objects)/vars.tcl \
	REPORT_ODB=$(spa_cluster_results)/3_place.odb \
	REPORT_SDC=constraints/spa_cluster.func.sdc \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	    -log $(BUILD)/spa_cluster/timing_place.log flow/spa_cluster/timing.tcl

.PHONY: spa_cluster-images
spa_cluster-images: spa_cluster-place
	IMAGE_ODB=$(spa_cluster_results)/3_place.odb \
	IMAGE_DIR=$(BUILD)/spa_cluster/images \
	QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -gui flow/spa_cluster/images.tcl

# The ECO route's markers where most of them stand (runs/images).
.PHONY: spa_cluster-marker-image
spa_cluster-marker-image: spa_cluster-eco
	IMAGE_ODB=$(spa_cluster_eco_results)/6_final.odb \
	IMAGE_DRC=$(spa_cluster_eco_reports)/eco_route_drc.rpt \
	IMAGE_AREA="340 195 375 225" IMAGE_DIR=$(BUILD)/spa_cluster/images \
	QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -gui flow/spa_cluster/marker_image.tcl

# HAND-OFF VIEWS
# What chip integration receives: the routed cluster's GDS, abstract, timing
# models at each corner, netlist, parasitics and constraints.
spa_cluster_handoff := $(BUILD)/spa_cluster/handoff
handoff_libs_slow = $$WC_NLDM_LIB_FILES $(spa_cluster_views)/spa_tile_slow.lib
handoff_libs_typical = $$TC_NLDM_LIB_FILES $(spa_cluster_views)/spa_tile_typical.lib
handoff_libs_fast = $$BC_NLDM_LIB_FILES $(spa_cluster_views)/spa_tile_fast.lib
handoff_srams = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# HANDOFF_SOURCE is the folder of the routed top's 6_final files; the
# -run target writes the views from it without building the top first.
HANDOFF_SOURCE ?= $(spa_cluster_eco_results)

# The IR maps, power reports and workloads come from the checks of make
# signoff (power.mk, under POWER_CHECKS_HOME) and, for the runs behind the
# IR maps, from sign-off's own folders under HANDOFF_SIGNOFF.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
handoff_levels := spa_cluster spa_tile
handoff_runs = $(foreach level,$(handoff_levels),$(HANDOFF_SIGNOFF)/$(level) \
  $(call power_checks,$(level))/power_sustained $(call power_checks,$(level))/power_idle)
handoff_inputs = $(addprefix $(HANDOFF_SOURCE)/,6_final.gds 6_final.v 6_final.spef 6_final.odb) \
  $(foreach level,$(handoff_levels),$(addprefix $(call power_checks,$(level))/,ir_maps.rpt ir_VDD.png ir_VSS.png)) \
  $(addprefix $(call power_checks,spa_cluster)/,idle_power.rpt sram_power.rpt) \
  $(foreach run,$(handoff_runs),$(addprefix $(run)/,report.json activity/run.log.cmd activity/activity.tcl))

.PHONY: spa_cluster-handoff spa_cluster-handoff-run
spa_cluster-handoff: spa_cluster-eco
	$(MAKE) --no-print-directory spa_cluster-handoff-run

spa_cluster-handoff-run:
	missing=0; \
	for file in $(handoff_inputs); do \
	  if [ ! -e $$file ]; then echo "hand-off: $$file is missing"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then \
	  echo "hand-off: the views come from HANDOFF_SOURCE, the IR maps from make spa_tile-ir-maps and" \
	    "spa_cluster-ir-maps on sign-off's runs in HANDOFF_SIGNOFF, and the power reports from make" \
	    "spa_cluster-idle-power and spa_cluster-sram-power"; \
	  exit 1; \
	fi
	$(call spa_cluster_orfs,vars)
	mkdir -p $(spa_cluster_handoff)
	cp $(HANDOFF_SOURCE)/6_final.gds $(spa_cluster_handoff)/spa_cluster.gds
	cp $(HANDOFF_SOURCE)/6_final.v $(spa_cluster_handoff)/spa_cluster.v
	cp $(HANDOFF_SOURCE)/6_final.spef $(spa_cluster_handoff)/spa_cluster.spef
	cp constraints/spa_cluster.func.sdc constraints/spa_cluster.shift.sdc $(spa_cluster_handoff)/
	grep -v '^set_driving_cell' constraints/spa_cluster.func.sdc > $(spa_cluster_handoff)/spa_cluster.model.sdc
	source $(spa_cluster_objects)/vars.sh && for corner in slow typical fast; do \
	  case $$corner in \
	    slow) libs="$(handoff_libs_slow)" ;; \
	    typical) libs="$(handoff_libs_typical)" ;; \
	    fast) libs="$(handoff_libs_fast)" ;; \
	  esac; \
	  env VARS_TCL=$(spa_cluster_objects)/vars.tcl HANDOFF_CORNER=$$corner \
	    HANDOFF_LIBS="$$libs $(handoff_srams)" \
	    HANDOFF_ODB=$(HANDOFF_SOURCE)/6_final.odb HANDOFF_SPEF=$(HANDOFF_SOURCE)/6_final.spef \
	    HANDOFF_SDC=$(spa_cluster_handoff)/spa_cluster.model.sdc \
	    HANDOFF_LIB=$(spa_cluster_handoff)/spa_cluster_$$corner.lib \
	    $$([ $$corner = slow ] && echo HANDOFF_LEF=$(spa_cluster_handoff)/spa_cluster.lef) \
	    $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	      -log $(spa_cluster_handoff)/spa_cluster_$$corner.log flow/spa_cluster/handoff_views.tcl; \
	done

# IR AND POWER REPORTS
	rm -rf $(spa_cluster_handoff)/ir $(spa_cluster_handoff)/power $(spa_cluster_handoff)/workload
	mkdir -p $(spa_cluster_handoff)/ir $(spa_cluster_handoff)/power $(spa_cluster_handoff)/workload
	for level in $(handoff_levels); do \
	  cp $(HANDOFF_SIGNOFF)/$$level/report.json $(spa_cluster_handoff)/ir/$$level.signoff.json; \
	  for file in ir_maps.rpt ir_VDD.png ir_VSS.png; do \
	    cp $(call power_checks,$$level)/$$file $(spa_cluster_handoff)/ir/$$level.$$file; \
	  done; \
	  for run in sustained idle; do \
	    cp $(call power_checks,$$level)/power_$$run/report.json $(spa_cluster_handoff)/power/$$level.$$run.json; \
	  done; \
	done
	cp $(call power_checks,spa_cluster)/idle_power.rpt $(spa_cluster_handoff)/power/spa_cluster.idle_power.rpt
	cp $(call power_checks,spa_cluster)/sram_power.rpt $(spa_cluster_handoff)/power/spa_cluster.sram_power.rpt

# WORKLOADS
	{ echo "Workloads of the IR and power reports in ir/ and power/. Each is a run of the self-checking bench"; \
	  echo "tb/spa_cluster_tb.sv on the final netlists, as sign-off's power step runs it, with the tile's"; \
	  echo "activity taken from one tile instance (the bench section of designs/spa_tile.json). Power is"; \
	  echo "averaged over the window. The IR maps come from the ir run, power/LEVEL.sustained.json and"; \
	  echo "power/LEVEL.idle.json from the other two, and idle_power.rpt and sram_power.rpt read those."; \
	  for level in $(handoff_levels); do \
	    for run in ir sustained idle; do \
	      case $$run in \
	        ir) folder=$(HANDOFF_SIGNOFF)/$$level ;; \
	        *) folder=$(call power_checks,$$level)/power_$$run ;; \
	      esac; \
	      plusargs=$$(sed -e 's|^.*/bench ||' -e 's| +so_[a-z_]*=[^ ]*||g' $$folder/activity/run.log.cmd); \
	      window=$$(grep -o 'counted from [0-9.]* to [0-9.]* ns' $$folder/report.json) || \
	        { echo "hand-off: $$folder/report.json gives no activity window" >&2; exit 1; }; \
	      power=$$(grep -o '[0-9.]* mW on the run [^"]*' $$folder/report.json) || \
	        { echo "hand-off: $$folder/report.json gives no total power" >&2; exit 1; }; \
	      gzip -c $$folder/activity/activity.tcl > $(spa_cluster_handoff)/workload/$$level.$$run.activity.tcl.gz; \
	      echo; \
	      echo "$$level, $$run run ($$folder)"; \
	      echo "  plusargs  $$plusargs"; \
	      echo "  window    $${window#counted }"; \
	      echo "  power     $$power"; \
	      echo "  activity  workload/$$level.$$run.activity.tcl.gz"; \
	    done; \
	  done; } > $(spa_cluster_handoff)/workload.txt
	ls -lR $(spa_cluster_handoff)
