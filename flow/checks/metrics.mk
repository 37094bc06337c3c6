# DESIGN METRICS
# Figures that sign-off does not measure, from each level's final database,
# netlist and SPEF. Any input can be given on the command line, for example
# METRICS_TILE_ODB=$(call results,spa_tile)/3_place.odb. A missing input
# fails the target.
STA ?= sta
METRICS_THREADS ?= 3
GATED_FLOPS_MIN_PCT := 90
SLVT_MAX_PCT := 25
METRICS_DIR ?= $(BUILD)
METRICS_LEVELS ?= spa_tile spa_cluster

METRICS_TILE_ODB ?= $(call final_results,spa_tile)/6_final.odb
METRICS_TILE_NETLIST ?= $(call final_results,spa_tile)/6_final.v
METRICS_TILE_SPEF ?= $(call final_results,spa_tile)/6_final.spef
METRICS_CLUSTER_ODB ?= $(call final_results,spa_cluster)/6_final.odb
METRICS_CLUSTER_NETLIST ?= $(call final_results,spa_cluster)/6_final.v
METRICS_CLUSTER_SPEF ?= $(call final_results,spa_cluster)/6_final.spef
METRICS_TILE_VIEWS ?= $(BUILD)/spa_cluster/views

metrics_checks = $(METRICS_DIR)/$(1)/checks
metrics_python = $(OPENROAD) -python -exit -threads $(METRICS_THREADS)
metrics_sram_libs = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# PLATFORM LIBRARIES
# The corner lists (WC_NLDM_LIB_FILES, BC_NLDM_LIB_FILES) come from the
# platform's variables, written by the flow's own 'vars' target.
metrics_orfs = $(call metrics_checks,spa_tile)/orfs
metrics_vars = $(metrics_orfs)/objects/asap7/spa_tile/base/vars.tcl

$(metrics_vars): flow/spa_tile/config.mk
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/spa_tile/config.mk WORK_HOME=$(metrics_orfs) vars

# GATED FLOPS
# The share counts over the cluster, eight tiles and the top. The tile's
# own figure is reported alone as well.
.PHONY: gated-flops spa_tile-gated-flops spa_cluster-gated-flops
gated-flops: $(foreach level,$(METRICS_LEVELS),$(level)-gated-flops)

spa_tile-gated-flops:
	$(metrics_python) scripts/gated_flops.py $(METRICS_TILE_ODB) \
	  --report $(call metrics_checks,spa_tile)/gated_flops.rpt

spa_cluster-gated-flops:
	$(metrics_python) scripts/gated_flops.py $(METRICS_CLUSTER_ODB) --block $(METRICS_TILE_ODB) \
	  --min $(GATED_FLOPS_MIN_PCT) --report $(call metrics_checks,spa_cluster)/gated_flops.rpt

# SLVT SHARE
.PHONY: slvt-share spa_tile-slvt-share spa_cluster-slvt-share
slvt-share: $(foreach level,$(METRICS_LEVELS),$(level)-slvt-share)

spa_tile-slvt-share:
	$(metrics_python) scripts/vt_share.py $(METRICS_TILE_ODB) \
	  --max $(SLVT_MAX_PCT) --report $(call metrics_checks,spa_tile)/slvt_share.rpt

spa_cluster-slvt-share:
	$(metrics_python) scripts/vt_share.py $(METRICS_CLUSTER_ODB) --block $(METRICS_TILE_ODB) \
	  --max $(SLVT_MAX_PCT) --report $(call metrics_checks,spa_cluster)/slvt_share.rpt

# UTILIZATION
# The tile is held to the floorplan's final figure. The core was sized from
# an estimate of growth after synthesis, so the final tile may lie within
# METRICS_UTILIZATION_TOLERANCE points of it. The top has no target.
METRICS_UTILIZATION_TOLERANCE ?= 2

.PHONY: utilization spa_tile-utilization spa_cluster-utilization
utilization: $(foreach level,$(METRICS_LEVELS),$(level)-utilization)

spa_tile-utilization:
	$(metrics_python) scripts/utilization.py $(METRICS_TILE_ODB) \
	  --target $$(sed -n 's/^export TILE_UTILIZATION = //p' flow/spa_tile/floorplan.mk) \
	  --tolerance $(METRICS_UTILIZATION_TOLERANCE) \
	  --report $(call metrics_checks,spa_tile)/utilization.rpt

