// Behavioural sequential cells for gate-level simulation, pin-compatible with the kit's RVT cells
// A flop's output changes 20 ps after its clock edge, so that a flop behind a clock gate still
// samples the old value of a neighbour on the ungated clock, as in silicon.
`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK)
    QN <= #0.02 ~(SE ? SI : D);

endmodule

module SDFHx2_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK)
    QN <= #0.02 ~(SE ? SI : D);

endmodule

module SDFHx3_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK)
    QN <= #0.02 ~(SE ? SI : D);

endmodule

module SDFHx4_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK)
    QN <= #0.02 ~(SE ? SI : D);

endmodule

module DFFHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK)
    QN <= #0.02 ~D;

endmodule

module DFFHQNx2_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK)
    QN <= #0.02 ~D;

endmodule

module DFFHQNx3_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK)
    QN <= #0.02 ~D;

endmodule

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_held;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_held <= ENA | SE;

  assign GCLK = CLK & enable_held;

endmodule

module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_held;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_held <= ENA | SE;

  assign GCLK = CLK & enable_held;

endmodule

module ICGx3_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_held;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_held <= ENA | SE;

  assign GCLK = CLK & enable_held;

endmodule

module ICGx4_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_held;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_held <= ENA | SE;

  assign GCLK = CLK & enable_held;

endmodule

module ICGx5_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_held;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_held <= ENA | SE;

  assign GCLK = CLK & enable_held;

endmodule
