# Setup repair after placement: LVT first, then SLVT only on the endpoints that still fail
# Repair with SLVT free from the start swapped half of the partition's cells to SLVT.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -repair_tns 100 -sequence vt_swap
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
