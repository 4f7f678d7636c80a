// Shared constants of the slice
package ropc_pkg;

  // tile modes
  localparam logic [1:0] MODE_CLEAR    = 2'b00;
  localparam logic [1:0] MODE_REDUCED  = 2'b01;
  localparam logic [1:0] MODE_EXPANDED = 2'b10;

  // blend state fields
  localparam int BLEND_W = 27;

endpackage
