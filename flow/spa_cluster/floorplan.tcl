set cluster_dir [file dirname [info script]]

source $cluster_dir/../common/scan_replace.tcl
source $cluster_dir/pins.tcl
