# Scan flops in place of the plain ones
# DFFHQNxN becomes SDFHxN of the same drive and threshold. Both have only QN, so the data keep
# their polarity and the chains invert from flop to flop. SI stays open until stitching.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "no net scan_en to drive the scan enables"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]
      && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::warn FLW 913 "[$inst getName] ([$master getName]) has no scan twin and stays off the chains"
    incr left
  }
}
utl::info FLW 914 "scan swap: $swapped flops, $left sequential cells left"
