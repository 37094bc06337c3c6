# POWER AND IR CHECKS
SIGNOFF ?= signoff
POWER_CORES ?= 3
POWER_CONFIGS ?= signoff
POWER_CHECKS_HOME ?= $(BUILD)
IDLE_RATIO_MAX_PCT := 15
IR_POWER_SCALE := 1.25
IR_TOTAL_MAX_PCT := 3.0
SRAM_MACROS := --macro fakeram7_256x256 16 5 --macro fakeram_256x64 4 2
SRAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

power_checks = $(POWER_CHECKS_HOME)/$(1)/checks
power_config = $(POWER_CONFIGS)/$(1).toml
power_inputs = $(call final_results,$(1))/6_final.odb $(call power_config,$(1)) designs/$(1).json \
  $(wildcard rtl/*.sv tb/*.sv)

# SIGN-OFF POWER RUNS
# The sustained run is the configuration's own workload. The idle run swaps
# in the idle bench run and its window through [vars], so that both share
# the netlist, parasitics, corner and annotation.
idle_vars := -D power_run=+test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns

# $(1) level, $(2) run, $(3) signoff options
define power_run
$(call power_checks,$(1))/power_$(2)/report.json: $(power_inputs)
	rm -rf $$(@D) $$(@D).run
	mkdir -p $$(@D).run
	$(SIGNOFF) run $(call power_config,$(1)) --only power -j $(POWER_CORES) $(3) --out $$(@D).run
	mv $$(@D).run $$(@D)
endef

$(eval $(call power_run,spa_tile,sustained,))
$(eval $(call power_run,spa_tile,idle,$(idle_vars)))
$(eval $(call power_run,spa_cluster,sustained,))
$(eval $(call power_run,spa_cluster,idle,$(idle_vars)))

# IDLE POWER
.PHONY: spa_tile-idle-power spa_cluster-idle-power
spa_tile-idle-power: $(call power_checks,spa_tile)/power_sustained/report.json \
  $(call power_checks,spa_tile)/power_idle/report.json
	$(PYTHON) scripts/idle_power.py --level spa_tile \
	  --sustained $(call power_checks,spa_tile)/power_sustained \
	  --idle $(call power_checks,spa_tile)/power_idle \
	  --limit-pct $(IDLE_RATIO_MAX_PCT) --report $(call power_checks,spa_tile)/idle_power.rpt

spa_cluster-idle-power: $(call power_checks,spa_cluster)/power_sustained/report.json \
  $(call power_checks,spa_cluster)/power_idle/report.json \
  $(call power_checks,spa_tile)/power_sustained/report.json \
  $(call power_checks,spa_tile)/power_idle/report.json
	$(PYTHON) scripts/idle_power.py --level spa_cluster \
	  --sustained $(call power_checks,spa_cluster)/power_sustained \
	  --idle $(call power_checks,spa_cluster)/power_idle \
	  --block spa_tile $(call power_checks,spa_tile)/power_sustained $(call power_checks,spa_tile)/power_idle \
	  --limit-pct $(IDLE_RATIO_MAX_PCT) --report $(call power_checks,spa_cluster)/idle_power.rpt

# SRAM POWER
.PHONY: spa_cluster-sram-power
spa_cluster-sram-power: $(call power_checks,spa_cluster)/power_sustained/report.json
	$(PYTHON) scripts/sram_power.py --run $(call power_checks,spa_cluster)/power_sustained \
	  --config $(call power_config,spa_cluster) $(SRAM_MACROS) \
	  --report $(call power_checks,spa_cluster)/sram_power.rpt

# IR MAPS
# IR_RUN is a sign-off output folder with an ir check. The top's stack-up
# reads the tile's map report, so the tile's maps come first.
.PHONY: spa_tile-ir-maps spa_cluster-ir-maps
spa_tile-ir-maps: IR_RUN ?= $(BUILD)/signoff/spa_tile
spa_tile-ir-maps:
	$(KLAYOUT_PYTHON) scripts/ir_map.py --run $(IR_RUN) --level spa_tile \
	  --out $(call power_checks,spa_tile) --power-scale $(IR_POWER_SCALE)

spa_cluster-ir-maps: IR_RUN ?= $(BUILD)/signoff/spa_cluster
spa_cluster-ir-maps:
	$(KLAYOUT_PYTHON) scripts/ir_map.py --run $(IR_RUN) --level spa_cluster \
	  --out $(call power_checks,spa_cluster) --power-scale $(IR_POWER_SCALE) \
	  --lef $(BUILD)/spa_cluster/views/spa_tile.lef $(SRAM_LEFS) --label-master spa_tile \
	  --sources $(BUILD)/spa_cluster/spa_cluster.power_sources.toml \
	  --stack $(call power_checks,spa_tile)/ir_maps.rpt --stack-limit-pct $(IR_TOTAL_MAX_PCT)

# BAD INPUTS
# Each passes only when its check fails for the reason that the case plants,
# and again when an input folder is missing.
idle_case := tests/cases/idle_power
idle_bad = $(PYTHON) scripts/idle_power.py --level spa_cluster \
  --sustained $(idle_case)/cluster_sustained --idle $(1) \
  --block spa_tile $(idle_case)/tile_sustained $(idle_case)/tile_idle \
  --limit-pct $(IDLE_RATIO_MAX_PCT) --report $(2)
sram_bad = $(PYTHON) scripts/sram_power.py --run $(1) --config tests/cases/sram_power/truncated/spa_cluster.toml \
  $(SRAM_MACROS) --report $(2)
ir_bad = $(KLAYOUT_PYTHON) scripts/ir_map.py --run $(1) --level spa_tile --out $(2)

.PHONY: spa_cluster-idle-power-bad spa_cluster-sram-power-bad spa_tile-ir-maps-bad
spa_cluster-idle-power-bad:
	if $(call idle_bad,$(idle_case)/cluster_idle,$(call power_checks,spa_cluster)/bad_idle_power.rpt); then \
	  echo "idle power check passed a bad input"; exit 1; fi
	grep -q "tile_idle/report.json: the power comes from the run +test=workload, not test=idle" \
	  $(call power_checks,spa_cluster)/bad_idle_power.rpt
	if $(call idle_bad,$(idle_case)/absent,$(call power_checks,spa_cluster)/bad_idle_power.rpt); then \
	  echo "idle power check passed a missing input"; exit 1; fi
	grep -q "absent/report.json is missing" $(call power_checks,spa_cluster)/bad_idle_power.rpt

spa_cluster-sram-power-bad:
	if $(call sram_bad,tests/cases/sram_power/truncated,$(call power_checks,spa_cluster)/bad_sram_power.rpt); then \
	  echo "SRAM power check passed a bad input"; exit 1; fi
	grep -q "instances.tsv line 23: 3 fields, expected 6" $(call power_checks,spa_cluster)/bad_sram_power.rpt
	if $(call sram_bad,tests/cases/sram_power/absent,$(call power_checks,spa_cluster)/bad_sram_power.rpt); then \
	  echo "SRAM power check passed a missing input"; exit 1; fi
	grep -q "absent/report.json is missing" $(call power_checks,spa_cluster)/bad_sram_power.rpt

spa_tile-ir-maps-bad:
	if $(call ir_bad,tests/cases/ir_map/truncated,$(call power_checks,spa_tile)/bad_ir_maps); then \
	  echo "IR map passed a bad input"; exit 1; fi
	grep -q "sign-off's worst instance .* has no row in the voltage file" \
	  $(call power_checks,spa_tile)/bad_ir_maps/ir_maps.rpt
	if $(call ir_bad,tests/cases/ir_map/absent,$(call power_checks,spa_tile)/bad_ir_maps); then \
	  echo "IR map passed a missing input"; exit 1; fi
	grep -q "absent/report.json is missing" $(call power_checks,spa_tile)/bad_ir_maps/ir_maps.rpt
