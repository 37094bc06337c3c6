# POWER-UP CHECK
# The bench's powerup test runs under tb/spa_powerup_tb.sv, which presets the
# link's flush handshake and FIFOs at time 0 through hierarchical references
# that the bench itself may not use. Each of the sixteen pairs of core and
# link handshake states starts three times: with a BIST_START header in the
# input FIFO and the core pin released first, with a SET_LENGTH 68 header
# there and the link pin first, and with the output FIFO's read pointer one
# ahead of its write pointer. The handshake done with a BIST_START waiting
# also runs with the pins together and 100 ns apart. Forty runs start from
# random flops and memories with nothing preset, thirty with the core pin
# first and ten with the link pin 100 ns ahead.
POWERUP_BUILD_TIMEOUT ?= 1800
POWERUP_RUN_TIMEOUT ?= 120
POWERUP_JOBS ?= 3
powerup_dir := $(BUILD)/spa_cluster/checks/powerup

# design and bench files as the design's JSON names them
powerup_files = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/spa_cluster.json")); \
  print(" ".join(d["files"] + d["bench"]["files"]))')

powerup_bad_rtl := $(powerup_dir)/bad_rtl
powerup_bad_files = $(filter-out rtl/spa_link.sv rtl/spa_link_flush.sv,$(powerup_files)) \
  $(powerup_bad_rtl)/rtl/spa_link.sv $(powerup_bad_rtl)/rtl/spa_link_flush.sv

# RUNS
# One line a run, its name and then its plusargs. The handshake states are
# {run, request, clear} on the core side and {acknowledge, need, run} on the
# link side.
powerup_core_states := 100 010 011 000
powerup_link_states := 001 010 000 100
powerup_bist := +fifo_beat=a000000000000000
powerup_length := +fifo_beat=5000000000000044
powerup_output := +output_pointers=12
powerup_done := +core_state=000 +link_state=001 $(powerup_bist)
powerup_seeds := $(shell seq 1 30)
powerup_run = echo '$(strip $(1))';

powerup_runs = \
  $(foreach core,$(powerup_core_states),$(foreach link,$(powerup_link_states), \
    $(call powerup_run,core$(core)_link$(link)_bist_core_first \
      +core_state=$(core) +link_state=$(link) $(powerup_bist)) \
    $(call powerup_run,core$(core)_link$(link)_length_link_first \
      +core_state=$(core) +link_state=$(link) $(powerup_length) +powerup_link_first) \
    $(call powerup_run,core$(core)_link$(link)_output_core_first \
      +core_state=$(core) +link_state=$(link) $(powerup_output)))) \
  $(call powerup_run,core000_link001_bist_together $(powerup_done) +powerup_gap_ns=0) \
  $(call powerup_run,core000_link001_bist_core_100ns $(powerup_done) +powerup_gap_ns=100) \
  $(call powerup_run,core000_link001_bist_link_100ns $(powerup_done) +powerup_gap_ns=100 +powerup_link_first) \
  $(foreach seed,$(powerup_seeds), \
    $(call powerup_run,random$(seed)_core_first +verilator+rand+reset+2 +verilator+seed+$(seed))) \
  $(foreach seed,$(wordlist 1,10,$(powerup_seeds)), \
    $(call powerup_run,random$(seed)_link_100ns +verilator+rand+reset+2 +verilator+seed+$(seed) \
      +powerup_gap_ns=100 +powerup_link_first))

# A run passes when its last bench line is BENCH PASS, it printed no BENCH
# FAIL and the simulator exited with 0. Anything else, a crash or a time-out
# among them, counts against the check.
# $(1) run folder, $(2) design and bench files, $(3) report
powerup_check = rm -rf $(1) $(3) && mkdir -p $(1)/runs && \
  timeout $(POWERUP_BUILD_TIMEOUT) verilator --binary --timing -j 3 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
    -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --top-module spa_powerup_tb --Mdir $(1)/obj -o powerup \
    tb/asap7_sequential_cells.sv $(2) tb/spa_powerup_tb.sv > $(1)/build.log 2>&1 && \
  { $(powerup_runs) } > $(1)/runs.txt && \
  xargs -P $(POWERUP_JOBS) -L 1 sh -c 'folder=$$0; name=$$1; shift; \
    timeout $(POWERUP_RUN_TIMEOUT) $$folder/obj/powerup +test=powerup "$$@" +period_ns=1.25 \
      > $$folder/runs/$$name.log 2>&1; \
    echo "exit $$?" >> $$folder/runs/$$name.log' $(1) < $(1)/runs.txt && \
  { echo "Power-up check of the spa_cluster RTL in Verilator"; echo; \
    while read name arguments; do \
      log=$(1)/runs/$$name.log; \
      if grep -q '^BENCH FAIL' $$log; then \
        echo "$$name fail: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
      elif [ "$$(grep '^BENCH ' $$log | tail -n 1)" = 'BENCH PASS' ] && [ "$$(tail -n 1 $$log)" = 'exit 0' ]; then \
        echo "$$name pass"; \
      else \
        echo "$$name no result: $$(tail -n 1 $$log)"; \
      fi; \
    done < $(1)/runs.txt; } > $(3) && \
  total=$$(wc -l < $(1)/runs.txt) && passed=$$(grep -c ' pass$$' $(3) || true) && \
  if [ $$total -gt 0 ] && [ $$passed -eq $$total ]; then \
    echo "powerup PASS: $$passed of $$total runs" >> $(3); \
  else \
    echo "powerup FAIL: $$((total - passed)) of $$total runs" >> $(3); \
  fi && \
  cat $(3) && \
  grep -q '^powerup PASS' $(3)

.PHONY: spa_cluster-powerup
spa_cluster-powerup: eco-rtl
	$(call powerup_check,$(powerup_dir)/design,$(powerup_files),$(BUILD)/spa_cluster/checks/powerup.rpt)

# The check must fail on the flush handshake of commit 2836e9b, which can go
# from its power-up state to RUN without a handshake, and the run with the
# handshake done and the output FIFO's pointers apart must fail on
# vector_drop.
.PHONY: spa_cluster-powerup-bad
spa_cluster-powerup-bad: eco-rtl
	rm -rf $(powerup_bad_rtl)
	mkdir -p $(powerup_bad_rtl)/rtl
	cp rtl/spa_link.sv rtl/spa_link_flush.sv $(powerup_bad_rtl)/rtl/
	patch -p0 --no-backup-if-mismatch -d $(powerup_bad_rtl) < tests/cases/powerup_flush_without_handshake/revert.patch
	if $(call powerup_check,$(powerup_dir)/bad,$(powerup_bad_files),$(powerup_dir)/bad.rpt); then \
	  echo "power-up check passed the flush handshake of 2836e9b"; exit 1; fi
	grep -q '^powerup FAIL' $(powerup_dir)/bad.rpt
	grep -q '^core000_link001_output_core_first fail: .* after power-up, .* differs in.* vector_drop' \
	  $(powerup_dir)/bad.rpt
