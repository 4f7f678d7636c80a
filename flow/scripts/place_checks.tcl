# Macro, placement and supply checks of the placed design, and its DEF, netlist and reports
# Any fault ends the run with an error, so the flow fails.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage 3_6_place_repair_timing
if {![file exists $results/$stage.odb]} {
  set stage 3_5_place_dp
}
read_db $results/$stage.odb
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# macros: fixed, inside the core, apart, and on the placement grid
set faults {}
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend faults "macro $name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros] && [info exists ::env(ADDITIONAL_LEFS)]} {
  lappend faults "no macro in the design"
}

# legal placement
# check_placement stops the script with an error on its first fault, so it is caught to let the
# checks below run and list their own faults as well.
file delete $reports/3_checks_placement.rpt
if {[catch {check_placement -verbose -report_file_name $reports/3_checks_placement.rpt}]
    || ([file exists $reports/3_checks_placement.rpt] && [file size $reports/3_checks_placement.rpt] > 0)} {
  lappend faults "check_placement found faults (see 3_checks_placement.rpt)"
}

# supplies: every cell's supply pins on a net, and the grid in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend faults "$open_supplies supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/3_checks_grid_$net.rpt} message]} {
    lappend faults "check_power_grid $net: $message"
  }
}

# SLVT share of the cells, fill and taps aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells $share]
# The share is a target of sign-off, not a fault of the flow, so a miss is reported and kept.
if {[info exists ::env(SLVT_SHARE_MAX)] && $share > $::env(SLVT_SHARE_MAX)} {
  puts [format "MISS: SLVT share %.1f%% is over the target of %s%%" $share $::env(SLVT_SHARE_MAX)]
}

# placed views for sign-off's early check and for the equivalence check
write_def $results/3_place.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/3_place.v

# figures
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/3_place_hold_fast.rpt
report_worst_slack -max -digits 1 > $reports/3_place_wns.rpt
report_tns -max -digits 1 > $reports/3_place_tns.rpt
report_design_area > $reports/3_place_area.rpt

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAULT: $fault"
  }
  error "[llength $faults] placement checks failed"
}
puts "placement checks: all passed"
