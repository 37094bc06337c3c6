# Picture of the ECO route's markers at the spot of the spine where most of
# them stand, drawn by the OpenROAD GUI without a display. The area is given
# in um as IMAGE_AREA {x0 y0 x1 y1}.
read_db $::env(IMAGE_ODB)
file mkdir $::env(IMAGE_DIR)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
# The nets named by the route's markers in the area are highlighted, since
# this GUI has no command to load the report's markers.
lassign $::env(IMAGE_AREA) x0 y0 x1 y1
set report [open $::env(IMAGE_DRC)]
set nets {}
set names {}
set count 0
while {[gets $report line] >= 0} {
  if {[regexp {srcs:(.*)} $line -> sources]} {
    set names [regexp -all -inline {net:(\S+)} $sources]
  } elseif {[regexp {bbox = \(\s*([0-9.]+),\s*([0-9.]+)\)} $line -> x y]} {
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr count
      foreach {match name} $names {
        if {$name ni {VDD VSS}} { dict set nets $name 1 }
      }
    }
  }
}
close $report
puts "Marker image: $count markers in the area, [dict size $nets] nets"
foreach name [dict keys $nets] {
  set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  if {$net == "NULL"} { set net [[ord::get_db_block] findNet $name] }
  if {$net != "NULL"} { gui::highlight_net [$net getName] 0 }
}
save_image -area $::env(IMAGE_AREA) -width 900 $::env(IMAGE_DIR)/spa_cluster_eco_markers.png
