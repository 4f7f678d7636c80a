#!/usr/bin/env tclsh
# Formal proof that a surviving mutant changes no output, or that a mutation known to change outputs fails

set root [file normalize [file join [file dirname [info script]] ..]]
set proof [lindex $argv 0]
set work [file join $root build mutants $proof]

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc fail {text} {
  puts "mutant_proof: FAIL, $text"
  exit 1
}

# Copy of an RTL file with exact substitutions, each of which must match exactly once
proc mutate {source target substitutions} {
  global root
  set text [read_text [file join $root rtl $source]]
  foreach {pattern replacement} $substitutions {
    set count 0
    set start 0
    while {[set found [string first $pattern $text $start]] >= 0} {
      incr count
      set start [expr {$found + [string length $pattern]}]
    }
    if {$count != 1} {
      fail "the pattern occurs $count times in rtl/$source, not once:\n$pattern"
    }
    set text [string map [list $pattern $replacement] $text]
  }
  write_text $target $text
}

file delete -force $work
file mkdir $work
set task ""

switch -- $proof {
  skid_head_load - skid_head_load_bad {
    # second_valid stuck at 1 in the head load; the bad case holds it at 0
    set harness skid_head_load
    set value [expr {$proof eq "skid_head_load" ? "1'b1" : "1'b0"}]
    mutate ropc_port_skid.sv $work/ropc_port_skid_mutant.sv [list \
      "module ropc_port_skid #(" "module ropc_port_skid_mutant #(" \
      "(pop & (second_valid | accept))" "(pop & ($value | accept))"]
  }
  skid_readers - skid_readers_bad {
    # Port 3's head fields come from free values. The bad case lets the head be valid.
    set harness skid_readers
    set task [expr {$proof eq "skid_readers" ? "proof" : "bad"}]
    mutate ropc_slice.sv $work/ropc_slice_free_head.sv [list \
      "module ropc_slice (" "module ropc_slice_free_head (" \
      "  logic \[3:0\]\[HEAD_W-1:0\]  head_data;\n" \
      "  logic \[3:0\]\[HEAD_W-1:0\]  head_data;\n  logic \[HEAD_W-1:0\]       free_head;\n" \
      "\} = head_data\[p\];" \
      "\} = (p == 3) ? free_head : head_data\[p\];"]
  }
  assembly_mode - assembly_mode_bad {
    # The mode of bank 1's assembly loads every cycle. The bad case loads the tile and plane
    # every cycle as well.
    set harness assembly_mode
    set header_block {
    if (evict_valid & (evict_quad == 2'd0)) begin
      tile  <= evict_tile;
      plane <= evict_plane;
      mode  <= evict_mode;
    end
}
    if {$proof eq "assembly_mode"} {
      set block {
    if (evict_valid & (evict_quad == 2'd0)) begin
      tile  <= evict_tile;
      plane <= evict_plane;
    end
    if (MUTATED | (evict_valid & (evict_quad == 2'd0))) begin
      mode  <= evict_mode;
    end
}
    } else {
      set block {
    if (MUTATED | (evict_valid & (evict_quad == 2'd0))) begin
      tile  <= evict_tile;
      plane <= evict_plane;
      mode  <= evict_mode;
    end
}
    }
    mutate ropc_evict_assembly.sv $work/ropc_evict_assembly_mutant.sv [list \
      "module ropc_evict_assembly (" \
      "module ropc_evict_assembly_mutant #(\n  parameter bit MUTATED = 1'b0\n) (" \
      $header_block $block]
    mutate ropc_evict_fill.sv $work/ropc_evict_fill_mutant.sv [list \
      "module ropc_evict_fill (" "module ropc_evict_fill_mutant (" \
      "    ropc_evict_assembly u_assembly (" \
      "    ropc_evict_assembly_mutant #(\n      .MUTATED (b == 1)\n    ) u_assembly ("]
  }
  sram_enable - sram_enable_bad {
    # The low SRAM of half 1 is enabled in every cycle. The bad case never enables it.
    set harness sram_enable
    set enable [expr {$proof eq "sram_enable" ? "ce | (h == 1)" : "ce & (h != 1)"}]
    mutate ropc_bank_array.sv $work/ropc_bank_array_mutant.sv [list \
      "module ropc_bank_array (" "module ropc_bank_array_mutant (" \
      "    ropc_sram_256x64 u_low (\n      .clk   (clk),\n      .ce    (ce)," \
      "    ropc_sram_256x64 u_low (\n      .clk   (clk),\n      .ce    ($enable),"]
    mutate ropc_bank.sv $work/ropc_bank_mutant.sv [list \
      "module ropc_bank #(" "module ropc_bank_mutant #(" \
      "  ropc_bank_array u_array (" "  ropc_bank_array_mutant u_array ("]
  }
  default {
    puts stderr "usage: mutant_proof.tcl skid_head_load|skid_readers|assembly_mode|sram_enable\[_bad\]"
    exit 2
  }
}
set expect [expr {[string match *_bad $proof] ? "fail" : "pass"}]

# the solver run; an undecided or broken run is a failure of the check
if {[auto_execok sby] eq ""} {
  fail "sby is not installed"
}
set env(ROPC_ROOT) $root
set env(MUTANT_WORK) $work
set log $work/sby.log
set start [clock seconds]
catch {exec sby -f -d $work/sby $root/formal/mutants/$harness.sby {*}$task > $log 2>@1}
set seconds [expr {[clock seconds] - $start}]
set text [read_text $log]

set verdict UNKNOWN
regexp {DONE \((\w+), rc=} $text -> verdict
set failures [regexp -all -inline -line {failed assertion .*$} $text]

if {$expect eq "pass"} {
  set depth ""
  regexp {\-t (\d+)} $text -> depth
  set last ""
  foreach {match step} [regexp -all -inline {Trying induction in step (\d+)} $text] {
    set last $step
  }
  if {$verdict eq "PASS" && [string match "*successful proof by k-induction*" $text] && $last ne ""} {
    puts "mutant_proof: PASS, $proof proved by k-induction at k = [expr {$depth - $last}] (depth $depth), $seconds s"
    exit 0
  }
  fail "$proof ended $verdict after $seconds s, log in $log\n[join $failures \n]"
}

if {$verdict eq "FAIL" && [regexp {counterexample trace \[basecase\]} $text]} {
  puts "mutant_proof: PASS, $proof fails with a counterexample, as it must, $seconds s"
  puts [join $failures \n]
  exit 0
}
fail "$proof must fail with a counterexample, but ended $verdict after $seconds s, log in $log"
