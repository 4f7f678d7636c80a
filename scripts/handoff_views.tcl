# A level's LEF and Liberty read back against the ports of its netlist and the pins of its GDS
# CHECK_PINS holds the GDS pins as handoff_pins.py lists them: name, layer and box in um.

source [file join [file dirname [info script]] .. flow scripts kit_views.tcl]

set top $::env(CHECK_TOP)
set failed 0

proc fault {text} {
  global failed
  puts "handoff_views: $text"
  set failed 1
}

# names that either list lacks, five at most shown
proc compare {what first first_name second second_name} {
  foreach {from from_name to to_name} [list $first $first_name $second $second_name $second $second_name $first $first_name] {
    set missing {}
    foreach name [dict keys $from] {
      if {![dict exists $to $name]} {
        lappend missing $name
      }
    }
    if {[llength $missing]} {
      fault "$what: [llength $missing] of the $from_name are not in the $to_name, such as [lrange $missing 0 4]"
    }
  }
}

# Liberty of each corner in a corner of its own
set corners {}
foreach lib $::env(CHECK_LIBS) {
  if {![regexp {_(slow|fast|typical)\.lib$} $lib -> corner]} {
    error "no corner in the name $lib"
  }
  dict set corners $corner $lib
}
define_corners {*}[dict keys $corners]

# netlist ports
read_kit_lefs $::env(KIT_DIR)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $top
set netlist {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set netlist [$bterm getName] [string tolower [$bterm getIoType]]
  }
}

# LEF pins with their shapes
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "handoff_views: FAIL, $::env(CHECK_LEF) holds no macro $top"
  exit 1
}
set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lef_signals {}
set lef_supplies {}
set lef_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies $name 1
    continue
  }
  dict set lef_signals $name [string tolower [$mterm getIoType]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict lappend lef_shapes $name [list [$layer getName] \
          [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
          [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
      }
    }
  }
}
set bounds [list [expr {[$master getWidth] / double($scale)}] [expr {[$master getHeight] / double($scale)}]]

# Liberty pins, bus members one by one
set lib_pins {}
set lib_supplies {}
dict for {corner lib} $corners {
  read_liberty -corner $corner $lib
}
set libraries [sta::liberty_library_iterator]
set index 0
set corner_names [dict keys $corners]
while {[$libraries has_next]} {
  set library [$libraries next]
  set cell [$library find_liberty_cell $top]
  if {$cell eq "NULL"} {
    continue
  }
  set corner [lindex $corner_names $index]
  incr index
  set pins {}
  set supplies {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [get_name $member] [sta::liberty_port_direction $member]
      }
      $members finish
    } elseif {[sta::liberty_port_direction $port] in {power ground}} {
      dict set supplies [get_name $port] 1
    } else {
      dict set pins [get_name $port] [sta::liberty_port_direction $port]
    }
  }
  $ports finish
  dict set lib_pins $corner $pins
  dict set lib_supplies $corner $supplies
}
$libraries finish
if {[dict size $lib_pins] != [dict size $corners]} {
  fault "FAIL, [dict size $lib_pins] of the [dict size $corners] Liberty files hold a cell $top"
}

# GDS pins
set gds_signals {}
set gds_supplies {}
set file [open $::env(CHECK_PINS)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name layer x1 y1 x2 y2
  if {[dict exists $lef_supplies $name]} {
    dict set gds_supplies $name 1
  } else {
    dict lappend gds_signals $name [list $layer $x1 $y1 $x2 $y2]
  }
}
close $file

# names
compare "signal pins" $netlist "netlist ports" $lef_signals "LEF pins"
compare "signal pins" $lef_signals "LEF pins" $gds_signals "GDS pins"
compare "supply pins" $lef_supplies "LEF supply pins" $gds_supplies "GDS supply labels"
dict for {corner pins} $lib_pins {
  compare "signal pins" $lef_signals "LEF pins" $pins "$corner Liberty pins"
  compare "supply pins" $lef_supplies "LEF supply pins" [dict get $lib_supplies $corner] "$corner Liberty supply pins"
}

# directions
set turned 0
dict for {name direction} $lef_signals {
  set others [list [expr {[dict exists $netlist $name] ? [dict get $netlist $name] : $direction}]]
  dict for {corner pins} $lib_pins {
    if {[dict exists $pins $name]} {
      lappend others [dict get $pins $name]
    }
  }
  foreach other $others {
    if {$other ne $direction} {
      incr turned
      if {$turned <= 5} {
        fault "$name is $direction in the LEF and $other elsewhere"
      }
    }
  }
}

# Every GDS pin shape must be one of the LEF's, on the same layer.
set moved 0
set layers {}
dict for {name shapes} $gds_signals {
  if {![dict exists $lef_shapes $name]} {
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    dict incr layers $layer
    set matched 0
    foreach lef_shape [dict get $lef_shapes $name] {
      lassign $lef_shape lef_layer lx1 ly1 lx2 ly2
      if {$lef_layer eq $layer && abs($lx1 - $x1) < 0.002 && abs($ly1 - $y1) < 0.002 &&
          abs($lx2 - $x2) < 0.002 && abs($ly2 - $y2) < 0.002} {
        set matched 1
      }
    }
    if {!$matched} {
      incr moved
      if {$moved <= 5} {
        fault "$name lies on $layer at {$x1 $y1 $x2 $y2} in the GDS, which no LEF shape matches"
      }
    }
  }
}

set layer_text [join [lmap {layer count} $layers {string cat "$count on $layer"}] ", "]
puts "handoff_views: $top [format %.3f [lindex $bounds 0]] x [format %.3f [lindex $bounds 1]] um;\
  [dict size $netlist] netlist ports, [dict size $lef_signals] LEF signal pins and [dict size $lef_supplies] supply pins,\
  [join [lmap {corner pins} $lib_pins {string cat "[dict size $pins] $corner"}] ", "] Liberty pins,\
  [dict size $gds_signals] GDS signal pins ($layer_text)"
if {$failed} {
  puts "handoff_views: FAIL, $top"
  exit 1
}
puts "handoff_views: PASS, $top: names, directions, layers and pin shapes agree"
exit 0
