// Data of a port head that is not valid reach nothing in ropc_slice
//
// The proof compares the slice with a copy whose port 3 head fields come from free values. Both
// read the same value of every register, the other blocks are cut at their pins, and with port 3's
// head not valid every next register value, clock gate enable, output, input of a cut block and
// input of port 3's skid agree. With the skid proof (skid_head_load), in which the mutant head
// differs only while it is not valid, the mutant slice has the RTL's outputs after a common reset.
module skid_readers_assumption (
  input logic head_valid
);

  always_comb begin
    head_not_valid: assume (!head_valid);
  end

endmodule

bind ropc_slice skid_readers_assumption u_assumption (
  .head_valid (g_port[3].u_skid.head_valid)
);
