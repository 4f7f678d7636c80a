# Setup and hold ECO on the routed top
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_start.odb

# Constraints read afresh with the tree built, so that the port budgets count from the routed
# tree's mean arrival and not from the one picked at the clock tree stage.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_start.spef
}

# starting slack
foreach corner $::env(CORNERS) {
  puts "ECO start $corner"
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
}

# cells and their masters before the repair
set block [ord::get_db_block]
remove_fillers
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Setup first, on the few ends still short after detailed routing: these are scan outputs of
# the far partitions, whose 400 ps output budget in func mode leaves 350 um of wire to the south
# edge little room. The repair sizes and buffers the failing paths alone.
if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}

# Hold by one LVT delay cell in front of each end short of the margin, for up to three rounds.
# repair_timing -hold was tried here first: for six ends it swapped 1,244 port buffers and added
# 587 cells, all of whose nets then had to be routed again.
set added 0
for {set round 0} {$round < 3} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)]
  if {![llength $ends]} {
    break
  }
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
  }
}

# Legalize only new and resized cells. Every other placed cell is locked meanwhile, so the
# legalizer treats it as a fixed obstacle.
set locked {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend touched $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 981 "[llength $touched] cells added or resized"

# nets of the new and resized cells lose their wires
set rerouted [dict create]
foreach inst $touched {
  puts "ECO cell [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  puts "ECO net $name"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 982 "[dict size $rerouted] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# slack on the extracted ECO layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  puts "ECO end $corner"
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
}
