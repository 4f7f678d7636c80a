# Partition pins by side: request, retire, control and scan west, miss, fill and eviction east
# No pin goes north or south, where the channels between partitions carry only power and clock.

set block [ord::get_db_block]
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(req_|ret_|ctl_|scan_|clk$|rst_n$)} $name]} {
    lappend west $name
  } elseif {[regexp {^(miss_|fill_|evict_)} $name]} {
    lappend east $name
  } else {
    utl::error FLW 931 "port $name belongs to no side"
  }
}

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*

# clock at mid-height on the west edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer $::env(IO_PLACER_H) -location [list 0 $middle] -force_to_die_boundary
