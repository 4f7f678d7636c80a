# Scan chains reordered by clock gate on the placed top
#
# The chains were stitched by location during placement, so half of their hops join flops behind
# different clock gates. Such a hop sees the skew between two gated branches, and at the top
# those hops took over 1,100 hold delay cells (R22). Each chain keeps its flops, its first and its
# last flop; in between, the flops that share a gate follow one another, in the order in which
# the chain first meets each gate. Placement does not change, so neither does the clock tree.

set block [ord::get_db_block]

proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# SI pins fed by a net, directly or through buffers, and the buffers on their way
proc scan_loads {net} {
  set flops {}
  set path_buffers {}
  set pending [list [list $net {}]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current buffers
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
        lappend path_buffers {*}$buffers
      } elseif {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [list [[$inst findITerm Y] getNet] [concat $buffers [list $inst]]]
      }
    }
  }
  list $flops $path_buffers
}

# clock gate in front of a flop, or its clock net where there is none
proc flop_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

set hops_before 0
set hops_after 0
set removed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }

  # the chain as stitched
  set chain {}
  set feeders {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    lassign [scan_loads $net] flops buffers
    if {[llength $flops] == 0} {
      break
    }
    if {[llength $flops] > 1} {
      utl::error FLW 926 "scan_in\[$bit\]: a net feeds [llength $flops] scan inputs"
    }
    set flop [lindex $flops 0]
    lappend chain $flop
    if {[llength $chain] > 1} {
      lappend feeders {*}$buffers
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $chain] < 3} {
    continue
  }
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set middle [lrange $chain 1 end-1]

  # flops that share a gate together, first and last flop kept
  set groups [dict create]
  foreach flop $middle {
    dict lappend groups [flop_gate $flop] $flop
  }
  set order [concat [list $first] {*}[dict values $groups] [list $last]]
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[flop_gate [lindex $chain $i-1]] ne [flop_gate [lindex $chain $i]]} {
      incr hops_before
    }
    if {[flop_gate [lindex $order $i-1]] ne [flop_gate [lindex $order $i]]} {
      incr hops_after
    }
  }

  # Buffers left driving nothing go, the last of a path first.
  foreach flop [lrange $order 1 end] {
    [$flop findITerm SI] disconnect
  }
  foreach buffer [lreverse $feeders] {
    set output_net [[$buffer findITerm Y] getNet]
    if {[llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]]} {
      continue
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr removed
  }
  for {set i 1} {$i < [llength $order]} {incr i} {
    [[lindex $order $i] findITerm SI] connect [[[lindex $order $i-1] findITerm QN] getNet]
  }
}
utl::info FLW 928 "scan chains reordered by clock gate: $hops_before hops between gates before, $hops_after after; $removed shift path buffers removed"
