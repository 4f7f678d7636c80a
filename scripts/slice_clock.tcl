# Core clock insertion delay and skew across the slice, flat, against the slice and partition budgets
# Run in sta with the settings of flat_timing.tcl, in the functional mode at SS.

set ::env(FLAT_LOAD_ONLY) 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set clock_name [limit SLICE_CLOCK clk]
set clock_pin [limit SLICE_CLOCK_PIN clk]
set max_insertion [limit SLICE_MAX_INSERTION_PS 595]
set max_skew [limit SLICE_MAX_SKEW_PS 100]
set max_pin [limit SLICE_MAX_PIN_PS 280]
set max_partition [limit SLICE_MAX_PARTITION_PS 250]
set macro_pattern [limit SLICE_MACRO_PATTERN fakeram*]

# flop clock pins and their late rising arrival
# Every sink is read on the late side of the derate, so the spread is the tree's own and not the
# derate's. Macros and clock gates are no sinks of the tree.
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
  puts "slice_clock: no clock $clock_name"
  exit 1
}
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match $macro_pattern $cell] || [string match ICG* $cell]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set arrivals [get_full_name $pin] $late
}
if {![dict size $arrivals]} {
  puts "slice_clock: no flop is clocked by $clock_name"
  exit 1
}

proc spread {pins} {
  set times [lsort -real [dict values $pins]]
  return [list [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
proc worst {pins} {
  set latest ""
  dict for {pin time} $pins {
    if {$latest eq "" || $time > [dict get $pins $latest]} {
      set latest $pin
    }
  }
  return $latest
}

set failed 0
proc miss {text} {
  global failed
  set failed 1
  puts "slice_clock: FAIL, $text"
}

# whole slice
lassign [spread $arrivals] earliest latest mean
set skew [expr {$latest - $earliest}]
puts "slice_clock: $clock_name at [get_full_name [get_ports $clock_name]] to [dict size $arrivals] flops, $::env(FLAT_CORNER)"
puts [format "  earliest %.1f ps, latest %.1f ps at %s, mean %.1f ps" $earliest $latest [worst $arrivals] $mean]
puts [format "FIGURE slice_insertion_ps %.1f" $latest]
puts [format "FIGURE slice_skew_ps %.1f" $skew]
if {[llength $unclocked]} {
  miss "[llength $unclocked] flops get no arrival of $clock_name, for example [lindex $unclocked 0]"
}
if {$latest > $max_insertion} {
  miss [format "insertion delay %.1f ps is above %s ps" $latest $max_insertion]
}
if {$skew > $max_skew} {
  miss [format "skew %.1f ps is above %s ps" $skew $max_skew]
}

# top flops alone
set copies [lsort [lmap copy [get_cells -filter "ref_name == $::env(FLAT_PARTITION)" *] {get_full_name $copy}]]
set top_arrivals [dict filter $arrivals script {pin time} {
  expr {[lsearch -exact $copies [lindex [split $pin /] 0]] < 0}
}]
if {[dict size $top_arrivals]} {
  lassign [spread $top_arrivals] top_earliest top_latest
  puts [format "  top: %d flops, %.1f to %.1f ps" [dict size $top_arrivals] $top_earliest $top_latest]
  puts [format "FIGURE slice_top_insertion_ps %.1f" $top_latest]
}

# each partition copy: arrival at its clock pin, then its own latency behind it
# The pin has no timing node of its own in a flat netlist, so its arrival is read at the cells
# that the partition's clock port drives, which adds only the short wire from the pin.
foreach copy $copies {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $copy/$clock_pin]]
  set pin_arrival ""
  foreach load $loads {
    if {[get_property $load direction] ne "input"} {
      continue
    }
    set time [get_property $load arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6 && ($pin_arrival eq "" || $time > $pin_arrival)} {
      set pin_arrival $time
    }
  }
  if {$pin_arrival eq ""} {
    miss "no arrival at $copy/$clock_pin"
    continue
  }
  set inside [dict filter $arrivals key $copy/*]
  if {![dict size $inside]} {
    miss "$copy holds no flop on $clock_name"
    continue
  }
  lassign [spread $inside] part_earliest part_latest
  set internal [expr {$part_latest - $pin_arrival}]
  puts [format "  %s: pin %.1f ps, flops %.1f to %.1f ps, %.1f ps behind the pin, internal skew %.1f ps" \
    $copy $pin_arrival $part_earliest $part_latest $internal [expr {$part_latest - $part_earliest}]]
  puts [format "FIGURE slice_pin_arrival_%s_ps %.1f" $copy $pin_arrival]
  puts [format "FIGURE slice_partition_latency_%s_ps %.1f" $copy $internal]
  if {$pin_arrival > $max_pin} {
    miss [format "%s/%s is reached at %.1f ps, above %s ps" $copy $clock_pin $pin_arrival $max_pin]
  }
  if {$internal > $max_partition} {
    miss [format "%s takes %.1f ps behind its pin, above %s ps" $copy $internal $max_partition]
  }
}

if {$failed} {
  exit 1
}
puts "slice_clock: PASS"
exit 0
