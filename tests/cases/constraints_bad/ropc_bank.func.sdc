# Bad case for the placement checks: a port name that the netlist lacks, and no output delays,
# which leaves every output port unconstrained. The checks must fail on it.

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 500 [get_ports {req_valid_old req_color*}]
set_input_delay -clock clk -min 0 [get_ports {req_color*}]
