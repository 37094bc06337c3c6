# SCAN FLOP SWAP
# Every DFFHQN becomes an SDFHx1 of the same threshold voltage under the same
# name. Both have QN only, so the D to QN function is unchanged. SE goes to
# scan_en now and SI stays open until the chains are stitched by placement.
# Flops with an asynchronous reset (synchronizers) are another cell and stay.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port == "NULL"} {
  error "scan_replace: the design has no scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
    lappend plain_flops [list $inst $flavor]
  }
}

foreach entry $plain_flops {
  lassign $entry inst flavor
  set scan_master [$db findMaster $::env(SCAN_FLOP)_$flavor]
  if {$scan_master == "NULL"} {
    error "scan_replace: no $::env(SCAN_FLOP)_$flavor in the libraries"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}

puts "Scan: [llength $plain_flops] flops swapped for $::env(SCAN_FLOP)"
