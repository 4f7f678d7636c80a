# Scan chains of a stitched netlist, traced from scan_out back to scan_in through the SI pins.
# Run in openroad with SCAN_NETLIST, SCAN_TOP and SCAN_WORK set. SCAN_LEFS adds partition LEFs,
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
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [list logic "[$inst getName] ([$master getName])" $inversions]
    }
    if {[string match INV* [$master getName]]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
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

set unchained [expr {[dict size $flops] - [dict size $seen]}]
if {$unchained > 0} {
  fault "$unchained scan flops lie on no chain"
}
puts "scan_shift: [dict size $flops] scan flops, [dict size $ports] chains"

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
  puts "scan_shift: FAIL, [llength $faults] faults in the chains"
  exit 1
}
puts "scan_shift: chains traced"
exit 0
