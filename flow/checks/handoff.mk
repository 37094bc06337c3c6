# HAND-OFF READBACK
# The views are read back as chip integration reads them: the abstract
# against the GDS, and the SS timing model against an OpenROAD session on the
# netlist, SPEF and SDC. Every file can be given on the command line, so the
# same check reads another level's views, for example the tile's with
# HANDOFF_CHECK_LEVEL=spa_tile and its files.
HANDOFF_CHECK_LEVEL ?= spa_cluster
HANDOFF_CHECK_VIEWS ?= $(spa_cluster_handoff)
HANDOFF_CHECK_LEF ?= $(HANDOFF_CHECK_VIEWS)/$(HANDOFF_CHECK_LEVEL).lef
HANDOFF_CHECK_GDS ?= $(HANDOFF_CHECK_VIEWS)/$(HANDOFF_CHECK_LEVEL).gds
HANDOFF_CHECK_LIB ?= $(HANDOFF_CHECK_VIEWS)/$(HANDOFF_CHECK_LEVEL)_slow.lib
HANDOFF_CHECK_NETLIST ?= $(HANDOFF_CHECK_VIEWS)/$(HANDOFF_CHECK_LEVEL).v
HANDOFF_CHECK_SPEF ?= $(HANDOFF_CHECK_VIEWS)/$(HANDOFF_CHECK_LEVEL).spef
HANDOFF_CHECK_SDC ?= $(HANDOFF_CHECK_VIEWS)/$(HANDOFF_CHECK_LEVEL).func.sdc
HANDOFF_CHECK_MODEL_SDC ?= $(HANDOFF_CHECK_VIEWS)/$(HANDOFF_CHECK_LEVEL).model.sdc
HANDOFF_CHECK_DIR ?= $(BUILD)/$(HANDOFF_CHECK_LEVEL)/checks/handoff_readback
HANDOFF_CHECK_THREADS ?= 3

# Abstracts and models of the blocks inside the level.
HANDOFF_CHECK_LEFS ?= $(spa_cluster_views)/spa_tile.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
HANDOFF_CHECK_LIBS ?= $(spa_cluster_views)/spa_tile_slow.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# Ports whose arcs are compared: an input and an output of the link and of
# each neighbour side.
HANDOFF_CHECK_INPUTS ?= link_in_valid link_in_data[0] spill_east_in_valid spill_west_in_data[0]
HANDOFF_CHECK_OUTPUTS ?= link_out_valid link_out_data[0] spill_east_out_valid spill_west_out_data[0]

# The model's arcs are compared within 0.5 ps or 1%, whichever is larger.
# Inputs agree exactly. The output arcs come from the output driver's own
# table, with the net inside the level lumped into the pin's capacitance,
# and that lumping costs about 1 ps.
HANDOFF_CHECK_TOLERANCE ?= --tolerance-ps 0.5 --tolerance-pct 1

# Both levels' models are written with the flow's FLOW_SCAN_EN_FREE, so the
# model conditions leave scan_en free as well.
HANDOFF_CHECK_SCAN_EN_FREE ?= 1

handoff_layer_map = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
handoff_check_orfs = $(HANDOFF_CHECK_DIR)/orfs
handoff_check_vars = $(handoff_check_orfs)/objects/asap7/spa_tile/base/vars.tcl

$(handoff_check_vars): flow/spa_tile/config.mk
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/spa_tile/config.mk WORK_HOME=$(handoff_check_orfs) vars

# $(1) conditions, $(2) SDC, $(3) output folder
handoff_session = env FLOW_HOME=$(FLOW_HOME) VARS_TCL=$(handoff_check_vars) \
    READBACK_TOP=$(HANDOFF_CHECK_LEVEL) READBACK_NETLIST=$(HANDOFF_CHECK_NETLIST) \
    READBACK_SPEF=$(HANDOFF_CHECK_SPEF) READBACK_SDC=$(2) READBACK_CONDITIONS=$(1) \
    READBACK_SCAN_EN_FREE=$(HANDOFF_CHECK_SCAN_EN_FREE) \
    READBACK_LEFS='$(HANDOFF_CHECK_LEFS)' READBACK_LIBS='$(HANDOFF_CHECK_LIBS)' \
    READBACK_INPUTS='$(HANDOFF_CHECK_INPUTS)' READBACK_OUTPUTS='$(HANDOFF_CHECK_OUTPUTS)' \
    READBACK_PATHS=$(3)/$(1).paths \
    $(OPENROAD) -no_init -exit -threads $(HANDOFF_CHECK_THREADS) flow/spa_cluster/handoff_readback.tcl \
    > $(3)/$(1).log 2>&1 || \
  { grep -h '^ERROR\|^Error' $(3)/$(1).log; echo "hand-off readback: the $(1) session failed, see $(3)/$(1).log"; exit 1; }

