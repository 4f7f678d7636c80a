# Scan chains of one level as the routed layout connects them, written as a plain chain list

source [file join [file dirname [info script]] kit_views.tcl]

set top $::env(HANDOFF_TOP)
set def $::env(HANDOFF_DEF)
set root $::env(PROJECT_ROOT)

# layout
read_kit_lefs $::env(KIT_DIR)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

proc fail {text} {
  puts "scan_chains: FAIL, $text"
  exit 1
}

# chain lists of hardened partitions: master -> chain -> {inversion cells}
set partitions {}
foreach entry $::env(HANDOFF_PARTITIONS) {
  lassign [split $entry =] master path
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+)$} $line -> chain]} {
      set cells {}
    } elseif {[regexp {^inversion ([01])$} $line -> inversion]} {
      dict set partitions $master $chain inversion $inversion
    } elseif {[regexp {^\s+\d+\s+([01])\s+(\S+)\s+(\S+)$} $line -> parity name cell_master]} {
      lappend cells [list $name $cell_master $parity]
    } elseif {$line eq "end"} {
      dict set partitions $master $chain cells $cells
    }
  }
  close $file
}

proc kind_of {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return partition
  }
  if {[string match SDF* $name]} {
    return flop
  }
  if {[regexp {^D[HL]L} $name]} {
    return latch
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(CK)?INV} $name]} {
    return inverter
  }
  return logic
}

# element driving a net, through buffers and inverters: {kind name pin inversions}
proc element_before {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      fail "a scan net is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] "" $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      fail "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    set kind [kind_of [$inst getMaster]]
    switch $kind {
      buffer {
        set net [[$inst findITerm A] getNet]
      }
      inverter {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      logic {
        fail "net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]), which is no scan element"
      }
      default {
        return [list $kind [$inst getName] $pin $inversions]
      }
    }
  }
  fail "more than 64 repeaters before net [$net getName]"
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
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
      return "none"
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return "none"
    }
  }
  return "none"
}

# DEF escapes the brackets in instance names, the netlist and the timer do not.
proc plain {name} {
  regsub -all {\\(.)} $name {\1}
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[kind_of [$inst getMaster]] eq "flop"} {
    incr flop_count
  }
}

# each chain from its scan_out port back to scan_in, then forward for the inversions
set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    dict set outputs $bit $bterm
  }
}
if {![dict size $outputs]} {
  fail "$top has no scan_out port"
}

set chains {}
set seen {}
set latch_total 0
foreach bit [lsort -integer [dict keys $outputs]] {
  set backward {}
  lassign [element_before [[dict get $outputs $bit] getNet]] kind name pin between
  set after $between
  while {$kind ne "port"} {
    set inst [$block findInst $name]
    switch $kind {
      flop {
        if {[dict exists $seen $name]} {
          fail "chain $bit meets $name, already on chain [dict get $seen $name]"
        }
        dict set seen $name $bit
        lappend backward [list flop $name [[$inst getMaster] getName] [expr {$pin eq "QN"}] $after [clock_of [$inst findITerm CLK]]]
        set next [$inst findITerm SI]
      }
      latch {
        incr latch_total
        lappend backward [list latch $name [[$inst getMaster] getName] [expr {$pin eq "QN"}] $after [clock_of [$inst findITerm CLK]]]
        set next [$inst findITerm D]
      }
      partition {
        set master [[$inst getMaster] getName]
        if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner] || ![dict exists $partitions $master $inner]} {
          fail "chain $bit passes $name ($master) at $pin, which has no chain list"
        }
        lappend backward [list partition $name $master $inner $after [clock_of [$inst findITerm clk]]]
        set next [$inst findITerm "scan_in\[$inner\]"]
      }
    }
    if {$next eq "NULL"} {
      fail "$name has no scan input pin"
    }
    lassign [element_before [$next getNet]] kind name pin between
    set after $between
  }
  if {$name ne "scan_in\[$bit\]"} {
    fail "chain $bit starts at $name, not at scan_in\[$bit\]"
  }

  set parity [expr {$after % 2}]
  set cells {}
  set clocks {}
  set latches 0
  foreach element [lreverse $backward] {
    lassign $element kind name master detail downstream clock
    dict set clocks $clock 1
    if {$kind eq "partition"} {
      foreach cell [dict get $partitions $master $detail cells] {
        lassign $cell inner cell_master inner_parity
        lappend cells [list [plain $name]/$inner $cell_master [expr {$parity ^ $inner_parity}]]
      }
      set parity [expr {($parity + [dict get $partitions $master $detail inversion] + $downstream) % 2}]
    } else {
      lappend cells [list [plain $name] $master $parity]
      if {$kind eq "latch"} {
        incr latches
      }
      set parity [expr {($parity + $detail + $downstream) % 2}]
    }
  }
  set length [expr {[llength $cells] - $latches}]
  dict set chains $bit [list [dict keys $clocks] $length $latches $parity $cells]
  puts "scan_chains: chain $bit length $length inversion $parity clock [join [dict keys $clocks] ,]"
}

set unchained [expr {$flop_count - [dict size $seen]}]
if {$unchained} {
  fail "$unchained scan flops lie on no chain"
}

# output
set total 0
dict for {bit chain} $chains {
  incr total [lindex $chain 1]
}
set lines [list \
  "# $top scan chains, traced from [string map [list $root/ {}] $def]" \
  "# Written by $::env(HANDOFF_STAGE) at $::env(HANDOFF_COMMIT)" \
  "# Shift with scan_en at 1. Each chain gives its ports, clock, length in flops, lockup latches and" \
  "# the inversion from scan_in to scan_out, then its cells in shift order: position, inversion from" \
  "# scan_in to the cell's scan input (SI), instance and cell. SDFHx1 has only QN, so each flop" \
  "# inverts once more."]
if {[dict size $partitions]} {
  lappend lines "# Cells inside a partition are named through its instance, as the partition's own list gives them."
}
lappend lines "# [dict size $chains] chains, $total scan flops, $latch_total lockup latches" ""
dict for {bit chain} $chains {
  lassign $chain clocks length latches parity cells
  lappend lines "chain $bit" "scan_in scan_in\[$bit\]" "scan_out scan_out\[$bit\]" "clock [join $clocks { }]" \
    "length $length" "lockup $latches" "inversion $parity"
  set position 0
  foreach cell $cells {
    lassign $cell name master cell_parity
    lappend lines [format "  %d %d %s %s" [incr position] $cell_parity $name $master]
  }
  lappend lines "end" ""
}
set out [open $::env(HANDOFF_OUT) w]
puts -nonewline $out [join $lines \n]
close $out
puts "scan_chains: wrote $::env(HANDOFF_OUT), [dict size $chains] chains, $total scan flops"
exit 0
