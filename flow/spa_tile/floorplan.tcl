set tile_dir [file dirname [info script]]

source $tile_dir/../common/scan_replace.tcl
source $tile_dir/guides.tcl
source $tile_dir/pins.tcl
