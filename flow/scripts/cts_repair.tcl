# Macro clock pins on buffers of their own
# An SRAM clock pin loads as much as 25 register pins, too much to hang on a leaf. Its buffer,
# a copy of the nearest leaf buffer on the same input net, keeps it level with the registers.

set block [ord::get_db_block]

# nets of the tree, from the root through buffers and inverters, not through clock gates
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set index 0
foreach entry $::macro_clock_pins {
  lassign $entry pin root_name
  set macro [[$pin getInst] getName]
  lassign [$pin getAvgXY] found x y
  set nearest NULL
  set nearest_distance 1e30
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest [$driver getInst]
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 963 "no leaf buffer of $root_name for $macro"
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 964 "$macro on clkbuf_macro_$index, beside [$nearest getName]"
  incr index
}
global_connect
detailed_placement

# constraints again, now against the tree's mean arrival
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup with LVT, SLVT only for the ends still short, then hold
repair_timing_helper -setup
if {[sta::worst_slack -max] < 0} {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  repair_timing -setup -repair_tns 100 -sequence vt_swap
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  repair_timing -recover_power 100
}

# Hold with the LVT delay cells too, which the platform bars: each stands for two to four
# buffers on the input ports, whose paths start at the mean clock arrival with no delay.
# Where CTS_HOLD_REPAIR is 0, hold waits for global routing, whose estimates come nearer to
# sign-off's.
if {![info exists ::env(CTS_HOLD_REPAIR)] || $::env(CTS_HOLD_REPAIR)} {
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
  repair_timing_helper -hold -max_buffer_percent 40
  set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
}
detailed_placement
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
