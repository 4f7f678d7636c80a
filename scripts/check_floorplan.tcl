# Placed design held to the floorplan and scan targets; any fault ends the run with exit status 1

set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set kit $::env(KIT_DIR)

# the flow's settings, as config.mk exports them
set settings {}
set config [open $config_file]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name {default ""}} {
  global settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  if {$default eq ""} {
    error "the configuration sets no $name"
  }
  return $default
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $kit/lef/fakeram*.lef] {
  read_lef $lef
}
foreach lef [split [string trim [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]]] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set partition [expr {$design eq "ropc_bank"}]
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAULT: $text"
}
proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization: standard cells with taps, without fill and decap, over the core less the macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization: %.1f%% (%.0f um2 of cells in %.0f um2)" $utilization $cell_area [expr {$core_area - $macro_area}]]
if {$partition} {
  set target 54.0
  if {abs($utilization - $target) > 4.0} {
    fault [format "utilization %.1f%% is more than 4 points from the target of %.0f%%" $utilization $target]
  }
}

# keep-outs: no cell inside a macro's halo
set halo_x [expr {round([setting MACRO_ROWS_HALO_X 2] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y 2] * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
  if {$intruders} {
    fault "$intruders cells lie in the keep-out of [$macro getName]"
  }
}

# pin sides
proc pin_side {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
  }
  return none
}
if {$partition} {
  set side_rules {
    {^(req_|ret_|ctl_|scan_)|^clk$|^rst_n$} west
    {^(miss_|fill_|evict_)} east
  }
} else {
  set side_rules {
    {^blend[0-3]_} west
    {^(l2w_|l2r_|l2d_)} east
    {^(apb_|scan_)|^pclk$|^presetn$|^rst_n$} south
    {^clk$} southwest
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {pattern side} $side_rules {
    if {[regexp $pattern $name]} {
      set want $side
      break
    }
  }
  set side [pin_side $bterm]
  if {$want eq ""} {
    fault "pin $name has no side in the floorplan"
  } elseif {$want eq "southwest"} {
    # within a tenth of the outline of the southwest corner
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$side ni {west south} || [$box xMin] - [$die xMin] > [$die dx] / 10
        || [$box yMin] - [$die yMin] > [$die dy] / 10} {
      fault "pin $name is not at the southwest corner"
    }
  } elseif {$side ne $want} {
    fault "pin $name is on the $side side, not $want"
  }
}

# macros: orientation and place
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fault "macro $name is not fixed"
  }
  if {$partition} {
    # west column mirrored, pins facing east; east column facing west
    set want [expr {[$box xMin] < $core_middle ? "MY" : "R0"}]
    if {$orient ne $want} {
      fault "SRAM $name stands $orient, not $want"
    }
    if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
      fault "SRAM $name is flush with neither the north nor the south core edge"
    }
  } elseif {$orient ne "R0"} {
    fault "macro $name ($master) stands $orient, not R0"
  }
}

# scan chains, traced from each scan input through buffers and inverters
set chain_limit [setting SCAN_CHAIN_MAX 500]
proc next_flop {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master] && [$inst getName] ni $seen} {
        lappend seen [$inst getName]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set length 0
  set flop [next_flop [$bterm getNet]]
  while {$flop ne ""} {
    incr length
    if {$length > $scan_flops} {
      fault "chain from [$bterm getName] loops"
      break
    }
    set out [[$flop findITerm QN] getNet]
    set flop [expr {$out eq "NULL" ? "" : [next_flop $out]}]
  }
  puts "chain [$bterm getName]: $length flops"
  if {$length > $chain_limit} {
    fault "chain from [$bterm getName] holds $length flops, over $chain_limit"
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  fault "$chained of $scan_flops scan flops lie on chains"
}

# routing layers: signal pins no higher than the top routing layer, supply pins on their own layer
set top_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
set supply_layer [expr {$partition ? "M6" : "M9"}]
if {$partition && [setting MAX_ROUTING_LAYER] ne "M6"} {
  fault "the partition routes up to [setting MAX_ROUTING_LAYER], not M6"
}
if {!$partition && [setting MAX_ROUTING_LAYER] ne "M7"} {
  fault "the top routes up to [setting MAX_ROUTING_LAYER], not M7"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_layer} {
          fault "supply pin [$bterm getName] on [$layer getName], not $supply_layer"
          break
        }
      } elseif {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fault "pin [$bterm getName] on [$layer getName], above [$top_layer getName]"
        break
      }
    }
  }
}

if {[llength $faults]} {
  puts "check_floorplan: $design fails [llength $faults] checks"
  exit 1
}
puts "check_floorplan: $design meets the floorplan and scan targets"
