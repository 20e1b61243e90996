// Reset synchronizer

module itp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic reset_seen
);

  logic meta_q;
  logic sync_q;

  // Assert and release on clk edges, because no ASAP7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    meta_q <= ~rst_n;
    sync_q <= meta_q;
  end

  assign reset = sync_q;

  // Flag the reset from the first edge that samples it, for the handshake outputs
  assign reset_seen = meta_q | sync_q;

endmodule
