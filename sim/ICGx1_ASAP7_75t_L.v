// Clock gate cell for event simulation

// The kit ships a model of the RVT cell only; this one has the same pins
// and the usual latch-and-gate behaviour, for Icarus runs of the RTL.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
