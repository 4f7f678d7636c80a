# Top: the common preparation, and the partition clock pins held off the tree as well
# The pins get a trunk of their own after the tree is built (cts_repair_top.tcl).

source [file join [file dirname [info script]] cts_prepare.tcl]

set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ropc_bank"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 965 "partition [$inst getName] has no connected clk pin"
  }
  lappend ::partition_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 966 "[llength $::partition_clock_pins] partition clock pins held off the tree"
