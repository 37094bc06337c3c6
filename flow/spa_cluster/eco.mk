# ECO
# The last misses of the routed top are repaired in a variant of its own,
# so that the routed database stays as the flow left it. The clock branches
# are balanced again on extracted parasitics first, clock pins over the
# slew limit get a buffer of their own, the tiles' pins and the destination
# registers take useful skew (eco_clock.tcl), and the nets that this changes
# are routed. Then setup
# and slew take faster cells of the same size (flow/common/eco.tcl), nets
# with slews still over the limit are split by buffers
# (flow/common/eco_slew.tcl), and hold takes delay cells on its short paths
# in each mode (flow/common/eco_hold.tcl). Last, every signal net is routed
# again, with the clock nets held.
# Slew limit and margin (percent of the limit), setup and hold margins in ps.
CLUSTER_ECO_MAX_SLEW_PS ?= 320
CLUSTER_ECO_SLEW_MARGIN ?= 5
CLUSTER_ECO_SETUP_MARGIN ?= 10
# The last route takes every signal net again, and on cluster-eco-5 it cost
# the worst setup path 52 ps after the hold step (-106.3 to -158.6 ps) and
# left 28 hold misses of up to 11.1 ps at FF in the link's core side, so
# faster cells are chosen with a margin of 40 ps and hold is repaired to
# 10 ps. A hold margin of 15 ps took 4,137 delay cells on a first run.
CLUSTER_ECO_SWAP_MARGIN ?= 40
CLUSTER_ECO_HOLD_MARGIN ?= 10
# Each round gives a pin one delay cell, and a miss that one cell does not
# cover takes another in the next round. Three rounds left a scan input of
# cluster-eco-3 at -35.5 ps at FF.
CLUSTER_ECO_HOLD_ROUNDS ?= 5

