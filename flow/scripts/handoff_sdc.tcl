# Standalone constraints of one level, mode and corner: the project SDC is run in the timer on the
# routed layout and written back with every port delay as a number

source [file join [file dirname [info script]] kit_views.tcl]

set top $::env(HANDOFF_TOP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set project_sdc $::env(HANDOFF_SDC)
set def $::env(HANDOFF_DEF)
set spef $::env(HANDOFF_SPEF)
set root $::env(PROJECT_ROOT)

# layout and libraries of the corner
suppress_message STA 1212
read_kit_lefs $::env(KIT_DIR)
read_kit_libs $::env(KIT_DIR) $corner $::env(HANDOFF_WORK)
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $def
read_spef $spef

# sign-off's variables, so that the SDC takes its sign-off form
set role [dict get {SS slow FF fast TT typical} $corner]
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::env($name) $value
  set ::$name $value
}
set ::clock_tree_built 1

namespace eval handoff {
  variable emitted {}
  variable references {}
  variable bus_bits {}
  variable input_names [lsort [lmap port [all_inputs] {get_full_name $port}]]
  variable output_names [lsort [lmap port [all_outputs] {get_full_name $port}]]
  foreach port [get_ports *] {
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
      dict lappend bus_bits $base [get_full_name $port]
    }
  }
}

# name lists, wrapped inside their braces
proc handoff::braced {names} {
  set lines {}
  set line ""
  foreach name [lsort -dictionary $names] {
    if {$line ne "" && [string length $line] + [string length $name] > 90} {
      lappend lines $line
      set line ""
    }
    append line [expr {$line eq "" ? "" : " "}] $name
  }
  lappend lines $line
  if {[llength $lines] == 1} {
    return "{$line}"
  }
  return "{\n    [join $lines "\n    "]\n  }"
}

# ports, whole buses as name[*], checked against the design
proc handoff::ports_text {ports} {
  variable bus_bits
  variable input_names
  variable output_names
  set names [lsort -unique [lmap port $ports {get_full_name $port}]]
  if {$names eq $input_names} {
    return {[all_inputs]}
  }
  if {$names eq $output_names} {
    return {[all_outputs]}
  }
  set patterns {}
  set taken {}
  foreach name $names {
    if {![regexp {^(.*)\[\d+\]$} $name -> base]} {
      lappend patterns $name
    } elseif {[dict exists $taken $base]} {
      continue
    } elseif {![llength [missing_from [dict get $bus_bits $base] $names]]} {
      dict set taken $base 1
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns $name
    }
  }
  set found [lsort -unique [lmap port [get_ports $patterns] {get_full_name $port}]]
  if {$found ne $names} {
    error "the patterns $patterns find [llength $found] ports, not the [llength $names] given"
  }
  return "\[get_ports [braced $patterns]\]"
}

# names of the first list that the second, sorted, lacks
proc handoff::missing_from {wanted have} {
  set missing {}
  foreach name $wanted {
    if {[lsearch -exact -sorted $have $name] < 0} {
      lappend missing $name
    }
  }
  return $missing
}

# one word of a command, object lists back to the commands that find them
proc handoff::word {word} {
  if {$word eq ""} {
    return -code error "empty object list"
  }
  set kinds {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> kind]} {
      return [list $word]
    }
    dict lappend kinds $kind $item
  }
  set parts {}
  dict for {kind objects} $kinds {
    switch $kind {
      Port { lappend parts [ports_text $objects] }
      Pin { lappend parts "\[get_pins [braced [lsort -unique [lmap object $objects {get_full_name $object}]]]\]" }
      Clock { lappend parts "\[get_clocks [braced [lsort -unique [lmap object $objects {get_name $object}]]]\]" }
      LibertyCell { lappend parts "\[get_lib_cells [braced [lsort -unique [lmap object $objects {string cat */ [get_name $object]}]]]\]" }
      Instance { lappend parts "\[get_cells [braced [lsort -unique [lmap object $objects {get_full_name $object}]]]\]" }
      Net { lappend parts "\[get_nets [braced [lsort -unique [lmap object $objects {get_full_name $object}]]]\]" }
      default { error "no way to name a $kind" }
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts " "]\]"
}

proc handoff::text {command words} {
  set out $command
  foreach word $words {
    append out " " [word $word]
  }
  return $out
}

