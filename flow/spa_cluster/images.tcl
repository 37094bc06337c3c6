# Pictures of the placed cluster, drawn by the OpenROAD GUI without a display.
read_db $::env(IMAGE_ODB)
file mkdir $::env(IMAGE_DIR)
set name [file rootname [file tail $::env(IMAGE_ODB)]]

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set whole [list 0 0 $width $height]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Regions" visible true

# WHOLE CLUSTER
save_image -area $whole -width 2400 $::env(IMAGE_DIR)/${name}_layout.png

# CELLS BY UNIT
# Columns, destination registers, spill network ends, state arbiter, link
# and sequencer each get a highlight colour.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
select -type Inst -name "column*u_instr*" -highlight 0
select -type Inst -name "column*u_replica*" -highlight 0
select -type Inst -name "u_spill/destination*" -highlight 1
select -type Inst -name "u_state/response*" -highlight 1
select -type Inst -name "u_spill/u_e*" -highlight 2
select -type Inst -name "u_spill/u_w*" -highlight 2
select -type Inst -name "u_state/request*" -highlight 3
select -type Inst -name "u_link*" -highlight 4
select -type Inst -name "u_sequencer*" -highlight 5
select -type Inst -name "u_spill/u_host*" -highlight 6
save_image -area $whole -width 2400 $::env(IMAGE_DIR)/${name}_units.png
gui::clear_highlights -1

# SOUTH CENTRE
# Link pins, clock pins and the link block between the SRAM pairs of
# columns 3 and 4.
gui::set_display_controls "Misc/Instances/Pins" visible true
save_image -area [list [expr {$width / 2 - 90}] 0 [expr {$width / 2 + 90}] 130] -width 1800 \
  $::env(IMAGE_DIR)/${name}_south_centre.png

# POWER GRID
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -area $whole -width 2400 $::env(IMAGE_DIR)/${name}_power.png
save_image -area [list 0 0 130 130] -width 1600 $::env(IMAGE_DIR)/${name}_power_corner.png

# SIGNAL ROUTING
# Signal and clock wires over the macros' outlines, without the grid, for
# a routed database.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Instances/Macro" visible true
save_image -area $whole -width 1400 $::env(IMAGE_DIR)/${name}_routing.png
