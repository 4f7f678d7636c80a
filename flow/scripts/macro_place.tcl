# Data SRAMs of the partition in two columns, flush with the north and south core edges

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  # deep half from the generate index, word from the wrapper: u_low bits 63:0, u_high 127:64
  if {![regexp {g_half\\?\[(\d+)\\?\]} $name -> half] || ![regexp {\.u_(low|high)\.} $name -> part]} {
    utl::error FLW 901 "SRAM $name does not show its deep half and word in its name"
  }
  set word [expr {$part eq "high"}]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  # bits 63:0 west, mirrored so that the pins face east; bits 127:64 east, pins facing west
  if {$word == 0} {
    set x [expr {$core_lx + $::env(SRAM_WEST_STRIP)}]
    set orient MY
  } else {
    set x [expr {$core_ux - $::env(SRAM_EAST_STRIP) - $width}]
    set orient R0
  }

  # on the site grid, inward
  set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  if {$word == 0} {
    set x [expr {$core_lx + ceil(($x - $core_lx) / $site - 1e-6) * $site}]
  } else {
    set x [expr {$core_lx + floor(($x - $core_lx) / $site + 1e-6) * $site}]
  }

  # deep half 0 south, half 1 north
  if {$half == 0} {
    set y $core_ly
  } else {
    set y [expr {$core_uy - $height}]
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != 4} {
  utl::error FLW 902 "found $placed data SRAMs, expected 4"
}
