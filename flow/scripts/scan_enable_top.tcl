# scan_en to the partitions on a branch of its own
# Their scan enable trees need the signal about 300 ps before the top's own scan flops do, and on
# one net with 9,000 loads repair strung the partitions at the end of a long chain of buffers.
# The port has its input buffer by now, so the branch starts from the net that the pins are on.
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == ropc_bank" *] -filter "name == scan_en"]
insert_buffer -net [get_nets -of_objects [lindex $partition_pins 0]] -load_pins $partition_pins \
  -load_pins_on_diff_nets -buffer_cell BUFx12f_ASAP7_75t_L \
  -buffer_name scan_en_partitions -net_name scan_en_partitions
