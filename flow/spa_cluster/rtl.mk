# The tile is left out: it enters synthesis as a black box from its Liberty
# view. Read together, slang hands its parameters to the black box, which the
# Liberty cell does not have.
SPA_CLUSTER_RTL = \
  rtl/spa_cluster.sv \
  rtl/spa_core_reset.sv \
  rtl/spa_reset_sync.sv \
  rtl/spa_sync.sv \
  rtl/spa_sequencer.sv \
  rtl/spa_pc_replica.sv \
  rtl/spa_instr_column.sv \
  rtl/spa_march.sv \
  rtl/spa_sram_256x256.sv \
  rtl/spa_spill_network.sv \
  rtl/spa_spill_destination.sv \
  rtl/spa_state_arbiter.sv \
  rtl/spa_sram_256x64.sv \
  rtl/spa_link.sv \
  rtl/spa_link_flush.sv \
  rtl/spa_link_framer.sv \
  rtl/spa_async_fifo.sv \
  rtl/spa_packet_decoder.sv \
  rtl/spa_config_engine.sv \
  rtl/spa_status.sv \
  rtl/spa_output_packer.sv \
  rtl/spa_link_out.sv \
  rtl/spa_clock_gate.sv
