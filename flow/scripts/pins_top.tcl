# Top pins by side: blend ports west, L2 channels east, APB, resets, pclk and scan south, and clk
# at the southwest corner, where the clock spine of the GPU arrives

set block [ord::get_db_block]
set sides {west {} east {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[regexp {^blend[0-3]_} $name]} {
    dict lappend sides west $name
  } elseif {[regexp {^(l2w_|l2r_|l2d_)} $name]} {
    dict lappend sides east $name
  } elseif {[regexp {^(apb_|scan_)|^pclk$|^presetn$|^rst_n$} $name]} {
    dict lappend sides south $name
  } else {
    utl::error FLW 951 "port $name belongs to no side"
  }
}
set_io_pin_constraint -pin_names [dict get $sides west] -region left:*
set_io_pin_constraint -pin_names [dict get $sides east] -region right:*
set_io_pin_constraint -pin_names [dict get $sides south] -region bottom:*

# clk on the west edge, just above the southwest corner
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name clk -layer $::env(IO_PLACER_H) -location [list 0 [expr {[$die yMin] / double($dbu) + 5.0}]] \
  -force_to_die_boundary
