# Top: the partition clock trunk, then the common macro buffers and repair
#
# The trunk runs from the southwest clock entry up the west side of the partition column to a
# split midway between the two middle partitions. From there each partition has a branch of
# its own with the same number of buffers, the last beside its clock pin, so the four pins are
# reached together however far each lies from the split. Buffers at the root then delay the
# whole trunk until the pins are reached at the top registers' mean arrival less the
# partition's own insertion delay, so that registers on both sides of a partition pin are
# clocked together.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_CELL)]
set branch_master [[ord::get_db] findMaster $::env(TRUNK_BRANCH_CELL)]
set pad_master [[ord::get_db] findMaster $::env(TRUNK_PAD_CELL)]
set step [expr {$::env(TRUNK_STEP) * $dbu}]
set branch_stages $::env(TRUNK_BRANCH_STAGES)

proc trunk_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# pin positions, the spine's column and the split
set clock_net [$block findNet [lindex [lindex $::partition_clock_pins 0] 1]]
set pins {}
set spine_x 1e30
foreach entry $::partition_clock_pins {
  lassign $entry pin net_name
  if {$net_name ne [$clock_net getName]} {
    utl::error FLW 967 "partition clock pins were on different nets"
  }
  lassign [$pin getAvgXY] found x y
  lappend pins [list $y $pin]
  set spine_x [expr {min($spine_x, $x - $::env(TRUNK_PIN_GAP) * $dbu)}]
}
set pins [lsort -real -index 0 $pins]
set middle [expr {[llength $pins] / 2}]
set split_y [expr {([lindex $pins $middle-1 0] + [lindex $pins $middle 0]) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_y [expr {$port_y + $::env(TRUNK_ROOT_RISE) * $dbu}]

# spine, root to split
set net [trunk_buffer $trunk_master clk_trunk_root $clock_net $spine_x $root_y]
set spine_stages [expr {max(1, int(ceil(($split_y - $root_y) / $step)))}]
for {set stage 1} {$stage <= $spine_stages} {incr stage} {
  set y [expr {$root_y + ($split_y - $root_y) * $stage / $spine_stages}]
  set net [trunk_buffer $trunk_master clk_trunk_spine_$stage $net $spine_x $y]
}
set split_net $net

# one branch a partition
foreach entry $pins {
  lassign $entry pin_y pin
  set name [[$pin getInst] getName]
  set net $split_net
  for {set stage 1} {$stage <= $branch_stages} {incr stage} {
    set y [expr {$split_y + ($pin_y - $split_y) * $stage / $branch_stages}]
    set net [trunk_buffer $branch_master clk_trunk_${name}_$stage $net $spine_x $y]
  }
  $pin connect $net
}
utl::info FLW 968 "partition clock trunk: $spine_stages spine and $branch_stages branch buffers a partition, split at [format %.1f [expr {$split_y / $dbu}]] um"
detailed_placement

# arrival at the pins against the registers' mean arrival
proc trunk_pin_arrival {scene} {
  set ::trunk_pins {}
  set total 0.0
  set count 0
  foreach entry $::partition_clock_pins {
    set pin [get_pins [[[lindex $entry 0] getInst] getName]/clk]
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 969 "no arrival of clk at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2}]
    incr count
    lappend ::trunk_pins "[get_full_name $pin] [format %.1f [expr {($early + $late) / 2}]]"

  }
  expr {$total / $count}
}

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scene $::env(TRUNK_CORNER)
set target [expr {[mean_clock_arrival clk $scene] - $::env(PARTITION_CLOCK_INSERTION)}]
set arrival [trunk_pin_arrival $scene]
set pads 0
while {$target - $arrival > $::env(TRUNK_PAD_STEP) / 2.0 && $pads < $::env(TRUNK_PADS_MAX)} {
  incr pads
  set root_inst [$block findInst clk_trunk_root]
  set input [[$root_inst findITerm A] getNet]
  [$root_inst findITerm A] disconnect
  lassign [$root_inst getLocation] x y
  set pad_net [trunk_buffer $pad_master clk_trunk_pad_$pads $input $x $y]
  [$root_inst findITerm A] connect $pad_net
  detailed_placement
  estimate_parasitics -placement
  set arrival [trunk_pin_arrival $scene]
}
# Double width and spacing on the trunk's layers keep its delay off the wiring that runs beside it.
create_ndr -name TRUNK_NDR -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    assign_ndr -ndr TRUNK_NDR -net [$net getName]
  }
}

utl::info FLW 970 "partition clock pins at [format %.1f $arrival] ps against [format %.1f $target] ps, with $pads pad buffers: [join $::trunk_pins {, }]"
if {abs($target - $arrival) > $::env(TRUNK_PAD_STEP)} {
  utl::warn FLW 972 "partition clock pins [format %.1f [expr {$arrival - $target}]] ps off the aim"
}

source [file join [file dirname [info script]] cts_repair.tcl]
