# Back from SLVT wherever setup slack allows, so that SLVT stays on the paths that need it
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -recover_power 100
detailed_placement
estimate_parasitics -placement