spa_cluster-utilization:
	$(metrics_python) scripts/utilization.py $(METRICS_CLUSTER_ODB) \
	  --halo $$(sed -n 's/^export MACRO_ROWS_HALO_X = //p' flow/spa_cluster/config.mk) \
	    $$(sed -n 's/^export MACRO_ROWS_HALO_Y = //p' flow/spa_cluster/config.mk) \
	  --report $(call metrics_checks,spa_cluster)/utilization.rpt

# PORT REGISTERS
# Skew and insertion at the port registers are sign-off's own clock check
# (figures clock_skew_ns and port_skew_ns), so no script here repeats it.

# FLAT TIMING
# Both final netlists in one sta session, the tile's netlist and SPEF in
# each of its eight instances, one session for each mode and corner. Every
# session writes its report before the target fails on negative slack.
.PHONY: flat-timing
flat-timing: $(metrics_vars)
	@mkdir -p $(call metrics_checks,spa_cluster); \
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    session=$(call metrics_checks,spa_cluster)/flat_timing.$$mode.$$corner; \
	    echo "flat timing: $$mode, $$corner"; \
	    env FLOW_HOME=$(FLOW_HOME) VARS_TCL=$(metrics_vars) FLAT_LIBS="$(metrics_sram_libs)" \
	      FLAT_TOP=spa_cluster FLAT_BLOCK=spa_tile FLAT_COPIES=8 \
	      FLAT_TOP_NETLIST=$(METRICS_CLUSTER_NETLIST) FLAT_BLOCK_NETLIST=$(METRICS_TILE_NETLIST) \
	      FLAT_TOP_SPEF=$(METRICS_CLUSTER_SPEF) FLAT_BLOCK_SPEF=$(METRICS_TILE_SPEF) \
	      FLAT_SDC=constraints/spa_cluster.$$mode.sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      FLAT_REPORT=$$session.rpt \
	      $(STA) -no_init -exit -threads $(METRICS_THREADS) flow/checks/flat_timing.tcl \
	      > $$session.log 2>&1 || failed=1; \
	    if [ "$$(tail -n 1 $$session.rpt 2>/dev/null)" != "end of report" ]; then \
	      echo "flat timing: $$session.rpt is incomplete, see $$session.log"; failed=1; fi; \
	    grep -h '^FAIL\|^ERROR' $$session.rpt 2>/dev/null || true; \
	  done; \
	done; \
	cat $(call metrics_checks,spa_cluster)/flat_timing.{func,shift}.{slow,fast}.rpt \
	  > $(call metrics_checks,spa_cluster)/flat_timing.rpt 2>/dev/null || failed=1; \
	exit $$failed

.PHONY: metrics
metrics: gated-flops slvt-share utilization flat-timing

# BAD INPUTS
# Each check must fail on a small case built to miss its target, for the
# reason named, and on an input that does not exist.
metrics_bad = $(METRICS_DIR)/checks_bad
metrics_lefs = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

# $(1) name, $(2) command, $(3) pattern that the log must hold
define expect_failure
	@mkdir -p $(metrics_bad)
	@if $(2) > $(metrics_bad)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(metrics_bad)/$(1).log || { \
	  echo "$(1): the check failed, but not with '$(3)'"; exit 1; }
	@echo "$(1): failed as expected with '$(3)'"
endef

.PHONY: gated-flops-bad
gated-flops-bad:
	$(call expect_failure,gated_flops,$(metrics_python) scripts/gated_flops.py \
	  tests/cases/gated_flops/clock_tree.def --lef $(metrics_lefs) --min $(GATED_FLOPS_MIN_PCT) \
	  --report $(metrics_bad)/gated_flops.rpt,FAIL gated share 33.33% is below $(GATED_FLOPS_MIN_PCT)%)
	$(call expect_failure,gated_flops_missing,$(metrics_python) scripts/gated_flops.py \
	  $(metrics_bad)/missing.odb --min $(GATED_FLOPS_MIN_PCT),ERROR .*missing.odb does not exist)

