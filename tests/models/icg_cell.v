// Behavioural integrated clock gate for simulation, pin-compatible with the kit's ICG cells
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_held;

  // transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_held <= ENA | SE;

  assign GCLK = CLK & enable_held;

endmodule
