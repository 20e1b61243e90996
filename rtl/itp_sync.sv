// Two-flop level synchronizer

module itp_sync (
  input  logic clk,
  input  logic data,
  output logic sync
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= data;
    sync_q <= meta_q;
  end

  assign sync = sync_q;

endmodule
