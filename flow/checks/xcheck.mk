# FOUR-STATE RESET CHECK
# The cluster RTL, with the patches of eco/, starts with every flop unknown,
# both resets are applied, and no control output of the cluster or of a tile
# may then be unknown. It runs with the bench's SRAM models, and again with
# the same models driving X on a cycle without ce_in, as the kit's fakeram
# models do, so that no known value from an unread SRAM can hide a flop that
# reset missed.
XCHECK_TIMEOUT ?= 600
xcheck_dir := $(BUILD)/spa_cluster/checks/xcheck
xcheck_rtl = $(addprefix $(eco_dir)/,$(sort $(SPA_TILE_RTL) $(SPA_CLUSTER_RTL)))
xcheck_pattern_srams := tb/fakeram7_256x256.sv tb/fakeram_256x64.sv
xcheck_unknown_srams := $(xcheck_dir)/fakeram7_256x256.sv $(xcheck_dir)/fakeram_256x64.sv

# $(1) run name, $(2) SRAM models, $(3) further roots and sources
xcheck_run = timeout $(XCHECK_TIMEOUT) iverilog -g2012 -o $(xcheck_dir)/$(1).vvp -s spa_xcheck_tb $(3) \
    tb/spa_xcheck_tb.sv tb/asap7_sequential_cells.sv $(2) $(xcheck_rtl) \
    > $(xcheck_dir)/$(1).build.log 2>&1 && \
  timeout $(XCHECK_TIMEOUT) vvp -n $(xcheck_dir)/$(1).vvp > $(xcheck_dir)/$(1).log 2>&1 && \
  grep -q '^xcheck \(PASS\|FAIL\)' $(xcheck_dir)/$(1).log

.PHONY: spa_cluster-xcheck
spa_cluster-xcheck: eco-rtl
	mkdir -p $(xcheck_dir)
	rm -f $(BUILD)/spa_cluster/checks/xcheck.rpt $(xcheck_dir)/sram_*.log
	for sram in $(xcheck_pattern_srams); do \
	  sed "s/rd_out <= {[0-9]*{2'b10}};/rd_out <= 'x;/" $$sram > $(xcheck_dir)/$$(basename $$sram); \
	  grep -q "rd_out <= 'x;" $(xcheck_dir)/$$(basename $$sram); \
	done
	$(call xcheck_run,sram_pattern,$(xcheck_pattern_srams))
	$(call xcheck_run,sram_unknown,$(xcheck_unknown_srams))
	{ echo "Four-state reset check of the spa_cluster RTL in Icarus"; \
	  for run in sram_pattern sram_unknown; do \
	    echo; echo "run $$run"; grep '^xcheck' $(xcheck_dir)/$$run.log; \
	  done; } > $(BUILD)/spa_cluster/checks/xcheck.rpt
	cat $(BUILD)/spa_cluster/checks/xcheck.rpt
	grep -q '^xcheck PASS$$' $(xcheck_dir)/sram_pattern.log
	grep -q '^xcheck PASS$$' $(xcheck_dir)/sram_unknown.log

# The check must fail when one tile control flop is left out of reset, and
# must name that flop.
.PHONY: spa_cluster-xcheck-bad
spa_cluster-xcheck-bad: eco-rtl
	mkdir -p $(xcheck_dir)
	rm -f $(xcheck_dir)/unreset_flop.log
	$(call xcheck_run,unreset_flop,$(xcheck_pattern_srams),-s xcheck_unreset_flop \
	  tests/cases/xcheck_unreset_flop/unreset_flop.sv)
	if grep -q '^xcheck PASS$$' $(xcheck_dir)/unreset_flop.log; then \
	  echo "four-state check passed a flop without reset"; exit 1; fi
	grep -q '^xcheck: unknown column\[3\]\.u_tile\.spill_out_valid,' $(xcheck_dir)/unreset_flop.log
