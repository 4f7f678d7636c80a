# Top macros: the four partitions stacked in the middle column, the eviction buffer and
# tile-state SRAMs in one column at mid-height in the east strip, pins facing west
# Origins lie on multiples of 2.16 um, where sites (0.054), rows (0.27) and M4 tracks (0.048)
# meet, so the blocks' pins and rails line up with the top's.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set grid 2.16
proc on_grid {value} {
  global grid
  expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}
}
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# partitions, u_bank0 at the south, all R0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ropc_bank"} {
    if {![regexp {^u_bank(\d+)$} [$inst getName] -> index]} {
      utl::error FLW 941 "partition [$inst getName] has no bank index"
    }
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 4} {
  utl::error FLW 942 "found [dict size $banks] partitions, expected 4"
}
set bank_x [on_grid [expr {$core_lx + $::env(WEST_STRIP)}]]
set bank_height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
set pitch [on_grid [expr {$bank_height + $::env(BANK_CHANNEL)}]]
set bank_y [on_grid [expr {$core_ly + $::env(SOUTH_STRIP)}]]
foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  place_macro -macro_name [$inst getName] -location [list $bank_x [expr {$bank_y + $index * $pitch}]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# SRAM column: eviction buffer in the middle, tile-state store above and below it
set column {}
foreach {pattern place} {{u_store_high} 0 {u_buffer_low} 1 {u_buffer_high} 2 {u_store_low} 3} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "ropc_bank"
        && [regexp "\\.${pattern}\\.u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 943 "expected one SRAM behind $pattern, found [llength $found]"
  }
  lappend column [lindex $found 0]
}
set column_height 0
foreach inst $column {
  set column_height [expr {$column_height + [[$inst getMaster] getHeight] / double($dbu) + $grid}]
}
set sram_x [on_grid [expr {$bank_x + $bank_width + $::env(EAST_SRAM_OFFSET)}]]
set y [on_grid [expr {($core_ly + $core_uy - $column_height) / 2}]]
foreach inst $column {
  place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set y [on_grid [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $grid}]]
}
