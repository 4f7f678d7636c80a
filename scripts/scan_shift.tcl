# Scan chains of a stitched netlist, traced from scan_out back to scan_in through the SI pins,
# with the chain ends and the scan enable tree. Run in openroad with SCAN_NETLIST, SCAN_TOP and SCAN_WORK set. SCAN_LEFS adds partition LEFs,
# and SCAN_PARTITIONS ("master=chains.txt ...") gives the chains of each partition as this script
# wrote them for it. Writes SCAN_WORK/chains.txt and SCAN_WORK/scan_dut.svh for the testbench.

set netlist $::env(SCAN_NETLIST)
set top $::env(SCAN_TOP)
set work $::env(SCAN_WORK)
set chain_limit [expr {[info exists ::env(SCAN_CHAIN_MAX)] ? $::env(SCAN_CHAIN_MAX) : 500}]
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
  set kit $::env(KIT_DIR)
} else {
  set kit $::env(FLOW_HOME)/platforms/asap7
}
file mkdir $work

# design
suppress_message ORD 2011
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob -nocomplain $kit/lef/fakeram*.lef] {
  read_lef $lef
}
if {[info exists ::env(SCAN_LEFS)]} {
  foreach lef [split [string trim $::env(SCAN_LEFS)]] {
    read_lef $lef
  }
}
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

# chains of hardened partitions: master, scan_out bit -> length and inversions
set partition_chains {}
if {[info exists ::env(SCAN_PARTITIONS)]} {
  foreach entry [split [string trim $::env(SCAN_PARTITIONS)]] {
    lassign [split $entry =] master table
    set file [open $table]
    while {[gets $file line] >= 0} {
      if {[regexp {^chain\s+(\d+)\s+length\s+(\d+)\s+inversions\s+(\d+)} $line -> bit length inversions]} {
        dict set partition_chains $master $bit [list $length $inversions]
      }
    }
    close $file
  }
}

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "scan_shift: $text"
}

proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

# single-input cells that the trace may pass: buffer, inverter or "" for anything else
proc repeater_kind {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(CK)?INV} $name]} {
    return inverter
  }
  return ""
}

# driver of a net: a port name, or an output iterm
proc driver_of {net} {
  if {$net eq "NULL"} {
    return [list none ""]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return [list none ""]
}

# Walk back from a net through buffers and inverters to the element before it: a scan flop,
# a partition's scan_out pin or a scan_in port. Returns {kind name inversions}.
proc trace_back {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} {
      return [list port $what $inversions]
    }
    if {$kind eq "none"} {
      return [list open [$net getName] $inversions]
    }
    set inst [$what getInst]
    set master [$inst getMaster]
    set pin [[$what getMTerm] getName]
    if {[is_scan_flop $master]} {
      return [list flop [$inst getName] $inversions]
    }
    if {[$master isBlock]} {
      return [list partition "[$inst getName] [$master getName] $pin" $inversions]
    }
    set kind [repeater_kind $master]
    if {$kind eq ""} {
      return [list logic "[$inst getName] ([$master getName])" $inversions]
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list open "too deep at [$net getName]" $inversions]
}

# scan flops and their predecessors
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    dict set flops [$inst getName] $inst
  }
}
if {[dict size $flops] == 0} {
  fault "no scan flops in $netlist"
}

# full scan: no other flop or latch
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  fault "[llength $plain] flops or latches are not scan flops, such as [lindex $plain 0]"
}

# chains, from each scan_out port back to its scan_in port
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    dict set ports $bit $bterm
  }
}
if {[dict size $ports] == 0} {
  fault "no scan_out ports"
}

set seen {}
set report [open $work/chains.txt w]
set lengths {}
set parities {}
foreach bit [lsort -integer [dict keys $ports]] {
  set step [trace_back [[dict get $ports $bit] getNet]]
  set length 0
  set inversions 0
  set members 0
  set ok 1
  while {1} {
    lassign $step kind name through
    incr inversions $through
    if {$kind eq "port"} {
      if {$name ne "scan_in\[$bit\]"} {
        fault "chain $bit starts at $name, not at scan_in\[$bit\]"
        set ok 0
      }
      break
    } elseif {$kind eq "flop"} {
      if {[dict exists $seen $name]} {
        fault "chain $bit meets $name, already in chain [dict get $seen $name]"
        set ok 0
        break
      }
      dict set seen $name $bit
      set inst [dict get $flops $name]
      incr length
      if {[$inst findITerm QN] ne "NULL"} {
        incr inversions
      }
      set step [trace_back [[$inst findITerm SI] getNet]]
    } elseif {$kind eq "partition"} {
      lassign $name inst_name master pin
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner] || ![dict exists $partition_chains $master $inner]} {
        fault "chain $bit passes $inst_name ($master) at $pin, which has no chain table"
        set ok 0
        break
      }
      lassign [dict get $partition_chains $master $inner] inner_length inner_inversions
      incr length $inner_length
      incr inversions $inner_inversions
      set step [trace_back [[[$block findInst $inst_name] findITerm "scan_in\[$inner\]"] getNet]]
    } else {
      fault "chain $bit is broken: $kind $name"
      set ok 0
      break
    }
  }
  if {$ok && $length > $chain_limit} {
    fault "chain $bit holds $length flops, more than $chain_limit"
  }
  if {$ok && $length == 0} {
    fault "chain $bit holds no flop"
  }
  if {$ok} {
    puts $report "chain $bit length $length inversions $inversions"
    puts "scan_shift: chain $bit length $length inversions $inversions"
  } else {
    puts $report "chain $bit broken after $length flops"
  }
  lappend lengths $length
  lappend parities [expr {$inversions % 2}]
}
close $report

