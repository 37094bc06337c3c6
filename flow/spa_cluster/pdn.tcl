# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap offsets that follow the bump lattice and the pin plan
source $::env(CLUSTER_GRID_TCL)

# CLUSTER GRID
# M1 and M2 rails and M5 and M6 straps feed the top's own cells as in the
# kit's grid. M7 runs over everything and reaches the tiles' M6 pins. M8 rows
# and M9 columns carry power only, and line up with the bump rows and columns.
define_pdn_grid -name cluster -voltage_domains CORE -pins M9

add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

foreach {net offset} $m8_straps {
  add_pdn_stripe -grid cluster -layer M8 -nets $net -width $m8_width -pitch $m8_pitch -offset $offset
}

# Seven M9 straps fill the 16 um pad under each bump.
foreach {net offset} $m9_straps {
  add_pdn_stripe -grid cluster -layer M9 -nets $net -width $m9_width -pitch $bump_pitch -offset $offset
}

add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}

# The default V6 and V8 arrays break the deck's cut spacing, so both are
# spread to the pitches that passed it.
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMS
# The core grid's M5 straps cross the SRAMs and land on their M4 rails.
# The rows beside an SRAM's north and south edges start 1.08 um from it. A
# halo of 1 um there lets the core grid stack M2 to M5 on their rails, which
# with 2 um were fed only from the SRAM's ends and gave the top's worst drop.
# The pin edges keep 2 um.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x64} \
  -halo {2.0 1.0 2.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# TILES
# Each tile's supply pins are its M6 straps, joined from the M7 straps above.
# The south halo of 0.5 um lets the M5 straps reach the top rail of the
# band under the tile, which had no stack with 1 um. The north side is the
# same: with 1 um there, the M5 straps stopped at 198.16 um, the VSS rail of
# the first row above the tiles (197.64 um) had no stack over a tile's width,
# and the top's worst VSS drop sat on it (2.27% on cluster-route-6).
define_pdn_grid -name tile -voltage_domains CORE -macro -cells spa_tile -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
