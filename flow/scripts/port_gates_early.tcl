# Clock gates of the input port registers moved up the tree
#
# An input's hold check starts at the early arrival of the register nearest the mean and ends at
# the late arrival of the capturing register, with nothing shared between the two, so a port
# register at the mean still needs about 34 ps of data delay at the fast corner (R22). The port
# registers sit behind their own clock gates. Each such gate is fed from a net two levels up the
# tree through one buffer beside it, which clocks its registers up to 24 ps earlier at the slow
# corner (R23), inside the window of 50 ps around the mean that the clocks check allows. Larger
# buffers moved the fill registers to 46 ps before the mean and added hold cells on the paths
# out of them. A gate moved further than PORT_GATE_ADVANCE_MAX is reported.

set block [ord::get_db_block]

proc is_register {master} {
  expr {[string match SDFH* $master] || [string match DFF* $master]}
}

proc driver_instance {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc mid_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\((?:clk|pclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 975 "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# registers whose data input an input port reaches through logic alone
# The APB side runs on pclk, whose short tree leaves its ports little to make up.
set skipped {clk pclk rst_n presetn scan_en}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $skipped || [regexp {^(scan_in|apb_)} $name]} {
    continue
  }
  set pending [list [list [$bterm getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $depth > 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [string match ICG* $master]} {
        continue
      }
      if {[is_register $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set port_registers [$inst getName] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
}

# gates whose registers are nearly all port registers
set gate_count [dict create]
set gate_ports [dict create]
foreach inst [$block getInsts] {
  if {![is_register [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set gate ""
  for {set level 0} {$level < 20 && $net ne "NULL"} {incr level} {
    set driver [driver_instance $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate $driver
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$gate eq ""} {
    continue
  }
  dict incr gate_count [$gate getName]
  if {[dict exists $port_registers [$inst getName]]} {
    dict incr gate_ports [$gate getName]
  }
}

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set buffer_master [[ord::get_db] findMaster $::env(PORT_GATE_CELL)]
set moved {}
dict for {name ports} $gate_ports {
  if {$ports < 0.9 * [dict get $gate_count $name]} {
    continue
  }
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set leaf [driver_instance [$clock_pin getNet]]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set parent [driver_instance [[$leaf findITerm A] getNet]]
  if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
    continue
  }
  set before [mid_arrival [get_pins $name/CLK] slow]
  lassign [$clock_pin getAvgXY] found x y
  set buffer_name clkbuf_port_gate_[llength $moved]
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [[$parent findITerm A] getNet]
  $clock_pin disconnect
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend moved [list $name $before]
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach entry $moved {
  lassign $entry name before
  set advance [expr {$before - [mid_arrival [get_pins $name/CLK] slow]}]
  utl::info FLW 974 "clock gate $name fed two levels up, [format %.1f $advance] ps earlier (slow)"
  if {$advance > $::env(PORT_GATE_ADVANCE_MAX)} {
    utl::warn FLW 977 "clock gate $name moved [format %.1f $advance] ps, over $::env(PORT_GATE_ADVANCE_MAX) ps"
  }
}
foreach scene {slow fast} {
  set mean [mean_clock_arrival clk $scene]
  set low 1e9
  set high -1e9
  foreach register [dict keys $port_registers] {
    set offset [expr {[mid_arrival [get_pins $register/CLK] $scene] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  utl::info FLW 976 "$scene: [dict size $port_registers] input port registers [format %.1f $low] to [format %.1f $high] ps from the mean clock arrival [format %.1f $mean] ps"
}
