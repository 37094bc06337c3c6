SPA_TILE_RTL = \
  rtl/spa_tile.sv \
  rtl/spa_slice.sv \
  rtl/spa_state_file.sv \
  rtl/spa_group_lookahead.sv \
  rtl/spa_crossbar.sv \
  rtl/spa_clock_gate.sv
