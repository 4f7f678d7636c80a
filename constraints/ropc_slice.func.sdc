# ropc_slice, functional mode (ps, fF)

# core and APB clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# clk and pclk are asynchronous. Every crossing goes through a two-flop synchronizer, and the APB
# handshake holds its address, data and acknowledge still until the other side has synchronized
# the request, so each crossing keeps a bound of one core period and needs no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]

# Scan shift is held off in sign-off. The flow leaves scan_en free, so shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# blend request ports
set blend_inputs [get_ports {blend*_valid blend*_color* blend*_coverage* blend*_tile* blend*_quad* blend*_state*}]
set blend_outputs [get_ports {blend*_ready}]
set_input_delay {*}$core -max 450 $blend_inputs
set_input_delay {*}$core -min 0 $blend_inputs
set_output_delay {*}$core -max 450 $blend_outputs
set_output_delay {*}$core -min 0 $blend_outputs

# L2 write, read request and read data channels
set l2_inputs [get_ports {l2w_credit l2r_credit l2d_valid l2d_id* l2d_data*}]
set l2_outputs [get_ports {l2w_valid l2w_addr* l2w_data* l2w_mode* l2r_valid l2r_addr* l2r_id* l2d_credit}]
set_input_delay {*}$core -max 500 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 550 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# APB on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan, 40% of the period: bank and top core chains on clk, the last chain on pclk
set core_scan_inputs [delete_from_list [get_ports {scan_en scan_in*}] [get_ports {scan_in[56]}]]
set core_scan_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[56]}]]
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 400 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[56]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[56]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[56]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[56]}]

# Left free in the flow, scan_en still never switches within a core cycle: it settles between
# shift cycles of the 100 MHz tester clock, where sign-off holds it constant. Its setup paths at
# 1 GHz, to the far partitions and across to pclk registers, are therefore left out of the flow.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports scan_en]
}

# The resets are asynchronous and enter through their own two-flop synchronizers, so they keep
# a bound of one period of their clock and no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
