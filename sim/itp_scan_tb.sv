// Scan shift through every chain

`timescale 1ns/1ps

module itp_scan_tb;
  logic tester_clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  integer length [0:7];
  integer polarity [0:7];
  integer errors = 0;
  integer cycle;
  integer chain;
  logic [7:0] history [0:8191];

  itp dut (
    .clk(tester_clock), .reg_clk(tester_clock), .rst_n(1'b1), .reg_rst_n(1'b1),
    .lookup_valid(1'b0), .lookup_pc('0), .lookup_ready(),
    .predict_valid(), .predict_hit(), .predict_target(), .predict_confidence(), .predict_meta(),
    .history_push_valid(1'b0), .history_push_taken(1'b0), .history_push_path('0),
    .history_repair_valid(1'b0), .history_repair_checkpoint('0),
    .update_valid(1'b0), .update_pc('0), .update_target('0), .update_mispredict(1'b0), .update_meta('0), .update_ready(),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0), .reg_ack(), .reg_rdata(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Drive both clock ports from the 100 MHz tester clock
  always #5 tester_clock = ~tester_clock;

  initial begin
    for (chain = 0; chain < 8; chain = chain + 1) begin
      length[chain] = -1;
    end
    // Flush zeros through every chain
    $display("scan: shifting zeros");
    for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
      @(negedge tester_clock);
    end
    for (chain = 0; chain < 8; chain = chain + 1) begin
      polarity[chain] = scan_out[chain];
    end
    // Shift one marker bit and time its arrival at each scan_out
    $display("scan: timing a marker bit");
    @(negedge tester_clock);
    scan_in = 8'hff;
    @(negedge tester_clock);
    scan_in = 8'h00;
    for (cycle = 1; cycle < 2500; cycle = cycle + 1) begin
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (length[chain] < 0 && scan_out[chain] !== polarity[chain][0]) length[chain] = cycle;
      end
      @(negedge tester_clock);
    end
    for (chain = 0; chain < 8; chain = chain + 1) begin
      $display("scan: chain %0d length %0d polarity %0d", chain, length[chain], polarity[chain]);
      if (length[chain] < 0) errors = errors + 1;
    end
    // Shift a random pattern and compare it at each scan_out
    $display("scan: shifting a random pattern");
    for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      history[cycle] = $urandom;
      scan_in = history[cycle];
      @(negedge tester_clock);
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          if (scan_out[chain] !== (history[cycle - length[chain] + 1][chain] ^ polarity[chain][0])) begin
            if (errors < 10) $display("scan: chain %0d cycle %0d got %b", chain, cycle, scan_out[chain]);
            errors = errors + 1;
          end
        end
      end
    end
    if (errors == 0) $display("scan: PASS"); else $display("scan: FAIL, %0d errors", errors);
    $finish;
  end
endmodule
