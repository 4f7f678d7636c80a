# One SDC read back on the hand-off netlist and SPEF, in one mode and corner

source [file join [file dirname [info script]] .. flow scripts kit_views.tcl]

set top $::env(CHECK_TOP)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set form $::env(CHECK_FORM)
set work $::env(CHECK_WORK)
set label "$top $mode $corner $form"
file mkdir $work

# netlist, libraries and parasitics as an integrator reads them
suppress_message STA 1212
read_kit_lefs $::env(KIT_DIR)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_kit_libs $::env(KIT_DIR) $corner $work
foreach lib $::env(CHECK_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $top
read_spef $::env(CHECK_SPEF)

# constraints, counting every warning that the SDC raises
# The project SDC is read as sign-off reads it, the standalone one as it stands.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::counted_sta_warn
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "$id $message"
  ::sta::counted_sta_warn $id $message
}
if {$form eq "project"} {
  set role [dict get {SS slow FF fast TT typical} $corner]
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::env($name) $value
    set ::$name $value
  }
  set ::clock_tree_built 1
  source $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(CHECK_SDC)
}
rename ::sta::sta_warn {}
rename ::sta::counted_sta_warn ::sta::sta_warn

# A set_load in the SDC reaches the timer only once the parasitics are read again.
read_spef $::env(CHECK_SPEF)

with_output_to_variable setup_text check_setup
set setup_lines [lsearch -all -inline -not -exact [split [string trim $setup_text] \n] {}]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 2 > $work/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 2 > $work/hold.rpt

# worst slack over all paths, from the inputs and to the outputs
proc worst {side args} {
  set slack ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set results [dict create \
  setup [worst max] hold [worst min] \
  input_setup [worst max -from [all_inputs -no_clocks]] input_hold [worst min -from [all_inputs -no_clocks]] \
  output_setup [worst max -to [all_outputs]] output_hold [worst min -to [all_outputs]]]
dict for {name value} $results {
  if {![string is double -strict $value]} {
    puts "handoff_timing: FAIL, $label has no $name paths"
    exit 1
  }
}
set failed 0
set summary [join [lmap {name value} $results {format "%s %.2f" $name $value}] ", "]
puts "handoff_timing: $label: [llength $sdc_warnings] SDC warnings, [llength $setup_lines] check_setup lines; $summary"
foreach warning $sdc_warnings {
  puts "handoff_timing:   SDC warning $warning"
}
foreach line $setup_lines {
  puts "handoff_timing:   check_setup: $line"
}
if {[llength $sdc_warnings] || [llength $setup_lines]} {
  set failed 1
}

set file [open $work/results.txt w]
puts $file $results
close $file

# the standalone SDC against the project run's results
if {$form eq "standalone"} {
  set tolerance $::env(CHECK_TOLERANCE)
  set file [open $::env(CHECK_AGAINST)]
  set project [read $file]
  close $file
  dict for {name value} $results {
    set difference [expr {$value - [dict get $project $name]}]
    if {abs($difference) > $tolerance} {
      puts [format "handoff_timing: FAIL, %s %s slack %.2f ps against %.2f with the project SDC" \
        $label $name $value [dict get $project $name]]
      set failed 1
    }
  }
}

if {$failed} {
  puts "handoff_timing: FAIL, $label"
  exit 1
}
puts "handoff_timing: PASS, $label"
exit 0