# The last flop of a chain drives scan_out in every mode, so it must not be the first stage of a
# synchronizer (u_*sync*), whose output may reach only the second stage.
proc sync_group {name} {
  set segments [split $name .]
  set group ""
  for {set index 0} {$index < [llength $segments] - 1} {incr index} {
    if {[string match u_*sync* [lindex $segments $index]]} {
      set group [join [lrange $segments 0 $index] .]
    }
  }
  return $group
}

proc is_first_stage {name} {
  global flops
  set group [sync_group $name]
  if {$group eq ""} {
    return 0
  }
  if {[string match *stage1* [string range $name [string length $group] end]]} {
    return 1
  }
  lassign [trace_back [[[dict get $flops $name] findITerm D] getNet]] kind source
  return [expr {$kind ne "flop" || [sync_group $source] ne $group}]
}

set first_stages 0
dict for {name inst} $flops {
  if {[is_first_stage $name]} {
    incr first_stages
  }
}
foreach bit [lsort -integer [dict keys $ports]] {
  lassign [trace_back [[dict get $ports $bit] getNet]] kind name
  if {$kind eq "flop" && [is_first_stage $name]} {
    fault "chain $bit ends on $name, the first stage of a synchronizer"
  }
}
puts "scan_shift: $first_stages synchronizer first stages, none may end a chain"

set unchained [expr {[dict size $flops] - [dict size $seen]}]
if {$unchained > 0} {
  fault "$unchained scan flops lie on no chain"
}
puts "scan_shift: [dict size $flops] scan flops, [dict size $ports] chains"

# scan enable tree
# Every scan flop's SE, every clock gate's SE and every partition's scan_en must be driven from
# the scan_en port through buffers or an even number of inverters. No net of that tree may carry
# more loads than SCAN_ENABLE_FANOUT: repair's own trees stay well under 64, and a net above it
# means that the tree was never built.
set fanout_limit [expr {[info exists ::env(SCAN_ENABLE_FANOUT)] ? $::env(SCAN_ENABLE_FANOUT) : 64}]
set enable_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $master] || [string match ICG* [$master getName]]} {
    lappend enable_pins [$inst findITerm SE]
  } elseif {[$master isBlock]} {
    set pin [$inst findITerm scan_en]
    if {$pin ne "NULL"} {
      lappend enable_pins $pin
    } elseif {[dict exists $partition_chains [$master getName]]} {
      fault "partition [$inst getName] has chains but no scan_en pin"
    }
  }
}

set tree_nets {}
set tree_drivers {}
set deepest 0
set enable_faults 0
foreach pin $enable_pins {
  set net [$pin getNet]
  set inversions 0
  set depth 0
  set reached ""
  while {$reached eq ""} {
    if {$net eq "NULL"} {
      set reached "nothing"
      break
    }
    dict set tree_nets [$net getName] $net
    lassign [driver_of $net] kind what
    if {$kind eq "port"} {
      set reached $what
      break
    }
    if {$kind eq "none"} {
      set reached "an undriven net [$net getName]"
      break
    }
    set inst [$what getInst]
    set kind [repeater_kind [$inst getMaster]]
    if {$kind eq ""} {
      set reached "[$inst getName] ([[$inst getMaster] getName])"
      break
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    dict set tree_drivers [$inst getName] 1
    incr depth
    if {$depth > 64} {
      set reached "a loop at [$net getName]"
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set deepest [expr {max($deepest, $depth)}]
  set owner "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  if {$reached ne "scan_en"} {
    incr enable_faults
    if {$enable_faults <= 10} {
      fault "$owner is driven from $reached, not from scan_en"
    }
  } elseif {$inversions % 2} {
    incr enable_faults
    if {$enable_faults <= 10} {
      fault "$owner receives scan_en inverted"
    }
  }
}
if {$enable_faults > 10} {
  fault "[expr {$enable_faults - 10}] more scan enable pins not driven from scan_en"
}
if {[llength $enable_pins] == 0} {
  fault "no scan enable pins"
}

set widest 0
set widest_net ""
dict for {name net} $tree_nets {
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $widest} {
    set widest $loads
    set widest_net $name
  }
}
if {$widest > $fanout_limit} {
  fault "scan enable net $widest_net carries $widest loads, more than $fanout_limit"
}
puts "scan_shift: scan_en reaches [llength $enable_pins] pins through [dict size $tree_drivers] buffers,\
  at most $deepest deep, at most $widest loads a net ($widest_net)"

# testbench include: chain table and the instance
set clocks {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk pclk}} {
    lappend clocks [$bterm getName]
  }
}
set count [dict size $ports]
set include [open $work/scan_dut.svh w]
puts $include "// written by scan_shift.tcl from $netlist"
puts $include "localparam int CHAINS = $count;"
puts $include "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam bit INVERTS \[CHAINS\] = '{[join $parities {, }]};"
puts $include "logic \[CHAINS-1:0\] scan_in;"
puts $include "logic \[CHAINS-1:0\] scan_out;"
puts $include "$top dut ("
foreach clock [lsort -unique $clocks] {
  puts $include "  .$clock (shift_clk),"
}
puts $include "  .scan_en (scan_en),"
puts $include "  .scan_in (scan_in),"
puts $include "  .scan_out (scan_out)"
puts $include ");"
close $include

if {[llength $faults] > 0} {
  puts "scan_shift: FAIL, [llength $faults] faults"
  exit 1
}
puts "scan_shift: chains traced"
exit 0