# $(1) LEF, $(2) GDS, $(3) report
handoff_geometry = $(KLAYOUT_PYTHON) scripts/handoff_readback.py --level $(HANDOFF_CHECK_LEVEL) \
  --lef $(1) --gds $(2) --layer-map $(handoff_layer_map) --report $(3)

.PHONY: spa_cluster-handoff-check
spa_cluster-handoff-check: $(handoff_check_vars)
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_session,model,$(HANDOFF_CHECK_MODEL_SDC),$(HANDOFF_CHECK_DIR))
	$(call handoff_session,signoff,$(HANDOFF_CHECK_SDC),$(HANDOFF_CHECK_DIR))
	$(call handoff_geometry,$(HANDOFF_CHECK_LEF),$(HANDOFF_CHECK_GDS),$(HANDOFF_CHECK_DIR)/readback.rpt) \
	  --lib $(HANDOFF_CHECK_LIB) --paths $(HANDOFF_CHECK_DIR)/model.paths \
	  --signoff-paths $(HANDOFF_CHECK_DIR)/signoff.paths $(HANDOFF_CHECK_TOLERANCE)

# BAD INPUTS
# The check must fail on an abstract with one pin moved by 0.2 um along x,
# naming that pin and no other, on a GDS that does not exist, and on the
# typical timing model given for the slow one, naming every compared port.
HANDOFF_BAD_PIN ?= link_in_valid
HANDOFF_BAD_LIB ?= $(HANDOFF_CHECK_VIEWS)/$(HANDOFF_CHECK_LEVEL)_typical.lib
handoff_bad_dir = $(HANDOFF_CHECK_DIR)/bad

.PHONY: spa_cluster-handoff-check-bad
spa_cluster-handoff-check-bad: $(handoff_check_vars)
	mkdir -p $(handoff_bad_dir)
	awk -v pin='$(HANDOFF_BAD_PIN)' -v CONVFMT=%.4f \
	  '$$1 == "PIN" { moving = ($$2 == pin) } moving && $$1 == "RECT" { $$2 += 0.2; $$4 += 0.2 } { print }' \
	  $(HANDOFF_CHECK_LEF) > $(handoff_bad_dir)/moved_pin.lef
	if cmp -s $(HANDOFF_CHECK_LEF) $(handoff_bad_dir)/moved_pin.lef; then \
	  echo "the bad input moved nothing in $(HANDOFF_CHECK_LEF)"; exit 1; fi
	if $(call handoff_geometry,$(handoff_bad_dir)/moved_pin.lef,$(HANDOFF_CHECK_GDS),$(handoff_bad_dir)/moved_pin.rpt) \
	  > $(handoff_bad_dir)/moved_pin.log 2>&1; then \
	  echo "hand-off readback passed a LEF with $(HANDOFF_BAD_PIN) moved"; exit 1; fi
	grep -F 'FAIL pin $(HANDOFF_BAD_PIN): LEF ' $(handoff_bad_dir)/moved_pin.rpt
	test $$(grep -c '^FAIL' $(handoff_bad_dir)/moved_pin.rpt) -eq 2

	if $(call handoff_geometry,$(HANDOFF_CHECK_LEF),$(handoff_bad_dir)/absent.gds,$(handoff_bad_dir)/absent.rpt) \
	  > $(handoff_bad_dir)/absent.log 2>&1; then \
	  echo "hand-off readback passed a missing GDS"; exit 1; fi
	grep -F 'absent.gds is missing' $(handoff_bad_dir)/absent.rpt

	$(call handoff_session,model,$(HANDOFF_CHECK_MODEL_SDC),$(handoff_bad_dir))
	if $(call handoff_geometry,$(HANDOFF_CHECK_LEF),$(HANDOFF_CHECK_GDS),$(handoff_bad_dir)/typical.rpt) \
	  --lib $(HANDOFF_BAD_LIB) --paths $(handoff_bad_dir)/model.paths $(HANDOFF_CHECK_TOLERANCE) \
	  > $(handoff_bad_dir)/typical.log 2>&1; then \
	  echo "hand-off readback passed the typical model against the slow session"; exit 1; fi
	test $$(grep -c '^FAIL pin .*: \(setup\|hold\|output\) .* model .* ps, session .* ps' $(handoff_bad_dir)/typical.rpt) \
	  -eq $(words $(HANDOFF_CHECK_INPUTS) $(HANDOFF_CHECK_OUTPUTS))
