# Flat setup and hold of the slice, top and partition copies together, in one mode and corner
# Run in sta. FLAT_LOAD_ONLY=1 stops after loading, for scripts that source this one.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "flat_timing: $name is not set"
    exit 1
  }
  return [string trim $::env($name)]
}
proc need_file {path} {
  if {![file readable $path]} {
    puts "flat_timing: no file $path"
    exit 1
  }
  return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top [setting FLAT_TOP]
set partition [setting FLAT_PARTITION]
set work [setting FLAT_WORK]
set kit [setting KIT_DIR]
file mkdir $work

# libraries of the corner
# Where the kit ships two releases of one library, the older is the one that the platform reads.
set libs {}
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    set found [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]]
    if {![llength $found]} {
      puts "flat_timing: the kit has no $family $vt library at $corner"
      exit 1
    }
    lappend libs [lindex $found 0]
  }
}

# The kit's ICG arcs carry a when condition that stops the clock in OpenSTA once SE is held at 1,
# which leaves every gated register untimed in shift mode, so a run-time copy without it is read.
# Sessions that run side by side write the same copy, so each writes its own and renames it.
set icg_when {when : "(ENA) + (!ENA * SE)";}
set read_libs {}
foreach lib $libs {
  if {[string match *_SEQ_* $lib]} {
    set copy $work/[file tail $lib]
    set in [open $lib]
    set out [open $copy.[pid] w]
    set dropped 0
    while {[gets $in line] >= 0} {
      if {[string trim $line] eq $icg_when} {
        incr dropped
        continue
      }
      puts $out $line
    }
    close $in
    close $out
    if {$dropped == 0} {
      puts "flat_timing: no ICG condition found in [file tail $lib]"
      exit 1
    }
    file rename -force $copy.[pid] $copy
    set lib $copy
  }
  lappend read_libs $lib
}
foreach lib [setting FLAT_MACRO_LIBS] {
  lappend read_libs [need_file $lib]
}
foreach lib $read_libs {
  read_liberty $lib
}

# netlists, partition first
foreach netlist [setting FLAT_NETLISTS] {
  read_verilog [need_file $netlist]
}
link_design $top
set copies [get_cells -quiet -filter "ref_name == $partition" *]
if {![llength $copies]} {
  puts "flat_timing: $top holds no copy of $partition"
  exit 1
}

# parasitics, each partition copy under its own path
read_spef [need_file [setting FLAT_TOP_SPEF]]
set partition_spef [need_file [setting FLAT_PARTITION_SPEF]]
set copy_names [lsort [lmap copy $copies {get_full_name $copy}]]
foreach copy $copy_names {
  read_spef -path $copy $partition_spef
}

# constraints of the mode, as sign-off reads them after the tree
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc [need_file [setting FLAT_SDC]]
set_propagated_clock [all_clocks]

if {[info exists ::env(FLAT_LOAD_ONLY)] && $::env(FLAT_LOAD_ONLY)} {
  return
}

set label "${mode}_${corner}"
puts "flat_timing: $top with [llength $copy_names] copies of $partition ([join $copy_names {, }]), $mode at $corner"

set reports $work/$label
file mkdir $reports
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

# parasitics on every net that has a load
# Tie cells and unused adder outputs drive nets without loads, which carry no wire and time the same.
set failed 0
set missing {}
set listing [open $reports/annotation.rpt]
while {[gets $listing line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend missing $name
    continue
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
close $listing
puts "FIGURE flat_unannotated_nets_${label} [llength $missing]"
if {[llength $missing]} {
  set failed 1
  puts "flat_timing: FAIL, [llength $missing] loaded nets have no parasitics, for example [lindex $missing 0];\
    list in $reports/annotation.rpt"
}

# slack
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/hold.rpt

foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    puts "flat_timing: no $check paths in $mode at $corner"
    set failed 1
    continue
  }
  set worst_ns [expr {$worst / 1000.0}]
  set total_ns [expr {$total / 1000.0}]
  puts [format "FIGURE flat_%s_wns_%s_ns %.4f" $check $label $worst_ns]
  puts [format "FIGURE flat_%s_tns_%s_ns %.4f" $check $label $total_ns]
  if {$worst < 0} {
    set failed 1
    set violators [llength [sta::find_timing_paths -path_delay $side -group_path_count 100000 -slack_max -0.0]]
    puts [format "flat_timing: FAIL, %s slack %.1f ps in %s at %s, %d failing endpoints, paths in %s" \
      $check $worst $mode $corner $violators $reports/$check.rpt]
  }
}

if {$failed} {
  exit 1
}
puts "flat_timing: PASS, $mode at $corner"
exit 0
