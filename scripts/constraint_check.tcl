# Constraint check of the slice, flat, in one mode and corner: setup of the timer, port registers
# against the mean clock arrival, and the exceptions' comments
# Run in sta with the settings of flat_timing.tcl, and CONSTRAINT_SDCS naming the mode's SDC files.

set ::env(FLAT_LOAD_ONLY) 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set failed 0
proc miss {text} {
  global failed
  set failed 1
  puts "constraint_check: FAIL, $text"
}
set label "$::env(FLAT_MODE) at $::env(FLAT_CORNER)"
set port_share 0.05
if {[info exists ::env(CONSTRAINT_PORT_SHARE)] && $::env(CONSTRAINT_PORT_SHARE) ne ""} {
  set port_share $::env(CONSTRAINT_PORT_SHARE)
}

# timer setup
# Every line that check_setup prints names a fault: an unconstrained endpoint, an unclocked
# register, a register on two clocks, a combinational loop or a generated clock without a source.
with_output_to_variable setup_faults {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set setup_lines [lsearch -all -inline -not -regexp [split $setup_faults "\n"] {^\s*$}]
puts "FIGURE constraint_setup_lines_$::env(FLAT_MODE)_$::env(FLAT_CORNER) [llength $setup_lines]"
if {[llength $setup_lines]} {
  foreach line [lrange $setup_lines 0 9] {
    puts "  $line"
  }
  miss "check_setup reports [llength $setup_lines] lines in $label"
}

# registers on port paths
# A port budget counts from the clock's mean arrival at its flops, so each register that a port
# reaches through logic alone must be clocked near that mean.
proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}
proc flop_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      dict set sinks [get_full_name $pin] $time
    }
  }
  return $sinks
}

set clock_port_names {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_port_names [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[lsearch -exact $clock_port_names $name] >= 0} {
    continue
  }
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value eq "0" || $value eq "1"} {
    continue
  }
  lappend data_inputs $port
}
set port_registers {}
if {[llength $data_inputs]} {
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs timing] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    set clock_pin [clock_pin_of $pin]
    if {$clock_pin ne ""} {
      dict set port_registers [get_full_name $clock_pin] 1
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs timing] {
  if {![llength [get_ports -quiet [get_full_name $pin]]] && [get_property $pin is_register_clock]} {
    dict set port_registers [get_full_name $pin] 1
  }
}
puts "constraint_check: [llength $data_inputs] data inputs and [llength [all_outputs]] outputs reach [dict size $port_registers] registers, $label"
if {![dict size $port_registers]} {
  miss "no register on a port path in $label"
}

foreach clock [get_clocks *] {
  set clock_name [get_full_name $clock]
  set sinks [flop_sinks $clock]
  if {![dict size $sinks]} {
    continue
  }
  set times [dict values $sinks]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set limit [expr {$port_share * [get_property $clock period]}]
  set worst_pin ""
  set worst 0.0
  set over 0
  set counted 0
  foreach pin [dict keys $port_registers] {
    if {![dict exists $sinks $pin]} {
      continue
    }
    incr counted
    set offset [expr {abs([dict get $sinks $pin] - $mean)}]
    if {$offset > $limit} {
      incr over
    }
    if {$offset > $worst} {
      set worst $offset
      set worst_pin $pin
    }
  }
  if {!$counted} {
    continue
  }
  puts [format "  %s: mean %.1f ps over %d flops, %d port registers, farthest %s at %.1f ps from the mean, limit %.1f ps" \
    $clock_name $mean [dict size $sinks] $counted $worst_pin $worst $limit]
  puts [format "FIGURE constraint_port_offset_%s_%s_%s_ps %.1f" $clock_name $::env(FLAT_MODE) $::env(FLAT_CORNER) $worst]
  if {$over} {
    miss [format "%d port registers of %s lie more than %.1f ps from its mean arrival in %s, the farthest %s at %.1f ps" \
      $over $clock_name $limit $label $worst_pin $worst]
  }
}

# exceptions and their comments
# Each exception stands in a paragraph of the SDC that opens with a comment, and none covers every
# path: a false or multicycle path names at least a -from, -to or -through.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
  set_disable_timing set_clock_groups create_generated_clock}
set exceptions 0
foreach sdc [setting CONSTRAINT_SDCS] {
  set in [open [need_file $sdc]]
  set number 0
  set commented 0
  set fresh 1
  while {[gets $in line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq ""} {
      set fresh 1
      set commented 0
      continue
    }
    if {[string index $text 0] eq "#"} {
      if {$fresh} {
        set commented 1
      }
      set fresh 0
      continue
    }
    set fresh 0
    set command [lindex [split $text] 0]
    if {[lsearch -exact $exception_commands $command] < 0} {
      continue
    }
    incr exceptions
    set where "[file tail $sdc]:$number"
    if {!$commented} {
      miss "$where: $command without a comment above it"
    }
    if {$command in {set_false_path set_multicycle_path} && ![regexp -- {-(from|to|through)\M} $text]} {
      miss "$where: $command covers every path"
    }
  }
  close $in
}
puts "FIGURE constraint_exceptions_$::env(FLAT_MODE) $exceptions"

if {$failed} {
  exit 1
}
puts "constraint_check: PASS, $label"
exit 0