# Port delays against a reference pin are kept until the end, when the pin's arrival is read.
proc handoff::record {command arguments} {
  variable emitted
  variable references
  if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $arguments} {
    set keep {}
    set sides {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set item [lindex $arguments $index]
      switch -- $item {
        -reference_pin {
          incr index
          set pin [lindex $arguments $index]
          if {![string match *_p_Pin $pin]} {
            set pin [get_pins $pin]
          }
        }
        -clock {
          incr index
          set clock [lindex $arguments $index]
          if {[string match *_p_Clock $clock]} {
            set clock [get_name $clock]
          }
          lappend keep -clock $clock
        }
        -max - -min {
          lappend sides [string range $item 1 end]
        }
        -rise - -fall - -add_delay {
          lappend keep $item
        }
        default {
          if {[string match -* $item]} {
            error "$command $item with a reference pin is not written out"
          }
          lappend positional $item
        }
      }
    }
    lassign $positional delay objects
    if {![llength $sides]} {
      set sides {max min}
    }
    dict set references $clock [get_full_name $pin] $pin
    foreach side $sides {
      lappend emitted [list delay $command $side $delay $pin $keep [word $objects]]
    }
    return
  }
  lappend emitted [list text [text $command $arguments]]
}

# SDC commands, each written out as it is run
foreach command {
  create_clock create_generated_clock set_clock_latency set_clock_uncertainty set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_clock_gating_check
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  group_path set_data_check set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_disable_timing set_timing_derate set_driving_cell set_drive set_input_transition set_load
  set_fanout_load set_port_fanout_number set_max_transition set_max_capacitance set_max_fanout
  set_min_pulse_width set_max_time_borrow set_ideal_network set_ideal_latency set_ideal_transition
  set_operating_conditions set_wire_load_model set_wire_load_mode set_resistance set_max_area
} {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [format {
    handoff::record %1$s $args
    tailcall ::handoff::real_%1$s {*}$args
  } $command]
}

# the project SDC, command by command
# A comment block is kept when a command below it writes something before the next blank line.
set file [open $project_sdc]
set lines [split [read $file] \n]
close $file
set body {}
set pending {}
set command ""
foreach line $lines {
  set trimmed [string trim $line]
  if {$command eq "" && $trimmed eq ""} {
    set pending {}
    lappend body blank
    continue
  }
  if {$command eq "" && [string index $trimmed 0] eq "#"} {
    lappend pending [list text $line]
    continue
  }
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set handoff::emitted {}
  if {[catch {uplevel #0 $command} message]} {
    puts "handoff_sdc: FAIL, [string trim $command]: $message"
    exit 1
  }
  set command ""
  if {[llength $handoff::emitted]} {
    lappend body {*}$pending {*}$handoff::emitted
    set pending {}
  }
}
::handoff::real_set_propagated_clock [all_clocks]

# latencies of the reference registers, as the timer now holds them
proc arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

set latencies {}
dict for {clock pins} $handoff::references {
  set mean [mean_clock_arrival $clock]
  dict for {name pin} $pins {
    lappend latencies [format "# %s latency: early %.1f, late %.1f at %s, the register nearest the mean arrival (%.1f)" \
      $clock [arrival $pin min] [arrival $pin max] $name $mean]
    puts "handoff_sdc: $mode $corner $clock latency early [format %.1f [arrival $pin min]] late [format %.1f [arrival $pin max]] at $name, mean [format %.1f $mean]"
  }
}
if {![llength $latencies]} {
  puts "handoff_sdc: FAIL, no port delay counts from a register"
  exit 1
}

# output
set relative [string map [list $root/ {}] $def]
set lines [list \
  "# $top, $mode mode at $corner (ps, fF), standalone: no sourced file, no environment variable" \
  "# Written by $::env(HANDOFF_STAGE) at $::env(HANDOFF_COMMIT) from $relative and its SPEF" \
  "# Port delays count from the clock edge at the port. Each one holds the latency of the register" \
  "# named below, late for -max and early for -min, as the project SDC takes it from this layout." \
  {*}$latencies]
if {$mode eq "shift"} {
  lappend lines \
    "# In shift mode OpenSTA stops the clock at the ICG cells, whose arcs hold a when condition on SE." \
    "# Read the kit's sequential libraries without that condition, or the gated registers go untimed."
}
lappend lines ""
set blank 1
foreach item $body {
  switch [lindex $item 0] {
    blank {
      if {!$blank} {
        lappend lines ""
        set blank 1
      }
    }
    text {
      lappend lines [lindex $item 1]
      set blank 0
    }
    delay {
      lassign $item kind command side delay pin keep objects
      set latency [arrival $pin $side]
      set value [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
      lappend lines [format "%s %s -%s %.1f %s" $command $keep $side $value $objects]
      set blank 0
    }
  }
}
if {!$blank} {
  lappend lines ""
}
lappend lines \
  "# propagated clocks, whose latency the port delays above already hold" \
  "set_propagated_clock \[all_clocks\]"

set out [open $::env(HANDOFF_OUT) w]
puts $out [join $lines \n]
close $out
puts "handoff_sdc: wrote $::env(HANDOFF_OUT)"
exit 0
