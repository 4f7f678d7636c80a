// Formal model of the kit's clock gate cell, which the proof tools cannot read
//
// A latch that is open while the clock is low and an AND give the gated clock, so a gated
// register loads at a rising edge exactly when its enable or the test enable was high before it.
// The proofs that compare two copies register by register compare the latch input of every gate.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic load;
  logic enable_latch;

  assign load = ENA | SE;

  always_latch begin
    if (!CLK) begin
      enable_latch = load;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