# Useful skew (eco_clock.tcl). The neighbour registers' branches are
# clocked this much after the others. The tiles' pins and the destination
# registers' clock gates move by at most this many buffers each.
CLUSTER_ECO_CLOCK_SKEW_PATTERN ?= u_spill/destination*u_neighbour/*
CLUSTER_ECO_CLOCK_SKEW_PS ?= 40
CLUSTER_ECO_SKEW_GATE_PATTERN ?= u_spill/destination*u_register/gated*
CLUSTER_ECO_SKEW_STEPS ?= 5

# Clock pins over this slew at SS get a buffer of their own (eco_clock.tcl).
# Sign-off's limit is 60 ps at TT, and SS reads about 14% higher.
CLUSTER_ECO_CLOCK_SLEW_PS ?= 64
# Pins of one driver further apart than this, in um, get separate buffers.
CLUSTER_ECO_CLOCK_GROUP_UM ?= 20

# The nets of the delay cells are short, and the long nets that feed them
# keep the top's layers.
CLUSTER_ECO_ROUTE_LAYERS ?= M2-M7

# Routed alone among the held nets, the nets of the new cells (1,253) kept
# 55 markers after ten passes on cluster-eco-3, 47 of them shorts, mostly on
# M2 at the new cells' pins, and further rounds on those nets did not clear
# them. The last route therefore takes every signal net again from the
# guides of the top's global route, as the top's own detailed route did,
# and holds only the clock nets that the clock step balanced. The top's own
# route left five markers after its ten passes, so this one may take
# fifteen, on 14 threads.
CLUSTER_ECO_ROUTE_PASSES ?= 15
CLUSTER_ECO_ROUTE_CORES ?= 14

spa_cluster_eco_results := $(BUILD)/spa_cluster/results/asap7/spa_cluster/eco
spa_cluster_eco_objects := $(BUILD)/spa_cluster/objects/asap7/spa_cluster/eco
spa_cluster_eco_reports := $(BUILD)/spa_cluster/reports/asap7/spa_cluster/eco
spa_cluster_eco_inputs := flow/spa_cluster/eco.mk flow/spa_cluster/eco_clock.tcl \
  flow/spa_cluster/clock_buffers.tcl flow/common/eco_cells.tcl flow/common/eco_extract.tcl flow/common/eco.tcl flow/common/eco_slew.tcl \
  flow/common/eco_hold.tcl flow/common/eco_route.tcl scripts/eco_apply.py scripts/eco_hold_routes.py scripts/eco_reroute_signals.py \
  scripts/def_wire_stubs.py \
  constraints/spa_cluster.func.sdc constraints/spa_cluster.shift.sdc
spa_cluster_eco_output := $(spa_cluster_eco_results)/6_final.gds

spa_cluster_eco_settings := CLUSTER_ECO_ROUTE_CORES
$(eval $(call flow_stage,spa_cluster,eco,final,))

cluster_eco_env = VARS_TCL=$(spa_cluster_eco_objects)/vars.tcl ECO_OPENROAD=$(OPENROAD) \
  ECO_MAX_SLEW_PS=$(CLUSTER_ECO_MAX_SLEW_PS) ECO_SLEW_MARGIN=$(CLUSTER_ECO_SLEW_MARGIN) \
  ECO_CLOCK_SKEW_PATTERN='$(CLUSTER_ECO_CLOCK_SKEW_PATTERN)' ECO_CLOCK_SKEW_PS=$(CLUSTER_ECO_CLOCK_SKEW_PS) \
  ECO_SKEW_GATE_PATTERN='$(CLUSTER_ECO_SKEW_GATE_PATTERN)' ECO_SKEW_STEPS=$(CLUSTER_ECO_SKEW_STEPS) \
  ECO_CLOCK_SLEW_PS=$(CLUSTER_ECO_CLOCK_SLEW_PS) ECO_CLOCK_GROUP_UM=$(CLUSTER_ECO_CLOCK_GROUP_UM) \
  ECO_SETUP_MARGIN=$(CLUSTER_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) \
  ECO_HOLD_ROUNDS=$(CLUSTER_ECO_HOLD_ROUNDS)
cluster_eco_openroad = $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
  -log $(BUILD)/spa_cluster/logs/asap7/spa_cluster/eco/$(1).log

.PHONY: spa_cluster-eco-run
spa_cluster-eco-run:
	$(call spa_cluster_orfs,FLOW_VARIANT=eco vars)
	rm -rf $(spa_cluster_eco_results)
	mkdir -p $(spa_cluster_eco_results) $(BUILD)/spa_cluster/logs/asap7/spa_cluster/eco \
	  $(BUILD)/spa_cluster/reports/asap7/spa_cluster/eco
	cp $(spa_cluster_results)/6_final.odb $(spa_cluster_eco_results)/eco_base.odb
	cp $(spa_cluster_results)/6_final.sdc $(spa_cluster_eco_results)/eco_input.sdc
	cp $(spa_cluster_results)/5_route.sdc $(spa_cluster_eco_results)/5_route.sdc
	cp constraints/spa_cluster.func.sdc $(spa_cluster_eco_results)/eco_func.sdc
	cp constraints/spa_cluster.shift.sdc $(spa_cluster_eco_results)/eco_shift.sdc
	$(cluster_eco_env) ECO_CLOCK_INPUT=eco_base.odb ECO_CLOCK_OUTPUT=eco_clock.odb \
	  $(call cluster_eco_openroad,eco_clock) flow/spa_cluster/eco_clock.tcl
	: > $(spa_cluster_eco_reports)/eco_clock_route_drc.rpt
	if [ -s $(spa_cluster_eco_results)/eco_clock_changed.txt ]; then \
	  $(OPENROAD) -python -exit scripts/eco_hold_routes.py --odb $(spa_cluster_eco_results)/eco_clock.odb \
	    --changed $(spa_cluster_eco_results)/eco_clock_changed.txt \
	    --output $(spa_cluster_eco_results)/eco_clock_held.odb; \
	else \
	  cp $(spa_cluster_eco_results)/eco_clock.odb $(spa_cluster_eco_results)/eco_clock_held.odb; \
	fi
	$(cluster_eco_env) ECO_ROUTE_INPUT=eco_clock_held.odb ECO_ROUTE_SDC=eco_input.sdc \
	  ECO_ROUTE_CHANGED=$(spa_cluster_eco_results)/eco_clock_changed.txt \
	  ECO_ROUTE_LAYERS=$(CLUSTER_ECO_ROUTE_LAYERS) \
	  ECO_ROUTE_OUTPUT=eco_input.odb ECO_ROUTE_REPORT=eco_clock_route_drc.rpt \
	  $(call cluster_eco_openroad,eco_clock_route) flow/common/eco_route.tcl
	$(cluster_eco_env) ECO_SETUP_MARGIN=$(CLUSTER_ECO_SWAP_MARGIN) \
	  $(call cluster_eco_openroad,eco_swap) flow/common/eco.tcl
	$(OPENROAD) -python -exit scripts/eco_apply.py --odb $(spa_cluster_eco_results)/eco_input.odb \
	  --swaps $(spa_cluster_eco_results)/eco_swaps.txt --output $(spa_cluster_eco_results)/eco_swapped.odb
	: > $(spa_cluster_eco_results)/eco_hold_changed.txt
	$(cluster_eco_env) ECO_SLEW_INPUT=eco_swapped.odb ECO_SLEW_OUTPUT=eco_slew.odb \
	  $(call cluster_eco_openroad,eco_slew) flow/common/eco_slew.tcl
	$(cluster_eco_env) ECO_MODE=func ECO_HOLD_INPUT=eco_slew.odb ECO_HOLD_OUTPUT=eco_hold_func.odb \
	  ECO_DRC_REPORT="$(BUILD)/spa_cluster/reports/asap7/spa_cluster/base/5_route_drc.rpt \
	    $(spa_cluster_eco_reports)/eco_clock_route_drc.rpt" \
	  $(call cluster_eco_openroad,eco_hold_func) flow/common/eco_hold.tcl
	$(cluster_eco_env) ECO_MODE=shift ECO_HOLD_INPUT=eco_hold_func.odb ECO_HOLD_OUTPUT=eco_hold.odb \
	  $(call cluster_eco_openroad,eco_hold_shift) flow/common/eco_hold.tcl
	if [ -s $(spa_cluster_eco_results)/eco_hold_changed.txt ]; then \
	  $(OPENROAD) -python -exit scripts/eco_reroute_signals.py --odb $(spa_cluster_eco_results)/eco_hold.odb \
	    --changed $(spa_cluster_eco_results)/eco_hold_changed.txt \
	    --guides $(spa_cluster_eco_results)/eco_base.odb \
	    --rerouted $(spa_cluster_eco_results)/eco_rerouted.txt \
	    --output $(spa_cluster_eco_results)/eco_held.odb; \
	else \
	  cp $(spa_cluster_eco_results)/eco_hold.odb $(spa_cluster_eco_results)/eco_held.odb; \
	  : > $(spa_cluster_eco_results)/eco_rerouted.txt; \
	fi
	$(cluster_eco_env) ECO_ROUTE_REROUTED=$(spa_cluster_eco_results)/eco_rerouted.txt \
	  ECO_ROUTE_PASSES=$(CLUSTER_ECO_ROUTE_PASSES) ECO_ROUTE_INPUT=eco_held.odb ECO_ROUTE_SDC=eco_input.sdc \
	  ECO_ROUTE_CHANGED=$(spa_cluster_eco_results)/eco_hold_changed.txt \
	  ECO_ROUTE_LAYERS=$(CLUSTER_ECO_ROUTE_LAYERS) \
	  ECO_ROUTE_OUTPUT=6_1_fill.odb ECO_ROUTE_REPORT=eco_route_drc.rpt \
	  $(OPENROAD) -no_init -exit -threads $(CLUSTER_ECO_ROUTE_CORES) \
	    -log $(BUILD)/spa_cluster/logs/asap7/spa_cluster/eco/eco_route.log flow/common/eco_route.tcl
	cp $(spa_cluster_eco_results)/eco_input.sdc $(spa_cluster_eco_results)/6_1_fill.sdc
	$(call spa_cluster_orfs,FLOW_VARIANT=eco do-6_final.sdc do-6_report)
	$(PYTHON) scripts/def_wire_stubs.py $(spa_cluster_eco_results)/6_final.def
	$(call spa_cluster_orfs,FLOW_VARIANT=eco do-gds)
