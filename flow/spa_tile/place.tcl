set tile_dir [file dirname [info script]]

# GLOBAL PLACEMENT
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -max_phi_coef $::env(TILE_PLACE_STEP_COEF)

# SCAN CHAINS
source $tile_dir/../common/scan_stitch.tcl

# The guides have done their work. Repair and clock buffers join no group, so
# the groups are dissolved before they are added, and the region boxes stay
# as the record of the plan.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
estimate_parasitics -placement
