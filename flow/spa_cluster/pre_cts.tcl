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
