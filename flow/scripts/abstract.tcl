# Views of the routed partition for the top: LEF, and Liberty of one corner a session
# Each corner gets a session of its own: with both loaded, the fast view took the slow
# clock-to-output, which hides hold at the top. The constraints have no driving cells here,
# since the model would count the clock port's driver into every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef

# constraints against the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set_clock_latency -source 0 [all_clocks]
report_clock_latency > $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.latency.rpt
write_timing_model -scene $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