.PHONY: slvt-share-bad
slvt-share-bad:
	$(call expect_failure,slvt_share,$(metrics_python) scripts/vt_share.py \
	  tests/cases/slvt_share/flavours.def --lef $(metrics_lefs) --max $(SLVT_MAX_PCT) \
	  --report $(metrics_bad)/slvt_share.rpt,FAIL SLVT is 50.00% of the cells of flavours.* over $(SLVT_MAX_PCT)%)
	$(call expect_failure,slvt_share_missing,$(metrics_python) scripts/vt_share.py \
	  $(metrics_bad)/missing.odb --max $(SLVT_MAX_PCT),ERROR .*missing.odb does not exist)

.PHONY: utilization-bad
utilization-bad:
	$(call expect_failure,utilization,$(metrics_python) scripts/utilization.py \
	  tests/cases/utilization/dense.def --lef $(metrics_lefs) --target 56 --tolerance 2 \
	  --report $(metrics_bad)/utilization.rpt,FAIL utilization 76.25% is more than 2 points from 56%)
	$(call expect_failure,utilization_missing,$(metrics_python) scripts/utilization.py \
	  $(metrics_bad)/missing.odb --target 56,ERROR .*missing.odb does not exist)

# The pair case has two copies of a block whose flop sits behind a clock
# gate, at a period that no flop meets. In shift mode the gate is held open
# by its SE pin, and its flops must still be timed. With a virtual clock no
# flop is clocked, and without the gated clock net's parasitics two loaded
# nets are bare. Each of these must fail.
flat_case = tests/cases/flat_timing
flat_case_inputs = FLOW_HOME=$(FLOW_HOME) VARS_TCL=$(metrics_vars) \
  FLAT_TOP=pair_top FLAT_BLOCK=pair_block FLAT_COPIES=2 FLAT_CORNER=slow \
  FLAT_TOP_NETLIST=$(flat_case)/top.v FLAT_BLOCK_NETLIST=$(flat_case)/block.v FLAT_TOP_SPEF=$(flat_case)/top.spef
flat_case_run = env $(flat_case_inputs) FLAT_MODE=$(1) FLAT_SDC=$(flat_case)/pair.$(1).sdc \
  FLAT_BLOCK_SPEF=$(2) FLAT_REPORT=$(metrics_bad)/$(3).rpt \
  $(STA) -no_init -exit -threads $(METRICS_THREADS) flow/checks/flat_timing.tcl

.PHONY: flat-timing-bad
flat-timing-bad: $(metrics_vars)
	$(call expect_failure,flat_timing_func,$(call flat_case_run,func,$(flat_case)/block.spef,flat_timing_func),FAIL setup WNS -85.0 ps at slow in mode func)
	@grep -q '^column\[0\].u_block/a ' $(metrics_bad)/flat_timing_func.rpt || { \
	  echo "flat_timing_func: the report names no path into the first block copy"; exit 1; }
	$(call expect_failure,flat_timing_shift,$(call flat_case_run,shift,$(flat_case)/block.spef,flat_timing_shift),FAIL setup WNS -85.0 ps at slow in mode shift)
	@grep -q '^case analysis scan_en=1 onto 0 loads, 2 clock gates left free' $(metrics_bad)/flat_timing_shift.rpt || { \
	  echo "flat_timing_shift: the clock gates were not freed"; exit 1; }
	$(call expect_failure,flat_timing_unclocked,$(call flat_case_run,unclocked,$(flat_case)/block.spef,flat_timing_unclocked),FAIL 3 registers have no clock arrival and go untimed)
	@sed '/^\*D_NET gated/,/^\*END/d' $(flat_case)/block.spef > $(metrics_bad)/block_no_gated.spef
	$(call expect_failure,flat_timing_parasitics,$(call flat_case_run,func,$(metrics_bad)/block_no_gated.spef,flat_timing_parasitics),FAIL 2 loaded nets lack parasitics)
	$(call expect_failure,flat_timing_missing,$(call flat_case_run,func,$(metrics_bad)/missing.spef,flat_timing_missing),ERROR .*missing.spef does not exist)

.PHONY: metrics-bad
metrics-bad: gated-flops-bad slvt-share-bad utilization-bad flat-timing-bad
