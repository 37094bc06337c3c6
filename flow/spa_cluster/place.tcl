# SCAN CHAINS
source [file dirname [info script]]/../common/scan_stitch.tcl

# The guides have done their work. Repair and clock buffers join no group, so
# the groups are dissolved before they are added, and the region boxes stay.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
