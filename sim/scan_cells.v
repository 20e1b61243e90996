// Sequential cells for scan simulation

// Functional models of the scan flop, lockup latch and clock gate, named as
// the RVT cells because the netlist's LVT and SLVT names are mapped to the
// kit's RVT models, the only ones it ships.
module SDFHx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

module DLLx1_ASAP7_75t_R (
  output reg Q,
  input      D,
  input      CLK
);

  always @(CLK or D)
    if (!CLK)
      Q = D;

endmodule

module ICGx1_ASAP7_75t_R (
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
