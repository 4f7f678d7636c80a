# Placed partition with each placement check broken once, and a copy of it without its SRAMs

read_db $::env(PLACE_BAD_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# macros, in name order
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
if {[llength $macro_names] != 4} {
  error "expected the partition's four SRAMs, found [llength $macro_names]"
}
lassign [lmap name [lsort $macro_names] {$block findInst $name}] unfixed outside off_grid overlapping

# A fixed macro can't be moved, so the moved ones are fixed again afterwards
foreach inst [list $unfixed $outside $off_grid $overlapping] {
  $inst setPlacementStatus PLACED
}

# West of the core by 40 sites, so that it stays on the site grid
lassign [$outside getLocation] x y
$outside setLocation [expr {$x - ([[$outside getBBox] xMin] - [$core xMin]) - 40 * $site_width}] $y

lassign [$off_grid getLocation] x y
$off_grid setLocation [expr {$x + $site_width / 2}] $y

# Half a macro west of the unfixed one, on the site grid
set shift [expr {[[$overlapping getMaster] getWidth] / 2 / $site_width * $site_width}]
lassign [$unfixed getLocation] x y
$overlapping setLocation [expr {$x - $shift}] $y

foreach inst [list $outside $off_grid $overlapping] {
  $inst setPlacementStatus FIRM
}

# standard cells, in name order
set cell_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
    lappend cell_names [$inst getName]
  }
}
lassign [lmap name [lrange [lsort $cell_names] 0 1] {$block findInst $name}] off_site open_supply

lassign [$off_site getLocation] x y
$off_site setLocation [expr {$x + $site_width / 2}] $y

# supply pins
set supply_pins 0
foreach iterm [$open_supply getITerms] {
  if {[$iterm getSigType] eq "POWER"} {
    $iterm disconnect
    incr supply_pins
  }
}
if {!$supply_pins} {
  error "[$open_supply getName] has no power pin"
}

# supply grid
# A 1 um stripe on each supply net on M3, which the grid does not use, so it touches nothing
set micron [$block getDefUnits]
set layer [[ord::get_db_tech] findLayer M3]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach net_name {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $wire $layer $x $y [expr {$x + [$layer getWidth]}] [expr {$y + $micron}] STRIPE
  incr x $micron
}

file mkdir $::env(PLACE_BAD_DIR)/damaged $::env(PLACE_BAD_DIR)/no_macros
write_db $::env(PLACE_BAD_DIR)/damaged/3_6_place_repair_timing.odb

foreach inst [list $unfixed $outside $off_grid $overlapping] {
  odb::dbInst_destroy $inst
}
write_db $::env(PLACE_BAD_DIR)/no_macros/3_6_place_repair_timing.odb
