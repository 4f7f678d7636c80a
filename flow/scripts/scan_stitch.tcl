# Scan chains stitched by location after the first global placement
# SCAN_CHAINS maps each clock port to its scan_in bits, as in "clk:32-46 pclk:47", so that every
# chain keeps to one clock. The flops of a clock are cut into bands of equal count from south to
# north; each band is walked east along its lower half and back west along its upper half, so
# that both ends of a chain lie near the west edge.

set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_MAX)

# clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_source [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
  }
}

set chains_of {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock range
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  dict set chains_of $clock [list $first $last]
}
foreach clock [dict keys $flops] {
  if {![dict exists $chains_of $clock]} {
    utl::error FLW 921 "[llength [dict get $flops $clock]] scan flops on clock '$clock' have no chain"
  }
}

dict for {clock range} $chains_of {
  lassign $range first last
  set chains [expr {$last - $first + 1}]
  set members [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
  set count [llength $members]
  set per_chain [expr {($count + $chains - 1) / $chains}]
  # Chains over the limit are still stitched, so that placement goes on; the floorplan check fails them.
  if {$per_chain > $chain_limit} {
    utl::warn FLW 922 "$count scan flops on $clock need chains of $per_chain, over the limit of $chain_limit"
  }

  set by_height [lsort -integer -index 2 [lsort -integer -index 1 $members]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order [concat $lower $upper]

    # A chain must not end on the first stage of a synchronizer, whose output may feed only the
    # second stage. The nearest flop before the end that is no first stage moves to the end, since
    # first stages often lie side by side (the pclk chain once ended on two).
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match *stage1* [[lindex $order $last 0] getName]]} {
        break
      }
    }
    if {$last < 0} {
      utl::error FLW 925 "chain $chain on $clock holds only first stages of synchronizers"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set bit [expr {$first + $chain}]
    set input [$block findBTerm scan_in\[$bit\]]
    set output [$block findBTerm scan_out\[$bit\]]
    if {$input eq "NULL" || $output eq "NULL"} {
      utl::error FLW 923 "missing scan_in\[$bit\] or scan_out\[$bit\]"
    }
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in\[$bit\]]
      $input connect $previous
    }

    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [scan_net $block [$inst findITerm QN] "[$inst getName]_scan_q"]
    }

    # the tie that held the output low in the RTL goes with its net
    set tie_net [$output getNet]
    $output disconnect
    if {$tie_net ne "NULL"} {
      set drivers {}
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        foreach driver $drivers {
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $tie_net
      }
    }
    $output connect $previous
    utl::info FLW 924 "chain $bit on $clock: [llength $order] flops"
  }
}
