// Reset synchronizer

module itp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic meta_q;
  logic sync_q;

  // Assert and release on clk edges, because no ASAP7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    meta_q <= ~rst_n;
    sync_q <= meta_q;
  end

  assign reset = sync_q;

endmodule
