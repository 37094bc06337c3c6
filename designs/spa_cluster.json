{
 "top": "spa_cluster",
 "files": [
  "rtl/spa_clock_gate.sv",
  "rtl/spa_group_lookahead.sv",
  "rtl/spa_slice.sv",
  "rtl/spa_state_file.sv",
  "rtl/spa_crossbar.sv",
  "build/eco/rtl/spa_tile.sv",
  "rtl/spa_sync.sv",
  "rtl/spa_reset_sync.sv",
  "rtl/spa_async_fifo.sv",
  "rtl/spa_link_flush.sv",
  "rtl/spa_link_framer.sv",
  "rtl/spa_link_out.sv",
  "rtl/spa_packet_decoder.sv",
  "rtl/spa_config_engine.sv",
  "rtl/spa_output_packer.sv",
  "rtl/spa_status.sv",
  "rtl/spa_link.sv",
  "rtl/spa_core_reset.sv",
  "rtl/spa_sequencer.sv",
  "rtl/spa_pc_replica.sv",
  "rtl/spa_sram_256x256.sv",
  "rtl/spa_sram_256x64.sv",
  "rtl/spa_march.sv",
  "rtl/spa_instr_column.sv",
  "rtl/spa_spill_destination.sv",
  "rtl/spa_spill_network.sv",
  "rtl/spa_state_arbiter.sv",
  "rtl/spa_cluster.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "link_clk",
   "period_ns": 1.6,
   "target_ns": 1.6
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "link_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "spa_cluster_tb",
  "files": [
   "tb/fakeram7_256x256.sv",
   "tb/fakeram_256x64.sv",
   "tb/spa_cluster_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=arith",
   "+test=spills",
   "+test=banks",
   "+test=control",
   "+test=bist",
   "+test=latency",
   "+test=neighbour,output",
   "+test=core_reset,core_pulse",
   "+test=powerup,link_reset",
   "+test=idle",
   "+test=bist_faults +stuck0=5,0,1 +decoder3=40,200 +coupling5=10,150,255 +stuck6=255,255,0 +decoder9=230,3 +coupling10=0,255,128 +stuck12=128,200,0 +coupling15=99,100,7 +stuck17=200,63,0 +coupling18=20,221,0"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/spa_model.py",
 "macros": [
  "fakeram7_256x256",
  "fakeram_256x64",
  "spa_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/spa_cluster/config.mk",
  "sdc": [
   "constraints/spa_cluster.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_slice_ops_per_cycle",
  "claimed": 128
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}