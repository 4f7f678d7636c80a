# Before global routing at the top: the common settings, and hold repair on missed ends only

source [file join [file dirname [info script]] global_route.tcl]

# Hold repair after global routing pads only the ends that miss HOLD_SLACK_MARGIN. By default
# laypnr goes on padding ends that already meet it; at the top that added about 2,300 delay cells
# after every end had met the margin (R14), and they cost setup slack on the paths they share.
# GRT_REPAIR_PREPARE_TCL reads the constraints again first and frees the delay cells.
rename repair_timing_helper repair_timing_helper_stock
proc repair_timing_helper {args} {
  if {[info exists ::env(GRT_REPAIR_PREPARE_TCL)]} {
    source $::env(GRT_REPAIR_PREPARE_TCL)
  }
  repair_timing_helper_stock {*}$args -hold_missed_only
  set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
}
