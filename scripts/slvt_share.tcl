# Share of SLVT standard cells in one level (DEF, ODB or netlist), against the 28% target.
# Run in openroad with SLVT_INPUT set; SLVT_TOP names the top of a netlist, and SLVT_LEFS adds
# the LEFs of hardened partitions. KIT_DIR defaults to the platform.

set input $::env(SLVT_INPUT)
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 28.0}]
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
  set kit $::env(KIT_DIR)
} else {
  set kit $::env(FLOW_HOME)/platforms/asap7
}
if {![file exists $input]} {
  puts "slvt_share: no input $input"
  exit 1
}

# design
suppress_message ORD 2011
if {[string match *.odb $input]} {
  read_db $input
} else {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [glob -nocomplain $kit/lef/fakeram*.lef] {
    read_lef $lef
  }
  if {[info exists ::env(SLVT_LEFS)]} {
    foreach lef [split [string trim $::env(SLVT_LEFS)]] {
      read_lef $lef
    }
  }
  if {[string match *.def $input]} {
    read_def $input
  } else {
    read_verilog $input
    link_design $::env(SLVT_TOP)
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "slvt_share: no design in $input"
  exit 1
}

# count by flavour
set counts [dict create SL 0 L 0 R 0]
set excluded [dict create fill 0 tap 0 decap 0 macro 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "BLOCK"} {
    dict incr excluded macro
  } elseif {[string match TAPCELL* $name]} {
    dict incr excluded tap
  } elseif {[string match DECAP* $name]} {
    dict incr excluded decap
  } elseif {[string match FILL* $name]} {
    dict incr excluded fill
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}

if {[llength $unknown] > 0} {
  puts "slvt_share: [llength $unknown] cells of no known flavour, for example [lindex [lsort -unique $unknown] 0]"
  exit 1
}
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
  puts "slvt_share: no standard cells in $input"
  exit 1
}

# report
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts "slvt_share: [$block getName] from $input"
puts [format "  %-8s %8s" flavour cells]
foreach flavour {SL L R} {
  puts [format "  %-8s %8d" $flavour [dict get $counts $flavour]]
}
puts [format "  %-8s %8d" total $total]
puts "  not counted: [dict get $excluded fill] fill, [dict get $excluded tap] tap,\
  [dict get $excluded decap] decap, [dict get $excluded macro] macros"
puts [format "FIGURE slvt_share_pct %.2f" $share]

if {$share > $limit_pct} {
  puts [format "slvt_share: FAIL, %.2f%% SLVT is above %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "slvt_share: PASS, %.2f%% SLVT, at most %.0f%%" $share $limit_pct]
exit 0
