# Top power grid: rails on M1 and M2, straps on M5 to M7 over the logic, a mesh on M8 and M9
# with the supply pins on M9; the partitions join from their M6 pins, the SRAMs from their M4 rails

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and mesh
# Cut pitches keep the via arrays of M6 to M7 and M8 to M9 within the spacing rules of the deck.
# M7 to M9 all have 0.4 ohm a square, so the drop into a partition is set by how far its current
# runs along the thin M7 straps and the M8 straps before it meets M9. M8 crosses every M7 strap
# each 10.8 um, and M9 stands on the M7 pitch beside each M7 strap. With M8 and M9 at 43.2 um the
# partitions saw 4.8%. M7 keeps its 21.6 um pitch because it also carries the top's signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros, found by their masters
set partitions {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    lappend srams [$master getName]
  } else {
    lappend partitions [$master getName]
  }
}

# partitions: their M6 pins meet the top's M7 straps
define_pdn_grid -name partition -macro -cells [lsort -unique $partitions] -halo {0 0 0 0} \
  -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: their M4 rails join the M5 straps that cross them
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
