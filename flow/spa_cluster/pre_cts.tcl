source [file dirname [info script]]/../common/pre_cts.tcl

# SRAM CLOCK PINS
# The tree builder puts SRAMs and tiles on one macro tree, which clocks the
# SRAMs well ahead of the registers that they talk to. Their clock pins are
# taken off the net here and joined to the register tree after it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net == "NULL"} {
    error "pre_cts: [$inst getName] has no clock net"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clocks]"

# TILE CLOCK PINS
# Balanced against the tiles' own insertion, the tree builder clocked the
# tile pins late on its macro tree and then delayed every top register by
# some 400 ps to match, which left about 1 ns of insertion. The tiles get a
# trunk of their own after the tree is built (post_cts.tcl).
set ::tile_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] != "spa_tile"} continue
  set pin [$inst findITerm core_clk]
  set net [$pin getNet]
  if {$net == "NULL"} {
    error "pre_cts: [$inst getName] has no clock net"
  }
  lappend ::tile_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Tile clock pins taken off the tree: [llength $::tile_clocks]"
