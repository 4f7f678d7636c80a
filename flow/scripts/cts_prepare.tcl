# Clock wires estimated on M5, where the tree runs, in place of the platform's average of all
# layers (51 ohm/um against 19)
set_wire_rc -clock -layer M5

if {[info exists ::env(SCAN_REORDER_BY_GATE)] && $::env(SCAN_REORDER_BY_GATE)} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# SRAM clock pins off the clock net while the tree is built
# The tree builder gives SRAMs a tree of their own, which clocks them well ahead of the
# registers, so they join the register tree's leaves once it stands. Partitions stay on the
# tree, which balances them by the insertion delay that their timing views state.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 961 "SRAM [$inst getName] has no connected clk pin"
  }
  lappend ::macro_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 962 "[llength $::macro_clock_pins] SRAM clock pins held off the tree"
