# SCAN SHIFT SIMULATION
# Each chain shifts a pseudo-random stream with scan_en high, and its length
# is the delay at which the stream reaches scan_out. The netlists default to
# the final ones. Either can be replaced, for example by one written from a
# placed database with write_verilog. The cluster's top chains 40 to 46 must
# hold core_clk flops and chain 47 link_clk flops.
SCAN_SIMULATOR ?= verilator
SCAN_CHAIN_LIMIT := 1000
SPA_TILE_SCAN_NETLIST ?= $(call final_results,spa_tile)/6_final.v
SPA_CLUSTER_SCAN_NETLIST ?= $(call final_results,spa_cluster)/6_final.v

scan_sim = $(PYTHON) scripts/scan_sim.py --simulator $(SCAN_SIMULATOR) --jobs 3 \
  --max-length $(SCAN_CHAIN_LIMIT)

.PHONY: spa_tile-scan-sim
spa_tile-scan-sim:
	$(scan_sim) --design spa_tile --chains 5 \
	  --netlist $(SPA_TILE_SCAN_NETLIST) \
	  --work $(BUILD)/spa_tile/checks/scan_sim \
	  --report $(BUILD)/spa_tile/checks/scan_sim.rpt

.PHONY: spa_cluster-scan-sim
spa_cluster-scan-sim:
	$(scan_sim) --design spa_cluster --chains 48 \
	  --expect-clock 0-46=core_clk --expect-clock 47-47=link_clk \
	  --netlist $(SPA_CLUSTER_SCAN_NETLIST) \
	  --tile-netlist $(SPA_TILE_SCAN_NETLIST) \
	  --model tb/fakeram7_256x256.sv --model tb/fakeram_256x64.sv \
	  --work $(BUILD)/spa_cluster/checks/scan_sim \
	  --report $(BUILD)/spa_cluster/checks/scan_sim.rpt

# The simulation must reject a tile netlist in which one flop's SI is tied
# low. Exactly that chain must stop shifting.
scan_bad_dir := $(BUILD)/spa_tile/checks/scan_sim_bad

.PHONY: spa_tile-scan-sim-bad
spa_tile-scan-sim-bad:
	mkdir -p $(scan_bad_dir)
	sed -f tests/cases/scan_broken_link/netlist.sed $(SPA_TILE_SCAN_NETLIST) > $(scan_bad_dir)/broken.v
	if cmp -s $(SPA_TILE_SCAN_NETLIST) $(scan_bad_dir)/broken.v; then \
	  echo "the bad input changed nothing in $(SPA_TILE_SCAN_NETLIST)"; exit 1; fi
	rm -f $(scan_bad_dir)/scan_sim.rpt
	if $(scan_sim) --design spa_tile --chains 5 \
	  --netlist $(scan_bad_dir)/broken.v \
	  --work $(scan_bad_dir) \
	  --report $(scan_bad_dir)/scan_sim.rpt > $(scan_bad_dir)/scan_sim.log 2>&1; then \
	  echo "scan shift simulation passed a broken chain"; exit 1; fi
	test $$(grep -c ' no shift, scan_out stuck at ' $(scan_bad_dir)/scan_sim.rpt) -eq 1
	test $$(grep -cE ' ok$$' $(scan_bad_dir)/scan_sim.rpt) -eq 4
