# Top, before repair at global routing: constraints read again on the routed tree

# The constraints written after the clock tree stage keep the reference register that was
# nearest the mean clock arrival then. Read again here, the input budgets count from the register
# nearest the mean on the global-route estimates, as sign-off counts them from the routed layout.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::info FLW 973 "input budgets from [get_full_name [lindex [at_mean_arrival clk] end]], mean clock arrival [format %.1f [mean_clock_arrival clk slow]] ps (slow), [format %.1f [mean_clock_arrival clk fast]] ps (fast)"

# Hold with the LVT delay cells too, as at the clock tree stage
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
